# ------------------------------------------------------------------
# clock.tcl   top-level clock trunk, trees and repair
# ------------------------------------------------------------------

source flow/common.tcl
source tools/layout_hooks.tcl

read_libraries {slow fast}
read_db $build/7_detail.odb
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal $global_route_layers

source flow/hbs_top/clock_windows.tcl

# ------------------------------------------------------------------
# Trunk plan
# ------------------------------------------------------------------

# clk rises from the south-west corner to the midline, runs east to the
# centre of the four cluster clock pins and splits twice, so that every
# cluster sees the same trunk.
set clock_net [[block] findNet clk]
lassign [center [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y

set cluster_pins [find_cluster_pins]
set pin_xs [lmap entry $cluster_pins {lindex $entry 0}]
set cluster_pin_y [lindex $cluster_pins 0 1]

set die [[block] getDieArea]
set midline [expr {[microns [$die dy]] / 2.0}]
set riser_x [expr {$pin_x + $trunk_riser_offset}]
set centre_x [expr {([lindex $pin_xs 1] + [lindex $pin_xs 2]) / 2.0}]
set west_x   [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0}]
set east_x   [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2.0}]

# Repeaters along a straight run, the first at its start and none closer
# than one step to its end
proc run_points {x0 y0 x1 y1 step} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
  return $points
}

set trunk_cells {}
set trunk_nets {}
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# One repeater after another from a driving net; returns the last net
proc repeat_along {net points name {kind trunk}} {
  set index 0
  foreach point $points {
    lassign $point x y
    set cell [odb::dbInst_create [block] $::trunk_master ${name}_$index]
    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create [block] ${name}_${index}_out]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    lappend ::${kind}_cells [$cell getName]
    lappend ::${kind}_nets [$output getName]
    set net $output
    incr index
  }
  return $net
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The clusters leave the clock net while the trees of the top's own
# registers, memories and clock gates are built from the port, so that
# gated branches are balanced with the rest. The root of that tree then
# moves from the port to the centre of the trunk.
set cluster_clocks [lmap entry $cluster_pins {[lindex $entry 2] findITerm clk}]
foreach iterm $cluster_clocks {
  $iterm disconnect
}

# The latency that stood in for the trees before they were built goes
unset_clock_latency [get_clocks clk]
unset_clock_latency [get_pins {u_cluster*/clk}]

# ------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------

# Each clock gate of the RTL drives up to 265 registers spread over 1.5 mm
# of the logic area. Its subtree then carried the clock across that span
# below the gate, where it was 0.6 ns later after routing than estimated,
# and the tree builder could not balance it. The gate's registers are
# split by place into groups, and each group gets its own copy of the
# gate at its centre, with the same enable and test inputs, so that the
# long wires lie above the gates in the balanced tree.
proc split_by_place {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::gate_group_size && $width + $height <= $::gate_group_span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]]] \
         [split_by_place [lrange $sorted $half end]]
}

set gate_copies 0
foreach gate [[block] getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set gated_net [$output getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {$iterm ne $output} {
      lappend loads [list $iterm {*}[center [$iterm getBBox]]]
    }
  }
  set groups [split_by_place $loads]
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create [block] [$gate getMaster] [$gate getName]_copy$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create [block] [$gated_net getName]_copy$index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $gate_copies copies placed beside their registers"
global_connect
detailed_placement

# ------------------------------------------------------------------
# Top tree
# ------------------------------------------------------------------

# The tree is built to sharper edges than the constraints' limit, because
# routed wires and sign-off's extraction slow them: weak cells inside
# gated subtrees built to the limit itself read 0.34 ns at sign-off, and a
# leaf net over 1.2 mm of gate copies 0.32 ns. The weakest buffers are left
# out, since a sg13g2_buf_2 on 330 um of leaf wire gave a register clock
# pin 161 ps at typical, over sign-off's 150 ps.
set_max_transition -clock_path $clock_slew_aim [all_clocks]
build_clock_tree $clock_leaf_fanout $clock_leaf_span $clock_tree_skew $clock_buffers
detailed_placement

# The tree leads from the port to its root, the first cell whose output
# fans out, through a chain of repeaters. The chain is cut back to the
# root, or to the root and the inverter before it, so that the clock
# keeps its sense once the trunk drives it.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

set chain {}
set net $clock_net
while {[llength [loads $net]] == 1} {
  set inst [[lindex [loads $net] 0] getInst]
  lappend chain $inst
  set net [[output_pin $inst] getNet]
}
if {![llength $chain]} {
  error "no tree between the clock port and its loads"
}
set keep [expr {[llength $chain] - 1}]
set inverters 0
foreach inst [lrange $chain 0 end-1] {
  incr inverters [expr {[[$inst getMaster] findMTerm Y] ne "NULL"}]
}
while {$inverters % 2} {
  incr keep -1
  incr inverters [expr {-([[[lindex $chain $keep] getMaster] findMTerm Y] ne "NULL")}]
}
set tree_root [lindex $chain $keep]
[$tree_root findITerm A] disconnect
foreach inst [lrange $chain 0 [expr {$keep - 1}]] {
  set output [[output_pin $inst] getNet]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

set centre_net [repeat_along $clock_net [concat \
  [run_points $riser_x $pin_y $riser_x $midline $trunk_step] \
  [run_points $riser_x $midline $centre_x $midline $trunk_step]] trunk_clk]

set branch 0
foreach half_x [list $west_x $east_x] pair [list [lrange $cluster_pins 0 1] [lrange $cluster_pins 2 3]] {
  set half_net [repeat_along $centre_net [run_points $centre_x $midline $half_x $midline $trunk_step] trunk_half$branch]
  foreach entry $pair {
    lassign $entry x y inst
    set leaf_net [repeat_along $half_net [concat \
      [run_points $half_x $midline $x $midline $trunk_step] \
      [list [list $x [expr {$midline - $trunk_leaf_drop}]]]] trunk_[$inst getName]]
    [$inst findITerm clk] connect $leaf_net
  }
  incr branch
}

# The top's own tree hangs on the centre. Its branch runs on the trunk's
# layers to a repeater beside the tree's root, where the tree builder put
# it, so that the branch is estimated as it will be routed.
lassign [center [$tree_root getBBox]] root_x root_y
set top_root [repeat_along $centre_net [concat \
  [run_points $centre_x $midline $root_x $midline $trunk_step] \
  [run_points $root_x $midline $root_x $root_y $trunk_step] \
  [list [list $root_x $root_y]]] trunk_top]
[$tree_root findITerm A] connect $top_root
set top_root [$top_root getName]
set trunk_nets [lrange $trunk_nets 0 end-1]

detailed_placement
create_ndr -name trunk_rule -width $trunk_widths -spacing $trunk_spacings
foreach name $trunk_nets {
  assign_ndr -ndr trunk_rule -net $name
  keep_net_layers $name $trunk_layers
}

set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Top sinks into the clusters' window
# ------------------------------------------------------------------

# The top's registers and memories are set inside the window of the
# clusters' sinks, centre on centre. A top that is early is delayed at
# its tree's root, and one that is late delays the clusters instead, at
# the centre of the trunk ahead of both halves of the H. Only one side is
# delayed in a run, since a repeater moves a window by more than the
# tolerance and the two sides could otherwise take turns.
#
# The tree clocks the memories ahead of the registers. A memory more than
# the planned lead ahead of the registers' mean, or earlier than every
# register and cluster sink, is delayed, so that it keeps some lead for
# its read path and does not widen the window.
set cluster_loads [list trunk_half0_0/A trunk_half1_0/A]
set delay_cells {}
set delayed none
for {set step 0} {$step < $window_delay_limit} {incr step} {
  set windows [clock_windows]
  lassign [dict get $windows clusters] cluster_low cluster_high
  lassign [dict get $windows top] top_low top_high
  set floor [expr {max(min($cluster_low, [lindex [dict get $windows registers] 0]) - $memory_tolerance,
                       [dict get $windows mean] - $memory_lead)}]
  set offset [expr {($cluster_low + $cluster_high - $top_low - $top_high) / 2.0}]
  puts [format "top sinks %.3f to %.3f ns, cluster sinks %.3f to %.3f ns" \
    $top_low $top_high $cluster_low $cluster_high]
  if {max($top_high, $cluster_high) > $window_latest_sink} {
    puts "windows left as they are: the latest sink is past $window_latest_sink ns"
    break
  }

  set early {}
  dict for {pin time} [dict get $windows memories] {
    if {$time < $floor} {
      lappend early $pin
    }
  }
  if {[llength $early]} {
    foreach pin $early {
      lappend delay_cells [get_full_name [insert_buffer -buffer_cell $memory_delay_cell \
        -load_pins [get_pins $pin] -buffer_name memory_clock_delay -net_name memory_clock_delay]]
    }
  } elseif {$offset > $window_tolerance && $delayed ne "clusters"} {
    set delayed top
    lappend delay_cells [get_full_name [insert_buffer -buffer_cell $trunk_buffer \
      -net $top_root -buffer_name trunk_delay -net_name trunk_delay]]
  } elseif {$offset < -$window_tolerance && $delayed ne "top"} {
    set delayed clusters
    lappend delay_cells [get_full_name [insert_buffer -buffer_cell $trunk_buffer \
      -load_pins [get_pins $cluster_loads] -buffer_name cluster_delay -net_name cluster_delay]]
  } else {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set_dont_touch [concat $trunk_cells $trunk_nets $delay_cells]

set clock_report $build/8_clock.rpt
file delete $clock_report
report_clock_arrivals clk slow $clock_report
report_clock_arrivals host_clk slow $clock_report
report_hierarchy $clock_report

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

# Setup is repaired once before the reset trees are rebuilt and once
# after. Run only after them, the repair was undone whole by its own
# final check, although it had met the period.
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# ------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------

# Placement and its repairs string chains of 35 to 40 buffers along the
# reset nets, which then miss recovery and the rst_n bound at the far
# cluster. The chains are stripped back to each reset's driver, with the
# buffers named, since remove_buffers with no names strips the clock
# trees too. Nets tied high at reset pins keep their buffers, and so do
# the reset ports, but for rst_n, whose spine below starts at the port.
proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL"
        && [llength [$master getMTerms]] == 4 && ![$inst isDoNotTouch]}
}

proc port_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  expr {[llength [$input getBTerms]] && [$input getName] ne "rst_n"}
}

set reset_pins {}
foreach inst [[block] getInsts] {
  foreach pin {RESET_B rst_n} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend reset_pins $iterm
    }
  }
}

set reset_buffers {}
set reset_roots {}
set visited {}
foreach iterm $reset_pins {
  set net [$iterm getNet]
  set chain {}
  while {![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set reset_roots [$net getName] 1
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm L_HI] ne "NULL"} {
      set chain {}
      break
    }
    if {![is_buffer $inst] || [port_buffer $inst]} {
      dict set reset_roots [$net getName] 1
      break
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  lappend reset_buffers {*}$chain
}
puts "reset nets: [dict size $reset_roots] roots, [llength $reset_buffers] buffers stripped"
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}

# rst_n reaches each cluster's pin, which stands beside its clock pin,
# along a spine of repeaters that rises beside the clock trunk and runs
# east under it. The port's other loads, the synchronizer and the test
# bypass, get a branch of their own to their centre.
set reset_cells {}
set reset_nets {}
set reset_net [[block] findNet rst_n]
lassign [center [[lindex [[[block] findBTerm rst_n] getBPins] 0] getBBox]] reset_x reset_y
set cluster_master [[lindex $cluster_pins 0 2] getMaster]

set local_loads {}
foreach iterm [$reset_net getITerms] {
  if {[[$iterm getInst] getMaster] ne $cluster_master} {
    lappend local_loads $iterm
  }
}
set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $local_loads {lindex [center [$iterm getBBox]] 0}]] / [llength $local_loads]}]
set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $local_loads {lindex [center [$iterm getBBox]] 1}]] / [llength $local_loads]}]
set branch_y [expr {$reset_y + $trunk_riser_offset}]
set branch_net [repeat_along $reset_net [concat \
  [run_points $reset_x $branch_y $load_x $branch_y $reset_step] \
  [run_points $load_x $branch_y $load_x $load_y $reset_step]] reset_local reset]
foreach iterm $local_loads {
  $iterm disconnect
  $iterm connect $branch_net
}

set spine_y [expr {$midline - $reset_spine_drop}]
set spine_net [repeat_along $reset_net \
  [run_points $reset_x $branch_y $reset_x $spine_y $reset_step] reset_riser reset]
set spine_x $reset_x
foreach entry $cluster_pins {
  set inst [lindex $entry 2]
  set iterm [$inst findITerm rst_n]
  lassign [center [$iterm getBBox]] x y
  set spine_net [repeat_along $spine_net [run_points $spine_x $spine_y $x $spine_y $reset_step] \
    reset_spine_[$inst getName] reset]
  set leaf_net [repeat_along $spine_net [list [list $x [expr {$midline - $trunk_leaf_drop}]]] \
    reset_[$inst getName] reset]
  $iterm disconnect
  $iterm connect $leaf_net
  set spine_x $x
}
set_dont_touch [concat $reset_cells $reset_nets]

# Every other reset net with more loads than one buffer may drive gets a
# tree: the loads are halved across their longer side, three times at
# most, until a group fits one buffer, each buffer stands at the centre of
# its group, and wires longer than a step get repeaters.
proc split_loads {loads} {
  if {[llength $loads] <= $::clock_leaf_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc build_tree {net x y loads name} {
  if {[llength $loads] <= $::clock_leaf_fanout} {
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set groups [list $loads]
  for {set round 0} {$round < 3} {incr round} {
    set groups [concat {*}[lmap group $groups {split_loads $group}]]
  }
  set index 0
  foreach group $groups {
    set group_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set points [lrange [run_points $x $y $group_x $group_y $::reset_step] 1 end]
    lappend points [list $group_x $group_y]
    set group_net [repeat_along $net $points ${name}_$index tree]
    build_tree $group_net $group_x $group_y $group ${name}_$index
    incr index
  }
}

set tree_cells {}
set tree_nets {}
set tree_index 0
foreach name [dict keys $reset_roots] {
  set net [[block] findNet $name]
  if {$name eq "rst_n" || [llength [$net getITerms]] <= $clock_leaf_fanout + 1} continue
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads [list $iterm {*}[center [$iterm getBBox]]]
    }
  }
  lassign [center [$driver getBBox]] x y
  build_tree $net $x $y $loads reset_tree$tree_index
  puts "reset net $name: [llength $loads] loads, [llength $tree_cells] tree buffers so far"
  incr tree_index
}
detailed_placement

# Design repair mends what the trees leave over their limits
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -scene slow -to [get_pins u_cluster*/rst_n] -format end >> $clock_report
report_checks -path_delay max -scene slow -group_path_count 3 -format end >> $clock_report

repair_timing -setup -setup_margin $setup_margin
detailed_placement

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

set memory_clocks [memory_clock_pins]
set_clock_uncertainty -hold [expr {0.05 + $memory_hold_margin}] $memory_clocks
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
report_hierarchy $clock_report
report_slacks "clock tree" $clock_report

# ------------------------------------------------------------------
# Clock nets routed first
# ------------------------------------------------------------------

# Leaf clock nets in the crowded logic came out of the detailed route up
# to three times their half perimeter, and their edges reached 200 ps at
# typical. Every clock net below the trunk is given a length bound, which
# also has the router take it first.
set bounded 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || [llength [$net getITerms]] < 2} continue
  set box [$net getTermBBox]
  keep_net_short [$net getName] [expr {$clock_route_stretch * [microns [expr {[$box dx] + [$box dy]}]] + 20.0}]
  incr bounded
}
puts "clock nets with a length bound: $bounded"

global_connect
check_placement
check_constrained
check_supplies
save_stage 8_clock
