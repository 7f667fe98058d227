# Top level settings on the routed partition

# Read the floorplan settings
# The partition's routed views replace its placed abstract, and the
# floorplan, placement and later stages all read this file.
ROUTE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROUTE_CONFIG_DIR)/pcs_top.mk

# Partition views
# A copy of the partition's hand-off views, taken by the flow into the
# top's build folder, so that one run reads one state of the partition.
PORT_VIEWS = $(PCS_BUILD)/port
export ADDITIONAL_LEFS = $(PLATFORM_ROOT)/lef/fakeregfile_64x64.lef $(PORT_VIEWS)/pcs_port.lef
export ADDITIONAL_GDS = $(PORT_VIEWS)/pcs_port.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/pcs_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/pcs_port_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PORT_VIEWS)/pcs_port_typ.lib
export PCS_SDC = $(FLOW_CONFIG_DIR)/pcs_top.sdc

# Floorplan
# The hook lifts the partitions off the south edge by a strip of rows for
# the lane port buffers, then swaps the top's flops for scan flops.
export POST_FLOORPLAN_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_post_floorplan.tcl
export PORT_BUFFER_STRIP = 3.24
export PDN_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_grid.tcl
export POST_PDN_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_grid_enclosure.tcl

# Placement
# The top's own cells fill a small share of the band, so a density well
# above the average keeps each unit together near its partition pins.
export PLACE_DENSITY = 0.40
# Port buffers in RVT, whose delay at FF covers part of the lanes' hold.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ROUTE_CONFIG_DIR)/hooks/place_repair.tcl

# Clock tree
# The partitions stay on the core tree, which balances them by the clock
# insertion of their timing model. The balance hook then evens out their
# pins against the registers, and the register files join the tree.
export PRE_CTS_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_cts_balance.tcl
# The partition's mean clock insertion at SS, in ps, as flat timing
# measures it on the routed partition with its extracted wires (279 to 285
# behind the four clock pins). Budgets count from mean arrivals, so the
# top's registers are balanced to this. The estimate before routing puts
# the top's trunks about 13% late, which brings the routed registers to the
# partitions' mean at FF and about 20 ps ahead of it at SS.
export PORT_CLOCK_INSERTION = 282

# Repair margins, in ps
# Hold is repaired once, after detailed routing (ROUTE_HOLD_MARGIN). The
# stock repair after global routing reads this margin, and at -1000 ps it
# leaves hold alone there.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = -1000

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_route_prepare.tcl

# Detailed route
# Hold is checked once more on the extracted wires, and ends short of it
# get a cell before the router runs again.
export POST_DETAIL_ROUTE_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_route_eco.tcl
export ROUTE_HOLD_MARGIN = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(ROUTE_CONFIG_DIR)/hooks/pcs_top_final.tcl
