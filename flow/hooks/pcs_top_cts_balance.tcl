# Top level clock balance and timing repair

set block [ord::get_db_block]
set insertion $::env(PORT_CLOCK_INSERTION)
set tolerance 5.0
set delay_cell BUFx2_ASAP7_75t_SL

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give an instance pin the name that the timer knows
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Average the late arrival at the top's own core registers
proc register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Find the partitions' clock pins and the tree cells that drive them
set port_net [[$block findBTerm clk_core] getNet]
set partition_pins {}
set branch_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcs_port"} {
    continue
  }
  set iterm [$inst findITerm clk_core]
  lappend partition_pins $iterm
  set net [$iterm getNet]
  while {$net ne $port_net} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "cts: no driver on the clock branch of [$inst getName]"
    }
    dict set branch_cells [$driver getName] [[$driver getMaster] getName]
    set net [[$driver findITerm A] getNet]
  }
}

# Find where the register tree leaves the partitions' branches
# Each net on those branches may also feed register subtrees; their input
# pins, grouped by net, are where the register tree can be delayed.
set register_groups {}
foreach net [concat [list $port_net] [lmap name [dict keys $branch_cells] {
  [[$block findInst $name] findITerm Y] getNet}]] {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $branch_cells [$inst getName]] || [[$inst getMaster] getName] eq "pcs_port"} {
      continue
    }
    lappend loads [pin_name $iterm]
  }
  if {[llength $loads] > 0} {
    lappend register_groups $loads
  }
}
puts "cts: [dict size $branch_cells] cells on the partition branches, [llength $register_groups] register subtrees beside them"

# Pick the partitions' pin arrival
# The latest partition pin sets it, unless the registers are later than
# any partition's own registers would be. The model's clock insertion
# stands in for the partition's tree.
set registers [register_arrival]
set target [expr {max($registers - $insertion, [tcl::mathfunc::max {*}[lmap iterm $partition_pins {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise}]])}]
puts [format "cts: registers at %.1f ps, partition pins aimed at %.1f ps" $registers $target]

# Delay the register tree behind its root
set added 0
while {[register_arrival] < $target + $insertion - $tolerance && $added < 8} {
  foreach loads $register_groups {
    insert_buffer -buffer_cell $delay_cell -load_pins $loads -buffer_name clkbal_registers -net_name clkbal_registers
  }
  estimate_parasitics -placement
  incr added
}
puts [format "cts: %d cells ahead of each register subtree, registers now at %.1f ps" $added [register_arrival]]

# Delay each partition's pin up to the aim
# The cells stand just above the pin, clear of the row halo.
foreach iterm $partition_pins {
  set name [pin_name $iterm]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 3.0}]]
  set added 0
  while {[get_property [get_pins $name] arrival_max_rise] < $target - $tolerance && $added < 20} {
    insert_buffer -buffer_cell $delay_cell -load_pins $name -location $location \
      -buffer_name clkbal_[[$iterm getInst] getName] -net_name clkbal_[[$iterm getInst] getName]
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: %s at %.1f ps behind %d cells" $name [get_property [get_pins $name] arrival_max_rise] $added]
}

# Find the leaf cells of the register tree
# Walk from the clock port through the tree's buffers and inverters, the
# clock inverters among them, so that a leaf drives registers with the
# clock's own polarity.
set leaves {}
set queue [list [list $port_net 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV)} [$master getName] -> kind]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind ne "BUF")}]]
      }
    } elseif {[string match SDF* [$master getName]] && !$inverted} {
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
puts "cts: [llength $leaves] leaf cells on the register tree"

# Give each register file a copy of its nearest leaf cell
# The copy hangs on the same branch, so the macro is clocked with the
# registers around it, and no leaf grows past the fanout limit.
set macro_pins [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set index 0
dict for {macro pins} $macro_pins {
  set box [[lindex $pins 0] getBBox]
  set nearest ""
  set shortest inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_regfile_$index]
  set net [odb::dbNet_create $block clk_regfile_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: $index register files on copies of their nearest leaf cells"
detailed_placement

# Read the constraints again behind the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PCS_SDC)
set_propagated_clock [all_clocks]

# Repair setup at both corners
# Hold waits for the extracted wires after detailed routing, because the
# estimate here puts the register tree later against the partitions than
# the routed tree is, and its hold repair buffered every lane output.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
