# Top level hold touch-up after detailed routing

# Extract the routed wires at both corners
# A few lane inputs of narrow window end a few ps short of hold once
# routed, though the repair after global routing left them 10 ps in hand.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Find the ends short of hold
set margin $::env(ROUTE_HOLD_MARGIN)
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
set ends [lsort -unique $ends]
puts "route: [llength $ends] ends under $margin ps of hold"

# Read an end's hold and setup slack
proc window {end} {
  return [list [get_property [get_pins $end] slack_min] [get_property [get_pins $end] slack_max]]
}

# Buffer each end toward the middle of its window
# Each new cell takes the flavour, SLVT, LVT or RVT, that leaves the
# larger of the two slacks' minimum, and a cell that helps neither is
# taken out again. The new nets are a micron or two long and carry no
# extracted wire; the net ahead keeps the wire it was routed with.
set block [ord::get_db_block]
set flavours [lmap vt {SL L R} {[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt}]
global_route -start_incremental
set touched {}
foreach end $ends {
  if {[string first / $end] < 0} {
    puts "route: port $end left as it is"
    continue
  }
  set slash [string last / $end]
  set iterm [[$block findInst [string range $end 0 $slash-1]] findITerm [string range $end $slash+1 end]]
  lassign [window $end] hold setup
  set added 0
  while {$hold < $margin && $added < 3} {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $end \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 2.5}]] -buffer_name hold_route -net_name hold_route
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    set best ""
    set best_score -inf
    foreach master $flavours {
      $buffer swapMaster $master
      set score [tcl::mathfunc::min {*}[window $end]]
      if {$score > $best_score} {
        set best $master
        set best_score $score
      }
    }
    if {$best_score <= min($hold, $setup)} {
      remove_buffers [list [$buffer getName]]
      break
    }
    $buffer swapMaster $best
    lappend touched [[$buffer findITerm A] getNet]
    lassign [window $end] hold setup
    incr added
  }
  puts [format "route: %s holds %.1f ps, sets up %.1f ps, behind %d cells" $end $hold $setup $added]
}

# Legalize the new cells alone
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_route* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
if {[llength $touched] > 0} {
  detailed_placement
}
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $touched] > 0} {
  detailed_route {*}$::all_args
}
