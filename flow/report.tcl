# ------------------------------------------------------------------
# report.tcl   routed timing and utilization
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/11_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_wire_values
extract_parasitics {*}$extraction_args -for_timing

set report [open $build/12_report.rpt w]

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

puts $report [format "worst setup slack    %8.3f ns" [sta::worst_slack -max]]
puts $report [format "total negative slack %8.3f ns" [sta::total_negative_slack -max]]

# ------------------------------------------------------------------
# Area
# ------------------------------------------------------------------

set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells                %8d" $cells]
puts $report [format "cell area            %8.0f um2" $cell_area]
puts $report [format "memory area          %8.0f um2" $macro_area]
puts $report [format "core area            %8.0f um2" $core_area]
puts $report [format "utilization          %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 10 -format end > $build/12_report_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/12_report_path.rpt

set report [open $build/12_report.rpt r]
puts [read $report]
close $report
