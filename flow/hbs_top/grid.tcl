# ------------------------------------------------------------------
# grid.tcl   top-level power grid, spines and supply taps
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

# Rail feeders, in pairs. The layout tool draws the net that -starts_with
# names second in these pairs, so each pair names its second net, and the
# nets are checked by position once the grid is built.
foreach {first offset second -} $feeder_straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $feeder_width_tm1 \
    -pitch $strap_pitch_tm1 -offset [expr {$strap_offset_tm1 + $offset}] \
    -spacing $feeder_spacing_tm1 -starts_with [expr {$second eq "VDD" ? "POWER" : "GROUND"}]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Block and memory grids
# ------------------------------------------------------------------

set clusters     {}
set block_cells  {}
set memory_cells {}
foreach inst [macros] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match RM_* $name]} {
    lappend memory_cells $name
  } else {
    lappend block_cells $name
    lappend clusters $inst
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
# Shapes
# ------------------------------------------------------------------

set tech [ord::get_db_tech]
set die  [[block] getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2   [$tech findLayer TopVia2]
set wide_space [dbu $wide_space_tm2]
set end_space  [$top_metal2 getSpacing]
set half_column  [expr {[dbu $column_width] / 2}]
set strap_height [dbu $strap_width_tm2]

proc other {net} {
  expr {$net eq "VDD" ? "VSS" : "VDD"}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  set left   [expr {max([lindex $a 0], [lindex $b 0])}]
  set bottom [expr {max([lindex $a 1], [lindex $b 1])}]
  set right  [expr {min([lindex $a 2], [lindex $b 2])}]
  set top    [expr {min([lindex $a 3], [lindex $b 3])}]
  if {$left >= $right || $bottom >= $top} {
    return {}
  }
  list $left $bottom $right $top
}

proc grow {area margin} {
  lassign $area left bottom right top
  list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
}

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

proc reaches_top_metal2 {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  expr {[[$via getTopLayer] getName] eq "TopMetal2"}
}

proc top_vias {net} {
  set found {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [reaches_top_metal2 $box]} {
        lappend found $box
      }
    }
  }
  return $found
}

proc wire_of {net} {
  global added_wires
  if {![info exists added_wires($net)]} {
    set added_wires($net) [odb::dbSWire_create [[block] findNet $net] ROUTED]
  }
  return $added_wires($net)
}

proc add_shape {net layer area} {
  odb::dbSBox_create [wire_of $net] $layer {*}$area STRIPE
}

# ------------------------------------------------------------------
# TopVia2 arrays
# ------------------------------------------------------------------

# Array sizes from the kit's via rule
set via_rule [$tech findViaGenerateRule viagen67]
for {set index 0} {$index < [$via_rule getViaLayerRuleCount]} {incr index} {
  set layer_rule [$via_rule getViaLayerRule $index]
  if {[$layer_rule hasRect]} {
    set cut_size  [[$layer_rule getRect] dx]
    set cut_pitch [lindex [$layer_rule getSpacing] 0]
  } elseif {[$layer_rule hasEnclosure]} {
    set enclosure([[$layer_rule getLayer] getName]) [tcl::mathfunc::max {*}[$layer_rule getEnclosure]]
  }
}
set via_enclosure [expr {max($enclosure(TopMetal1), $enclosure(TopMetal2))}]

proc via_array {width height} {
  global cut_size cut_pitch via_enclosure via_rule top_metal1 top_metal2 top_via2 via_arrays
  set columns [expr {($width - 2 * $via_enclosure - $cut_size) / $cut_pitch + 1}]
  set rows    [expr {($height - 2 * $via_enclosure - $cut_size) / $cut_pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    return ""
  }
  set name top_via2_${columns}x${rows}
  if {![info exists via_arrays($name)]} {
    set params [odb::dbViaParams]
    $params setBottomLayer $top_metal1
    $params setCutLayer $top_via2
    $params setTopLayer $top_metal2
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
    foreach edge {XBottom YBottom XTop YTop} {
      $params set${edge}Enclosure $via_enclosure
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via_arrays($name) [odb::dbVia_create [block] $name]
    $via_arrays($name) setViaGenerateRule $via_rule
    $via_arrays($name) setViaParams $params
  }
  return $via_arrays($name)
}

# A via's centre such that the edges of its cuts lie on the manufacturing
# grid, for an array of the given number of cuts along one axis
proc cut_centre {centre cuts} {
  global cut_size cut_pitch
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set extent [expr {$cuts * $cut_pitch - ($cut_pitch - $cut_size)}]
  set low [expr {$centre - $extent / 2}]
  set low [expr {$low - $low % $grid}]
  return [expr {$low + $extent / 2}]
}

# A long overlap gets an array every tile, so that current enters along
# its whole length. Tiles keep half a cut pitch from vias already there,
# which keeps the cut spacing.
proc join_overlap {net area tile taken} {
  global cut_pitch
  lassign $area left bottom right top
  set near {}
  foreach used $taken {
    if {[llength [overlap [grow $area $tile] $used]]} {
      lappend near $used
    }
  }
  set vertical [expr {$top - $bottom > $right - $left}]
  set length [expr {$vertical ? $top - $bottom : $right - $left}]
  set count [expr {max(1, $length / $tile)}]
  set step [expr {$length / $count}]
  set made 0
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $step + ($index > 0 ? $cut_pitch / 2 : 0)}]
    set to   [expr {($index + 1) * $step - ($index < $count - 1 ? $cut_pitch / 2 : 0)}]
    if {$vertical} {
      set piece [list $left [expr {$bottom + $from}] $right [expr {$bottom + $to}]]
    } else {
      set piece [list [expr {$left + $from}] $bottom [expr {$left + $to}] $top]
    }
    set clear 1
    foreach used $near {
      if {[llength [overlap [grow $piece [expr {$cut_pitch / 2}]] $used]]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    lassign $piece x0 y0 x1 y1
    set via [via_array [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    if {$via eq ""} continue
    set params [$via getViaParams]
    set x [cut_centre [expr {($x0 + $x1) / 2}] [$params getNumCutCols]]
    set y [cut_centre [expr {($y0 + $y1) / 2}] [$params getNumCutRows]]
    odb::dbSBox_create [wire_of $net] $via $x $y STRIPE
    incr made
  }
  return $made
}

# ------------------------------------------------------------------
# Lines
# ------------------------------------------------------------------

# Columns and spines stand on lines that alternate between the nets: the
# clusters' TopMetal1 pin straps in the north, so that every copy is fed
# alike, and the core TopMetal1 straps in the south, so that a spine over
# the logic covers only straps of its own net
set pin_lines {}
set pin_straps {VDD {} VSS {}}
foreach cluster $clusters {
  if {[$cluster getOrient] ne "R0"} {
    error "[$cluster getName] is turned [$cluster getOrient]; the grid assumes R0"
  }
  lassign [$cluster getLocation] origin_x origin_y
  set lines {}
  foreach net {VDD VSS} {
    foreach mpin [[[$cluster getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        set pin [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
                      [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
        dict lappend pin_straps $net $pin
        lappend lines [list [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}] $net]
      }
    }
  }
  lappend pin_lines [lsort -integer -index 0 $lines]
}

# The memories' straps and those beside the clusters have other phases
set strap_pitch [dbu $strap_pitch_tm1]
set core_lines {}
foreach net {VDD VSS} {
  set phases {}
  foreach box [straps $net TopMetal1] {
    if {[$box getDX] == [dbu $strap_width_tm1] && [$box getDY] > [$box getDX]} {
      dict incr phases [expr {(([$box xMin] + [$box xMax]) / 2) % $strap_pitch}]
    }
  }
  set phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $phases] 0]
  for {set x $phase} {$x + $half_column <= [$die xMax]} {incr x $strap_pitch} {
    if {$x - $half_column >= [$die xMin]} {
      lappend core_lines [list $x $net]
    }
  }
}
set core_lines [lsort -integer -index 0 $core_lines]

# Feeders of each net at their offsets from the VDD straps
set vdd_phase [lindex [lsearch -inline -index 1 $core_lines VDD] 0]
foreach {net offset} $feeder_straps {
  set wanted [expr {([dbu $offset] + $vdd_phase) % $strap_pitch}]
  set found 0
  foreach box [straps $net TopMetal1] {
    if {[$box getDX] == [dbu $feeder_width_tm1] && [$box getDY] > [$box getDX]
        && (([$box xMin] + [$box xMax]) / 2) % $strap_pitch == $wanted} {
      incr found
    }
  }
  if {$found == 0} {
    error "no $net feeder strap at [format %.2f $offset] um from the VDD straps"
  }
  puts "$net: $found feeder straps at [format %.2f $offset] um"
}

# ------------------------------------------------------------------
# Open areas
# ------------------------------------------------------------------

# No cells and no TopMetal1 signals in the band over the clusters and
# south of the store. The south area is the floorplan's blockage, which
# leaves out the clock strip along the west edge.
set row_top    [tcl::mathfunc::max {*}[lmap inst $clusters {[$inst getBBox] yMax}]]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $clusters {[$inst getBBox] yMin}]]
set store_floor [$die yMax]
foreach inst [macros] {
  if {[[$inst getMaster] getName] in $memory_cells} {
    set store_floor [expr {min($store_floor, [[$inst getBBox] yMin])}]
  }
}
set open_areas [list [list [$die xMin] [expr {$row_top + [dbu $macro_halo]}] [$die xMax] [$die yMax]]]
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$die yMin] && [$box yMax] <= $store_floor} {
    lappend open_areas [corners $box]
  }
}

# A column ends half a core strap and the spacing short of an inner edge,
# since a core strap may reach that far into the area
set margin [expr {$strap_height / 2 + $wide_space}]
set columns {}
foreach area $open_areas {
  lassign $area left bottom right top
  set low  [expr {$bottom == [$die yMin] ? $bottom : $bottom + $margin}]
  set high [expr {$top == [$die yMax] ? $top : $top - $margin}]
  set lines [expr {$bottom >= $row_top ? [concat {*}$pin_lines] : $core_lines}]
  set inside {}
  foreach line $lines {
    lassign $line x net
    if {$x - $half_column >= $left && $x + $half_column <= $right} {
      lappend inside [list $net [list [expr {$x - $half_column}] $low [expr {$x + $half_column}] $high]]
    }
  }
  lappend columns {*}$inside

  # Core grid out of the area. TopMetal2 straps stop short of the first
  # column, with their vias; a piece shorter than a strap pitch goes too,
  # because nothing would join it.
  set reach $left
  if {[llength $inside]} {
    set reach [expr {min($left, [lindex $inside 0 1 0]) - $wide_space}]
  }
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        lassign [corners $box] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {[$box isVia]} {
          set from [expr {[reaches_top_metal2 $box] ? $reach : $left}]
          if {$x > $from && $x < $right && $y > $bottom && $y < $top} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        set layer [$box getTechLayer]
        if {[$box getDX] >= [$box getDY] && $y > $bottom && $y < $top && $x1 > $left && $x0 < $right} {
          set end [expr {$layer eq $top_metal2 ? $reach : $left}]
          odb::dbSBox_destroy $box
          if {$end - $x0 >= $strap_pitch} {
            odb::dbSBox_create $swire $layer $x0 $y0 $end $y1 STRIPE
          }
          if {$x1 - $right >= $strap_pitch} {
            odb::dbSBox_create $swire $layer $right $y0 $x1 $y1 STRIPE
          }
        } elseif {[$box getDX] < [$box getDY] && $x > $left && $x < $right && $y1 > $bottom && $y0 < $top} {
          odb::dbSBox_destroy $box
          if {$bottom - $y0 >= $strap_pitch} {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $bottom STRIPE
          }
          if {$y1 - $top >= $strap_pitch} {
            odb::dbSBox_create $swire $layer $x0 $top $x1 $y1 STRIPE
          }
        }
      }
    }
  }
}

# TopMetal1 straps, VSS first
set open_straps {}
set width [dbu $open_width_tm1]
set pitch [dbu $open_pitch_tm1]
set gap [expr {$pitch / 2 - $width}]
foreach area $open_areas {
  lassign $area left bottom right top
  set from [expr {$left == [$die xMin] ? $left : $left + $gap}]
  set index 0
  for {set y [expr {$bottom + $gap}]} {$y + $width <= $top - $gap} {incr y [expr {$pitch / 2}]} {
    lappend open_straps [list [lindex {VSS VDD} [expr {$index % 2}]] [list $from $y $right [expr {$y + $width}]]]
    incr index
  }
}

foreach strap $open_straps {
  add_shape {*}[linsert $strap 1 $top_metal1]
}
foreach column $columns {
  add_shape {*}[linsert $column 1 $top_metal2]
}

# ------------------------------------------------------------------
# Spines
# ------------------------------------------------------------------

# Every third line, counted over both nets, so that the nets alternate.
# Cluster spines reach one TopMetal2 strap pitch below the clusters and
# meet the logic spines on the straps of that strip. A logic spine that
# would come within the wide-line spacing of a cluster spine ends below
# the strip: beside one of the other net it would break TM2.bR, and beside
# one of its own it would merge into a plate that needs slits.
set junction [expr {$row_bottom - [dbu $strap_pitch_tm2]}]
set spines {}
foreach lines $pin_lines {
  for {set index [expr {$spine_step / 2}]} {$index < [llength $lines]} {incr index $spine_step} {
    lassign [lindex $lines $index] x net
    lappend spines [list $net [list [expr {$x - $half_column}] $junction [expr {$x + $half_column}] [$die yMax]]]
  }
}
set cluster_spines $spines
for {set index [expr {$spine_step / 2}]} {$index < [llength $core_lines]} {incr index $spine_step} {
  lassign [lindex $core_lines $index] x net
  set top [expr {$row_bottom - [dbu $macro_halo]}]
  foreach spine $cluster_spines {
    lassign $spine own area
    if {abs(([lindex $area 0] + [lindex $area 2]) / 2 - $x) < 2 * $half_column + $wide_space} {
      set top [expr {min($top, $junction - $wide_space)}]
    }
  }
  lappend spines [list $net [list [expr {$x - $half_column}] [$die yMin] [expr {$x + $half_column}] $top]]
}

# A cut end faces the spine over the strap's width, far less than the
# 50 um run of the wide-line rule, so it keeps only TopMetal2's minimum
# spacing. Vias of the other net within that spacing go, also at columns.
proc cut_strap {box x0 x1} {
  set wire [$box getSWire]
  set layer [$box getTechLayer]
  lassign [corners $box] left bottom right top
  odb::dbSBox_destroy $box
  if {$x0 > $left} {
    odb::dbSBox_create $wire $layer $left $bottom $x0 $top STRIPE
  }
  if {$x1 < $right} {
    odb::dbSBox_create $wire $layer $x1 $bottom $right $top STRIPE
  }
}

proc clear_vias {net area} {
  foreach box [top_vias $net] {
    if {[llength [overlap [corners $box] $area]]} {
      odb::dbSBox_destroy $box
    }
  }
}

foreach column $columns {
  lassign $column net area
  clear_vias [other $net] [grow $area $end_space]
}
foreach spine $spines {
  lassign $spine net area
  set keep_out [grow $area $end_space]
  foreach box [straps [other $net] TopMetal2] {
    if {[$box getDY] == $strap_height && [llength [overlap [corners $box] $keep_out]]} {
      cut_strap $box [lindex $keep_out 0] [lindex $keep_out 2]
    }
  }
  clear_vias [other $net] $keep_out
  add_shape $net $top_metal2 $area
}

# ------------------------------------------------------------------
# Feeders at the memories
# ------------------------------------------------------------------

# Rails that end at a memory's halo get further feeders. They go in once
# the spines stand, away from the other net's spines, which take out the
# TopVia2 arrays beneath them.

# Stretches of the rails as {from to run kind} and the run from their
# points to a stack of the rails' net. An end at a memory's halo counts, and
# so do the stretches between stacks where both ends do. A rail with an end
# in the logic keeps the pattern's stacks there.
proc stretches {stacks low high low_end high_end} {
  set stacks [lsort -integer $stacks]
  if {![llength $stacks]} {
    return [list [list $low $high [expr {$high - $low}] whole]]
  }
  set found {}
  if {$low_end} {
    lappend found [list $low [lindex $stacks 0] [expr {[lindex $stacks 0] - $low}] west]
  }
  if {$high_end} {
    lappend found [list [lindex $stacks end] $high [expr {$high - [lindex $stacks end]}] east]
  }
  if {$low_end && $high_end} {
    foreach a [lrange $stacks 0 end-1] b [lrange $stacks 1 end] {
      lappend found [list $a $b [expr {($b - $a) / 2}] between]
    }
  }
  return [lsort -integer -index 2 -decreasing $found]
}

# Run left in a stretch with a further stack at x. A west or east stretch
# runs from the rail's end to a stack, a whole one has no stack.
proc split_run {a b x kind} {
  set left  [expr {$kind in {west whole} ? $x - $a : ($x - $a) / 2}]
  set right [expr {$kind in {east whole} ? $b - $x : ($b - $x) / 2}]
  expr {max($left, $right)}
}

# Part of a stretch beyond reach of its stacks
proc beyond_reach {a b kind reach} {
  switch $kind {
    whole   {return [list $a $b]}
    west    {return [list $a [expr {$b - $reach}]]}
    east    {return [list [expr {$a + $reach}] $b]}
    default {return [list [expr {$a + $reach}] [expr {$b - $reach}]]}
  }
}

# One Metal1 to TopMetal1 via stack of a net, as pdngen drew it where a
# feeder crosses a rail
proc feeder_stack {net} {
  global feeder_width_tm1
  set feeders {}
  foreach box [straps $net TopMetal1] {
    if {[$box getDX] == [dbu $feeder_width_tm1] && [$box getDY] > [$box getDX]} {
      dict set feeders [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set stacks {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [$box getViaXY] x y
      if {![dict exists $feeders $x]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      dict lappend stacks "$x $y" $via
    }
  }
  dict for {place vias} $stacks {
    set bottoms [lmap via $vias {[$via getBottomLayer] getName}]
    set tops    [lmap via $vias {[$via getTopLayer] getName}]
    if {"Metal1" in $bottoms && "TopMetal1" in $tops} {
      return $vias
    }
  }
  error "no $net via stack from Metal1 to TopMetal1 under a feeder"
}

# Rails that end at a memory's halo, grouped by their extent
set halo     [dbu $macro_halo]
set margin   [expr {$halo + [dbu 4.0]}]
set tolerance [dbu 1.0]
set memory_boxes {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] in $memory_cells} {
    lappend memory_boxes [corners [$inst getBBox]]
  }
}
proc at_halo {x y side} {
  global memory_boxes halo margin tolerance
  foreach box $memory_boxes {
    lassign $box x0 y0 x1 y1
    if {$y < $y0 - $margin || $y > $y1 + $margin} continue
    set edge [expr {$side eq "east" ? $x1 + $halo : $x0 - $halo}]
    if {abs($x - $edge) <= $tolerance} {
      return 1
    }
  }
  return 0
}
set groups {}
foreach net {VDD VSS} {
  foreach box [straps $net Metal1] {
    if {[$box getDX] <= [$box getDY]} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low_end  [at_halo [$box xMin] $y east]
    set high_end [at_halo [$box xMax] $y west]
    if {$low_end || $high_end} {
      dict lappend groups [list [$box xMin] [$box xMax] $low_end $high_end] [list $net [corners $box]]
    }
  }
}

set feeder_width [dbu $feeder_width_tm1]
set clearance    [$top_metal1 getSpacing]
set reach        [dbu $halo_rail_reach]
set step         [dbu 0.1]
set tile         [dbu $spine_via_pitch]
foreach net {VDD VSS} {
  set stack($net) [feeder_stack $net]
}
set vertical_lines {}
foreach net {VDD VSS} {
  foreach box [straps $net TopMetal1] {
    if {[$box getDY] > [$box getDX]} {
      lappend vertical_lines [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set halo_feeders {}
set worst {VDD 0 VSS 0}
set blocked {}
dict for {group members} $groups {
  lassign $group low high low_end high_end
  set bottom [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1 1}]]
  set top    [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1 3}]]

  # TopMetal1 lines beside the rails, of both nets
  set lines {}
  foreach line $vertical_lines {
    lassign $line - x0 y0 x1 y1
    if {$y1 > $bottom - $clearance && $y0 < $top + $clearance && $x1 > $low - $clearance && $x0 < $high + $clearance} {
      lappend lines $line
    }
  }

  foreach net {VDD VSS} {
    set rails [lmap member $members {
      if {[lindex $member 0] ne $net} continue
      lindex $member 1
    }]
    if {![llength $rails]} continue
    set span_bottom [tcl::mathfunc::min {*}[lmap rail $rails {lindex $rail 1}]]
    set span_top    [tcl::mathfunc::max {*}[lmap rail $rails {lindex $rail 3}]]
    set stacks {}
    foreach line $lines {
      lassign $line own x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$own eq $net && $x >= $low && $x <= $high && $y0 <= $span_bottom && $y1 >= $span_top} {
        lappend stacks $x
      }
    }

    set before [lindex [stretches $stacks $low $high $low_end $high_end] 0 2]
    set added 0

    # Each further feeder splits the stretch with the longest run where it
    # leaves the least, at the kit's TopMetal1 spacing from every line
    while {[set longest [lindex [stretches $stacks $low $high $low_end $high_end] 0]] ne ""
           && [lindex $longest 2] > $reach} {
      lassign $longest a b run kind
      set best {}
      set first [expr {max($a, $low + $feeder_width / 2)}]
      set last  [expr {min($b, $high - $feeder_width / 2)}]
      for {set x $first} {$x <= $last} {incr x $step} {
        set clear 1
        foreach line $lines {
          lassign $line - x0 - x1
          if {$x + $feeder_width / 2 + $clearance > $x0 && $x - $feeder_width / 2 - $clearance < $x1} {
            set clear 0
            break
          }
        }
        foreach spine $spines {
          lassign $spine own area
          if {$own eq $net} continue
          lassign [grow $area $end_space] x0 y0 x1 y1
          if {$x + $feeder_width / 2 > $x0 && $x - $feeder_width / 2 < $x1 && $y1 > $span_bottom && $y0 < $span_top} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set left [split_run $a $b $x $kind]
        if {![llength $best] || $left < [lindex $best 0]} {
          set best [list $left $x]
        }
      }
      if {![llength $best] || [lindex $best 0] >= $run} {
        break
      }
      set x [lindex $best 1]
      set line [list [expr {$x - $feeder_width / 2}] $span_bottom [expr {$x + $feeder_width / 2}] $span_top]
      add_shape $net $top_metal1 $line
      foreach rail $rails {
        set y [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
        foreach via $stack($net) {
          odb::dbSBox_create [wire_of $net] $via $x $y STRIPE
        }
      }
      foreach box [straps $net TopMetal2] {
        set inside [overlap $line [corners $box]]
        if {[$box getDY] == $strap_height && [llength $inside]} {
          join_overlap $net $inside $tile {}
        }
      }
      lappend stacks $x
      lappend lines [list $net {*}$line]
      lappend halo_feeders [list $net $line]
      incr added
    }

    set run [lindex [stretches $stacks $low $high $low_end $high_end] 0 2]
    if {$run > [dict get $worst $net]} {
      dict set worst $net $run
    }

    # Where no feeder could go, no cell may stand beyond reach of a stack
    foreach stretch [stretches $stacks $low $high $low_end $high_end] {
      lassign $stretch a b length kind
      if {$length <= $reach} continue
      lassign [beyond_reach $a $b $kind $reach] from to
      lappend blocked [list $from $bottom $to $top]
    }
    if {$run > $reach || $run < $before} {
      puts [format "%s: rails x %.2f to %.2f um, y %.2f to %.2f um, run %.2f -> %.2f um, %d feeders" \
              $net [microns $low] [microns $high] [microns $span_bottom] [microns $span_top] \
              [microns $before] [microns $run] $added]
    }
  }
}
if {![dict size $groups]} {
  error "no rail ends at a memory's halo"
}
set blocked_area 0
foreach area $blocked {
  lassign $area x0 y0 x1 y1
  odb::dbBlockage_create [block] $x0 $y0 $x1 $y1
  set blocked_area [expr {$blocked_area + ($x1 - $x0) * double($y1 - $y0)}]
  puts [format "no cells in x %.2f to %.2f um, y %.2f to %.2f um" \
          [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
}
puts [format "%d stretches beyond reach of a stack kept free of cells, %.0f um2" \
        [llength $blocked] [expr {$blocked_area / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]]
foreach net {VDD VSS} {
  puts [format "%s: %d feeders at the memories, longest run %.2f um before the blockages" $net \
          [llength [lsearch -all -index 0 $halo_feeders $net]] [microns [dict get $worst $net]]]
}

# Unjoined strap pieces
foreach net {VDD VSS} {
  set joins [lmap box [top_vias $net] {corners $box}]
  foreach spine $spines {
    if {[lindex $spine 0] eq $net} {
      lappend joins [lindex $spine 1]
    }
  }
  foreach box [straps $net TopMetal2] {
    if {[$box getDY] != $strap_height} continue
    set joined 0
    foreach area $joins {
      if {[llength [overlap [corners $box] $area]]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      odb::dbSBox_destroy $box
    }
  }
}

# ------------------------------------------------------------------
# Joins
# ------------------------------------------------------------------

# Open-area straps to columns, spines to TopMetal1 under them
set tile [dbu $spine_via_pitch]
foreach net {VDD VSS} {
  set made 0
  foreach strap $open_straps {
    if {[lindex $strap 0] ne $net} continue
    foreach column $columns {
      if {[lindex $column 0] ne $net} continue
      set inside [overlap [lindex $strap 1] [lindex $column 1]]
      if {[llength $inside]} {
        incr made [join_overlap $net $inside $tile {}]
      }
    }
  }

  set under [dict get $pin_straps $net]
  foreach box [straps $net TopMetal1] {
    if {[$box getDX] < [$box getDY]} {
      lappend under [corners $box]
    }
  }
  set taken [lmap box [top_vias $net] {corners $box}]
  foreach spine $spines {
    if {[lindex $spine 0] ne $net} continue
    foreach strap $under {
      set inside [overlap $strap [lindex $spine 1]]
      if {[llength $inside]} {
        incr made [join_overlap $net $inside $tile $taken]
      }
    }
  }
  puts "$net: [llength $columns] columns and [llength $spines] spines of both nets, $made TopVia2 arrays added"
}

# TopVia2 arrays whose TopMetal1 went with the open areas' clean-up
set bucket [dbu 100.0]
foreach net {VDD VSS} {
  array unset landing
  set lower [dict get $pin_straps $net]
  foreach box [straps $net TopMetal1] {
    lappend lower [corners $box]
  }
  foreach area $lower {
    lassign $area x0 - x1 -
    for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
      lappend landing($column) $area
    }
  }
  set dangling 0
  foreach box [top_vias $net] {
    set area [corners $box]
    set column [expr {(([lindex $area 0] + [lindex $area 2]) / 2) / $bucket}]
    set landed 0
    if {[info exists landing($column)]} {
      foreach under $landing($column) {
        if {[llength [overlap $area $under]]} {
          set landed 1
          break
        }
      }
    }
    if {!$landed} {
      odb::dbSBox_destroy $box
      incr dangling
    }
  }
  puts "$net: $dangling TopVia2 arrays without TopMetal1 removed"
}

# Every feeder at the memories keeps a TopVia2 array after the spines
foreach feeder $halo_feeders {
  lassign $feeder net line
  set joins 0
  foreach box [top_vias $net] {
    if {[llength [overlap [corners $box] $line]]} {
      incr joins
    }
  }
  if {$joins == 0} {
    error [format "the %s feeder at x %.2f um meets no TopMetal2 strap of its net" \
             $net [microns [expr {([lindex $line 0] + [lindex $line 2]) / 2}]]]
  }
}

# ------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------

# The chip's core ring joins the grid at the taps alone, so every other
# top-metal shape keeps a clearance from the die's edges
set inner [list [expr {[$die xMin] + [dbu $edge_clearance]}] [expr {[$die yMin] + [dbu $edge_clearance]}] \
                [expr {[$die xMax] - [dbu $edge_clearance]}] [expr {[$die yMax] - [dbu $edge_clearance]}]]
foreach net {VDD VSS} {
  foreach layer {TopMetal1 TopMetal2} {
    foreach box [straps $net $layer] {
      set area [corners $box]
      set kept [overlap $area $inner]
      if {$kept eq $area} continue
      set wire [$box getSWire]
      set tech_layer [$box getTechLayer]
      odb::dbSBox_destroy $box
      if {[llength $kept]} {
        odb::dbSBox_create $wire $tech_layer {*}$kept STRIPE
      }
    }
  }
}

# Column ends nearest each site, as wide as the column, with their metal
# taken to the edge
foreach {side count} [list north $north_taps south $south_taps] {
  set edge [expr {$side eq "north" ? [$die yMax] : [$die yMin]}]
  for {set site 0} {$site < $count} {incr site} {
    set wanted [expr {[$die xMin] + ($site + 0.5) * [$die dx] / $count}]
    foreach net {VDD VSS} {
      set choices {}
      foreach column $columns {
        lassign $column own area
        lassign $area x0 y0 x1 y1
        if {$own eq $net && $y0 <= $edge && $y1 >= $edge} {
          lappend choices [list [expr {abs(($x0 + $x1) / 2 - $wanted)}] $x0 $x1]
        }
      }
      lassign [lindex [lsort -real -index 0 $choices] 0] - x0 x1
      set bterm [[block] findBTerm $net]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [[block] findNet $net] $net]
        $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
      }
      set bpin [odb::dbBPin_create $bterm]
      set low [expr {$side eq "north" ? $edge - ($x1 - $x0) : $edge}]
      odb::dbBox_create $bpin $top_metal2 $x0 $low $x1 [expr {$low + $x1 - $x0}]
      $bpin setPlacementStatus FIRM
      add_shape $net $top_metal2 [list $x0 $low $x1 [expr {$low + $x1 - $x0}]]
      puts [format "tap %s %s at x %.2f to %.2f um" $net $side [microns $x0] [microns $x1]]
    }
  }
}

check_supplies
check_grid
save_stage 4_grid
