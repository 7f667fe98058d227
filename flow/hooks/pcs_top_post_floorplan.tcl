# Top level buffer strip, keep-out, pins and scan swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lift the partitions off the south edge
# A lane port has its buffer straight below its partition pin, in a strip
# of rows between the core's edge and the partitions' row halo. The lane
# pins keep their places, since only the height changes.
set lift [expr {round($::env(PORT_BUFFER_STRIP) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcs_port"} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $lift}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] lifted to [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {($y + $lift) / double($dbu)}]]"
}

# Block the strip below each partition's monitor keep-out
# The monitor must sit against the SerDes, so the top keeps its cells and
# its wires up to M6 out of the strip between the partition's keep-out and
# the die's south edge. Rows that cross the strip are split, as in the
# partition, so that no tap lands under it cut off from the rails.
set tech [ord::get_db_tech]
set side [expr {round($::env(BLOCKAGE_SIDE) * $dbu)}]
set die_ly [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcs_port"} {
    continue
  }
  lassign [$inst getLocation] x y
  set strip_lx [expr {$x + [[$inst getMaster] getWidth] / 2 - $side / 2}]
  set strip_ux [expr {$strip_lx + $side}]
  odb::dbBlockage_create $block $strip_lx $die_ly $strip_ux $y
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $strip_lx $die_ly $strip_ux $y
  }

  set crossing {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y && [$box yMax] > $die_ly && [$box xMin] < $strip_ux && [$box xMax] > $strip_lx} {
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
    set west_sites [expr {($strip_lx - $row_x) / $site_width}]
    set east_x [expr {$row_x + (($strip_ux - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {$count - ($east_x - $row_x) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
  puts "floorplan: [$inst getName] keep-out strip [format {%.3f %.3f %.3f %.3f} \
    [expr {$strip_lx / double($dbu)}] [expr {$die_ly / double($dbu)}] [expr {$strip_ux / double($dbu)}] \
    [expr {$y / double($dbu)}]], [llength $crossing] rows split"
}

# Put each partition's scan pins straight above it
# From the middle of the north edge the chains of the outer partitions
# took over 400 um of wire, where their share of the period leaves the
# top about 100 ps.
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pin_length 0.384
set scan_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcs_port"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> port
  set origin_x [lindex [$inst getLocation] 0]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
      continue
    }
    set box [$mterm getBBox]
    set pin_x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    place_pin -pin_name "$bus\[[expr {8 * $port + $bit}]\]" -layer M5 \
      -location [list $pin_x [expr {$die_uy - $pin_length / 2}]] -pin_size [list 0.048 $pin_length]
    incr scan_pins
  }
}
puts "floorplan: $scan_pins partition scan pins above their partitions"

# Narrow every pin to one M5 wire
# The M5 width table allows 0.024 um and next 0.12 um, so pins 0.048 um
# wide fail it, each with a min-area fault where the wire meets them.
set narrowed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
    incr narrowed
  }
}
puts "floorplan: $narrowed pins narrowed to 0.024 um"

# Swap the top's own flops for scan flops
source [file join [file dirname $::env(POST_FLOORPLAN_TCL)] scan_swap.tcl]
