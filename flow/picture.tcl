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

# Clock nets and clock cells alone. The trunk's nets are made by the clock
# stage without a net type, so they are marked here for the viewer.
foreach net [[ord::get_db_block] getNets] {
  if {[string match trunk_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Reset false} \
  -display_option {Nets/Clock true} \
  -display_option {Instances/StdCells/Sequential false} \
  -display_option {Instances/StdCells/Combinational false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Antenna false} \
  $::env(BUILD)/11_final_clock.png
