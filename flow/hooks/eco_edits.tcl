# Netlist edits of a physical ECO

namespace eval eco {
  variable added {}
  variable removed {}
  variable touched {}
  variable clock_requests {}
  variable scan_requests {}
  variable fanout_limit 30
}

proc eco::block {} {
  return [ord::get_db_block]
}

# Store names escaped
# Names read from the netlist keep their brackets escaped, as the timer
# reads them, so new names are stored the same way.
proc eco::db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# Look up a cell or net
# Port bit nets keep their brackets plain, so a name is tried as given
# and then escaped.
proc eco::inst {name} {
  foreach candidate [list $name [eco::db_name $name]] {
    set inst [[eco::block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no cell $name"
}

proc eco::net {name} {
  foreach candidate [list $name [eco::db_name $name]] {
    set net [[eco::block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc eco::iterm {inst_name pin} {
  set iterm [[eco::inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# Edit calls

proc eco_remove_cell {name} {
  set inst [eco::inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend eco::touched [$net getName]
    }
  }
  lappend eco::removed [$inst getName]
  odb::dbInst_destroy $inst
}

proc eco_add_net {name} {
  if {[[eco::block] findNet [eco::db_name $name]] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create [eco::block] [eco::db_name $name]
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[odb::dbInst_create [eco::block] $master [eco::db_name $name]] eq "NULL"} {
    error "eco: cell $name exists"
  }
  lappend eco::added [eco::db_name $name]
}

proc eco_connect {inst pin net_name} {
  set iterm [eco::iterm $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco::touched [$old getName]
    $iterm disconnect
  }
  set net [eco::net $net_name]
  $iterm connect $net
  lappend eco::touched [$net getName]
}

proc eco_disconnect {inst pin} {
  set iterm [eco::iterm $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco::touched [$old getName]
    $iterm disconnect
  }
}

proc eco_remove_net {name} {
  odb::dbNet_destroy [eco::net $name]
}

# Defer clock and scan
# Both wait until the new cells have legal places.
proc eco_clock {inst pin source_inst source_pin} {
  lappend eco::clock_requests [list [[eco::inst $inst] getName] $pin $source_inst $source_pin]
}

proc eco_scan {name} {
  eco::swap_to_scan $name
  lappend eco::scan_requests [[eco::inst $name] getName]
}

# Cell kinds

proc eco::is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc eco::is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc eco::is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc eco::is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc eco::is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco::center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Swap to the scan twin
# SDFH has QN only, like the DFFHQN that synthesis maps to, so the new
# cell keeps the flop's name and its CLK, D and QN nets.
proc eco::swap_to_scan {name} {
  set inst [eco::inst $name]
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    return
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [eco::block] [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
}

# Place new cells by their connections
# Each goes to the centre of the pins it connects to, clamped into the
# region. Clock, scan enable and other wide nets are left out, and cells
# that connect only to other new cells are placed in a later pass.
proc eco::place_near_connections {region} {
  variable added
  variable fanout_limit
  lassign $region x0 y0 x1 y1
  set waiting $added
  for {set pass 0} {$pass < 4 && [llength $waiting] > 0} {incr pass} {
    set left {}
    foreach name $waiting {
      set inst [eco::inst $name]
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
            lappend points [eco::center $other]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [$box xMin] [$box yMin]]
        }
      }
      if {[llength $points] == 0 && $pass < 3} {
        lappend left $name
        continue
      }
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {[llength $points] > 0} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      }
      set master [$inst getMaster]
      set x [expr {max($x0, min($x1 - [$master getWidth], $x - [$master getWidth] / 2))}]
      set y [expr {max($y0, min($y1 - [$master getHeight], $y - [$master getHeight] / 2))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set waiting $left
  }
}

# Legalize the named cells
# Every other cell is locked meanwhile, so only these can move.
proc eco::legalize {names} {
  set movable [dict create]
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[eco::block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route until no marker is left
# A further detailed_route call goes on from the wires of the last one, so
# markers left by a round are given up to two more rounds.
proc eco::route {report args} {
  for {set round 1} {$round <= 3} {incr round} {
    detailed_route -output_drc $report {*}$args
    set markers 0
    if {[file exists $report]} {
      set handle [open $report]
      set markers [regexp -all -line {^violation type} [read $handle]]
      close $handle
    }
    puts "eco: detailed route round $round leaves $markers markers"
    if {$markers == 0} {
      return 0
    }
  }
  return $markers
}

# Split a net in front of the named loads
# A buffer at the midpoint between the driver and the loads' centre takes
# them over, so the driver sees one short branch and the buffer the rest.
proc eco::split_net {net loads master_name region name} {
  set block [eco::block]
  set driver [eco::driver $net]
  if {$driver eq "NULL"} {
    error "eco: [$net getName] has no driver to buffer"
  }
  set points [lmap iterm $loads {eco::center $iterm}]
  set load_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [eco::center $driver] driver_x driver_y
  lassign $region x0 y0 x1 y1
  set master [[ord::get_db] findMaster $master_name]
  set x [expr {max($x0, min($x1 - [$master getWidth], ($driver_x + $load_x) / 2))}]
  set y [expr {max($y0, min($y1 - [$master getHeight], ($driver_y + $load_y) / 2))}]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $branch
}

# Find clock leaves below a net
# A leaf drives at least one register. Clock gates end the walk, so a
# flop on the free clock never lands behind a gate.
proc eco::clock_leaves {net} {
  set leaves {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco::is_register $inst]} {
        incr sinks
      } elseif {[eco::is_repeater $inst] && ![eco::is_inverter $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Hang a flop on the nearest leaf
# Full leaves are passed over, so that no leaf buffer drives more sinks
# than the constraints' fanout limit.
proc eco::hang_on_leaf {name pin source_inst source_pin} {
  variable touched
  set block [eco::block]
  if {$source_inst eq ""} {
    set source [[$block findBTerm $source_pin] getNet]
  } else {
    set source [[eco::iterm $source_inst $source_pin] getNet]
  }
  set iterm [eco::iterm $name $pin]
  set here [eco::center $iterm]
  set best NULL
  set best_distance inf
  foreach leaf [eco::clock_leaves $source] {
    set sinks 0
    foreach leaf_iterm [$leaf getITerms] {
      if {![$leaf_iterm isOutputSignal]} {
        incr sinks
      }
    }
    if {$sinks >= $::env(PCS_ECO_MAX_FANOUT)} {
      continue
    }
    set driver [eco::driver $leaf]
    set point [expr {$driver eq "NULL" ? $here : [eco::center $driver]}]
    set distance [eco::distance $here $point]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf below $source_inst/$source_pin for $name"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $best
  lappend touched [$best getName]
  puts "eco: $name on [$best getName] ([expr {[llength [$best getITerms]]}] pins), [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its driver"
}

# Trace a flop's clock port
proc eco::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco::driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[eco::is_clock_gate $source]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[eco::is_repeater $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Test for a scan path
proc eco::reaches_scan {net depth} {
  if {$depth > 64} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[eco::is_scan_flop $inst] && $pin eq "SI"} {
      return 1
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return 1
    }
    if {[eco::is_repeater $inst] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
      if {[eco::reaches_scan [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Find a chain's next element
# On a flop's output net that is an SI pin, the input of a repeater on the
# way to one, a block's scan input or a scan output port.
proc eco::chain_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([eco::is_scan_flop $inst] && $pin eq "SI") ||
        ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend found [list iterm $iterm]
    } elseif {[eco::is_repeater $inst] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL" &&
              [eco::reaches_scan [[$inst findITerm Y] getNet] 1]} {
      # A buffer that also drives logic keeps its input, and the link is
      # taken behind it, or the logic would read the new flop
      set out [[$inst findITerm Y] getNet]
      if {[eco::scan_only $out 1]} {
        lappend found [list iterm $iterm]
      } elseif {![eco::is_inverter $inst]} {
        lappend found {*}[eco::chain_successors $out]
      }
    }
  }
  return $found
}

# Test for a net that reaches scan inputs alone
proc eco::scan_only {net depth} {
  if {$depth > 64} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([eco::is_scan_flop $inst] && $pin eq "SI") ||
        ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      continue
    }
    if {[eco::is_repeater $inst] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL" &&
        [eco::scan_only [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
      continue
    }
    return 0
  }
  return 1
}

proc eco::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco::block] "[$inst getName].$pin.scan"]
    $iterm connect $net
  }
  return $net
}

proc eco::move_successor {successor net} {
  variable touched
  lassign $successor kind term
  lappend touched [[$term getNet] getName]
  $term disconnect
  $term connect $net
  lappend touched [$net getName]
}

# Stitch behind the nearest flop
# The neighbour is the nearest stitched scan flop of the same clock port.
proc eco::stitch {name} {
  variable touched
  set inst [eco::inst $name]
  set root [eco::clock_root $inst]
  if {$root eq ""} {
    error "eco: $name has no clock port behind it"
  }
  set here [eco::center [$inst findITerm CLK]]
  set candidates {}
  foreach other [[eco::block] getInsts] {
    if {$other eq $inst || ![eco::is_scan_flop $other] || [[$other findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lappend candidates [list [eco::distance $here [eco::center [$other findITerm CLK]]] $other]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set neighbour [lindex $candidate 1]
    if {[eco::clock_root $neighbour] ne $root} {
      continue
    }
    set link [eco::output_net $neighbour QN]
    set successors [eco::chain_successors $link]
    if {[llength $successors] != 1} {
      continue
    }

    # Take over the link
    set enable [[$neighbour findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $link
    eco::move_successor [lindex $successors 0] [eco::output_net $inst QN]
    lappend touched [$enable getName] [$link getName]
    puts "eco: $name stitched behind [$neighbour getName] on $root"
    return $name
  }
  error "eco: no chain of $root to take $name"
}

# Find a flop's chain end
proc eco::chain_end {name} {
  set net [[[eco::inst $name] findITerm QN] getNet]
  for {set step 0} {$step < 100000} {incr step} {
    set successors [eco::chain_successors $net]
    if {[llength $successors] != 1} {
      error "eco: the chain behind $name splits or stops at [$net getName]"
    }
    lassign [lindex $successors 0] kind term
    if {$kind eq "bterm"} {
      return [$term getName]
    }
    set next [$term getInst]
    if {[[$next getMaster] isBlock]} {
      error "eco: the chain behind $name enters block [$next getName]"
    }
    set net [[$next findITerm [expr {[eco::is_scan_flop $next] ? "QN" : "Y"}]] getNet]
  }
  error "eco: the chain behind $name does not end"
}

# Group new flops by chain
# Within a chain, the flop nearest its end comes last.
proc eco::by_chain {names} {
  set chains [dict create]
  foreach name $names {
    dict lappend chains [eco::chain_end $name] $name
  }
  set ordered [dict create]
  dict for {chain members} $chains {
    set keyed {}
    foreach name $members {
      set length 0
      set net [[[eco::inst $name] findITerm QN] getNet]
      while {[llength [set successors [eco::chain_successors $net]]] == 1} {
        lassign [lindex $successors 0] kind term
        if {$kind eq "bterm"} {
          break
        }
        set next [$term getInst]
        set net [[$next findITerm [expr {[eco::is_scan_flop $next] ? "QN" : "Y"}]] getNet]
        incr length
      }
      lappend keyed [list $length $name]
    }
    dict set ordered $chain [lmap item [lsort -integer -decreasing -index 0 $keyed] {lindex $item 1}]
  }
  return $ordered
}

# Invert a flop's scan link
proc eco::invert_link {name region} {
  variable added
  variable touched
  set inst [eco::inst $name]
  set link [[$inst findITerm QN] getNet]
  set successor [lindex [eco::chain_successors $link] 0]
  set inverter_name "${name}.scan_inverter"
  eco_add_cell $inverter_name INVx1_ASAP7_75t_R
  set inverter [eco::inst $inverter_name]
  set net [odb::dbNet_create [eco::block] "${name}.scan_inverted"]
  [$inverter findITerm A] connect $link
  [$inverter findITerm Y] connect $net
  eco::move_successor $successor $net
  lappend touched [$link getName]
  lassign [$inst getLocation] x y
  lassign $region x0 y0 x1 y1
  $inverter setLocation [expr {min($x1 - [[$inverter getMaster] getWidth], $x + [[$inst getMaster] getWidth])}] $y
  $inverter setPlacementStatus PLACED
  return $inverter_name
}

# Time paths through new cells
proc eco::slack_through_new {} {
  variable added
  set pins {}
  foreach name $added {
    set inst [[eco::block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins [get_pins -quiet [$iterm getName]]
      }
    }
  }
  set pins [concat {*}$pins]
  if {[llength $pins] == 0} {
    return [list inf inf]
  }
  set result {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
    set slack inf
    foreach path $paths {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    lappend result $slack
  }
  return $result
}
