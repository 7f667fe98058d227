# Functional patches of the late changes on the routed netlists

include tools/eco.mk

.PHONY: eco-synth-a eco-synth-b eco-patch-a eco-patch-b eco-equiv-a eco-equiv-b \
        eco-equiv-final-a eco-equiv-final-b eco-equiv-base-port eco-equiv-base-top

# Level, sources and check settings of each revision
eco_level_a = pcs_port
eco_level_b = pcs_top
eco_macros_a = $(PORT_MACROS)
eco_macros_b = $(TOP_MACROS)
eco_boxes_a =
eco_boxes_b = pcs_port
eco_clocks_b = clk_core clk_fabric
eco_resets_b = rst_core_n rst_fabric_n
eco_rtl_a = $(addprefix $(ECO)/a/src/,$(PORT_RTL))
eco_rtl_b = $(addprefix $(ECO)/b/src/,$(TOP_RTL))
ECO_LIBERTY = $(EQ_LIBS)

# Synthesis of a patched revision and its equivalence reference
define eco_synth_rules
eco-synth-$(1): $(ECO)/$(1)/synth/$(eco_level_$(1)).v

$(ECO)/$(1)/synth/$(eco_level_$(1)).v: eco/change_$(1).patch $(PORT_RTL) $(TOP_RTL) tools/synth.tcl flow/$(eco_level_$(1)).sdc
	@echo "eco: synthesis of revision $(1)"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-sources-$(1)
	$$(call synthesize,$(eco_level_$(1)),$(ECO)/$(1)/synth,flow/$(eco_level_$(1)).sdc,$(eco_rtl_$(1)),$(eco_macros_$(1)),$(eco_boxes_$(1)))
	$$(call eco_equivalence_reference,$(eco_level_$(1)),$(ECO)/$(1)/synth,$(eco_rtl_$(1)),$(eco_macros_$(1)),$(eco_boxes_$(1)))
endef
$(eval $(call eco_synth_rules,a))
$(eval $(call eco_synth_rules,b))

# Patch of the routed netlist: edit list for the physical stage and the patched netlist
eco_base_a = $(PORT)/final/pcs_port.v
eco_base_b = $(TOP)/final/pcs_top.v

# The base netlists come with the layouts' final stages
$(eco_base_a): $(PORT)/stage/views.done ;
$(eco_base_b): $(TOP)/stage/final.done ;

# Script run: $(1) revision, $(2) output folder, $(3) more options
define eco_patch_run
	python3 scripts/eco_patch.py --top $(eco_level_$(1)) --prefix eco_$(1)_ \
	  --base $(eco_base_$(1)) --revised $(ECO)/$(1)/synth/$(eco_level_$(1)).v \
	  $(if $(eco_boxes_$(1)),--boxes $(ECO)/$(1)/synth/ref.v.boxes) \
	  $(foreach f,$(ECO_LIBERTY) $(foreach m,$(eco_macros_$(1)),$(ASAP7_LIB_DIR)/$(m).lib),--liberty $(f)) \
	  $(3) --edits $(2)/edits.tcl --patched $(2)/patched.v
endef

define eco_patch_rules
eco-patch-$(1): $(ECO)/$(1)/patched.v

$(ECO)/$(1)/patched.v: $(ECO)/$(1)/synth/$(eco_level_$(1)).v $(eco_base_$(1)) scripts/eco_patch.py scripts/eco_frozen.py
	@echo "eco: patch of revision $(1)"
	@mkdir -p $(ECO)/$(1)
	$$(call eco_patch_run,$(1),$(ECO)/$(1),)
	python3 scripts/eco_frozen.py --edits $(ECO)/$(1)/edits.tcl \
	  --start '$$$$build/$(eco_level_$(1))/final/$(eco_level_$(1)).def' --out $(ECO)/$(1)/frozen.toml
endef
$(eval $(call eco_patch_rules,a))
$(eval $(call eco_patch_rules,b))

# Equivalence with a revision's RTL: $(1) folder, $(2) netlist
define eco_check_a
	$(call equivalence_check,pcs_port,$(1),$(ECO)/a/synth,$(PORT_MACROS),$(2),'clk_core',rst_core_n)
endef

define eco_check_b
	$(call eco_equivalence_check,pcs_top,$(1),$(ECO)/b/synth,$(TOP_MACROS),$(2),$(eco_clocks_b),$(eco_resets_b))
endef

# Patched netlist against the patched RTL
eco-equiv-a: $(call check_needs,eco-patch-a)
	@echo "eco: equivalence of the patched pcs_port with revision a"
	$(call eco_check_a,$(ECO)/a/equivalence,$(ECO)/a/patched.v)

eco-equiv-b: $(call check_needs,eco-patch-b)
	@echo "eco: equivalence of the patched pcs_top with revision b"
	$(call eco_check_b,$(ECO)/b/equivalence,$(ECO)/b/patched.v)

# Routed revision netlists against the revision's RTL
eco-equiv-final-a: $(call check_needs,eco-port-a eco-synth-a)
	@echo "eco: equivalence of the routed pcs_port revision a with its RTL"
	$(call eco_check_a,$(ECO)/a/final_equivalence,$(ECO_PORT_A)/final/pcs_port.v)

eco-equiv-final-b: $(call check_needs,eco-top-b eco-synth-b)
	@echo "eco: equivalence of the routed pcs_top revision ab with its RTL"
	$(call eco_check_b,$(ECO)/b/final_equivalence,$(ECO_TOP_B)/final/pcs_top.v)

# Checks that must fail: the patch with one connection dropped, and the unpatched netlist
eco-equiv-fault-%: $(call check_needs,eco-synth-%) FORCE
	@echo "eco: equivalence of revision $* with one connection of the patch dropped"
	@mkdir -p $(ECO)/$*/fault
	$(call eco_patch_run,$*,$(ECO)/$*/fault,--drop-connection 0)
	@# Only a proof that finds a difference counts, never a search that ran out of time
	@for check in fault unpatched; do \
	  rm -f $(ECO)/$*/$$check/equivalence/verdict; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-$$check-check-$* || true; \
	  verdict=$$(cat $(ECO)/$*/$$check/equivalence/verdict 2>/dev/null || echo missing); \
	  if [ "$$verdict" = different ]; then echo "eco: the $$check netlist differs, as it must"; \
	  else echo "eco: FAIL: the $$check netlist was not shown to differ ($$verdict)"; exit 1; fi; \
	done

eco-fault-check-%: FORCE
	$(call eco_check_$*,$(ECO)/$*/fault/equivalence,$(ECO)/$*/fault/patched.v)

eco-unpatched-check-%: FORCE
	$(call eco_check_$*,$(ECO)/$*/unpatched/equivalence,$(eco_base_$*))

# Routed base netlists against the base RTL
eco-equiv-base-port: $(call check_needs,$(eco_base_a))
	@echo "eco: equivalence of the routed pcs_port with the base RTL"
	$(call equivalence_check,pcs_port,$(ECO)/base/pcs_port,$(PORT)/synth,$(PORT_MACROS),$(PORT)/final/pcs_port.v,'clk_core',rst_core_n)

# The top has no reference of its own, so one is written beside a copy of its synthesis stages.
eco-equiv-base-top: $(call check_needs,$(eco_base_b))
	@echo "eco: equivalence of the routed pcs_top with the base RTL"
	rm -rf $(ECO)/base/top_reference && mkdir -p $(ECO)/base/top_reference
	cp -r $(TOP)/synth/stages $(ECO)/base/top_reference/
	$(call eco_equivalence_reference,pcs_top,$(ECO)/base/top_reference,$(TOP_RTL),$(TOP_MACROS),pcs_port)
	$(call eco_equivalence_check,pcs_top,$(ECO)/base/pcs_top,$(ECO)/base/top_reference,$(TOP_MACROS),$(TOP)/final/pcs_top.v,$(eco_clocks_b),$(eco_resets_b))
