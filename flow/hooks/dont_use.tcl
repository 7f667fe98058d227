# Barred cells and kept nets

# Bar the platform's cells before the floorplan's repair, which the stock
# step runs without the list and would otherwise fill with the smallest gates.
set_dont_use $::env(DONT_USE_CELLS)

# Keep the nets that late changes are patched at
# Repair rebuilds logic cones across nets that synthesis kept, so each such
# net is marked before the first repair and keeps its driver and name.
if {[info exists ::env(KEEP_NETS)]} {
  foreach name $::env(KEEP_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "floorplan: kept net $name is not in the netlist"
    }
    set_dont_touch $net
  }
  puts "floorplan: [llength $::env(KEEP_NETS)] nets kept for late changes"
}
