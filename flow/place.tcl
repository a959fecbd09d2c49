# ------------------------------------------------------------------
# place.tcl   global placement
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/4_grid.odb
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal $global_route_layers

# ------------------------------------------------------------------
# Memory ties
# ------------------------------------------------------------------

source flow/memory_ties.tcl
if {[info exists memory_tie_span]} {
  place_memory_ties $memory_tie_span
}

# ------------------------------------------------------------------
# Memory read registers
# ------------------------------------------------------------------

# Read data leave a memory 5.22 ns after its clock at the slow corner, so
# the registers that capture them, those that drive its inputs and the
# ties of its held inputs, where they are not fixed already, are moved
# into the channel before its pin edge, each beside its own pin, once
# global placement is done. A fence there kept repair buffers out of the
# channel and cost more than it held.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count / [$box dx]}]
  set y [expr {$y / $count / [$box dy]}]
  if {abs($x) > abs($y)} {
    return [expr {$x > 0 ? "east" : "west"}]
  }
  return [expr {$y > 0 ? "north" : "south"}]
}

proc is_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc is_tie {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm L_HI] ne "NULL" || [$master findMTerm L_LO] ne "NULL"}
}

set halo  [dbu $macro_halo]
set depth [dbu $read_register_depth]
set seeds {}
foreach memory [macros] {
  if {[[$memory getMaster] findMTerm {A_DOUT[0]}] eq "NULL"} continue
  set side [pin_side $memory]
  set box [$memory getBBox]
  switch $side {
    north { set area [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]] }
    south { set area [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]] }
    east  { set area [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $depth}] [$box yMax]] }
    west  { set area [list [expr {[$box xMin] - $halo - $depth}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] }
  }
  lassign $area left bottom right top

  set members {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $memory || [dict exists $members [$inst getName]]} continue
      set name [[$other getMTerm] getName]
      if {([is_flop $inst] && (([$iterm isOutputSignal] && $name eq "D") || (![$iterm isOutputSignal] && $name eq "Q")))
          || ([is_tie $inst] && ![$inst isFixed])} {
        dict set members [$inst getName] $inst
        if {$side in {north south}} {
          lappend seeds $inst $pin_x [expr {($bottom + $top) / 2}]
        } else {
          lappend seeds $inst [expr {($left + $right) / 2}] $pin_y
        }
      }
    }
  }
  puts "[$memory getName]: [dict size $members] registers and ties placed $side of it"
}

# ------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------

# The repair inside timing-driven placement once put a buffer between the
# two stages of the top's reset synchronizer, which the scan stitch and the
# crossing check both refuse. A first stage's output net is left alone.
set stage_nets 0
foreach inst [[block] getInsts] {
  if {![string match *first_stage* [$inst getName]] || ![is_flop $inst]} continue
  set_dont_touch [[$inst findITerm Q] getNet]
  incr stage_nets
}
puts "$stage_nets synchronizer first-stage nets kept unbuffered"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $placement_density
foreach {inst x y} $seeds {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}
detailed_placement

check_constrained
check_supplies
save_stage 5_place
