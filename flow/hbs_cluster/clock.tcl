# ------------------------------------------------------------------
# clock.tcl   hash cluster clock tree, timing and hold repair
# ------------------------------------------------------------------

source flow/common.tcl
source tools/layout_hooks.tcl

read_libraries {slow fast}
read_db $build/7_detail.odb
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal $global_route_layers

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The memories' clock pins end up about a quarter of a nanosecond ahead
# of the registers on their own, which is the lead that their read path
# and input hold want, so the tree needs no offset of its own for them.
#
# The tree is built to sharper edges than the constraints' 0.30 ns, which
# routed wires and sign-off's extraction slow.
set_max_transition -clock_path $clock_slew_aim [all_clocks]
build_clock_tree $clock_leaf_fanout $clock_leaf_span $clock_tree_skew
detailed_placement

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

set clock_report $build/8_clock.rpt
file delete $clock_report
report_clock_arrivals clk slow $clock_report

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
detailed_placement

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

# The memories' inputs must hold about 1 ns after their clock, so their
# hold checks get extra uncertainty in this session alone, which makes
# the repair leave that margin at their pins.
set memory_clocks [memory_clock_pins]
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_margin}] $memory_clocks

# Shift paths get hold repair in the same pass, with the scan and test
# controls free.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement

unset_clock_uncertainty -hold $memory_clocks
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_arrivals clk slow $clock_report
report_clock_arrivals clk fast $clock_report
report_slacks "clock tree" $clock_report
report_check_types -max_fanout -violators

check_placement
check_constrained
check_supplies
save_stage 8_clock
