set build $::env(FLOW_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach sram $::env(SRAM_MASTERS) {
  read_lef $build/kit/$sram.lef
}
read_def $build/place.def

# Cells are too small to be drawn at this size, so their density is shown
# as a heat map, and the grid is left out.
save_image -width 800 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true} \
  $build/place.png
