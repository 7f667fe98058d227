# Port partition abstract

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write the outline, pins and blocked layers for the top
# Layers that the partition uses are blocked whole, so the top routes over
# it only on M7 and above.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pcs_port.lef
puts "abstract: wrote pcs_port.lef"
