# Static supply drop of the top

set supply_volts 0.7
set top_share_pct 2.0
set total_share_pct 3.0

proc fail {message} {
  puts "ir_top: FAIL: $message"
  exit 1
}

# Run every step under one catch
# A step that stops with an error must end in a verdict of FAIL too.
if {[catch {
  # Check the inputs
  foreach name {PCS_IR_DB PCS_IR_POWER PCS_IR_PARTITION_REPORT PCS_IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  foreach name {PCS_IR_DB PCS_IR_POWER PCS_IR_PARTITION_REPORT} {
    if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
      fail "missing input $::env($name)"
    }
  }
  set macro_mw {}
  if {[info exists ::env(PCS_IR_MACRO_MW)]} {
    set macro_mw $::env(PCS_IR_MACRO_MW)
  }
  if {[llength $macro_mw] % 2 != 0} {
    fail "PCS_IR_MACRO_MW is not a list of masters and milliwatts: $macro_mw"
  }
  set partition_scale 1.0
  if {[info exists ::env(PCS_IR_PARTITION_SCALE)] && $::env(PCS_IR_PARTITION_SCALE) ne ""} {
    set partition_scale $::env(PCS_IR_PARTITION_SCALE)
  }
  if {![string is double -strict $partition_scale] || $partition_scale < 0} {
    fail "PCS_IR_PARTITION_SCALE is no factor: $partition_scale"
  }
  set out $::env(PCS_IR_OUT)
  file mkdir $out

  # Read the partition's power and own drop
  set handle [open $::env(PCS_IR_PARTITION_REPORT)]
  set report [read $handle]
  close $handle
  set number {(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)}
  if {![regexp "\"top\":\\s*\"(\[^\"\]+)\"" $report -> partition_master]} {
    fail "the partition report names no top"
  }
  if {![regexp "\"power_mw\":\\s*$number" $report -> partition_mw]} {
    fail "the partition report has no power_mw"
  }
  if {![regexp "\"ir_drop_pct\":\\s*$number" $report -> partition_drop_pct]} {
    fail "the partition report has no ir_drop_pct"
  }
  set partition_watts [expr {$partition_mw * $partition_scale / 1000.0}]
  puts [format "ir_top: partition %s draws %.2f mW (factor %g), its own drop %.2f%%" \
          $partition_master [expr {$partition_watts * 1000}] $partition_scale $partition_drop_pct]

  # Read the power of each instance of the top
  # The table is the sign-off power run's, with the workload's activity at
  # its corner, so that the top's own cells draw what that run gave them.
  set handle [open $::env(PCS_IR_POWER)]
  set header [split [gets $handle] \t]
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} {
    fail "$::env(PCS_IR_POWER) has no instance or total_w column"
  }
  set table [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields $power_column]
    if {![string is double -strict $watts]} {
      fail "unread power in $::env(PCS_IR_POWER): $line"
    }
    dict set table [lindex $fields $name_column] $watts
  }
  close $handle
  if {[dict size $table] == 0} {
    fail "$::env(PCS_IR_POWER) lists no instance"
  }

  # Load the routed top
  read_db $::env(PCS_IR_DB)
  set block [ord::get_db_block]

  # Give the mesh layers a resistance
  # The kit's LEF has none for M8 and M9, which stops the analysis. The
  # values are the final report hook's, in kilohm per micron, so the units
  # are set first: with no Liberty read they are ohm and metre, and the
  # same numbers would make both layers all but ideal.
  set_cmd_units -resistance kOhm -distance um
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_pdnsim_net_voltage -net VDD -voltage $supply_volts
  set_pdnsim_net_voltage -net VSS -voltage 0

  # Set every instance's power
  # The partitions and register files are blocks, whose current the analysis
  # spreads over their own supply pin shapes.
  set groups {partitions 0.0 register_files 0.0 cells 0.0}
  set kind [dict create]
  set used 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set key [string map {\\ {}} $name]
    if {[dict exists $table $key]} {
      incr used
    }
    if {$master_name eq $partition_master} {
      set watts $partition_watts
      set group partitions
    } elseif {[dict exists $table $key]} {
      set watts [dict get $table $key]
      if {[dict exists $macro_mw $master_name]} {
        set watts [expr {$watts + [dict get $macro_mw $master_name] / 1000.0}]
      }
      set group [expr {[$master isBlock] ? "register_files" : "cells"}]
    } else {
      fail "no power for instance $key ($master_name)"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    dict set groups $group [expr {[dict get $groups $group] + $watts}]
    dict set kind $key $group
  }
  if {$used != [dict size $table]} {
    fail "[expr {[dict size $table] - $used}] instances of the power table are not in the layout"
  }
  set own_mw [expr {1000 * ([dict get $groups register_files] + [dict get $groups cells])}]
  puts [format "ir_top: power %.2f mW in all, partitions %.2f, top's own %.3f (register files %.3f, standard cells %.3f)" \
          [expr {1000 * ([dict get $groups partitions]) + $own_mw}] [expr {1000 * [dict get $groups partitions]}] \
          $own_mw [expr {1000 * [dict get $groups register_files]}] [expr {1000 * [dict get $groups cells]}]]

  # Analyse each supply net
  set status 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no net $net_name"
    }

    # Feed the net over its pins, which must all lie on the top layer
    set pins 0
    set pin_layers {}
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          incr pins
          dict incr pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {$pins == 0} {
      fail "$net_name has no pins to feed it"
    }
    if {[dict size $pin_layers] != 1} {
      fail "the pins of $net_name lie on several layers: $pin_layers"
    }
    puts "ir_top: $net_name fed over $pins pins on [dict keys $pin_layers]"

    # Run the analysis and read each pin's voltage
    set voltage_file $out/$net_name.voltage.csv
    set error_file $out/$net_name.errors.txt
    file delete -force $voltage_file $error_file $out/$net_name.current.csv
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file -error_file $error_file \
                   -enable_em -em_outfile $out/$net_name.current.csv} message]} {
      fail "the analysis of $net_name stopped: $message"
    }
    if {[file exists $error_file] && [file size $error_file] > 0} {
      fail "$net_name is not connected, see $error_file"
    }
    if {![file exists $voltage_file]} {
      fail "the analysis of $net_name wrote no voltages"
    }

    # Find the worst pin, overall and in each group
    set worst [dict create all {-1 {}} partitions {-1 {}} register_files {-1 {}} cells {-1 {}}]
    set rows 0
    set handle [open $voltage_file]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] instance terminal layer x y volts
      set instance [string map {\\ {}} $instance]
      if {![string is double -strict $volts] || ![dict exists $kind $instance]} {
        close $handle
        fail "unread row in $voltage_file: $line"
      }
      incr rows
      set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
      set place [format "%s (%.2f, %.2f um)" $instance $x $y]
      foreach group [list all [dict get $kind $instance]] {
        if {$drop > [lindex [dict get $worst $group] 0]} {
          dict set worst $group [list $drop $place]
        }
      }
    }
    close $handle
    if {$rows != [dict size $kind]} {
      fail "$voltage_file has $rows rows for [dict size $kind] instances"
    }

    # Judge the top's share and the sum of both levels
    lassign [dict get $worst all] drop place
    set top_pct [expr {100 * $drop / $supply_volts}]
    set total_pct [expr {$top_pct + $partition_drop_pct}]
    puts [format "ir_top: %s worst drop %.2f mV (%.2f%%) at %s" $net_name [expr {1000 * $drop}] $top_pct $place]
    foreach group {partitions register_files cells} label {"partitions' pins" "register files" "standard cells"} {
      lassign [dict get $worst $group] group_drop group_place
      if {$group_drop >= 0} {
        puts [format "ir_top: %s worst at the %s %.2f mV at %s" $net_name $label [expr {1000 * $group_drop}] $group_place]
      }
    }
    set verdict ok
    if {$top_pct > $top_share_pct || $total_pct > $total_share_pct} {
      set verdict MISS
      set status 1
    }
    puts [format "ir_top: %s top %.2f%% of %g%%, with the partition's %.2f%% %.2f%% of %g%%  %s" \
            $net_name $top_pct $top_share_pct $partition_drop_pct $total_pct $total_share_pct $verdict]
  }
} message]} {
  fail "the script stopped: $message"
}

if {$status == 0} {
  puts "ir_top: PASS"
  exit 0
}
puts "ir_top: FAIL"
exit 1
