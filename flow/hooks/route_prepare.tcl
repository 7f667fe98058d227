# Global route preparation

# Keep M5 off the register file pin edges
# Where an M5 track runs right over a macro's pin column, the router drops
# vias onto pins 0.096 um apart and cannot clear their spacing. Blocked
# there, it reaches every pin along M4 from the channel.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set margin [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
set edges 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set lx inf
  set ly inf
  set ux -inf
  set uy -inf
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  odb::dbObstruction_create $block $layer [expr {$lx - $margin}] $ly [expr {$ux + $margin}] $uy
  incr edges
}
puts "route: M5 kept off the pin edges of $edges macros"
