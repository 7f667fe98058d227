# Top level hold repair after detailed routing

# Extract the routed wires at both corners
# Hold is repaired here alone, on extracted wires, because the estimates
# before routing put the top's clock trunks too late against the partitions.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

# Note each cell and its master
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold at both corners
# Setup keeps 10 ps, since no setup repair follows. Without it the lane
# outputs that took hold buffers ended 0.4 ps from setup (top-route-14).
# Ends that already meet the margin get no padding. By default the repair
# went on padding ends that met it, and gave some 1,400 of its 1,841 hold
# buffers to lane outputs with over 40 ps of hold slack at FF.
set margin $::env(ROUTE_HOLD_MARGIN)
global_route -start_incremental
repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin 10 -verbose

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "route: [llength $changed] cells added or resized for hold"

# Legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the nets of the changed cells again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $changed] > 0} {
  detailed_route {*}$::all_args
}
