# ------------------------------------------------------------------
# hbs_cluster_func.sdc   hash cluster constraints, functional mode
# ------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------

create_clock -name clk -period 7.35 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Clock edges of 0.30 ns at most on every clock net, buffers and gates
# included (Pastorale-HBS specification, section 8.2, Edges). At the slow
# corner this is about 1.5 times the typical edge, so clock pins stay near
# the 150 ps that sign-off allows at typical. The trees are built to
# 0.22 ns edges, and the top's trunk, a sg13g2_buf_16 every 1.5 mm on
# 0.80 um Metal5, keeps its edges at 0.24 ns or less at the slow corner
# with the largest extraction.
set_max_transition -clock_path 0.30 [get_clocks clk]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is off and the reset synchronizer is in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------
# Dispatch port
# ------------------------------------------------------------------

set dispatch_inputs [get_ports {disp_valid disp_tag[*] disp_data[*]}]
set_input_delay  {*}$outside -max 4.0 $dispatch_inputs
set_input_delay  {*}$outside -min 0.0 $dispatch_inputs

set credit_outputs [get_ports {disp_credit disp_buffer_credit}]
set_output_delay {*}$outside -max 4.0 $credit_outputs
set_output_delay {*}$outside -min 0.0 $credit_outputs

# ------------------------------------------------------------------
# Return port
# ------------------------------------------------------------------

set return_outputs [get_ports {ret_valid ret_tag[*] ret_data[*]}]
set_output_delay {*}$outside -max 4.0 $return_outputs
set_output_delay {*}$outside -min 0.0 $return_outputs

set_input_delay  {*}$outside -max 4.0 [get_ports ret_credit]
set_input_delay  {*}$outside -min 0.0 [get_ports ret_credit]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set_input_delay  {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the reset
# synchronizer, so it is bounded to one clk period and has no hold check.
set_max_delay 7.35 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
