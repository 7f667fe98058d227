# Synthesis script

# Read the arguments
lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads
puts "synth: $top into $out_dir with $threads threads"

# Read the slow corner, one Vt after another, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {}
if {[info exists ::env(SYNTH_MACROS)]} {
  set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the wires of the kit
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# Bar cells without a scan twin
# DFFHQx4 has Q only and no scan twin. Falling-edge, set-reset and latch
# cells have none either, and scan flops are swapped in after the floorplan.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICGx2*_ASAP7_75t_* ICGx3*_ASAP7_75t_* ICGx4*_ASAP7_75t_*
  ICGx5*_ASAP7_75t_* ICGx6*_ASAP7_75t_* ICGx8*_ASAP7_75t_*
}

# Keep every register of the text, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set boxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options [list -top $top]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options $sources

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Map to cells
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Write the results
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
puts "synth: wrote $out_dir/$top.v"
