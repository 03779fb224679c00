# Picture of a layout, and one of its estimated congestion

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells are below a pixel at this size, so their density is drawn instead.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(LAYOUT_IMAGE)

save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  [file dirname $::env(LAYOUT_DEF)]/3_place_congestion.png
