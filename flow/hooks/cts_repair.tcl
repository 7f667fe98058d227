# Register files on the tree, and timing repair

set block [ord::get_db_block]

# Find the leaf buffers of the register tree
# Walk from the clock port through the tree's buffers and inverters, and
# stop at clock gates, so that a leaf drives ungated registers with the
# clock's own polarity.
set leaves {}
set queue [list [list [[$block findBTerm clk_core] getNet] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV)} [$master getName] -> kind]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]] && !$inverted} {
      set registers 1
    }
  }
  if {$registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}
puts "cts: [llength $leaves] leaf buffers on the register tree"

# Give each register file a copy of its nearest leaf buffer's driver
# The copy hangs one level above the leaf, so that the macro is clocked one
# buffer ahead of the registers around it. Its inputs need 50 ps of hold at
# every corner, and clocked with the registers they took some 1,900 delay
# cells, while their setup has time to spare. Leaves already drive up to
# the fanout limit, so the macro's pins get a buffer of their own. Detailed
# placement below moves the copy to a legal site beside the pin edge.
set macro_pins [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
# Collect the supply straps on M5
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

set index 0
dict for {macro pins} $macro_pins {
  set box [[lindex $pins 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set nearest ""
  set shortest inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $leaf
    }
  }
  # Find the leaf's driver
  set leaf_net [[$nearest findITerm A] getNet]
  set parent ""
  foreach other [$leaf_net getITerms] {
    if {[$other isOutputSignal]} {
      set parent [$other getInst]
    }
  }
  if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
    set source_net [[$parent findITerm A] getNet]
    set master [$parent getMaster]
  } else {
    set source_net $leaf_net
    set master [$nearest getMaster]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_regfile_$index]
  set net [odb::dbNet_create $block clk_regfile_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Put the copy under the nearest strap outside the macro
  # It draws some 40 uA, and at the pin edge it sat at the end of a row
  # fed only over the rails from the channel's one strap, 3.9 um away,
  # which gave the partition's worst supply drop.
  set macro_box [$macro getBBox]
  set location_x $pin_x
  set shortest inf
  foreach strap $straps {
    lassign $strap strap_x strap_low strap_high
    if {$pin_y < $strap_low || $pin_y > $strap_high} {
      continue
    }
    if {$strap_x > [$macro_box xMin] && $strap_x < [$macro_box xMax]} {
      continue
    }
    if {abs($strap_x - $pin_x) < $shortest} {
      set shortest [expr {abs($strap_x - $pin_x)}]
      set location_x [expr {$strap_x - [[$buffer getMaster] getWidth] / 2}]
    }
  }
  $buffer setLocation $location_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: $index register files on copies of their nearest leaf buffers"
detailed_placement

# Read the constraints again behind the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PCS_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners
# The tree step bars the hold buffer cells, which the repair may use.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
