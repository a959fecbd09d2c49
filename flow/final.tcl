# ------------------------------------------------------------------
# final.tcl   fill cells, final database, netlist and timing
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries {slow fast}
read_db $build/10_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_wire_values

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fill cells only, since the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement

check_macros
check_supplies
save_stage 11_final
write_verilog $build/11_final.v

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------

# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics {*}$extraction_args -for_timing
write_spef $build/11_final.spef

set report $build/11_final.rpt
file delete $report
report_slacks "final" $report
foreach clock [get_clocks *] {
  foreach scene {slow fast} {
    report_clock_arrivals [get_full_name $clock] $scene $report
  }
}
report_checks -path_delay max -scene slow -fields {slew cap fanout} > $build/11_final_setup.rpt
report_checks -path_delay min -scene fast -fields {slew cap fanout} > $build/11_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/11_final_limits.rpt
