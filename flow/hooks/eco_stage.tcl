# Physical ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_edits.tcl]

# Read the base layout
# The start is the base's final database rather than 5_route.odb, because
# its DEF, views and sign-off were written from it, so the frozen
# comparison starts from the same cells and wires.
set base $::env(PCS_ECO_BASE)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before_hold [worst_slack -min]
set before_setup [worst_slack -max]
puts "eco: base worst setup [format %.1f $before_setup] ps, hold [format %.1f $before_hold] ps"

# Note the base cells
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set base_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Clear the whitespace fill
# Fill elsewhere stays, so that new cells can go only into this area.
# Each cleared filler is noted and put back later where no new cell stands.
lassign $::env(PCS_ECO_REGION) region_x0 region_y0 region_x1 region_y1
set region [list [expr {round($region_x0 * $dbu)}] [expr {round($region_y0 * $dbu)}] \
  [expr {round($region_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}]]
set cleared {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $region 0] && [$box xMin] < [lindex $region 2] &&
      [$box yMax] > [lindex $region 1] && [$box yMin] < [lindex $region 3]} {
    lappend cleared [list [$inst getName] [$inst getMaster] [$inst getOrient] [$inst getLocation] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $cleared] fill cells cleared in $::env(PCS_ECO_REGION) um"

# Free the nets kept for late changes, which the edits reconnect
set freed 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "eco: $freed kept nets freed for the edits"

# Apply the netlist edits
global_route -start_incremental
source $::env(PCS_ECO_EDITS)
puts "eco: [llength $eco::added] cells added, [llength $eco::removed] removed,\
  [llength $eco::clock_requests] clock and [llength $eco::scan_requests] scan connections to make"

# Place the new cells
eco::place_near_connections $region
eco::legalize $eco::added

# Hang new flops on leaves
foreach request $eco::clock_requests {
  eco::hang_on_leaf {*}$request
}

# Stitch new scan flops
set stitched {}
foreach name $eco::scan_requests {
  lappend stitched [eco::stitch $name]
}

# Keep chain parity
# Each scan flop inverts, so a chain that takes an odd number of new flops
# gets an inverter behind its last one. Shifted patterns then keep the
# base's polarity at every chain output.
set inverters {}
foreach {chain names} [eco::by_chain $stitched] {
  if {[llength $names] % 2 == 1} {
    lappend inverters [eco::invert_link [lindex $names end] $region]
    puts "eco: chain $chain took [llength $names] flops, inverter added"
  }
}
if {[llength $inverters] > 0} {
  eco::legalize $inverters
}
check_placement -verbose

# Remove touched wires
foreach name $eco::added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend eco::touched [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $eco::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed"

# Route the changed nets
global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
eco::route $drc_report {*}$route_args

# Extract at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
lassign [eco::slack_through_new] new_setup new_hold
puts "eco: worst setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps;\
  through the new cells setup [format %.1f $new_setup] ps, hold [format %.1f $new_hold] ps"

# Buffer the new cells' slow nets
# The patch's gates are placed at the centre of their connections, so a
# base driver far from the region can see a long branch added to its net.
# Each net of a new cell whose slew comes within 60 ps of the limit gets a
# buffer in front of the new cells' pins (or of every load when a new cell
# drives it), and the split nets are routed again.
set slew_target [expr {0.26 * [sta::time_sta_ui 1e-9]}]
set new_cells [dict create]
foreach name $eco::added {
  dict set new_cells $name 1
}
set slow_nets {}
foreach name [lsort -unique $eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      error "eco: the timer has no pin [$iterm getName]"
    }
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  if {$worst > $slew_target} {
    lappend slow_nets [list $net $worst]
  }
}
set split {}
foreach item $slow_nets {
  lassign $item net worst
  set driver [eco::driver $net]
  set driver_new [dict exists $new_cells [[$driver getInst] getName]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ($driver_new || [dict exists $new_cells [[$iterm getInst] getName]])} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set name eco_slew_buffer_[llength $split]
  set branch [eco::split_net $net $loads BUFx4_ASAP7_75t_R $region $name]
  puts "eco: [$net getName] at [format %.1f $worst] ps of slew, [llength $loads] loads behind $name"
  lappend split $name
  foreach routed [list $net $branch] {
    if {[$routed getWire] ne "NULL"} {
      odb::dbWire_destroy [$routed getWire]
    }
  }
}
if {[llength $split] > 0} {
  global_route -start_incremental
  eco::legalize $split
  global_route -end_incremental
  eco::route $drc_report {*}$route_args
  lappend eco::added {*}$split
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
  }
}
puts "eco: [llength $split] nets split for slew"

# Repair setup on the new paths
# Only threshold-voltage swaps are taken. A swap keeps the cell's footprint
# and pins, so no base cell moves and the routed wires stay valid. The base
# met setup, so only paths through the new cells take swaps.
if {$new_setup < 0} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin 5 -sequence vt_swap -verbose
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  lassign [eco::slack_through_new] new_setup new_hold
  puts "eco: $swapped cells swapped for setup; worst setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
    through the new cells [format %.1f $new_setup] ps"
}

# Repair hold on the new paths
# The margin is the level's own, but never above the base's worst hold, so
# that only ends which the edit made worse take a buffer.
set margin [expr {min($::env(PCS_ECO_HOLD_MARGIN), $before_hold)}]
if {$new_hold < $margin} {
  puts "eco: hold repair to a margin of [format %.1f $margin] ps"
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -setup_margin 10 -verbose

  # Legalize the repair's cells
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name] || [dict get $names_before $name] ne [[$inst getMaster] getName]} {
      lappend repaired $name
    }
  }
  eco::legalize $repaired

  # Route the repaired nets
  foreach name $repaired {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  eco::route $drc_report {*}$route_args
  lappend eco::added {*}$repaired
  puts "eco: [llength $repaired] cells added or resized for hold"
}

# Mend antenna faults
if {[check_antennas]} {
  repair_antennas
  eco::route $drc_report {*}$route_args
}

# Restore the untouched fill
set new_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $base_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $cleared {
  lassign $filler name master orient location x0 y0 x1 y1
  set free 1
  if {[dict exists $new_boxes $y0]} {
    foreach span [dict get $new_boxes $y0] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $cleared] fill cells put back"

# Fill gaps and connect supplies
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# Count the changes
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: cells added $added, moved $moved, resized $resized, removed $removed"

# Report electrical limits after the change
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the routed revision
write_db $::env(RESULTS_DIR)/5_route.odb
