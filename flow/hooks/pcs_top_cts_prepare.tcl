# Top level preparation for the clock tree

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is far above that of M5,
# where the upper levels of the tree run.
set_wire_rc -clock -layer M5

# Take the register files off the clock
# The partitions stay on the tree, balanced by the insertion delay that
# their timing model gives. The register files join the register tree
# once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64"} {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $::macro_clock_pins] register file clock pins set aside"
