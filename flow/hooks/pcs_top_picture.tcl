# Top level layout picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $::env(PCS_PORT_LEF)
read_def $::env(PCS_DEF)

# Show cells, macros, pins and blockages without the power grid
# The die is six times wider than high, so the picture is wide enough for
# the viewer to draw the standard cells.
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PCS_PICTURE)
puts "picture: wrote $::env(PCS_PICTURE)"
