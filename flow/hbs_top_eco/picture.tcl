# ------------------------------------------------------------------
# picture.tcl   layout pictures of the ECO's changed regions
# ------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(BUILD)/11_final.def
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The new cells are those that the base's DEF does not hold, fill aside
set base {}
set input [open $::env(BASE)/11_final.def]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*- (\S+) \S+ } $line -> name]} {
    dict set base $name 1
  }
}
close $input

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend added $inst
  }
}
puts "picture: [llength $added] new cells"

# Both regions of the change: the context registers and the register
# port, each framed with a margin around its new cells
set regions {}
foreach inst $added {
  set box [$inst getBBox]
  set side [expr {[$box xMin] < [[$block getDieArea] xMax] / 4 ? "west" : "east"}]
  if {[dict exists $regions $side]} {
    lassign [dict get $regions $side] x0 y0 x1 y1
    dict set regions $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set regions $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Only the wires of the nets that reach a new cell are drawn, over the
# placed cells, so that the change stands out
set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set margin 20.0
dict for {side area} $regions {
  lassign [lmap value $area {expr {double($value) / $units}}] x0 y0 x1 y1
  save_image -width 1200 -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(BUILD)/11_final_eco_$side.png
}
