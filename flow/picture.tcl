# ------------------------------------------------------------------
# picture.tcl   layout picture of the final stage
# ------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(BUILD)/11_final.def

# Cells and macros only, since the grid and the nets would hide them
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(BUILD)/11_final.png

# Clock nets alone, over the macros and cells
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Reset false} \
  -display_option {Nets/Clock true} \
  $::env(BUILD)/11_final_clock.png
