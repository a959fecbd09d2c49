# ------------------------------------------------------------------
# spares.tcl   spare-cell islands and ID revision ties
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/5_place.odb

set master_of {}
foreach {kind name} [concat $spare_cells $spare_odd_cells $spare_ties] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  dict set master_of $name $master
}

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

# Free spans are kept per row height, as sorted {x0 x1} lists in
# database units, with everything that no island may take cut out.
set rows {}
set row_orient {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width  [$site getWidth]
  set row_height  [$site getHeight]
  if {[$box xMin] % $site_width} {
    error "row [$row getName] is off the site grid"
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

proc cut_span {spans x0 x1} {
  set kept {}
  foreach span $spans {
    lassign $span left right
    if {$x1 <= $left || $x0 >= $right} {
      lappend kept $span
      continue
    }
    if {$x0 > $left} {
      lappend kept [list $left $x0]
    }
    if {$x1 < $right} {
      lappend kept [list $x1 $right]
    }
  }
  return $kept
}

proc keep_out {x0 y0 x1 y1 {table free}} {
  upvar #0 $table spans
  dict for {y list} $spans {
    if {$y + $::row_height <= $y0 || $y >= $y1} continue
    dict set spans $y [cut_span $list $x0 $x1]
  }
}

set free $rows
set row_origin [tcl::mathfunc::min {*}[dict keys $rows]]

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set halo [dbu $macro_halo]
foreach inst [macros] {
  set box [$inst getBBox]
  set margin $halo
  set halo_box [$inst getHalo]
  if {$halo_box ne "NULL"} {
    set margin [expr {max($margin, [$halo_box xMin], [$halo_box yMin], [$halo_box xMax], [$halo_box yMax])}]
  }
  keep_out [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

set soft_blockages {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend soft_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Channels are the soft blockages and the gaps between facing macros.
# Their free spans are kept apart, so that an island enters a channel
# only where no other site lies within the margin of its grid point.
set channels $soft_blockages
foreach channel [macro_channels $channel_limit] {
  lappend channels [lmap value $channel {dbu $value}]
}
set open $free
foreach channel $channels {
  keep_out {*}$channel open
}
puts "rows [dict size $rows], channels [llength $channels], macros [llength [macros]]"

# ------------------------------------------------------------------
# Site search
# ------------------------------------------------------------------

# Nearest place to a point for a block of rows of the given widths, as
# {cost x y}, from the spans of the given table, within the window
proc nearest_spot {table x y widths window} {
  upvar #0 $table spans
  set width [tcl::mathfunc::max {*}$widths]
  set count [llength $widths]
  set height [expr {$count * $::row_height}]
  set best {}
  set first [expr {int(floor(($y - $window - $height - $::row_origin) / $::row_height))}]
  set last  [expr {int(ceil(($y + $window - $::row_origin) / $::row_height))}]
  for {set step $first} {$step <= $last} {incr step} {
    set row_y [expr {$::row_origin + $step * $::row_height}]
    if {![dict exists $spans $row_y]} continue
    set list [dict get $spans $row_y]
    set center_y [expr {$row_y + $height / 2.0}]
    if {abs($center_y - $y) > $window} continue
    set block_spans $list
    for {set index 1} {$index < $count} {incr index} {
      set above [expr {$row_y + $index * $::row_height}]
      if {![dict exists $spans $above]} {
        set block_spans {}
        break
      }
      set joined {}
      foreach first $block_spans {
        foreach second [dict get $spans $above] {
          set left  [expr {max([lindex $first 0], [lindex $second 0])}]
          set right [expr {min([lindex $first 1], [lindex $second 1])}]
          if {$right > $left} {
            lappend joined [list $left $right]
          }
        }
      }
      set block_spans $joined
    }
    foreach span $block_spans {
      lassign $span left right
      if {$right - $left < $width} continue
      set x0 [expr {$x - $width / 2.0}]
      set x0 [expr {min(max($x0, $left), $right - $width)}]
      set x0 [expr {$::site_width * int(floor(double($x0) / $::site_width))}]
      if {$x0 < $left} {
        incr x0 $::site_width
      }
      if {$x0 + $width > $right} continue
      set cost [expr {hypot($x0 + $width / 2.0 - $x, $center_y - $y)}]
      if {$cost <= $window && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $x0 $row_y]
      }
    }
  }
  return $best
}

proc place_row_cells {insts x y} {
  foreach inst $insts {
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

proc take_spot {x y widths} {
  set width [tcl::mathfunc::max {*}$widths]
  set top [expr {$y + [llength $widths] * $::row_height}]
  keep_out $x $y [expr {$x + $width}] $top free
  keep_out $x $y [expr {$x + $width}] $top open
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [[block] findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [[block] findNet VSS]
    }
  }
}

# ------------------------------------------------------------------
# ID revision ties
# ------------------------------------------------------------------

# Each bit's tie-high and tie-low stand side by side beside the cell
# that reads the bit, the driving one nearer, so that a revision moves
# the bit's net between them in metal alone.
set revision_pairs {}
foreach inst [[block] getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit value]} {
    dict set revision_pairs $bit $value $inst
  }
}

set revision_placed 0
foreach bit [lsort -integer [dict keys $revision_pairs]] {
  if {[dict size [dict get $revision_pairs $bit]] != 2} {
    error "revision bit $bit has lost one of its tie cells"
  }
  set driver ""
  set reader ""
  foreach value {high low} {
    set inst [dict get $revision_pairs $bit $value]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set driver $inst
        set reader [$iterm getInst]
        break
      }
    }
  }
  if {$driver eq ""} {
    error "revision bit $bit drives nothing"
  }
  set other [expr {$driver eq [dict get $revision_pairs $bit high]
                   ? [dict get $revision_pairs $bit low] : [dict get $revision_pairs $bit high]}]
  lassign [center [$reader getBBox]] x y
  set widths [list [expr {[[$driver getMaster] getWidth] + [[$other getMaster] getWidth]}]]
  set spot [nearest_spot free $x $y $widths [dbu $spare_radius]]
  if {$spot eq ""} {
    error "no free sites beside the reader of revision bit $bit"
  }
  lassign $spot cost spot_x spot_y
  set pair [expr {$spot_x + [lindex $widths 0] / 2.0 < $x ? [list $other $driver] : [list $driver $other]}]
  place_row_cells $pair $spot_x $spot_y
  take_spot $spot_x $spot_y $widths
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    $inst setDoNotTouch 1
  }
  incr revision_placed
}
puts "revision ties: $revision_placed pairs placed beside their readers"

# ------------------------------------------------------------------
# Anchors
# ------------------------------------------------------------------

# Function cells of the global placement, the signal pins, at which the
# port buffers will stand, and the free rows
proc is_function_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    return 0
  }
  expr {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}}
}

set anchors {}
set function_cells 0
foreach inst [[block] getInsts] {
  if {![is_function_cell $inst]} continue
  lappend anchors {*}[center [$inst getBBox]]
  incr function_cells
}
# A pin stands for the free site nearest to it, where its buffer goes
set buffer_width [list [[dict get $master_of [lindex $spare_ties 1]] getWidth]]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set spot [nearest_spot free {*}[center [$bpin getBBox]] $buffer_width [dbu [expr {4 * $spare_radius}]]]
    if {$spot ne ""} {
      lappend anchors [expr {[lindex $spot 1] + [lindex $buffer_width 0] / 2.0}] \
        [expr {[lindex $spot 2] + $row_height / 2.0}]
    }
    break
  }
}

# Repair and the clock and reset trees later put cells on rows that hold
# none yet, so the free rows count too, sampled every spare_sample
set sample [dbu $spare_sample]
set row_step [expr {max(1, int(round(double($sample) / $row_height)))}]
set row_index 0
foreach y [lsort -integer [dict keys $free]] {
  if {[incr row_index] % $row_step} continue
  foreach span [dict get $free $y] {
    lassign $span left right
    for {set x [expr {$left + $sample / 2}]} {$x < $right} {incr x $sample} {
      lappend anchors $x [expr {$y + $row_height / 2.0}]
    }
  }
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# Staggered rows of points whose covering radius is the spare radius less
# the margin, so that an island up to the margin off its point still
# reaches every cell around the point
set radius   [dbu $spare_radius]
set margin   [dbu $spare_margin]
set step_x   [expr {sqrt(3.0) * ($radius - $margin)}]
set step_y   [expr {1.5 * ($radius - $margin)}]
set core     [[block] getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]

proc grid_point {row column} {
  set x [expr {$::origin_x + ($column + ($row % 2) / 2.0) * $::step_x}]
  set y [expr {$::origin_y + $row * $::step_y}]
  list $x $y
}

set row_count    [expr {int(ceil(([$core yMax] - $origin_y + $radius) / $step_y)) + 1}]
set column_count [expr {int(ceil(([$core xMax] - $origin_x + $radius) / $step_x)) + 1}]

# Nearest anchor of every point
set nearest {}
foreach {x y} $anchors {
  set first_row [expr {max(0, int(floor(($y - $origin_y - $radius) / $step_y)))}]
  set last_row  [expr {min($row_count - 1, int(ceil(($y - $origin_y + $radius) / $step_y)))}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set shift [expr {($row % 2) / 2.0}]
    set first [expr {int(floor(($x - $origin_x - $radius) / $step_x - $shift))}]
    set last  [expr {int(ceil(($x - $origin_x + $radius) / $step_x - $shift))}]
    for {set column [expr {max(-1, $first)}]} {$column <= min($column_count, $last)} {incr column} {
      lassign [grid_point $row $column] point_x point_y
      set distance [expr {hypot($x - $point_x, $y - $point_y)}]
      if {$distance <= $radius && (![dict exists $nearest "$row $column"] || $distance < [dict get $nearest "$row $column"])} {
        dict set nearest "$row $column" $distance
      }
    }
  }
}

# ------------------------------------------------------------------
# Island spots
# ------------------------------------------------------------------

# Cells of an island by index, in two rows of about equal width, or in
# one row where two do not fit
proc island_cells {index} {
  set recipe [expr {$index % 2 ? $::spare_odd_cells : $::spare_cells}]
  set cells {}
  foreach {kind name} [concat $recipe $::spare_ties] {
    lappend cells [list $kind $name [[dict get $::master_of $name] getWidth] [llength $cells]]
  }
  return $cells
}

proc island_rows {cells} {
  set lower {}
  set upper {}
  set lower_width 0
  set upper_width 0
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    if {$lower_width <= $upper_width} {
      lappend lower $cell
      incr lower_width [lindex $cell 2]
    } else {
      lappend upper $cell
      incr upper_width [lindex $cell 2]
    }
  }
  list $lower $upper
}

proc row_width {cells} {
  tcl::mathop::+ 0 {*}[lmap cell $cells {lindex $cell 2}]
}

# Spot of an island for a point, as {cost x y shape}, where the shape
# is 2 for two rows and 1 for one
proc island_spot {x y} {
  if {[dict exists $::spot_cache "$x $y"]} {
    return [dict get $::spot_cache "$x $y"]
  }
  set spot [find_island_spot $x $y]
  dict set ::spot_cache "$x $y" $spot
  return $spot
}

proc find_island_spot {x y} {
  set cells [island_cells 0]
  set pair [island_rows $cells]
  set shapes [list 2 [lmap part $pair {row_width $part}] 1 [list [row_width $cells]]]
  foreach table {open free} window [list $::margin $::radius] {
    set best {}
    foreach {shape widths} $shapes {
      set spot [nearest_spot $table $x $y $widths $window]
      if {$spot ne "" && ($best eq "" || [lindex $spot 0] < [lindex $best 0])} {
        set best [concat $spot $shape]
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc spot_widths {shape} {
  set cells [island_cells 0]
  if {$shape == 1} {
    return [list [row_width $cells]]
  }
  lmap part [island_rows $cells] {row_width $part}
}

proc spot_center {spot} {
  lassign $spot cost x y shape
  set widths [spot_widths $shape]
  list [expr {$x + [tcl::mathfunc::max {*}$widths] / 2.0}] [expr {$y + $shape * $::row_height / 2.0}]
}

# ------------------------------------------------------------------
# Island choice
# ------------------------------------------------------------------

# A point takes an island where an anchor lies within the radius less
# the margin and a spot lies within the margin of it, so that those
# anchors are within the radius of the island. Anchors that this leaves
# farther than the radius less the margin from every island then take
# the point whose spot is nearest to them, so that cells placed later
# near them are covered too.
set islands {}
set taken {}
set bucket_size [expr {2 * $radius}]

set spot_cache {}

proc add_island {key spot} {
  set ::spot_cache {}
  lassign $spot cost x y shape
  take_spot $x $y [spot_widths $shape]
  lassign [spot_center $spot] center_x center_y
  lappend ::islands [list $key $spot $center_x $center_y]
  dict set ::taken $key 1
  dict lappend ::buckets "[expr {int(floor($center_x / $::bucket_size))}] [expr {int(floor($center_y / $::bucket_size))}]" \
    [list $center_x $center_y]
}

proc island_distance {x y} {
  set bucket_x [expr {int(floor($x / $::bucket_size))}]
  set bucket_y [expr {int(floor($y / $::bucket_size))}]
  set best 1e18
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]"
      if {![dict exists $::buckets $key]} continue
      foreach center [dict get $::buckets $key] {
        set best [expr {min($best, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
      }
    }
  }
  return $best
}

set buckets {}
foreach key [lsort -command {apply {{a b} {
    expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}}}} \
    [dict keys $nearest]] {
  if {[dict get $nearest $key] > $radius - $margin} continue
  set spot [island_spot {*}[grid_point {*}$key]]
  if {$spot eq "" || [lindex $spot 0] > $margin} continue
  add_island $key $spot
}
set first_choice [llength $islands]

# The farthest anchors choose first. A point may also take a spot nearer
# to the anchor than to itself, within the radius of the point, so that
# a point over a macro serves the cells beside the macro that need it.
set reach [expr {$radius - $margin}]
set added 0
set out_of_reach {}
foreach {x y} $anchors {
  set distance [island_distance $x $y]
  if {$distance > $reach} {
    lappend out_of_reach [list $x $y $distance]
  }
}
foreach anchor [lsort -real -decreasing -index 2 $out_of_reach] {
  lassign $anchor x y
  set distance [island_distance $x $y]
  if {$distance <= $reach} continue
  set row_near    [expr {int(round(($y - $origin_y) / $step_y))}]
  set best {}
  for {set row [expr {max(0, $row_near - 2)}]} {$row <= min($row_count - 1, $row_near + 2)} {incr row} {
    set shift [expr {($row % 2) / 2.0}]
    set column_near [expr {int(round(($x - $origin_x) / $step_x - $shift))}]
    for {set column [expr {$column_near - 2}]} {$column <= $column_near + 2} {incr column} {
      if {[dict exists $taken "$row $column"]} continue
      lassign [grid_point $row $column] point_x point_y
      if {hypot($x - $point_x, $y - $point_y) > 2 * $radius} continue
      foreach spot [list [island_spot $point_x $point_y] [island_spot $x $y]] {
        if {$spot eq ""} continue
        lassign [spot_center $spot] center_x center_y
        if {hypot($point_x - $center_x, $point_y - $center_y) > $radius} continue
        set gap [expr {hypot($x - $center_x, $y - $center_y)}]
        if {$gap < $distance && ($best eq "" || $gap < [lindex $best 0])} {
          set best [list $gap "$row $column" $spot]
        }
      }
    }
  }
  # Where every point near it is taken or out of place, the anchor gets
  # an island of its own
  if {$best eq ""} {
    set spot [island_spot $x $y]
    if {$spot ne ""} {
      lassign [spot_center $spot] center_x center_y
      set gap [expr {hypot($x - $center_x, $y - $center_y)}]
      if {$gap < $distance} {
        set best [list $gap "anchor $added" $spot]
      }
    }
  }
  if {$best ne ""} {
    add_island [lindex $best 1] [lindex $best 2]
    incr added
  }
}
puts "islands: $first_choice on points near the placement, $added more for anchors out of reach"

# ------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------

set scan_enable [[[block] findBTerm scan_en] getNet]
set clock [[[block] findBTerm clk] getNet]
set island_list [lsort -command {apply {{a b} {
    set ay [lindex $a 1 2]
    set by [lindex $b 1 2]
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : [lindex $a 1 1] - [lindex $b 1 1]}}}} $islands]

# Each other clock gets its flip-flops from the island nearest the middle
# of its own flip-flops, so that a fix on its side of a crossing has
# registers too
set island_clocks {}
foreach other $spare_other_clocks {
  set net [[[block] findBTerm $other] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [center [[$iterm getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "no flip-flop on $other"
  }
  set best ""
  set best_distance 1e18
  set position 0
  foreach island $island_list {
    set distance [expr {hypot([lindex $island 2] - $sum_x / $count, [lindex $island 3] - $sum_y / $count)}]
    if {$distance < $best_distance && ![dict exists $island_clocks $position]} {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  dict set island_clocks $best $net
  puts "island $best takes $other, [format %.1f [microns $best_distance]] um from its $count flip-flops"
}

set report [open $build/5_spares.rpt w]
set spare_count 0
set index 0
set worst 0.0
foreach island $island_list {
  lassign $island key spot center_x center_y
  lassign $spot cost x y shape
  set cells [island_cells $index]

  set high [odb::dbNet_create [block] spare_${index}_high]
  set low  [odb::dbNet_create [block] spare_${index}_low]
  set counts {}
  set insts {}
  foreach cell $cells {
    lassign $cell kind name
    if {$kind in {tie_high tie_low}} {
      set inst_name spare_${index}_$kind
    } else {
      dict incr counts $kind 0
      set inst_name spare_${index}_${kind}_[dict get $counts $kind]
      dict incr counts $kind
    }
    set inst [odb::dbInst_create [block] [dict get $master_of $name] $inst_name]
    dict set insts $cell $inst
    connect_supplies $inst

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {[$iterm isOutputSignal]} {
        if {$kind eq "tie_high"} {
          $iterm connect $high
        } elseif {$kind eq "tie_low"} {
          $iterm connect $low
        } elseif {$pin eq "Q"} {
          $iterm connect [odb::dbNet_create [block] ${inst_name}_scan_q]
        }
        continue
      }
      switch $pin {
        CLK     { $iterm connect [expr {[dict exists $island_clocks $index] ? [dict get $island_clocks $index] : $clock}] }
        SCE     { $iterm connect $scan_enable }
        SCD     {}
        RESET_B { $iterm connect $high }
        default { $iterm connect $low }
      }
    }

    # Until the chains are stitched the flip-flop shifts its own output
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} {
      $scan_input connect [[$inst findITerm Q] getNet]
    }
  }

  # Rows of the island from its spot, cells in the recipe's order
  if {$shape == 1} {
    set parts [list $cells]
  } else {
    set parts [island_rows $cells]
  }
  set row_y $y
  foreach part $parts {
    place_row_cells [lmap cell $part {dict get $insts $cell}] $x $row_y
    incr row_y $row_height
  }

  foreach inst [dict values $insts] {
    $inst setDoNotTouch 1
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr spare_count [llength $cells]
  puts $report [format "island %3d  at %9.2f %9.2f um  grid point %-8s %d rows, %.1f um from the point" \
    $index [microns $center_x] [microns $center_y] [join $key ,] $shape [microns $cost]]
  incr index
}

foreach {x y} $anchors {
  set worst [expr {max($worst, [island_distance $x $y])}]
}
set summary [list \
  [format "islands              %8d" $index] \
  [format "spare cells          %8d" $spare_count] \
  [format "function cells       %8d" $function_cells] \
  [format "share                %8.2f %%" [expr {100.0 * $spare_count / $function_cells}]] \
  [format "farthest anchor      %8.1f um" [microns $worst]] \
  [format "revision pairs       %8d" $revision_placed]]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

# The islands are fixed, so the placer moves the other cells off them
detailed_placement
check_placement

check_supplies
save_stage 5_spares
