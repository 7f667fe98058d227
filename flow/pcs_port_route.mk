# Port partition settings from the clock tree on

# Read the settings of the earlier stages
# They stay in a file of their own, so that a change here leaves the
# floorplan and placement, and the top's abstract of them, as they are.
ROUTE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROUTE_CONFIG_DIR)/pcs_port.mk

# Clock tree
# Timing is repaired in the hook, once the constraints are read again
# behind the tree. The stock step unsets SDC_FILE by then.
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/hooks/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/hooks/cts_repair.tcl
export PCS_SDC = $(FLOW_CONFIG_DIR)/pcs_port.sdc

# Repair margins, in ps
# Hold keeps 10 ps in hand for the partition's place in the top, where
# its registers' hold reads a few ps worse than alone.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/hooks/route_prepare.tcl
