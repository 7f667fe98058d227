# Top level power grid, M7 under the M8 straps

# Widen the M7 metal of each via from M7 to M8 where it only covers the cuts
# The kit's rule for generated M7-M8 vias gives M7 no enclosure, and the
# stacks from M5 to M8 in the band have no M7 strap around them, so the deck
# failed V7.M7.EN.1, which wants 11 nm on two opposite sides. Each such via
# gets an M7 rectangle 11 nm wider than its cuts on the east and west, and
# at least the kit's single-cut via's height. The rectangle also spans the
# grid's own M7 pads that it overlaps, since a narrower pad standing out of
# it breaks M7.AUX.3, which allows no bend in M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set grid_pads {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend grid_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set pads {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} {
        continue
      }
      set params [$via getViaParams]
      if {[[$params getBottomLayer] getName] ne "M7" || [$params getXBottomEnclosure] >= 11} {
        continue
      }
      set x_low [expr {[$box xMin] + [$params getXTopEnclosure] - 11}]
      set x_high [expr {[$box xMax] - [$params getXTopEnclosure] + 11}]
      set y_low [expr {[$box yMin] + [$params getYTopEnclosure]}]
      set y_high [expr {[$box yMax] - [$params getYTopEnclosure]}]
      if {$y_high - $y_low < 54} {
        set y_mid [expr {($y_low + $y_high) / 2}]
        set y_low [expr {$y_mid - 27}]
        set y_high [expr {$y_mid + 27}]
      }
      foreach grid_pad $grid_pads {
        lassign $grid_pad pad_x_low pad_y_low pad_x_high pad_y_high
        if {$pad_x_low >= $x_low && $pad_x_high <= $x_high && $pad_y_low <= $y_high && $pad_y_high >= $y_low} {
          set y_low [expr {min($y_low, $pad_y_low)}]
          set y_high [expr {max($y_high, $pad_y_high)}]
        }
      }
      lappend pads [list $x_low $y_low $x_high $y_high]
    }
    foreach pad $pads {
      odb::dbSBox_create $swire $m7 {*}$pad STRIPE
      incr widened
    }
  }
}
puts "grid: M7 widened under $widened vias to M8"
