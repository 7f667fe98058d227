# Top level constraints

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

# Fabric clock
if {$sdc_mode eq "shift"} {
  set fabric_period 10000.0
} else {
  set fabric_period 4000.0
}
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 120 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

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

# The statistics register files have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
if {![info exists ::env(PCS_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_max_fanout 32 [current_design]

# Port references
# Flat timing names the references of the top's own hand-off constraints.
# With the partitions' registers in the session the mean arrival would move
# some 50 ps earlier at FF, and the ports would no longer keep the budgets
# that the top was signed off and handed off with.
source /opt/signoff/sdc.tcl
if {[info exists ::env(PCS_CORE_REFERENCE)]} {
  set core_outside [list -clock clk_core -reference_pin [get_pins $::env(PCS_CORE_REFERENCE)]]
  set fabric_outside [list -clock clk_fabric -reference_pin [get_pins $::env(PCS_FABRIC_REFERENCE)]]
} else {
  set core_outside [at_mean_arrival clk_core]
  set fabric_outside [at_mean_arrival clk_fabric]
}

# Receive and transmit lanes
set lane_inputs [get_ports {rx_data[*] rx_valid[*] tx_ready[*]}]
set_input_delay {*}$core_outside -max 390.0 $lane_inputs
set_input_delay {*}$core_outside -min 0.0 $lane_inputs
set lane_outputs [get_ports {tx_data[*] tx_valid[*]}]
set_output_delay {*}$core_outside -max 390.0 $lane_outputs
set_output_delay {*}$core_outside -min 0.0 $lane_outputs

# AHB-Lite and interrupt
# The fabric reset is released synchronously to clk_fabric and is timed
# like the bus inputs.
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready rst_fabric_n}]
set_input_delay {*}$fabric_outside -max 2200.0 $bus_inputs
set_input_delay {*}$fabric_outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$fabric_outside -max 2000.0 $bus_outputs
set_output_delay {*}$fabric_outside -min 0.0 $bus_outputs

# Scan ports
# Chains 0 to 33 shift on clk_core and chains 34 and 35 on clk_fabric, each
# with half of its period outside.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_in]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set fabric_scan_inputs [get_ports {scan_in[34] scan_in[35]}]
set_input_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_scan_inputs
set fabric_scan_outputs [get_ports {scan_out[34] scan_out[35]}]
set_output_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_outputs

# Core reset
set_input_delay {*}$core_outside -max 0.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
# rst_core_n is asynchronous and enters only the reset synchronizer, so its
# paths are bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# The reset synchronizer's first stage takes rst_core_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# Clock domain crossings
# Only synchronizer inputs and held data qualified by a synchronized pulse or toggle
# cross from the fabric, bounded to one core period, within the two-flop latency.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] $core_period
# The same crossings are sampled at any time, so they have no hold check.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Status, events and counter data cross to the fabric the same way, bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] $core_period
# These crossings too are sampled at any time and have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The fabric reset also enters a core synchronizer. Its bound counts from the
# bus input delay, so it leaves one core period inside the top.
set_max_delay -ignore_clock_latency -from [get_ports rst_fabric_n] -to [get_clocks clk_core] [expr {2200.0 + $core_period}]
