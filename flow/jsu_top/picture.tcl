# jsu_top layout picture

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(VIEWS_DIR)/jsu_sector.lef
read_def $::env(DEF)

# Show the partitions and pins without the grid, and the cells as a density map, because single cells are below a pixel.
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
