# ------------------------------------------------------------------
# picture.tcl   layout picture of the fix's wires
# ------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(BUILD)/11_final.def
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set routed {}
set cells {}
set input [open $::env(BUILD)/10_edit.txt]
while {[gets $input line] >= 0} {
  set name [string range $line [expr {[string first " " $line] + 1}] end]
  switch -- [lindex [split $line " "] 0] {
    cell  { lappend cells [$block findInst $name] }
    route { dict set routed $name 1 }
  }
}
close $input

# Only the routed nets keep their wires, over the placed cells, and the
# frame takes in every pin that they join
set x0 [[$block getDieArea] xMax]
set y0 [[$block getDieArea] yMax]
set x1 0
set y1 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $routed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}

set margin 20.0
lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}] x0 y0 x1 y1
save_image -width 1200 -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(BUILD)/11_final_fix.png
