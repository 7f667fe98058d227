# Port partition constraints

# Modes
# Without a sign-off mode the layout flow reads the function clocks with
# scan_en left free, so that shift paths are repaired for hold as well.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 969.7
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable
if {$sdc_mode eq "func"} {
  # Function mode holds the scan multiplexers and the clock gates' test enable off.
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds every scan multiplexer on the chain and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
if {![info exists ::env(PCS_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Lane pins
# The top's 390 ps outside its lane pins, plus 30 ps for the port buffer and
# short wire between a top pin and the partition pin straight above it, and
# 45 ps for the derate between the top's reference register and this
# partition's leaves, whose clock paths share only the root.
set lane_budget 465.0
set lane_inputs [get_ports {rx_data[*] rx_valid[*] tx_ready[*]}]
set_input_delay {*}$outside -max $lane_budget $lane_inputs

# Lane inputs may come 40 ps ahead of the mean clock arrival. The top's
# registers meet the partitions' leaves at SS, but at FF they are clocked
# about 40 ps ahead of them. The partition pads its own short lane paths,
# because a delay cell in front of the pin at the top would also delay the
# pin's longest path and take from its setup side.
set lane_early -40.0
set_input_delay {*}$outside -min $lane_early $lane_inputs
set lane_outputs [get_ports {tx_data[*] tx_valid[*]}]
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# Pins to and from top registers
# Inputs leave half of the period to the top's launching register and wire,
# outputs leave 60% to the wire and capturing register at the top.
set top_inputs [get_ports {rst_core_n cfg_am_spacing[*] cfg_rm_enable scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set top_outputs [get_ports {sts_lane_locked[*] sts_aligned stat_* scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.6 * $core_period}] $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs
