# Port partition flow settings

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_ROOT = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = pcs_port
export DESIGN_NICKNAME = pcs_port

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(PCS_BUILD)/synth/pcs_port.v
export SDC_FILE = $(FLOW_CONFIG_DIR)/pcs_port.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Register files, with a typical view only
REGISTER_FILES = fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(REGISTER_FILES),$(PLATFORM_ROOT)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(REGISTER_FILES),$(PLATFORM_ROOT)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners, setup at SS and hold at FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical libraries, read only by the session that writes the typical view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline, macro channel and blockage size are written by floorplan.py.
include $(PCS_BUILD)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/hooks/dont_use.tcl
# The compactor's deletion decisions, where change A adds its terms
export KEEP_NETS = u_rate_match.u_compactor.delete_tail u_rate_match.u_compactor.delete_first
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/hooks/pcs_port_floorplan.tcl
export PIN_ORDER_FILE = $(FLOW_CONFIG_DIR)/pcs_port.pins
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/hooks/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_CONFIG_DIR)/hooks/pcs_port_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/hooks/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/hooks/place_repair.tcl
export SKIP_REPORT_METRICS = 1
