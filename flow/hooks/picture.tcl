# Layout picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PCS_DEF)

# Show cells, macros, pins and blockages without the power grid
# Below about 1000 pixels across, the viewer leaves the standard cells out.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PCS_PICTURE)
puts "picture: wrote $::env(PCS_PICTURE)"
