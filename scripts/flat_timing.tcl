# Flat timing across the hierarchy

# Read the inputs
# Each corner runs in a session of its own, as sign-off does, so that no
# clock latency mixes corners.
foreach name {PCS_MODE PCS_CORNER PCS_LIBS PCS_TOP_NETLIST PCS_TOP_SPEF PCS_PORT_NETLIST PCS_PORT_SPEF PCS_SDC PCS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(PCS_CORNER)
foreach path [concat $::env(PCS_LIBS) $::env(PCS_TOP_NETLIST) $::env(PCS_TOP_SPEF) \
                $::env(PCS_PORT_NETLIST) $::env(PCS_PORT_SPEF) $::env(PCS_SDC)] {
  if {![file exists $path] || [file size $path] == 0} {
    puts "flat: FAIL: missing input $path"
    exit 1
  }
}

# Load the libraries and both netlists
foreach lib $::env(PCS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PCS_PORT_NETLIST)
read_verilog $::env(PCS_TOP_NETLIST)
link_design pcs_top

# Annotate the top's nets and each partition's copy
read_spef $::env(PCS_TOP_SPEF)
set partitions [get_cells -filter "ref_name == pcs_port" *]
if {[llength $partitions] != 4} {
  puts "flat: FAIL: [llength $partitions] partitions found, 4 expected"
  exit 1
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PCS_PORT_SPEF)
}

# Apply the mode's constraints on the built clock tree
set mode $::env(PCS_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PCS_SDC)
set_propagated_clock [all_clocks]

# Refuse a run with nets left unannotated
set report [open $::env(PCS_REPORT) w]
puts $report "Flat timing of pcs_top with four pcs_port partitions, $mode mode, corner $corner"
# Drivers without a load (unused sum and carry outputs, unread SRAM bits)
# have no parasitics and are left out, while any loaded one fails the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat: FAIL: no annotation summary"
  exit 1
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "flat: FAIL: unparsed annotation line '$name'"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    puts $report "unannotated loaded driver: $name"
  }
}
puts $report "Unannotated drivers: $unannotated, of them loaded: $loaded"
puts "flat: $unannotated drivers without parasitics, $loaded of them loaded"
if {$loaded > 0} {
  puts "flat: FAIL: $loaded loaded drivers have no parasitics"
  exit 1
}

# Report the worst paths of both kinds
set failed 0
foreach {kind delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  with_output_to_variable paths { report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 }
  puts $report $paths
  puts [format "flat: %s mode, %s corner, %s WNS %.1f ps, TNS %.1f ps" $mode $corner $kind $worst $total]
  if {$worst < 0} {
    puts "flat: FAIL: $kind is missed in $mode mode at the $corner corner"
    set failed 1
  }
}
close $report

# Judge the session
if {$failed} {
  exit 1
}
puts "flat: PASS"
exit 0
