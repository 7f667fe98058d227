# Meionite-PCS implementation flow

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

PORT = $(BUILD)/pcs_port
TOP = $(BUILD)/pcs_top
PORT_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46
TOP_MACROS = fakeregfile_64x64
TOP_RTL_NAMES = rtl/pcs_top.sv $(wildcard rtl/top_*.sv)
PORT_RTL = rtl/pcs_pkg.sv $(filter-out rtl/pcs_pkg.sv $(TOP_RTL_NAMES),$(wildcard rtl/*.sv))
TOP_RTL = rtl/pcs_pkg.sv $(filter-out rtl/pcs_pkg.sv,$(wildcard rtl/*.sv))
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_RESULTS = $(PORT)/orfs/results/asap7/pcs_port/base
TOP_RESULTS = $(TOP)/orfs/results/asap7/pcs_top/base

.PHONY: all ci synth synth-port synth-top port-floorplan port-place port-report port-check \
        port-picture port-cts port-grt port-route port-final port-views port-route-report \
        port-route-picture port-abstract top-floorplan sim-port ci-flow clean-flow FORCE
all: handoff

# Prerequisites of a check
# A sign-off target that has built them runs its checks in a make of their
# own with CHECK_ONLY=1, so that two makes never refresh the same stamps.
check_needs = $(if $(CHECK_ONLY),,$(1))

# Refresh a content stamp only when the listed files change
# Stages depend on these stamps, so a stage is redone when the content of
# its inputs changes and not when their dates do.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Port synthesis
synth: synth-port synth-top
synth-port: $(PORT)/synth/pcs_port.v

$(PORT)/hash/synth.sha: FORCE
	$(call content_stamp,$(PORT_RTL) tools/synth.tcl flow/pcs_port.sdc)

$(PORT)/synth/pcs_port.v: $(PORT)/hash/synth.sha
	@echo "flow: synthesis of pcs_port"
	$(call synthesize,pcs_port,$(PORT)/synth,flow/pcs_port.sdc,$(PORT_RTL),$(PORT_MACROS),)
	$(call equivalence_reference,pcs_port,$(PORT)/synth,$(PORT_RTL),$(PORT_MACROS))

# Port floorplan, scan swap and power grid
port-floorplan: $(PORT)/stage/floorplan.done

$(PORT)/hash/floorplan.sha: $(PORT)/synth/pcs_port.v FORCE
	$(call content_stamp,$(PORT)/synth/pcs_port.v flow/floorplan.py flow/pcs_port.mk flow/pcs_port.pins \
	  flow/pcs_port.sdc flow/hooks/dont_use.tcl flow/hooks/pcs_port_floorplan.tcl flow/hooks/pcs_port_pdn.tcl \
	  flow/hooks/scan_swap.tcl)

$(PORT)/stage/floorplan.done: $(PORT)/hash/floorplan.sha
	@echo "flow: floorplan of pcs_port"
	python3 flow/floorplan.py --netlist $(PORT)/synth/pcs_port.v \
	  $(foreach f,$(CELL_LEFS) $(foreach m,$(PORT_MACROS),$(ASAP7_LEF)/$(m).lef),--lef $(f)) \
	  --mk $(PORT)/floorplan.mk
	rm -rf $(PORT_RESULTS)
	$(call layout_flow,flow/pcs_port.mk,$(PORT),do-yosys do-1_synth do-floorplan)
	@mkdir -p $(dir $@) && touch $@

# Port placement and scan stitching
port-place: $(PORT)/stage/place.done

$(PORT)/hash/place.sha: FORCE
	$(call content_stamp,flow/hooks/scan_stitch.tcl flow/hooks/place_repair.tcl flow/hooks/export_def.tcl)

$(PORT)/stage/place.done: $(PORT)/stage/floorplan.done $(PORT)/hash/place.sha
	@echo "flow: placement of pcs_port"
	$(call layout_flow,flow/pcs_port.mk,$(PORT),do-place)
	$(call layout_flow,flow/pcs_port.mk,$(PORT),RUN_SCRIPT=$(abspath flow/hooks/export_def.tcl) run)
	@touch $@

# Placed timing at the slow corner
port-report: $(PORT)/stage/place.done
	$(call layout_flow,flow/pcs_port.mk,$(PORT),RUN_SCRIPT=$(abspath flow/hooks/report_placed.tcl) run)

# Floorplan and scan targets
port-check: $(call check_needs,$(PORT)/stage/place.done)
	python3 scripts/check_floorplan.py --def $(PORT_RESULTS)/3_place.def \
	  --settings flow/pcs_port.mk --floorplan $(PORT)/floorplan.mk --pins flow/pcs_port.pins

# Layout picture, reduced to 16 colours
port-picture: $(PORT)/stage/place.done
	QT_QPA_PLATFORM=offscreen PCS_DEF=$(abspath $(PORT_RESULTS))/3_place.def PCS_PICTURE=$(abspath $(PORT)/placed.png) \
	  openroad -exit -no_init flow/hooks/picture.tcl > $(PORT)/picture.log 2>&1 || { tail -20 $(PORT)/picture.log; exit 1; }
	magick $(PORT)/placed.png -colors 16 PNG8:runs/pcs_port_placed.png
	@ls -l runs/pcs_port_placed.png

# Port clock tree and its timing repair
port-cts: $(PORT)/stage/cts.done

$(PORT)/hash/cts.sha: FORCE
	$(call content_stamp,flow/pcs_port_route.mk flow/hooks/cts_prepare.tcl flow/hooks/cts_repair.tcl)

$(PORT)/stage/cts.done: $(PORT)/stage/place.done $(PORT)/hash/cts.sha
	@echo "flow: clock tree of pcs_port"
	$(call layout_flow,flow/pcs_port_route.mk,$(PORT),DONT_USE_CELLS="$(CLOCK_TREE_DONT_USE)" do-4_1_cts do-4_cts)
	@touch $@

# Port global route and its timing repair
port-grt: $(PORT)/stage/grt.done

$(PORT)/hash/grt.sha: FORCE
	$(call content_stamp,flow/hooks/route_prepare.tcl)

$(PORT)/stage/grt.done: $(PORT)/stage/cts.done $(PORT)/hash/grt.sha
	@echo "flow: global route of pcs_port"
	$(call layout_flow,flow/pcs_port_route.mk,$(PORT),do-5_1_grt)
	@touch $@

# Port detailed route and fill
port-route: $(PORT)/stage/route.done

$(PORT)/stage/route.done: $(PORT)/stage/grt.done
	@echo "flow: detailed route of pcs_port"
	$(call layout_flow,flow/pcs_port_route.mk,$(PORT),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@touch $@

# Port final layout and GDS, copied to where sign-off reads them
port-final: $(PORT)/stage/final.done

$(PORT)/stage/final.done: $(PORT)/stage/route.done
	@echo "flow: final layout of pcs_port"
	$(call layout_flow,flow/pcs_port_route.mk,$(PORT),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	mkdir -p $(PORT)/final
	cp $(PORT_RESULTS)/6_final.def $(PORT)/final/pcs_port.def
	cp $(PORT_RESULTS)/6_final.gds $(PORT)/final/pcs_port.gds
	@touch $@

# Port hand-off views: abstract, Liberty a corner, netlist, parasitics, constraints, pin order
# Each corner's model is written in a session that has loaded that corner alone.
port-views: $(PORT)/stage/views.done

$(PORT)/hash/views.sha: FORCE
	$(call content_stamp,flow/hooks/views.tcl flow/pcs_port.mk)

$(PORT)/stage/views.done: $(PORT)/stage/final.done $(PORT)/hash/views.sha
	@echo "flow: hand-off views of pcs_port"
	$(call layout_flow,flow/pcs_port_route.mk,$(PORT),CORNERS=slow RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	$(call layout_flow,flow/pcs_port_route.mk,$(PORT),CORNERS=typ RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	$(call layout_flow,flow/pcs_port_route.mk,$(PORT),CORNERS=fast RUN_SCRIPT=$(abspath flow/hooks/views.tcl) run)
	@ls $(PORT)/final
	@touch $@

# Routed timing at both corners
port-route-report: $(PORT)/stage/final.done
	$(call layout_flow,flow/pcs_port_route.mk,$(PORT),RUN_SCRIPT=$(abspath flow/hooks/report_routed.tcl) run)

# Routed layout picture, reduced to 16 colours
port-route-picture: $(PORT)/stage/final.done
	QT_QPA_PLATFORM=offscreen PCS_DEF=$(abspath $(PORT))/final/pcs_port.def PCS_PICTURE=$(abspath $(PORT)/routed.png) \
	  openroad -exit -no_init flow/hooks/picture.tcl > $(PORT)/routed_picture.log 2>&1 \
	  || { tail -20 $(PORT)/routed_picture.log; exit 1; }
	magick $(PORT)/routed.png -colors 16 PNG8:runs/pcs_port_routed.png
	@ls -l runs/pcs_port_routed.png

# Port abstract for the top
port-abstract: $(PORT)/stage/abstract.done

$(PORT)/hash/abstract.sha: FORCE
	$(call content_stamp,flow/hooks/port_abstract.tcl)

$(PORT)/stage/abstract.done: $(PORT)/stage/place.done $(PORT)/hash/abstract.sha
	$(call layout_flow,flow/pcs_port.mk,$(PORT),RUN_SCRIPT=$(abspath flow/hooks/port_abstract.tcl) run)
	@touch $@

# Top synthesis, with the partitions as black boxes
synth-top: $(TOP)/synth/pcs_top.v

$(TOP)/hash/synth.sha: FORCE
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl flow/pcs_top.sdc)

$(TOP)/synth/pcs_top.v: $(TOP)/hash/synth.sha
	@echo "flow: synthesis of pcs_top"
	$(call synthesize,pcs_top,$(TOP)/synth,flow/pcs_top.sdc,$(TOP_RTL),$(TOP_MACROS),pcs_port)

# Top floorplan
top-floorplan: $(TOP)/stage/floorplan.done

$(TOP)/hash/floorplan.sha: $(TOP)/synth/pcs_top.v FORCE
	$(call content_stamp,$(TOP)/synth/pcs_top.v flow/floorplan.py flow/pcs_top.mk flow/pcs_top.pins \
	  flow/pcs_top.sdc flow/hooks/dont_use.tcl flow/hooks/pcs_top_floorplan.tcl flow/hooks/pcs_top_pdn.tcl)

$(TOP)/stage/floorplan.done: $(TOP)/hash/floorplan.sha $(PORT)/stage/abstract.done
	@echo "flow: floorplan of pcs_top"
	python3 flow/floorplan.py --top --netlist $(TOP)/synth/pcs_top.v \
	  $(foreach f,$(CELL_LEFS) $(ASAP7_LEF)/fakeregfile_64x64.lef $(PORT_RESULTS)/pcs_port.lef,--lef $(f)) \
	  --mk $(TOP)/floorplan.mk
	rm -rf $(TOP_RESULTS)
	$(call layout_flow,flow/pcs_top.mk,$(TOP),PORT_BUILD=$(abspath $(PORT)) do-yosys do-1_synth do-floorplan)
	@mkdir -p $(dir $@) && touch $@

# Port testbench in the simulator
SEED ?= 1
TEST ?=
sim-port:
	@mkdir -p $(PORT)/sim
	printf '%s\n' $(PORT_RTL) models/fakeregfile_*.v tb/cells/ICGx1_ASAP7_75t_R.v tb/pcs_port_tb.sv > $(PORT)/sim/files.f
	$(call simulate,$(PORT)/sim/files.f,pcs_port_tb,$(SEED),$(if $(TEST),+test=$(TEST)),$(PORT)/sim/$(or $(TEST),default).log)

# CI: the port through global placement, its checks and equivalence
ci-flow: $(PORT)/stage/place.done
	@echo "flow: checks of the placed pcs_port"
	$(call layout_flow,flow/pcs_port.mk,$(PORT),RUN_SCRIPT=$(abspath flow/hooks/check_placed.tcl) run)
	python3 scripts/check_floorplan.py --def $(PORT_RESULTS)/3_place.def \
	  --settings flow/pcs_port.mk --floorplan $(PORT)/floorplan.mk --pins flow/pcs_port.pins
	@echo "flow: equivalence of the placed pcs_port with the RTL"
	$(call equivalence_check,pcs_port,$(PORT)/equivalence,$(PORT)/synth,$(PORT_MACROS),$(PORT_RESULTS)/3_place.v,'clk_core',rst_core_n)

clean-flow:
	rm -rf $(PORT) $(TOP)

# Continuous integration
include ci.mk

# Top level past its floorplan
include top.mk

# Sign-off of every level and the project's own checks
include signoff.mk

# Late changes A and B
include eco.mk
include eco_netlist.mk

# Hand-off views of both levels, base and revision
HANDOFF_FOLDERS = $(PORT)/final $(TOP)/final $(ECO_PORT_A)/final $(ECO_TOP_B)/final
handoff_files = $(1).gds $(1).v $(1).spef $(1).sdc $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib

.PHONY: handoff
handoff: port-views top-handoff eco-port-a eco-top-b
	@status=0; \
	for folder in $(HANDOFF_FOLDERS); do \
	  case $$folder in *pcs_port/final) design=pcs_port; extra="pcs_port.lef pcs_port.pins" ;; *) design=pcs_top; extra= ;; esac; \
	  for file in $(call handoff_files,$${design}) $$extra; do \
	    if [ -s $$folder/$$file ]; then echo "handoff: $$folder/$$file"; \
	    else echo "handoff: FAIL: $$folder/$$file is missing or empty"; status=1; fi; \
	  done; \
	done; exit $$status
