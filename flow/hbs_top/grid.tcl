# ------------------------------------------------------------------
# grid.tcl   top-level power grid and supply taps
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/3_scan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# TopMetal2 straps run across the whole die and cross the clusters'
# TopMetal1 supply pins. TopMetal1 straps feed the rails outside them.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 \
  -pitch $strap_pitch_tm1 -offset $strap_offset_tm1
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_tm2 \
  -pitch $strap_pitch_tm2 -offset $strap_offset_tm2 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Block and memory grids
# ------------------------------------------------------------------

set block_cells  {}
set memory_cells {}
foreach inst [macros] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match RM_* $name]} {
    lappend memory_cells $name
  } else {
    lappend block_cells $name
  }
}
set block_cells  [lsort -unique $block_cells]
set memory_cells [lsort -unique $memory_cells]

define_pdn_grid -name clusters -macro -cells $block_cells -grid_over_boundary
add_pdn_connect -grid clusters -layers {TopMetal1 TopMetal2}

# The turned memories' Metal4 supply pins run east to west, so TopMetal1
# straps cross them
define_pdn_grid -name memories -macro -cells $memory_cells \
  -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer TopMetal1 -width $strap_width_tm1 \
  -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# ------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------

# Each net enters at three taps on the north edge and two on the south:
# TopMetal2 stubs from the edge to the outermost strap of the net. A stub
# sits midway between two TopMetal1 straps, where the straps of the other
# net that it crosses are cut and have no vias.
proc straps {net layer} {
  set found {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend found $box
    }
  }
  return $found
}

proc cut_strap {box x0 x1} {
  set wire [$box getSWire]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  odb::dbSBox_destroy $box
  odb::dbSBox_create $wire $layer $left $bottom $x0 $top STRIPE
  odb::dbSBox_create $wire $layer $x1 $bottom $right $top STRIPE
}

set die [[block] getDieArea]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set tap  [dbu $tap_width]
set keep [dbu 5.0]

set middles {}
set columns [lsort -integer -unique [lmap box [concat [straps VDD TopMetal1] [straps VSS TopMetal1]] {
  expr {[$box dy] > [$box dx] ? ([$box xMin] + [$box xMax]) / 2 : -1}
}]]
foreach left [lrange $columns 1 end-1] right [lrange $columns 2 end] {
  lappend middles [expr {($left + $right) / 2}]
}

# The two stubs of a site stand in neighbouring middles that leave the
# TopMetal2 spacing between them. Beside the clusters' channels two
# straps can stand closer than a stub's width, and stubs there would
# short VDD to VSS.
set pairs {}
foreach left [lrange $middles 0 end-1] right [lrange $middles 1 end] {
  if {$right - $left >= $tap + $keep} {
    lappend pairs [list $left $right]
  }
}

foreach {side count} [list north $north_taps south $south_taps] {
  for {set site 0} {$site < $count} {incr site} {
    set wanted [expr {[$die xMin] + ($site + 0.5) * [$die dx] / $count}]
    set pair [lindex [lsort -real -index 1 [lmap pair $pairs {
      list $pair [expr {abs([lindex $pair 0] - $wanted)}]
    }]] 0 0]

    foreach net {VDD VSS} other {VSS VDD} x $pair {
      set own [straps $net TopMetal2]
      set target [lindex [lsort -integer [lmap box $own {$box yMin}]] [expr {$side eq "north" ? "end" : 0}]]
      foreach box $own {
        if {[$box yMin] == $target} {
          set strap $box
        }
      }
      if {$side eq "north"} {
        lassign [list [$strap yMin] [$die yMax]] y0 y1
      } else {
        lassign [list [$die yMin] [$strap yMax]] y0 y1
      }
      set x0 [expr {$x - $tap / 2}]
      set x1 [expr {$x + $tap / 2}]

      foreach box [straps $other TopMetal2] {
        if {[$box yMin] > $y0 && [$box yMax] < $y1 && [$box xMin] < $x0 && [$box xMax] > $x1} {
          cut_strap $box [expr {$x0 - $keep}] [expr {$x1 + $keep}]
        }
      }

      set net_object [[block] findNet $net]
      set wire [odb::dbSWire_create $net_object ROUTED]
      odb::dbSBox_create $wire $top_layer $x0 $y0 $x1 $y1 STRIPE

      set bterm [[block] findBTerm $net]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net_object $net]
        $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
      }
      set bpin [odb::dbBPin_create $bterm]
      set edge [expr {$side eq "north" ? [$die yMax] - $tap : [$die yMin]}]
      odb::dbBox_create $bpin $top_layer $x0 $edge $x1 [expr {$edge + $tap}]
      $bpin setPlacementStatus FIRM
    }
  }
}

check_supplies
check_grid
save_stage 4_grid
