# ------------------------------------------------------------------
# hbs_top_shift.sdc   top-level constraints, scan shift mode
# ------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 40.00 [get_ports clk]
create_clock -name host_clk -period 40.00 [get_ports host_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk host_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk host_clk}]

# Clock edges of 0.30 ns at most on every clock net, buffers and gates
# included (Pastorale-HBS specification, section 8.2, Edges). At the slow
# corner this is about 1.5 times the typical edge, so clock pins stay near
# the 150 ps that sign-off allows at typical. The trees are built to
# 0.22 ns edges, and the top's trunk, a sg13g2_buf_16 every 1.5 mm on
# 0.80 um Metal5, keeps its edges at 0.24 ns or less at the slow corner
# with the largest extraction.
set_max_transition -clock_path 0.30 [get_clocks {clk host_clk}]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks {clk host_clk}]
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is on and both resets reach every register directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival host_clk]

# ------------------------------------------------------------------
# Job stream
# ------------------------------------------------------------------

set job_inputs [get_ports {job_valid job_last job_data[*]}]
set_input_delay  {*}$core -max 3.3 $job_inputs
set_input_delay  {*}$core -min 0.0 $job_inputs
set_output_delay {*}$core -max 3.3 [get_ports job_ready]
set_output_delay {*}$core -min 0.0 [get_ports job_ready]

# ------------------------------------------------------------------
# Chain-end stream
# ------------------------------------------------------------------

set end_outputs [get_ports {end_valid end_last end_data[*]}]
set_output_delay {*}$core -max 2.9 $end_outputs
set_output_delay {*}$core -min 0.0 $end_outputs
set_input_delay  {*}$core -max 2.9 [get_ports end_ready]
set_input_delay  {*}$core -min 0.0 [get_ports end_ready]

# ------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$host -max 10.0 $register_inputs
set_input_delay  {*}$host -min  0.0 $register_inputs
set_output_delay {*}$host -max 10.0 $register_outputs
set_output_delay {*}$host -min  0.0 $register_outputs

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The last chain holds the host_clk flip-flops and the others those of clk
set host_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $host_chain} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set host_scan_input  [get_ports "scan_in\[$host_chain\]"]
set host_scan_output [get_ports "scan_out\[$host_chain\]"]

set_input_delay  {*}$core -max 10.0 [get_ports $core_scan_inputs]
set_input_delay  {*}$core -min  0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min  0.0 [get_ports $core_scan_outputs]
set_input_delay  {*}$host -max 10.0 $host_scan_input
set_input_delay  {*}$host -min  0.0 $host_scan_input
set_output_delay {*}$host -max 10.0 $host_scan_output
set_output_delay {*}$host -min  0.0 $host_scan_output

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# In shift both resets reach every register's reset directly, through
# the synchronizers' test bypass, and rst_n also reaches the host side's
# copy of the core reset. Each is bounded to one shift period and has no
# hold check.
set_max_delay 40.00 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.00 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# ------------------------------------------------------------------
# Register port crossing
# ------------------------------------------------------------------

# The request and acknowledge cross through two-flop synchronizers while
# address, data and write flag are held stable, so each direction is
# bounded to one period of the receiving clock and has no hold check.
set_max_delay 40.00 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
set_max_delay 40.00 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
