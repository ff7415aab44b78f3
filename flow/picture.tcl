# Layout picture

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $::env(PLATFORM_DIR)/lef/$name.lef
}
read_def $::env(DEF)

# Show cells and macros without the grid and wires.
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -resolution 0.2 $::env(IMAGE)
