# Setup repair after placement

# Bar the platform's cells, which the detailed placement step does not set.
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup only. Hold waits for the clock tree, since ideal clocks
# would pad the macro inputs for skew that the tree has not made yet.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
