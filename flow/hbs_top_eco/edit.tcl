# ------------------------------------------------------------------
# edit.tcl   release 2.1 fix joined to the spare cells of 2.0
# ------------------------------------------------------------------

source flow/common.tcl
source flow/hbs_top_eco/netlist.tcl

read_libraries
read_db $::env(BASE)/11_final.odb

# ------------------------------------------------------------------
# Job stream
# ------------------------------------------------------------------

# job_valid after its port buffer, and the intake's NAND2 of it with a
# copy of job_ready, which is the inverse of accept. The output register
# of job_ready keeps its own load.
set valid [output_net [only_load [net_named job_valid]]]
set accept_gate [expect_master [only_load $valid] sg13g2_nand2_*]
set ready_pin [expr {[input_net $accept_gate A] eq $valid ? "B" : "A"}]
lassign [source_net [input_net $accept_gate $ready_pin]] ready_net inverted
if {[driver_inst $ready_net] ne [inst_named {u_intake.job_ready$_DFF_PP0_}] || $inverted} {
  error "[$accept_gate getName] does not read job_ready"
}
set accept_n [output_net $accept_gate]

# ------------------------------------------------------------------
# STATUS write
# ------------------------------------------------------------------

# The clear of bit 8 decodes a performed write of STATUS, so bit 9 takes
# its write strobe and word decode
set dropped [inst_named {u_registers.dropped$_DFFE_PP0P_}]
set dropped_next [expect_master [driver_inst [input_net $dropped D]] sg13g2_a21o_*]
set clear_8 {}
foreach name {A1 A2} {
  set inst [driver_inst [input_net $dropped_next $name]]
  if {[string match sg13g2_nand3b_* [master $inst]]} {
    set clear_8 $inst
  }
}
if {$clear_8 eq ""} {
  error "no clear gate of STATUS bit 8 at [$dropped_next getName]"
}
set write_strobe_n [input_net $clear_8 A_N]
set wdata_8 [inst_named {u_regport.command_wdata\[8\]$_DFFE_PP_}]
set status_word {}
foreach name {B C} {
  set net [input_net $clear_8 $name]
  if {[driver_inst [lindex [source_net $net] 0]] ne $wdata_8} {
    set status_word $net
  }
}
set wdata_9 [[pin [inst_named {u_regport.command_wdata\[9\]$_DFFE_PP_}] Q] getNet]

# ------------------------------------------------------------------
# STATUS read
# ------------------------------------------------------------------

# Each read_data bit loads through an AND-OR gate whose second pair holds
# the bit. Of the first pair, the access select comes from the same source
# for every bit, and the other input is the bit of the read multiplexer.
proc read_gate {bit} {
  set flop [inst_named "u_regport.read_data\\\[$bit\\\]\$_DFFE_PP_"]
  set inverter [expect_master [driver_inst [input_net $flop D]] sg13g2_inv_*]
  set gate [expect_master [driver_inst [input_net $inverter A]] sg13g2_a22oi_*]
  if {[input_net $gate B1] ne [[pin $flop Q] getNet]} {
    error "[$gate getName] does not hold read_data bit $bit on B1"
  }
  return $gate
}

set gate_8 [read_gate 8]
set gate_9 [read_gate 9]
set select_sources [lmap name {A1 A2} {lindex [source_net [input_net $gate_8 $name]] 0}]
set read_pin {}
foreach name {A1 A2} {
  if {[lindex [source_net [input_net $gate_9 $name]] 0] ni $select_sources} {
    set read_pin $name
  }
}
if {$read_pin eq ""} {
  error "no read multiplexer input at [$gate_9 getName]"
}
set read_9 [input_net $gate_9 $read_pin]

# ------------------------------------------------------------------
# Spare island
# ------------------------------------------------------------------

# The nearest odd island, whose OAI21 forms the set and hold of the flag,
# with every cell unused and a flip-flop on clk
set taps [list $valid $accept_n $status_word $write_strobe_n $wdata_9 $read_9]
set sum_x 0
set sum_y 0
foreach net $taps {
  lassign [center [driver_inst $net]] x y
  incr sum_x $x
  incr sum_y $y
}
set target [list [expr {$sum_x / [llength $taps]}] [expr {$sum_y / [llength $taps]}]]

proc island_free {index} {
  set ties [list spare_${index}_low spare_${index}_high]
  foreach inst [[block] getInsts] {
    if {![string match spare_${index}_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set name [[$iterm getMTerm] getName]
      if {$name in {CLK SCD SCE}} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $ties} {
        return 0
      }
    }
  }
  return 1
}

set island {}
foreach inst [[block] getInsts] {
  if {![regexp {^spare_(\d+)_o21ai_0$} [$inst getName] -> index]} continue
  if {[clock_port [pin [inst_named spare_${index}_flop_0] CLK]] ne "clk"} continue
  if {![island_free $index]} continue
  set length [distance [center $inst] $target]
  if {$island eq "" || $length < [lindex $island 1]} {
    set island [list $index $length]
  }
}
if {$island eq ""} {
  error "no free odd island on clk"
}
set index [lindex $island 0]
puts [format "fix: island %d, %.1f um from the taps' centre" $index [lindex $island 1]]

set flop  [expect_master [inst_named spare_${index}_flop_0] sg13g2_sdfrbpq_*]
set set_gate   [expect_master [inst_named spare_${index}_nand2_0] sg13g2_nand2_*]
set word_gate  [expect_master [inst_named spare_${index}_nand2_1] sg13g2_nand2_*]
set clear_gate [expect_master [inst_named spare_${index}_nor2_0] sg13g2_nor2_*]
set flag_inverter [expect_master [inst_named spare_${index}_inv_0] sg13g2_inv_*]
set next_gate  [expect_master [inst_named spare_${index}_o21ai_0] sg13g2_o21ai_*]
set read_mux   [expect_master [inst_named spare_${index}_mux2_0] sg13g2_mux2_*]
set valid_buffer [expect_master [inst_named spare_${index}_buf_0] sg13g2_buf_*]
set used [list $flop $set_gate $word_gate $clear_gate $flag_inverter $next_gate $read_mux $valid_buffer]

# ------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------

# The core reset tree from the net that releases the registers, and of its
# nets with room for one more load the one with a reset pin nearest the
# flip-flop
set reset_root [lindex [source_net [input_net $dropped RESET_B]] 0]
set tree {}
set pending [list $reset_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend tree $net
  foreach iterm [loads $net] {
    if {[string match sg13g2_buf_* [master [$iterm getInst]]]} {
      lappend pending [output_net [$iterm getInst]]
    }
  }
}
set fanout_limit 8
set reset {}
foreach net $tree {
  if {[llength [loads $net]] >= $fanout_limit} continue
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
    set length [distance [center [$iterm getInst]] [center $flop]]
    if {$reset eq "" || $length < [lindex $reset 1]} {
      set reset [list $net $length]
    }
  }
}
set reset_net [lindex $reset 0]
puts [format "fix: reset from %s, %d nets in the core reset tree" [$reset_net getName] [llength $tree]]

# Wire each tap will need, from its nearest pin to the flip-flop
set tap_lengths {}
foreach net [concat $taps [list $reset_net]] {
  lassign [nearest_pin $net [center $flop]] iterm length
  lappend tap_lengths [format "  %-32s %8.1f um  %s/%s" [$net getName] $length \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# ------------------------------------------------------------------
# STATUS bit 9
# ------------------------------------------------------------------

# next = set | (waited & !clear), with set = job_valid & !job_ready and
# clear = a performed write of STATUS with bit 9 set
# job_valid reaches D through the fewest stages of the fix, so the
# island's buffer delays that branch, and hold at the fast corner is set
# by the branch through accept
set valid_late [add_net waited_valid]
hook [pin $valid_buffer X] $valid_late
hook [pin $valid_buffer A] $valid

set set_n [drive $set_gate waited_set_n]
hook [pin $set_gate A] $valid_late
hook [pin $set_gate B] $accept_n

set word_n [drive $word_gate waited_clear_word_n]
hook [pin $word_gate A] $status_word
hook [pin $word_gate B] $wdata_9

set clear [drive $clear_gate waited_clear]
hook [pin $clear_gate A] $write_strobe_n
hook [pin $clear_gate B] $word_n

set waited [[pin $flop Q] getNet]
set waited_n [drive $flag_inverter waited_n]
hook [pin $flag_inverter A] $waited

set next [drive $next_gate waited_next]
hook [pin $next_gate A1] $waited_n
hook [pin $next_gate A2] $clear
hook [pin $next_gate B1] $set_n
hook [pin $flop D] $next
hook [pin $flop RESET_B] $reset_net

# Bit 9 of the read multiplexer is 0 whenever STATUS is addressed, so the
# flag takes its place there
set read [drive $read_mux status_read_9]
hook [pin $read_mux A0] $read_9
hook [pin $read_mux A1] $waited
hook [pin $read_mux S] $status_word
hook [pin $gate_9 $read_pin] $read

# ------------------------------------------------------------------
# ID revision 4
# ------------------------------------------------------------------

# Bits 0 and 1 move from the high to the low tie, bit 2 from the low to
# the high one
foreach {bit from to} {0 L_HI L_LO 1 L_HI L_LO 2 L_LO L_HI} {
  set prefix "u_regport.u_revision.g_bit\\\[$bit\\\]"
  set ties [dict create L_HI [inst_named $prefix.u_high] L_LO [inst_named $prefix.u_low]]
  set source [pin [dict get $ties $from] $from]
  set other [pin [dict get $ties $to] $to]
  set bit_net [$source getNet]
  set free_net [$other getNet]
  if {![llength [loads $bit_net]] || [llength [loads $free_net]]} {
    error "ID bit $bit is not on its $from tie"
  }
  hook $other $bit_net
  hook $source $free_net
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $build/10_edit.rpt w]
puts $report "island $index, [format %.1f [lindex $island 1]] um from the taps' centre"
puts $report ""
puts $report "spare cells used"
foreach inst $used {
  lassign [$inst getLocation] x y
  puts $report [format "  %-24s %-18s %9.2f %9.2f" [$inst getName] [master $inst] [microns $x] [microns $y]]
}
puts $report ""
puts $report "taps, nearest pin to the island's flip-flop before the fix"
puts $report [join $tap_lengths "\n"]
puts $report ""
puts $report "joins"
foreach join $::joins {
  puts $report [format "  %-44s %-32s -> %s" {*}$join]
}
puts $report ""
puts $report "nets to route: [llength [touched_nets]]"
foreach name [touched_nets] {
  puts $report "  $name"
}
close $report

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

# The touched nets lose their wires and are routed again around the
# wiring of all others
foreach name [touched_nets] {
  set wire [[net_named $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_edit_record $build/10_edit.txt $used
check_placement
save_stage 10_edit
