# Hand-off views

# Read the routed layout at one corner
# Each corner's Liberty comes from a session of its own: with both corners
# loaded, the fast model takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without a driving cell
# The model would otherwise count the driver of the clock port into every
# arc, and the top would read the partition's hold some 25 ps too good.
# The constraints written here leave it out as well.
set ::clock_tree_built 1
set ::env(PCS_NO_DRIVING_CELL) 1
source $::env(PCS_SDC)
set_propagated_clock [all_clocks]

# Read the wires again after the loads of the constraints
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model
set design $::env(DESIGN_NAME)
set views $::env(PCS_BUILD)/final
file mkdir $views
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib, worst setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Write the corner-free views once, from the slow session
if {$corner eq "slow"} {
  # Block every layer in use, so that the level above routes only over it
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_sdc -no_timestamp $views/$design.sdc
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/$design.spef
  file copy -force $::env(PIN_ORDER_FILE) $views/$design.pins
  puts "views: wrote $design.lef, .sdc, .v, .spef and .pins"
}
