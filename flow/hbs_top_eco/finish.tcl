# ------------------------------------------------------------------
# finish.tcl   wires, checks, timing and fill of the ECO'd top
# ------------------------------------------------------------------

source flow/common.tcl
source tools/layout_hooks.tcl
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

set routed_nets [read_edit_record $build/10_edit.txt]
read_wires $build/10_route_wires.txt
check_route $bottom_layer $top_layer $build/10_eco_drc.rpt $build/10_eco_antennas.rpt

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

extract_parasitics {*}$extraction_args -for_timing
report_slacks "routed" $report
report_new_paths $report

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only the new and changed paths are repaired, the shift paths among
# them, and only where they miss the flow's margins. Every base cell and
# net is left as it is, and the cells that the repair adds are placed in
# free rows and routed.
set ends [concat [changed_ends] [scan_ends]]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set misses 0
foreach scene {slow fast} {
  lassign [worst_slacks $ends $scene] setup hold
  if {$setup < $routed_setup_margin || $hold < $hold_margin} {
    set misses 1
  }
}
if {$misses} {
  lock_base
  set_base_dont_touch 1
  global_route -start_incremental
  repair_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin
  set_base_dont_touch 0
  place_repair_cells
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/10_eco_drc.rpt
  check_route $bottom_layer $top_layer $build/10_eco_drc.rpt $build/10_eco_antennas.rpt
  unlock_base
  extract_parasitics {*}$extraction_args -for_timing
  read_constraints $::env(SDC)
  report_slacks "repaired" $report
  report_new_paths $report
} else {
  read_constraints $::env(SDC)
  set output [open $report a]
  puts $output "repair: the new paths meet the margins, and nothing is repaired"
  close $output
}

report_checks -path_delay max -scene slow -fields {slew cap fanout} > $build/10_eco_setup.rpt
report_checks -path_delay min -scene fast -fields {slew cap fanout} > $build/10_eco_hold.rpt
check_new_limits $build/10_eco_limits.rpt $routed_nets

# ------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------

# Fill of the gaps that new cells left, under names of its own, so that
# no base fill cell's name comes back on another cell
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
check_supplies
save_stage 10_eco
