# Routed top timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read a sign-off mode's constraints over the flow's
# The flow times scan_en free at the function periods; func holds it at 0
# and shift runs both clocks at 10 ns.
set mode flow
if {[info exists ::env(PCS_MODE)] && $::env(PCS_MODE) ne "flow"} {
  set mode $::env(PCS_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $::env(PCS_SDC)
}
set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/6_top_timing_$mode.rpt
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count the top's own cells, hold buffers and port buffers
set cells 0
set area 0.0
set hold_buffers 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pcs_port"} {
    lassign [$inst getLocation] x y
    lappend partitions [list $x $y [$master getWidth] [$inst getName]]
    continue
  }
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# Measure the die and the channels between the partitions
set die [$block getDieArea]
set lines [list [format "die %.3f x %.3f um; top cells %d, area %.1f um2, hold buffers %d" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $cells $area $hold_buffers]]
set partitions [lsort -integer -index 0 $partitions]
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend channels [format %.3f [expr {([lindex $east 0] - [lindex $west 0] - [lindex $west 2]) / $dbu}]]
}
foreach partition $partitions {
  lassign $partition x y width name
  lappend lines [format "%s at %.3f %.3f" $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
lappend lines "channels $channels um"

# Write slack at each corner
foreach corner {slow fast} {
  lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
set out [open $report w]
puts $out "Routed pcs_top, extracted, $mode mode"
puts $out [join $lines "\n"]
close $out

# Add the clock latency at the partitions and the registers
report_clock_latency >> $report
report_clock_skew >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: $mode mode\nreport: [join $lines "\nreport: "]"
