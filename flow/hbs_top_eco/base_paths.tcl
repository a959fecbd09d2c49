# ------------------------------------------------------------------
# base_paths.tcl   timing of the fix's paths on the 2.0 top
# ------------------------------------------------------------------

source flow/common.tcl
source flow/hbs_top_eco/netlist.tcl

read_libraries {slow fast}
read_db $::env(BASE)/11_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_wire_values
extract_parasitics {*}$extraction_args -for_timing

# The spare flip-flop's D and RESET_B sit on ties in 2.0, so those paths
# are reported as absent
set input [open $build/10_edit.txt]
set flop [lindex [regexp -all -inline -line {^cell (\S+_flop_\d+)$} [read $input]] 1]
close $input
set report $build/10_base_paths.rpt
file delete $report
set output [open $report w]
puts $output "paths of the fix on the 2.0 top, before the change"
close $output
report_fix_paths $flop $report $build/10_base_paths_detail.rpt
