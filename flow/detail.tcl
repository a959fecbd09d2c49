# ------------------------------------------------------------------
# detail.tcl   port buffers, repair and detailed placement
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/6_stitch.odb
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal $global_route_layers

# ------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Repair leaves the nets of ports under case analysis unbuffered, so
# scan_en is freed while its fan-out tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

check_constrained
check_macros
check_supplies
save_stage 7_detail
write_verilog $build/7_detail.v
