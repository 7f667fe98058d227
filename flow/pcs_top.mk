# Top level flow settings

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_ROOT = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = pcs_top
export DESIGN_NICKNAME = pcs_top

# Synthesis
# The netlist comes from the project's own synthesis step, with the four
# partitions as instances of the placed partition's abstract.
export SYNTH_NETLIST_FILES = $(PCS_BUILD)/synth/pcs_top.v
export SDC_FILE = $(FLOW_CONFIG_DIR)/pcs_top.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Partition abstract and statistics register files
PORT_ABSTRACT = $(PORT_BUILD)/orfs/results/asap7/pcs_port/base/pcs_port.lef
export ADDITIONAL_LEFS = $(PLATFORM_ROOT)/lef/fakeregfile_64x64.lef $(PORT_ABSTRACT)
export ADDITIONAL_LIBS = $(PLATFORM_ROOT)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners, setup at SS and hold at FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline and channels are written by floorplan.py from the abstract.
include $(PCS_BUILD)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/hooks/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/hooks/pcs_top_floorplan.tcl
export PIN_ORDER_FILE = $(FLOW_CONFIG_DIR)/pcs_top.pins
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_CONFIG_DIR)/hooks/pcs_top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1
