# Late changes on a copy of the sources

ECO = $(BUILD)/eco
ECO_REVISIONS = a b ab
eco_patches_a = eco/change_a.patch eco/change_a_tb.patch
eco_patches_b = eco/change_b.patch eco/change_b_tb.patch
eco_patches_ab = $(eco_patches_a) $(eco_patches_b)

.PHONY: eco-sources eco-bench eco-port-a eco-top-b

# The port runs of the revision: the base's and the test of change A
ECO_PORT_RUNS = workload uncorrectable long_frames+rm_ppm_long+rm_ppm_slow small_frames+rm_ppm_short burst+rm_paced skew marker_loss+hunt random_errors \
  reset+spacing_relock rm_off+rm_off_equal tx_marker_frames lane_loss

# Copy the sources and apply a revision's patches in order
eco-sources: $(foreach r,$(ECO_REVISIONS),eco-sources-$(r))

eco-sources-%: FORCE
	@echo "eco: sources of revision $*"
	rm -rf $(ECO)/$*/src
	mkdir -p $(ECO)/$*/src
	cp -r rtl tb model models tests $(ECO)/$*/src/
	@for patch in $(eco_patches_$*); do \
	  [ -f $$patch ] || { echo "eco: FAIL: $$patch is missing"; exit 1; }; \
	  patch -s -d $(ECO)/$*/src -p1 < $$patch || { echo "eco: FAIL: $$patch does not apply"; exit 1; }; \
	done

# Run both testbenches on the revision with both changes
eco-bench: eco-sources-ab
	@echo "eco: testbenches of revision ab"
	cd $(ECO)/ab/src && BUILD_DIR=$(abspath $(ECO))/ab/vport tests/run_port_bench.sh $(ECO_PORT_RUNS)
	cd $(ECO)/ab/src && BUILD_DIR=$(abspath $(ECO))/ab/vtop tests/run_top_bench.sh

# Physical ECO stage
# Each revision's layout is a flow variant in a build folder of its own,
# started from the base's final database and the edits that the netlist
# patch writes to $(ECO)/REV/edits.tcl (targets eco-patch-a and eco-patch-b).
ECO_STAGE = flow/hooks/eco_stage.tcl flow/hooks/eco_edits.tcl
ECO_BASE_FILES = 6_final.odb 6_final.sdc 6_final.spef

# Kept whitespace, in um (x0 y0 x1 y1)
# The partition's is its north-east corner around the compactor and the
# rate-matching register files, the top's the band north of the partitions.
ECO_PORT_REGION = 150.0 60.0 224.64 113.4
ECO_TOP_REGION = 2.16 123.0 939.38 160.92

# Hold margins of the stage, in ps
# The top repairs the new paths to zero, since its repair to 5 ps kept
# adding buffers after the four new ends had passed 9 ps (58 buffers against
# 7, which took change B over its 100 cells).
ECO_PORT_HOLD_MARGIN = 10
ECO_TOP_HOLD_MARGIN = 0

# Fanout limit of the constraints, which new flops keep on the clock leaves
ECO_MAX_FANOUT = 32

# Partition revision a
ECO_PORT_A = $(ECO)/a/pcs_port
ECO_PORT_A_RESULTS = $(ECO_PORT_A)/orfs/results/asap7/pcs_port/eco_a

eco-port-a: $(ECO_PORT_A)/stage/views.done

$(ECO_PORT_A)/hash/layout.sha: $(PORT)/stage/final.done eco-patch-a FORCE
	$(call content_stamp,$(addprefix $(PORT_RESULTS)/,$(ECO_BASE_FILES)) $(ECO)/a/edits.tcl $(ECO_STAGE) \
	  flow/pcs_port.mk flow/pcs_port_route.mk)

$(ECO_PORT_A)/stage/layout.done: $(ECO_PORT_A)/hash/layout.sha
	@echo "eco: layout of pcs_port revision a"
	rm -rf $(foreach d,results logs reports objects,$(ECO_PORT_A)/orfs/$(d)/asap7/pcs_port/eco_a)
	mkdir -p $(ECO_PORT_A_RESULTS)
	cp $(PORT)/floorplan.mk $(ECO_PORT_A)/floorplan.mk
	cp $(PORT_RESULTS)/6_final.sdc $(ECO_PORT_A_RESULTS)/5_route.sdc
	$(call layout_flow,flow/pcs_port_route.mk,$(ECO_PORT_A),FLOW_VARIANT=eco_a \
	  PCS_ECO_BASE=$(abspath $(PORT_RESULTS)) PCS_ECO_EDITS=$(abspath $(ECO)/a/edits.tcl) \
	  PCS_ECO_REGION="$(ECO_PORT_REGION)" PCS_ECO_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) PCS_ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) \
	  RUN_LOG_NAME_STEM=5_eco RUN_SCRIPT=$(abspath flow/hooks/eco_stage.tcl) run)
	$(call layout_flow,flow/pcs_port_route.mk,$(ECO_PORT_A),FLOW_VARIANT=eco_a \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	mkdir -p $(ECO_PORT_A)/final
	cp $(ECO_PORT_A_RESULTS)/6_final.def $(ECO_PORT_A)/final/pcs_port.def
	cp $(ECO_PORT_A_RESULTS)/6_final.gds $(ECO_PORT_A)/final/pcs_port.gds
	@mkdir -p $(dir $@) && touch $@

# Write each corner's views in a session of its own
$(ECO_PORT_A)/hash/views.sha: FORCE
	$(call content_stamp,flow/hooks/views.tcl flow/pcs_port.mk flow/pcs_port_route.mk)

$(ECO_PORT_A)/stage/views.done: $(ECO_PORT_A)/stage/layout.done $(ECO_PORT_A)/hash/views.sha
	@echo "eco: hand-off views of pcs_port revision a"
	$(call layout_flow,flow/pcs_port_route.mk,$(ECO_PORT_A),FLOW_VARIANT=eco_a CORNERS=slow RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	$(call layout_flow,flow/pcs_port_route.mk,$(ECO_PORT_A),FLOW_VARIANT=eco_a CORNERS=typ RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	$(call layout_flow,flow/pcs_port_route.mk,$(ECO_PORT_A),FLOW_VARIANT=eco_a CORNERS=fast RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	@ls $(ECO_PORT_A)/final
	@touch $@

# Top revision with change B, on the views of partition revision a
ECO_TOP_B = $(ECO)/ab/pcs_top
ECO_TOP_B_RESULTS = $(ECO_TOP_B)/orfs/results/asap7/pcs_top/eco_b

eco-top-b: $(ECO_TOP_B)/stage/views.done

$(ECO_TOP_B)/hash/layout.sha: $(TOP)/stage/final.done $(ECO_PORT_A)/stage/views.done eco-patch-b FORCE
	$(call content_stamp,$(addprefix $(TOP_RESULTS)/,$(ECO_BASE_FILES)) $(addprefix $(ECO_PORT_A)/final/,$(TOP_VIEW_FILES)) \
	  $(ECO)/b/edits.tcl $(ECO_STAGE) $(TOP_SETTINGS) flow/hooks/pcs_top_final.tcl)

$(ECO_TOP_B)/stage/layout.done: $(ECO_TOP_B)/hash/layout.sha
	@echo "eco: layout of pcs_top revision ab"
	rm -rf $(foreach d,results logs reports objects,$(ECO_TOP_B)/orfs/$(d)/asap7/pcs_top/eco_b)
	mkdir -p $(ECO_TOP_B_RESULTS) $(ECO_TOP_B)/port
	cp $(TOP)/floorplan.mk $(ECO_TOP_B)/floorplan.mk
	cp $(addprefix $(ECO_PORT_A)/final/,$(TOP_VIEW_FILES)) $(ECO_TOP_B)/port/
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_B_RESULTS)/5_route.sdc
	$(call layout_flow,flow/pcs_top_route.mk,$(ECO_TOP_B),FLOW_VARIANT=eco_b \
	  PCS_ECO_BASE=$(abspath $(TOP_RESULTS)) PCS_ECO_EDITS=$(abspath $(ECO)/b/edits.tcl) \
	  PCS_ECO_REGION="$(ECO_TOP_REGION)" PCS_ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) PCS_ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) \
	  RUN_LOG_NAME_STEM=5_eco RUN_SCRIPT=$(abspath flow/hooks/eco_stage.tcl) run)
	$(call layout_flow,flow/pcs_top_route.mk,$(ECO_TOP_B),FLOW_VARIANT=eco_b \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	mkdir -p $(ECO_TOP_B)/final
	cp $(ECO_TOP_B_RESULTS)/6_final.def $(ECO_TOP_B)/final/pcs_top.def
	cp $(ECO_TOP_B_RESULTS)/6_final.gds $(ECO_TOP_B)/final/pcs_top.gds
	cp $(ECO_TOP_B_RESULTS)/6_final.v $(ECO_TOP_B)/final/pcs_top.v
	cp $(ECO_TOP_B_RESULTS)/6_final.spef $(ECO_TOP_B)/final/pcs_top.spef
	cp $(ECO_TOP_B_RESULTS)/6_final.sdc $(ECO_TOP_B)/final/pcs_top.sdc
	@mkdir -p $(dir $@) && touch $@

# Write the top's views in function mode, one corner a session
$(ECO_TOP_B)/hash/views.sha: FORCE
	$(call content_stamp,flow/hooks/views.tcl $(TOP_SETTINGS))

$(ECO_TOP_B)/stage/views.done: $(ECO_TOP_B)/stage/layout.done $(ECO_TOP_B)/hash/views.sha
	@echo "eco: hand-off views of pcs_top revision ab"
	$(call layout_flow,flow/pcs_top_route.mk,$(ECO_TOP_B),FLOW_VARIANT=eco_b SIGNOFF_MODE=func CORNERS=slow RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	$(call layout_flow,flow/pcs_top_route.mk,$(ECO_TOP_B),FLOW_VARIANT=eco_b SIGNOFF_MODE=func CORNERS=typ RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	$(call layout_flow,flow/pcs_top_route.mk,$(ECO_TOP_B),FLOW_VARIANT=eco_b SIGNOFF_MODE=func CORNERS=fast RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	@ls $(ECO_TOP_B)/final
	@touch $@

# Own checks of the revisions
.PHONY: eco-flat-timing eco-xcheck eco-top-ir

eco-flat-timing: $(call check_needs,$(ECO_TOP_B)/stage/layout.done)
	$(call flat_timing_run,$(ECO_TOP_B)/final,$(ECO_TOP_B)/port,$(ECO_TOP_B)/flat)

# The revisions' RTL and the routed partition of revision a
eco-xcheck: $(call check_needs,$(ECO_PORT_A)/stage/layout.done)
	$(MAKE) --no-print-directory eco-sources-a eco-sources-ab
	@echo "check: control outputs after reset, revisions a and ab"
	BUILD=$(BUILD) XCHECK_DESIGN=designs/pcs_port_eco.json XCHECK_TAG=revision scripts/xcheck.sh pcs_port
	BUILD=$(BUILD) XCHECK_DESIGN=designs/pcs_top_eco.json XCHECK_TAG=revision scripts/xcheck.sh pcs_top
	BUILD=$(BUILD) XCHECK_TAG=revision scripts/xcheck.sh pcs_port $(ECO_PORT_A)/final/pcs_port.v

eco-top-ir: $(call check_needs,$(ECO_TOP_B)/stage/layout.done)
	$(call top_ir_run,$(ECO_TOP_B_RESULTS)/6_final.odb,$(SIGNOFF_REPORTS)/pcs_top_eco,$(SIGNOFF_REPORTS)/pcs_port_eco/report.json,$(ECO_TOP_B)/ir)
