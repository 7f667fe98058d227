# Top level power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and the M8 and M9 mesh, supply pins on M9
# The M5 straps feed the rails of the top's band and of the port buffer
# strip, and stop at the partitions, whose own grid ends on M6. The M8
# straps stand 10 um apart, so that no cell of the band is more than 5 um
# of M5 from a feed. At 20 um the cells between the statistics register
# files dropped 15.7 mV against a share of 14 mV (top-signoff-3).
# The via stacks from M5 to M8 keep their M6 metal at the minimum width.
# Sized to the 1.6 um M8 strap, the M6 pads broke the deck's largest M6
# width of 0.64 um (M6.W.2, top-signoff-2). The kit's rule for the M7-M8
# vias leaves M7 only under the cuts, so a hook after the grid widens it
# (V7.M7.EN.1, top-signoff-5).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -min_width_layers {M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# M7 straps over each partition take its M6 supply pins up to the M8
# mesh. The deck wants the V6 cuts further apart than the default array.
# The M5 straps stop 1 um short of the north pin edge, where they took
# the tracks that the router needed to reach the pins below them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pcs_port -halo {0 0 0 1.0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.34 0.08}

# Statistics register files
# The core's M5 straps stop at the halo, so the macros' M4 supply pins were
# fed only at their ends and dropped 43.5 mV at 6.7 mW (top-signoff-1).
# Each macro gets M5 stripes of its own, tied up to the M8 mesh. Most of
# the rest of the drop lies in the single V5 and V6 cuts of the stacks to
# M8, so the stripes stand 0.54 um apart, which doubles the stacks. At a
# 1.08 um pitch, with 24 stacks a macro, the south VDD pin dropped 15.3 mV.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -min_width_layers {M6}
