# Port partition hand-off views

# Read the routed partition at one corner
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
set views $::env(PCS_BUILD)/final
file mkdir $views
write_timing_model -scene $corner -library_name pcs_port_$corner $views/pcs_port_$corner.lib
puts "views: wrote pcs_port_$corner.lib, worst setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Write the corner-free views once, from the slow session
if {$corner eq "slow"} {
  # Block every layer in use, so that the top routes over the partition on M7 and above
  write_abstract_lef -bloat_occupied_layers $views/pcs_port.lef
  write_sdc -no_timestamp $views/pcs_port.sdc
  write_verilog -remove_cells [find_physical_only_masters] $views/pcs_port.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/pcs_port.spef
  file copy -force $::env(PIN_ORDER_FILE) $views/pcs_port.pins
  puts "views: wrote pcs_port.lef, .sdc, .v, .spef and .pins"
}
