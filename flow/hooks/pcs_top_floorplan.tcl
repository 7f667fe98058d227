# Top level floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set channel $::env(PARTITION_CHANNEL)
set halo $::env(MACRO_HALO)

# Place the partitions in one row along the south edge
# Their pitch is kept to a multiple of 0.432 um, the common multiple of the
# site and the M5 track pitch, so that every lane pin at the top lands on a
# track exactly below its partition pin.
set partitions {}
for {set port 0} {$port < 4} {incr port} {
  set inst [$block findInst u_port$port]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set pitch [expr {round(($width + $channel) / 0.432) * 0.432}]
  set x [expr {$core_lx + $port * $pitch}]
  place_macro -macro_name u_port$port -location [list $x $core_ly] -orientation R0
  $inst setPlacementStatus FIRM
  lappend partitions $inst
  puts "floorplan: u_port$port at [format {%.3f %.3f} $x $core_ly] R0"
}

# Place the statistics register files under the north edge
# The first is mirrored so that the two pin edges face one channel.
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    dict set named [$inst getName] $inst
  }
}
set macros [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
set row_width $channel
foreach inst $macros {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
}
set x [expr {round(($core_lx + $core_ux - $row_width) / 2 / 0.054) * 0.054}]
set index 0
foreach inst $macros {
  set master [$inst getMaster]
  set y [expr {floor(($core_uy - $halo - [$master getHeight] / double($dbu)) / 0.27) * 0.27}]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [format {%.3f %.3f} $x $y] $orient"
  set x [expr {$x + [$master getWidth] / double($dbu) + $channel}]
  incr index
}

# Place each lane pin straight below its partition pin
set pin_length 0.384
set lane_pins 0
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> port
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp {^(rx_data|tx_data|rx_valid|tx_valid|tx_ready)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
      continue
    }
    set width [expr {[string match *_data $bus] ? 160 : 4}]
    set box [$mterm getBBox]
    set pin_x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    place_pin -pin_name "$bus\[[expr {$width * $port + $bit}]\]" -layer M5 \
      -location [list $pin_x [expr {$pin_length / 2}]] -pin_size [list 0.048 $pin_length]
    incr lane_pins
  }
}
puts "floorplan: $lane_pins lane pins below the partitions"

# Read the north pin order
set pins {}
set order_file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "north"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend pins "$bus\[$bit\]"
    }
  } else {
    lappend pins $line
  }
}
close $order_file

# Spread the north pins over the middle of the edge
set track 0.048
set pitch [expr {4 * $track}]
set start [expr {round(($core_lx + $core_ux - $pitch * ([llength $pins] - 1)) / 2 / $track) * $track + 0.012}]
set index 0
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$start + $index * $pitch}] [expr {$die_uy - $pin_length / 2}]] \
    -pin_size [list 0.048 $pin_length]
  incr index
}
puts "floorplan: [llength $pins] pins on the north edge"
