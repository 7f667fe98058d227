# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_placed_timing.rpt

# Count cells by threshold voltage
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set summary [format "cells %d, area %.1f um2, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells $area \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
puts "report: $summary"

# Write the worst setup paths at the slow corner
set out [open $report w]
puts $out "Placed pcs_port, slow corner\n$summary"
puts $out "WNS [format %.1f [worst_slack -corner slow -max]] ps"
puts $out "TNS [format %.1f [total_negative_slack -corner slow -max]] ps"
close $out
report_checks -path_delay max -corner slow -group_path_count 40 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: [exec head -4 $report]"
