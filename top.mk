# Top level flow on the routed partition

TOP_PORT_VIEWS ?= $(PORT)/final
TOP_VIEWS = $(TOP)/port
TOP_VIEW_FILES = pcs_port.lef pcs_port.gds pcs_port_slow.lib pcs_port_typ.lib pcs_port_fast.lib \
  pcs_port.v pcs_port.spef
TOP_SETTINGS = flow/pcs_top.mk flow/pcs_top_route.mk

.PHONY: top-views top-plan top-place top-check top-cts top-grt top-route top-final top-report top-picture top-handoff

# Partition views, copied so that one top run reads one state of them
top-views: $(TOP)/stage/views.done

$(TOP)/hash/views.sha: $(PORT)/stage/views.done FORCE
	$(call content_stamp,$(addprefix $(TOP_PORT_VIEWS)/,$(TOP_VIEW_FILES)))

$(TOP)/stage/views.done: $(TOP)/hash/views.sha
	@echo "flow: partition views for pcs_top"
	mkdir -p $(TOP_VIEWS)
	cp $(addprefix $(TOP_PORT_VIEWS)/,$(TOP_VIEW_FILES)) $(TOP_VIEWS)/
	@mkdir -p $(dir $@) && touch $@

# Top floorplan on the routed partition, scan swap and power grid
top-plan: $(TOP)/stage/plan.done

$(TOP)/hash/plan.sha: $(TOP)/synth/pcs_top.v FORCE
	$(call content_stamp,$(TOP)/synth/pcs_top.v flow/floorplan.py $(TOP_SETTINGS) flow/pcs_top.pins \
	  flow/pcs_top.sdc flow/hooks/dont_use.tcl flow/hooks/pcs_top_floorplan.tcl \
	  flow/hooks/pcs_top_post_floorplan.tcl flow/hooks/scan_swap.tcl flow/hooks/pcs_top_grid.tcl \
	  flow/hooks/pcs_top_grid_enclosure.tcl)

$(TOP)/stage/plan.done: $(TOP)/hash/plan.sha $(TOP)/stage/views.done
	@echo "flow: floorplan of pcs_top on the routed partition"
	python3 flow/floorplan.py --top --netlist $(TOP)/synth/pcs_top.v \
	  $(foreach f,$(CELL_LEFS) $(ASAP7_LEF)/fakeregfile_64x64.lef $(TOP_VIEWS)/pcs_port.lef,--lef $(f)) \
	  --mk $(TOP)/floorplan.mk
	rm -rf $(TOP_RESULTS)
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),do-yosys do-1_synth do-floorplan)
	@mkdir -p $(dir $@) && touch $@

# Top placement and scan stitching
top-place: $(TOP)/stage/place.done

$(TOP)/hash/place.sha: FORCE
	$(call content_stamp,flow/hooks/pcs_top_scan_stitch.tcl flow/hooks/place_repair.tcl flow/hooks/export_def.tcl)

$(TOP)/stage/place.done: $(TOP)/stage/plan.done $(TOP)/hash/place.sha
	@echo "flow: placement of pcs_top"
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),do-place)
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),RUN_SCRIPT=$(abspath flow/hooks/export_def.tcl) run)
	@touch $@

# Keep-out strips below the partitions
top-check: $(call check_needs,$(TOP)/stage/place.done)
	python3 scripts/check_floorplan.py --def $(TOP_RESULTS)/3_place.def \
	  --floorplan $(TOP)/floorplan.mk --port-lef $(TOP_VIEWS)/pcs_port.lef

# Top clock trees and their timing repair
top-cts: $(TOP)/stage/cts.done

$(TOP)/hash/cts.sha: FORCE
	$(call content_stamp,flow/hooks/pcs_top_cts_prepare.tcl flow/hooks/pcs_top_cts_balance.tcl)

$(TOP)/stage/cts.done: $(TOP)/stage/place.done $(TOP)/hash/cts.sha
	@echo "flow: clock trees of pcs_top"
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),DONT_USE_CELLS="$(CLOCK_TREE_DONT_USE)" do-4_1_cts do-4_cts)
	@touch $@

# Top global route
top-grt: $(TOP)/stage/grt.done

$(TOP)/hash/grt.sha: FORCE
	$(call content_stamp,flow/hooks/pcs_top_route_prepare.tcl)

$(TOP)/stage/grt.done: $(TOP)/stage/cts.done $(TOP)/hash/grt.sha
	@echo "flow: global route of pcs_top"
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),do-5_1_grt)
	@touch $@

# Top detailed route and fill
top-route: $(TOP)/stage/route.done

$(TOP)/hash/route.sha: FORCE
	$(call content_stamp,flow/hooks/pcs_top_route_eco.tcl)

$(TOP)/stage/route.done: $(TOP)/stage/grt.done $(TOP)/hash/route.sha
	@echo "flow: detailed route of pcs_top"
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@touch $@

# Top final layout and GDS with the partition's GDS merged
top-final: $(TOP)/stage/final.done

$(TOP)/hash/final.sha: FORCE
	$(call content_stamp,flow/hooks/pcs_top_final.tcl)

$(TOP)/stage/final.done: $(TOP)/stage/route.done $(TOP)/hash/final.sha
	@echo "flow: final layout of pcs_top"
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	mkdir -p $(TOP)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final/pcs_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final/pcs_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final/pcs_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/final/pcs_top.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP)/final/pcs_top.sdc
	@touch $@

# Top hand-off views, function mode, one corner a session
top-handoff: $(TOP)/stage/handoff.done

$(TOP)/hash/handoff.sha: FORCE
	$(call content_stamp,flow/hooks/views.tcl flow/pcs_top_route.mk)

$(TOP)/stage/handoff.done: $(TOP)/stage/final.done $(TOP)/hash/handoff.sha
	@echo "flow: hand-off views of pcs_top"
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),SIGNOFF_MODE=func CORNERS=slow RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),SIGNOFF_MODE=func CORNERS=typ RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),SIGNOFF_MODE=func CORNERS=fast RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	@ls $(TOP)/final
	@touch $@

# Flat timing of the top with its four partitions, one corner a session
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach g,AO OA SIMPLE INVBUF SEQ,$(foreach vt,RVT LVT SLVT,$(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_$(g)_$(vt)_$(1)_nldm_*.lib*))) \
  $(foreach m,fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46,$(FLAT_LIB_DIR)/$(m).lib)

.PHONY: flat-timing
# The ports keep the references that the top's hand-off constraints name.
# Arguments: $(1) the top's final views, $(2) the partition's views, $(3) output folder
define flat_timing_run
	@mkdir -p $(3)
	@status=0; \
	core=$$(sed -n 's/.*get_clocks {clk_core}.*-reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' $(1)/pcs_top.sdc | sort -u); \
	fabric=$$(sed -n 's/.*get_clocks {clk_fabric}.*-reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' $(1)/pcs_top.sdc | sort -u); \
	if [ $$(echo "$$core" | grep -c .) -ne 1 ] || [ $$(echo "$$fabric" | grep -c .) -ne 1 ]; then \
	  echo "flat: FAIL: the top's constraints name no single reference a clock"; exit 1; \
	fi; \
	echo "flat: references $$core and $$fabric"; \
	for mode in func shift; do \
	  for pair in slow:SS fast:FF; do \
	    corner=$${pair%%:*}; kit=$${pair##*:}; \
	    echo "flat: $$mode mode, $$corner corner"; \
	    libs="$(call flat_libs,SS)"; [ $$kit = FF ] && libs="$(call flat_libs,FF)"; \
	    PCS_MODE=$$mode PCS_CORNER=$$corner PCS_LIBS="$$libs" PCS_SDC=flow/pcs_top.sdc \
	    PCS_CORE_REFERENCE="$$core" PCS_FABRIC_REFERENCE="$$fabric" \
	    PCS_TOP_NETLIST=$(1)/pcs_top.v PCS_TOP_SPEF=$(1)/pcs_top.spef \
	    PCS_PORT_NETLIST=$(2)/pcs_port.v PCS_PORT_SPEF=$(2)/pcs_port.spef \
	    PCS_REPORT=$(3)/$$mode-$$corner.rpt \
	    $(TIMER_CMD) scripts/flat_timing.tcl > $(3)/$$mode-$$corner.log 2>&1 || status=1; \
	    grep '^flat' $(3)/$$mode-$$corner.log || { tail -5 $(3)/$$mode-$$corner.log; status=1; }; \
	  done; \
	done; exit $$status
endef

flat-timing: $(call check_needs,$(TOP)/stage/final.done)
	$(call flat_timing_run,$(TOP)/final,$(TOP_VIEWS),$(TOP)/flat)

# Routed top timing at both corners in each mode, with the floorplan's figures
top-report: $(TOP)/stage/final.done
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),PCS_MODE=flow RUN_SCRIPT=$(abspath flow/hooks/pcs_top_report.tcl) run)
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),PCS_MODE=func RUN_SCRIPT=$(abspath flow/hooks/pcs_top_report.tcl) run)
	$(call layout_flow,flow/pcs_top_route.mk,$(TOP),PCS_MODE=shift RUN_SCRIPT=$(abspath flow/hooks/pcs_top_report.tcl) run)

# Routed top picture, reduced to 16 colours
top-picture: $(TOP)/stage/final.done
	QT_QPA_PLATFORM=offscreen PCS_DEF=$(abspath $(TOP))/final/pcs_top.def PCS_PICTURE=$(abspath $(TOP)/routed.png) \
	  PCS_PORT_LEF=$(abspath $(TOP_VIEWS))/pcs_port.lef \
	  openroad -exit -no_init flow/hooks/pcs_top_picture.tcl > $(TOP)/routed_picture.log 2>&1 \
	  || { tail -20 $(TOP)/routed_picture.log; exit 1; }
	magick $(TOP)/routed.png -colors 16 PNG8:runs/pcs_top_routed.png
	@ls -l runs/pcs_top_routed.png

# Static drop of the routed top, each block at its own supply pins
# Inputs: sign-off's power table and the partition's report
# TOP_IR_PARTITION_SCALE: factor on the partitions' power, for a failing run
# The register files get the limits' macro_mw on top of their table power,
# as sign-off adds it.
TOP_IR_PARTITION_SCALE ?= 1

# Arguments: $(1) final database, $(2) top's report folder, $(3) partition's report, $(4) output folder
define top_ir_run
	@mkdir -p $(4)
	@PCS_IR_DB=$(1) PCS_IR_POWER=$(2)/power/instances.tsv PCS_IR_PARTITION_REPORT=$(3) \
	  PCS_IR_MACRO_MW="$$(sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1 \2/p' signoff/pcs_top.limits.toml)" \
	  PCS_IR_PARTITION_SCALE=$(TOP_IR_PARTITION_SCALE) PCS_IR_OUT=$(4) \
	  $(TIMER_CMD) scripts/ir_top.tcl > $(4)/ir_top.log 2>&1; status=$$?; \
	grep '^ir_top' $(4)/ir_top.log || { tail -5 $(4)/ir_top.log; status=1; }; \
	grep -q '^ir_top: PASS' $(4)/ir_top.log || status=1; exit $$status
endef

.PHONY: top-ir
top-ir: $(call check_needs,$(TOP)/stage/final.done)
	$(call top_ir_run,$(TOP_RESULTS)/6_final.odb,$(SIGNOFF_REPORTS)/pcs_top,$(SIGNOFF_REPORTS)/pcs_port/report.json,$(TOP)/ir)
