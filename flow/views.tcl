# ------------------------------------------------------------------
# views.tcl   abstract and timing view of a routed level
# ------------------------------------------------------------------

source flow/common.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $build/11_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_wire_values
extract_parasitics {*}$extraction_args -for_timing

set corner $::env(CORNER)
set views  [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/$level.lef
}
