# Placed partition checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set failures {}

# Read the constraints as written
# Every object that a command names must exist.
with_output_to_variable sdc_log {read_sdc $::env(SDC_FILE)}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|STA-0366|STA-0367|STA-0368|STA-0369} $line]} {
    lappend failures "constraint: $line"
  }
}
puts "check: constraints read again"

# Find unconstrained endpoints
# Time the design once beforehand, so that library notes stay out of the log.
with_output_to_variable timing_log {report_worst_slack -max}
with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: $line"
  }
}
puts "check: [llength [split [string trim $setup_log] "\n"]] lines from check_setup"

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro: $name off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend failures "macro: $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [llength $boxes] macros"

# Check the standard cell placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Check the supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  with_output_to_variable grid_log {check_power_grid -net $net_name}
  foreach line [split $grid_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend failures "supply: $line"
    }
  }
}
puts "check: supplies of [llength [$block getInsts]] instances"

# Report the verdict
foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: placed pcs_port passes"
