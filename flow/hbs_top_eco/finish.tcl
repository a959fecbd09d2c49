# ------------------------------------------------------------------
# finish.tcl   wires, checks and timing of the fixed top
# ------------------------------------------------------------------

source flow/common.tcl
source tools/eco_hooks.tcl
source flow/hbs_top_eco/netlist.tcl

read_libraries {slow fast}
read_db $build/10_edit.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal $global_route_layers
lassign [split $global_route_layers -] bottom_layer top_layer

set report $build/10_eco.rpt
file delete $report

# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------

# The touched nets, and the held nets that lay over a pin the fix reaches
# for the first time
set routed_nets [read_edit_record $build/10_edit.txt]
set input [open $build/10_held_freed.txt]
foreach name [split [string trim [read $input]] "\n"] {
  if {$name ne ""} {
    lappend routed_nets [net_named $name]
  }
}
close $input
set wired [lmap net $routed_nets {expr {[llength [$net getITerms]] > 1 ? $net : [continue]}}]
if {[read_wires $build/10_route_wires.txt] != [llength $wired]} {
  error "the route record does not hold every routed net"
}
check_route $bottom_layer $top_layer $build/10_eco_drc.rpt $build/10_eco_antennas.rpt

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# No repair may add or resize a cell, so a path of the fix that misses
# the flow's margins stops the stage, and the fix is changed instead
extract_parasitics {*}$extraction_args -for_timing
set flop [lindex [lsearch -inline -all -glob [lmap inst $::used {$inst getName}] *_flop_*] 0]
set output [open $report a]
puts $output "paths of the fix, routed"
close $output
set worst [report_fix_paths $flop $report $build/10_eco_paths.rpt]
if {$worst < 0.0} {
  error [format "a path of the fix misses by %.3f ns, see %s" $worst $build/10_eco_paths.rpt]
}
report_slacks "routed" $report
check_new_limits $build/10_eco_limits.rpt $routed_nets

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

global_connect
check_placement
check_supplies
save_stage 10_eco
