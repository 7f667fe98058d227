# Preparation for the clock tree

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is far above that of M5
# (19 ohm/um), where the upper levels of the tree run, and it would make
# the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# Take the register files off the clock
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers that feed and read them. They join the register tree once
# it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $::macro_clock_pins] register file clock pins set aside"

# Buffer the scan outputs
# A chain's last register may also feed logic, and every output port must
# be driven by a buffer of its own. Detailed placement behind the tree
# moves each new buffer to a legal site near its port.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out${chain}_buffer]
  set port_net [odb::dbNet_create $block scan_out${chain}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "cts: $buffered scan outputs buffered"
