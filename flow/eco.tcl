# ------------------------------------------------------------------
# eco.tcl   hold and setup repair on the routed database
# ------------------------------------------------------------------

source flow/common.tcl
source tools/layout_hooks.tcl

read_libraries {slow fast}
read_db $build/9_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal $global_route_layers
lassign [split $global_route_layers -] bottom_layer top_layer

extract_parasitics {*}$extraction_args -for_timing
set clock_report $build/10_eco_clock.rpt
file delete $clock_report
foreach clock [get_clocks *] {
  foreach scene {slow fast} {
    report_clock_arrivals [get_full_name $clock] $scene $clock_report
  }
}
report_slacks "routed" $clock_report

# A level's own steps on the routed clock tree
if {[file exists flow/$level/routed_clock.tcl]} {
  source flow/$level/routed_clock.tcl
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The routed clock tree is faster than its estimate, most at the fast
# corner, which takes hold slack from the memories' inputs. They get the
# extra uncertainty of the clock stage again while the repair runs, and
# the shift paths are repaired with them.
set memory_clocks [memory_clock_pins]
if {[llength $memory_clocks]} {
  set_clock_uncertainty -hold [expr {0.05 + $memory_hold_margin}] $memory_clocks
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

repair_routed_database [expr {[info exists routed_setup_margin] ? $routed_setup_margin : 0}] \
  $hold_margin $limit_margin $extraction_args $bottom_layer $top_layer

if {[llength $memory_clocks]} {
  unset_clock_uncertainty -hold $memory_clocks
}
read_constraints $::env(SDC)
extract_parasitics {*}$extraction_args -for_timing
report_slacks "repaired" $clock_report

# Extraction drops the router's patches, so the route is checked and
# mended once more before the database is written. The nets that this
# routes again can break an antenna rule that held before, so antennas
# are repaired and routed once more.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/10_eco_drc.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/10_eco_drc.rpt
check_antennas -report_file $build/10_eco_antennas.rpt

check_placement
check_supplies
save_stage 10_eco
