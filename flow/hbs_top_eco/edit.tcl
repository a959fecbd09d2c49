# ------------------------------------------------------------------
# edit.tcl   release 1.1 logic added to the routed 1.0.1 top
# ------------------------------------------------------------------

source flow/common.tcl
source tools/layout_hooks.tcl
source flow/hbs_top_eco/netlist.tcl

read_libraries
read_db $::env(BASE)/11_final.odb

# ------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------

# Every base cell is locked where it stands, fill included, and the
# statuses are given back before the database is written
lock_base

# ------------------------------------------------------------------
# Sources in the base netlist
# ------------------------------------------------------------------

set older_context  [net_named u_intake.output_pointer]
set event_finished [net_named event_finished_reg]
set command_write  [net_named u_regport.command_write]
set clear_bit      [net_named {u_regport.command_wdata\[1\]}]
set request        [net_named u_regport.u_request_sync.q]
set acknowledge    [net_named u_regport.acknowledge]
set state_0        [net_named {u_regport.host_state\[0\]}]
set state_1        [net_named {u_regport.host_state\[1\]}]
set word {}
foreach bit {0 1 2 3 4 5} {
  lappend word [net_named "u_regport.command_word\\\[$bit\\\]"]
}
set zero_bits [lmap bit {0 1 3 4 5} {lindex $word $bit}]

# The buffered port inputs of the host state machine
set reg_write  [port_buffer reg_write]
set reg_addr_2 [port_buffer {reg_addr[2]}]

# host_state[0] drives eight loads already, so HOST_ANSWER (01) is taken
# from the base's own decode. core_access, request_sync.q while
# acknowledge is low, is the inverse of the base's decode of the two.
set not_answer [inverse_decode $state_0 $state_1]
set core_access [inverted [inverse_decode $request $acknowledge]]

# context_free is the D net of finish_pending, or any net of its buffer
# tree with the same polarity
set finish_pending [inst_named {finish_pending$_DFF_PP0_}]
set context_free_taps [polarity_taps [[pin $finish_pending D] getNet]]

set job_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend job_bits [list "u_intake.g_context\\\[0\\\].job_id\\\[$bit\\\]" "u_intake.g_context\\\[1\\\].job_id\\\[$bit\\\]"]
}
foreach bit {0 1} {
  lappend job_bits [list "u_intake.g_context\\\[0\\\].op\\\[$bit\\\]" "u_intake.g_context\\\[1\\\].op\\\[$bit\\\]"]
}

# ------------------------------------------------------------------
# finish_job
# ------------------------------------------------------------------

# Each bit loads the older context's op and job_id when the context is
# freed: S1 is context_free, S0 older_context, and A0 and A1 hold
set finish_flops {}
set finish_muxes {}
for {set bit 0} {$bit < 18} {incr bit} {
  lassign [lindex $job_bits $bit] context0 context1
  set flop [add_cell $far_flop_cell "finish_job\\\[$bit\\\]\$_DFFE_PP0P_"]
  set mux  [add_cell sg13g2_mux4_1 eco_finish_job_select_$bit]
  set state [add_net "finish_job\\\[$bit\\\]"]
  set next  [add_net finish_job_next_$bit]
  hook [pin $flop Q] $state
  hook [pin $flop D] $next
  hook [pin $mux X] $next
  hook [pin $mux A0] $state
  hook [pin $mux A1] $state
  hook [pin $mux A2] [net_named $context0]
  hook [pin $mux A3] [net_named $context1]
  place_beside $mux [list [driver_inst [net_named $context0]] [driver_inst [net_named $context1]]]
  place_beside $flop [list $mux]
  lappend finish_flops $flop
  lappend finish_muxes $mux
}

# Each select gets a buffer for each group of six multiplexers, beside
# the nearest net of the select's buffer tree that has a free load, so
# that the base net gains no long wire
set older_taps [polarity_taps $older_context]
set group 0
foreach muxes [groups_by_place $finish_muxes $select_group] {
  foreach {kind taps select} [list older $older_taps S0 free $context_free_taps S1] {
    set tap [nearest_tap $taps $muxes]
    set buffer [add_cell $select_buffer eco_finish_job_${kind}_$group]
    set net [add_net finish_job_${kind}_$group]
    hook [pin $buffer A] $tap
    hook [pin $buffer X] $net
    foreach mux $muxes {
      hook [pin $mux $select] $net
    }
    place_beside $buffer [list [driver_inst $tap]]
  }
  incr group
}

# ------------------------------------------------------------------
# LAST_JOB read
# ------------------------------------------------------------------

# Word 0x0C read zero before the change, so each read register's new D is
# its old D or the selected LAST_JOB bit
set read_gates {}
for {set bit 0} {$bit < 18} {incr bit} {
  set flop [inst_named "u_regport.read_data\\\[$bit\\\]\$_DFFE_PP_"]
  set old_d [[pin $flop D] getNet]
  set gate [add_cell sg13g2_a21o_1 eco_last_job_read_$bit]
  hook [pin $gate B1] $old_d
  hook [pin $flop D] [add_net last_job_read_$bit]
  hook [pin $gate X] [[pin $flop D] getNet]
  place_beside $gate [list $flop [driver_inst $old_d]]
  lappend read_gates $gate
}

# ------------------------------------------------------------------
# u_registers.last_job
# ------------------------------------------------------------------

# S1 is event_finished_reg or clear and S0 clear: A2 loads finish_job, A3
# clears, A0 holds. A1 is never selected, since clear raises S1 too. A3
# reads one of the command word bits 0, 1, 3, 4 and 5, which clear holds
# low whenever it selects A3, so that no tie cell is needed.
set last_flops {}
set last_muxes {}
for {set bit 0} {$bit < 18} {incr bit} {
  set flop [add_cell $flop_cell "u_registers.last_job\\\[$bit\\\]\$_DFFE_PP0P_"]
  set mux  [add_cell sg13g2_mux4_1 eco_last_job_select_$bit]
  set state [add_net "u_registers.last_job\\\[$bit\\\]"]
  set next  [add_net last_job_next_$bit]
  hook [pin $flop Q] $state
  hook [pin $flop D] $next
  hook [pin $mux X] $next
  hook [pin $mux A0] $state
  hook [pin $mux A1] $state
  hook [pin $mux A2] [add_net finish_job_far_$bit]
  set gate [lindex $read_gates $bit]
  hook [pin $gate A2] $state
  place_beside $flop [list $gate]
  place_beside $mux [list $flop]
  lappend last_flops $flop
  lappend last_muxes $mux
}

# finish_job runs about 4 mm to the registers, and a repeater a quarter
# of the way along holds the slew of both parts within the flow's limit
for {set bit 0} {$bit < 18} {incr bit} {
  set flop [lindex $finish_flops $bit]
  set mux [lindex $last_muxes $bit]
  set repeater [add_cell $repeater_cell eco_finish_job_repeater_$bit]
  hook [pin $repeater A] [[pin $flop Q] getNet]
  hook [pin $repeater X] [[pin $mux A2] getNet]
  lassign [center $flop] x0 y0
  lassign [center $mux] x1 y1
  place_at $repeater [list [expr {$x0 + ($x1 - $x0) / 4}] [expr {$y0 + ($y1 - $y0) / 4}]]
}

# ------------------------------------------------------------------
# Word decode
# ------------------------------------------------------------------

# clear is a write of CONTROL (0x04) with bit 1 set; the read select is an
# access of word 0x0C. Both share the decode of bits 5, 4, 2, 1 and 0.
set low_word [add_cell sg13g2_nor4_1 eco_last_job_word]
hook [pin $low_word A] [lindex $word 5]
hook [pin $low_word B] [lindex $word 4]
hook [pin $low_word C] [lindex $word 1]
hook [pin $low_word D] [lindex $word 0]
set low_word_net [add_net last_job_word]
hook [pin $low_word Y] $low_word_net

set access [add_cell sg13g2_and3_1 eco_last_job_access]
hook [pin $access A] $low_word_net
hook [pin $access B] [lindex $word 2]
hook [pin $access C] $core_access
set access_net [add_net last_job_access]
hook [pin $access X] $access_net

set word_3_low [add_cell sg13g2_inv_1 eco_last_job_word_3_low]
hook [pin $word_3_low A] [lindex $word 3]
set word_3_low_net [add_net last_job_word_3_low]
hook [pin $word_3_low Y] $word_3_low_net

set control [add_cell sg13g2_and3_1 eco_last_job_control]
hook [pin $control A] $access_net
hook [pin $control B] $command_write
hook [pin $control C] $clear_bit
set control_net [add_net last_job_control]
hook [pin $control X] $control_net

# Copies of the read select, clear and load select for each group of six
set group 0
foreach gates [groups_by_place $read_gates $select_group] {
  set select [add_cell sg13g2_nor2b_1 eco_last_job_read_select_$group]
  hook [pin $select A] $word_3_low_net
  hook [pin $select B_N] $access_net
  set net [add_net last_job_read_select_$group]
  hook [pin $select Y] $net
  foreach gate $gates {
    hook [pin $gate A1] $net
  }
  place_beside $select $gates
  incr group
}

set group 0
foreach muxes [groups_by_place $last_muxes $select_group] {
  set clear [add_cell sg13g2_and2_1 eco_last_job_clear_$group]
  hook [pin $clear A] $control_net
  hook [pin $clear B] $word_3_low_net
  set clear_net [add_net last_job_clear_$group]
  hook [pin $clear X] $clear_net
  set load [add_cell sg13g2_or2_1 eco_last_job_load_$group]
  hook [pin $load A] $event_finished
  hook [pin $load B] $clear_net
  set load_net [add_net last_job_load_$group]
  hook [pin $load X] $load_net
  foreach mux $muxes {
    hook [pin $mux S0] $clear_net
    hook [pin $mux S1] $load_net
    hook [pin $mux A3] [least_loaded $zero_bits]
  }
  place_beside $clear $muxes
  place_beside $load $muxes
  incr group
}

place_by_nets [list $word_3_low $control $access $low_word]

# ------------------------------------------------------------------
# ID revision 2
# ------------------------------------------------------------------

# A read at reg_addr[2] low in HOST_ANSWER answers the ID, whose bit 0
# is now 0 and bit 1 is now 1. The base decodes that read for the old ID
# already, as the NOR of not HOST_ANSWER, reg_write and reg_addr[2].
set id_select_net [gate_output sg13g2_nor3_* [list $not_answer $reg_write $reg_addr_2]]

set id_bit_0 [inst_named {u_regport.reg_rdata\[0\]$_DFF_PP0_}]
set old_d [[pin $id_bit_0 D] getNet]
set gate_0 [add_cell sg13g2_nor2b_1 eco_id_bit_0]
hook [pin $gate_0 A] $id_select_net
hook [pin $gate_0 B_N] $old_d
hook [pin $id_bit_0 D] [add_net id_bit_0]
hook [pin $gate_0 Y] [[pin $id_bit_0 D] getNet]
place_beside $gate_0 [list $id_bit_0 [driver_inst $old_d]]

set id_bit_1 [inst_named {u_regport.reg_rdata\[1\]$_DFF_PP0_}]
set old_d [[pin $id_bit_1 D] getNet]
set gate_1 [add_cell sg13g2_or2_1 eco_id_bit_1]
hook [pin $gate_1 A] $id_select_net
hook [pin $gate_1 B] $old_d
hook [pin $id_bit_1 D] [add_net id_bit_1]
hook [pin $gate_1 X] [[pin $id_bit_1 D] getNet]
place_beside $gate_1 [list $id_bit_1 [driver_inst $old_d]]

# ------------------------------------------------------------------
# Clock, reset and scan enable
# ------------------------------------------------------------------

set new_flops [concat $finish_flops $last_flops]
hang_on_clock $finish_flops clk
hang_on_clock $last_flops clk
hang_on_tree $new_flops RESET_B [reset_root {u_registers.jobs_out\[0\]$_DFFE_PP0P_}]
hang_on_buffers $finish_flops SCE [[[block] findBTerm scan_en] getNet] finish_job_scan_enable
hang_on_buffers $last_flops SCE [[[block] findBTerm scan_en] getNet] last_job_scan_enable

# Clock nets with new loads get the base's length bound again, for the
# box that they span now
foreach flop $new_flops {
  bound_clock_net [[pin $flop CLK] getNet]
}
foreach inst $::added {
  if {[string match eco_clkbuf_* [$inst getName]]} {
    bound_clock_net [[pin $inst A] getNet]
  }
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Nine new flip-flops go into each of four chains of clk, between the two
# flip-flops of a chain where the detour and the longer joining wire are
# shortest
stitch_groups [concat [groups_by_place $finish_flops $stitch_group] [groups_by_place $last_flops $stitch_group]] \
  $::env(BASE)/scan_chains.rpt $build/scan_chains.rpt

global_connect
check_new_fanout

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

# The base nets that changed lose their wires, and are routed again with
# the new nets around the wiring of all others
foreach name [touched_nets] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

unlock_base
report_changes $build/10_edit_cells.rpt
write_edit_record $build/10_edit.txt
check_placement
save_stage 10_edit
