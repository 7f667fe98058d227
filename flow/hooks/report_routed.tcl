# Routed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set report $::env(REPORTS_DIR)/6_routed_timing.rpt

# Count cells, hold buffers and utilization
set block [ord::get_db_block]
set cells 0
set area 0.0
set macro_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set summary [format "cells %d, area %.1f um2, hold buffers %d, utilization %.1f%% of the core with macros" \
  $cells $area $hold_buffers [expr {100.0 * ($area + $macro_area) / $core_area}]]

# Write slack at each corner
set out [open $report w]
puts $out "Routed pcs_port, extracted\n$summary"
foreach corner {slow fast} {
  puts $out [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $out
report_clock_skew >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: [exec head -4 $report]"
