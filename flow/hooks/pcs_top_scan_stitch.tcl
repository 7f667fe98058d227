# Top level scan chain stitching

set block [ord::get_db_block]
set band_height [expr {20 * [$block getDbUnitsPerMicron]}]

# Find the clock port behind a register's clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Collect the scan flops of each clock by place
set domains [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# Order one stripe of the band as a serpentine over bands of rows
proc serpentine {stripe band_height} {
  set keyed {}
  foreach flop $stripe {
    lassign $flop x y inst
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Make a net on an output that nothing reads yet
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].$pin.scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch two chains a clock, west half and east half
# Chains 32 and 33 shift on clk_core, 34 and 35 on clk_fabric.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set tied {}
foreach {clock first} {clk_core 32 clk_fabric 34} {
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set half [expr {int(ceil([llength $flops] / 2.0))}]
  foreach chain [list $first [expr {$first + 1}]] stripe [list [lrange $flops 0 $half-1] [lrange $flops $half end]] {
    set order [serpentine $stripe $band_height]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp {\.stage1(\$|$)} [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    }

    # Feed the first flop from the chain's input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }

    # Link each flop to the one before
    # SDFH has QN only, so every link inverts the shifted data.
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst QN]
    }

    # Drive the chain's port through a buffer of its own
    # Port buffering skips outputs tied to a constant, as these are before
    # stitching, so the buffer is made here beside the port. Detailed
    # placement moves it to a legal site.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    lappend tied [$bterm getNet]
    $bterm disconnect
    set port_net [odb::dbNet_create $block "scan_out${chain}_port"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain on $clock from [[lindex $order 0] getName] to [[lindex $order end] getName], [llength $order] flops"
  }
}

# Remove the tie cells that no longer drive anything
set removed 0
foreach net [lsort -unique $tied] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $removed tie cells removed"
