# Port partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# Find the macros of each group
proc macros_of {block master_name} {
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set named [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $named]] {
    lappend found [dict get $named $name]
  }
  return $found
}

# Place one group of macros in a row under the north edge
# Even macros are mirrored (MY) so that their pins, on the west edge of the
# master, face east into a channel shared with the next macro in R0. Odd
# macros stand back to back with the next one, where no pins are.
proc place_group {macros centre core_lx core_ux core_uy halo channel dbu} {
  set group_width 0.0
  set index 0
  foreach inst $macros {
    set group_width [expr {$group_width + [[$inst getMaster] getWidth] / double($dbu)}]
    if {$index % 2 == 0 && $index < [llength $macros] - 1} {
      set group_width [expr {$group_width + $channel}]
    }
    incr index
  }
  set x [expr {max($core_lx + $halo, min($centre - $group_width / 2, $core_ux - $halo - $group_width))}]
  set x [expr {round($x / 0.054) * 0.054}]
  set index 0
  foreach inst $macros {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {floor(($core_uy - $halo - $height) / 0.27) * 0.27}]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [format {%.3f %.3f} $x $y] $orient"
    set x [expr {$x + $width}]
    if {$index % 2 == 0} {
      set x [expr {$x + $channel}]
    }
    incr index
  }
}

# Place deskew buffers over the receive side, codeword buffers in the middle
# and rate-matching macros over the transmit side
set core_width [expr {$core_ux - $core_lx}]
set groups [list \
  fakeregfile_64x64 [expr {$core_lx}] \
  fakeregfile_128x64 [expr {$core_lx + 0.5 * $core_width}] \
  fakeregfile_32x46 [expr {$core_lx + 0.75 * $core_width}]]
set macro_count 0
foreach {master_name centre} $groups {
  set macros [macros_of $block $master_name]
  place_group $macros $centre $core_lx $core_ux $core_uy $halo $channel $dbu
  incr macro_count [llength $macros]
}
puts "floorplan: $macro_count macros"

# Block the thermal diode and process monitor site
# It is kept free of cells and of wires up to M6, centred on the south edge.
# The site starts at the die's edge, not the core's, because the monitor
# must sit against the SerDes, and the margin below the core would
# otherwise carry wires between them.
set side $::env(BLOCKAGE_SIDE)
set centre [expr {($core_lx + $core_ux) / 2}]
set blockage_lx [expr {round(($centre - $side / 2) * $dbu)}]
set blockage_ux [expr {round(($centre + $side / 2) * $dbu)}]
set blockage_ly [$die yMin]
set blockage_uy [expr {[$die yMin] + round($side * $dbu)}]
odb::dbBlockage_create $block $blockage_lx $blockage_ly $blockage_ux $blockage_uy
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $blockage_lx $blockage_ly $blockage_ux $blockage_uy
}

# Split the rows under the blockage
# Tap insertion and the rails ignore a placement blockage, so without the
# split they would leave taps under it, cut off from the supplies.
set crossing {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $blockage_uy && [$box yMax] > $blockage_ly} {
    lappend crossing $row
  }
}
foreach row $crossing {
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set count [$row getSiteCount]
  lassign [$row getOrigin] row_x row_y
  set west_sites [expr {($blockage_lx - $row_x) / $site_width}]
  set east_x [expr {$row_x + (($blockage_ux - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {$count - ($east_x - $row_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}
puts "floorplan: [llength $crossing] rows split around the blockage"

# Read the pin order
set sections {}
set section ""
set order_file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      dict lappend sections $section "$bus\[$bit\]"
    }
  } elseif {[regexp {^[a-z-]+$} $line]} {
    set section $line
  } else {
    dict lappend sections $section $line
  }
}
close $order_file

# Place the pins along their spans, west to east
# A pin is one M5 wire wide: the layer's width table has no 0.048 um.
set gap 2.0
set pin_width 0.024
set pin_length 0.384
set spans [dict create \
  south-west [list $core_lx [expr {$blockage_lx / double($dbu) - $gap}] [expr {$pin_length / 2}]] \
  south-east [list [expr {$blockage_ux / double($dbu) + $gap}] $core_ux [expr {$pin_length / 2}]] \
  north [list $core_lx $core_ux [expr {$die_uy - $pin_length / 2}]]]
set track 0.048
foreach section [dict keys $sections] {
  set pins [dict get $sections $section]
  lassign [dict get $spans $section] span_lx span_ux edge_y
  set pitch [expr {floor(($span_ux - $span_lx) / [llength $pins] / $track) * $track}]
  set pitch [expr {min($pitch, 10 * $track)}]
  set start [expr {($span_lx + $span_ux - $pitch * ([llength $pins] - 1)) / 2}]
  set start [expr {round($start / $track) * $track + 0.012}]
  puts "floorplan: [llength $pins] pins on $section at a pitch of $pitch um"
  set index 0
  foreach pin $pins {
    set pin_x [expr {$start + $index * $pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $pin_x $edge_y] -pin_size [list $pin_width $pin_length]
    incr index
  }
}
