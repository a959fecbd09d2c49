# ------------------------------------------------------------------
# netlist.tcl   queries and edits of the ECO on the routed top
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# finish_job drives a repeater about 1 mm away, so its flip-flops are the
# stronger scan cell
set flop_cell       sg13g2_sdfrbpq_1
set far_flop_cell   sg13g2_sdfrbpq_2
set select_buffer   sg13g2_buf_8
set repeater_cell   sg13g2_buf_8
set enable_buffer   sg13g2_buf_2
set select_group    6
set stitch_group    9

# New cells farther than the reach from their target are reported. A
# flip-flop joins a reset net that another new flip-flop took already
# if that net lies within the share reach of the nearest, and a group of
# flip-flops within the enable span shares one scan-enable buffer.
set placement_reach 20.0
set share_reach     300.0
set enable_span     600.0

# The library's fanout limit, which binds every net
set fanout_limit    8

# Bins of the wire index, and the room kept between other nets' wires and
# a new cell's pins, in database units
set wire_bin        10000
set pin_clearance   300

set added {}
set removed_fill {}
set touched {}
set stitched {}
set base_nets {}

# ------------------------------------------------------------------
# Base cells
# ------------------------------------------------------------------

# Base cells are locked while new cells are placed or repaired, and get
# their own status back before a database is written
proc lock_base {} {
  set ::base_status {}
  set new [lmap inst $::added {$inst getName}]
  foreach inst [[block] getInsts] {
    if {[$inst getName] in $new} continue
    dict set ::base_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach net [[block] getNets] {
    dict set ::base_nets [$net getName] 1
  }
}

proc unlock_base {} {
  dict for {name status} $::base_status {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# Base cells, and the nets that no new cell reads or drives, are kept
# from a repair
proc set_base_dont_touch {value} {
  set new [lmap inst $::added {$inst getName}]
  set free {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free [[$iterm getNet] getName] 1
      }
    }
  }
  foreach inst [[block] getInsts] {
    if {[$inst getName] ni $new} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [[block] getNets] {
    if {![$net isSpecial] && ![dict exists $free [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}

# Cells that a repair added take a free place near where it put them
proc place_repair_cells {} {
  set known [lmap inst $::added {$inst getName}]
  set placed {}
  foreach inst [[block] getInsts] {
    if {[dict exists $::base_status [$inst getName]] || [$inst getName] in $known} continue
    lappend ::added $inst
    lappend placed $inst
  }
  set targets [lmap inst $placed {center $inst}]
  foreach inst $placed {
    $inst setPlacementStatus NONE
  }
  unset -nocomplain ::rows
  foreach inst $placed target $targets {
    place_at $inst $target
  }
  puts "repair: [llength $placed] cells added"
}

# The new cells, the scan inputs stitched to them and the nets to route,
# which the later stages read back
proc write_edit_record {file} {
  set nets $::touched
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  set output [open $file w]
  foreach inst $::added {
    puts $output "cell [$inst getName]"
  }
  foreach iterm $::stitched {
    puts $output "stitched [[$iterm getInst] getName]"
  }
  foreach name [lsort [dict keys $nets]] {
    puts $output "route $name"
  }
  close $output
}

proc read_edit_record {file} {
  set ::added {}
  set ::stitched {}
  set nets {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    set name [string range $line [expr {[string first " " $line] + 1}] end]
    switch -- [lindex [split $line " "] 0] {
      cell     { lappend ::added [inst_named $name] }
      stitched { lappend ::stitched [pin [inst_named $name] SCD] }
      route    { lappend nets [net_named $name] }
    }
  }
  close $input
  return $nets
}

# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------

# Wires of a plain record, in the database's own encoding. A net keeps
# its non-default rule on every path that is not tapered.
proc read_wires {file} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set input [open $file]
  set net "NULL"
  set count 0
  while {[gets $input line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      net {
        if {$net ne "NULL"} {
          $encoder end
        }
        set net [net_named [lindex $words 1]]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set rule [$net getNonDefaultRule]
        $encoder begin [odb::dbWire_create $net]
        incr count
      }
      path {
        set layer [$tech findLayer [lindex $words 1]]
        switch -- [lindex $words 2] {
          TAPER     { $encoder newPath $layer ROUTED }
          TAPERRULE { $encoder newPath $layer ROUTED [[[block] findNonDefaultRule [lindex $words 3]] getLayerRule $layer] }
          default {
            if {$rule ne "NULL"} {
              $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
            } else {
              $encoder newPath $layer ROUTED
            }
          }
        }
      }
      point {
        lassign [lrange $words 1 end] next_x next_y extension
        set x [expr {$next_x eq "*" ? $x : $next_x}]
        set y [expr {$next_y eq "*" ? $y : $next_y}]
        if {$extension ne ""} {
          $encoder addPoint $x $y $extension
        } else {
          $encoder addPoint $x $y
        }
      }
      via {
        set via [$tech findVia [lindex $words 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia [[block] findVia [lindex $words 1]]
        }
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
    }
  }
  if {$net ne "NULL"} {
    $encoder end
  }
  close $input
  puts "wires: $count nets written from $file"
}

# The route must have no violation, no open and no antenna fault
proc check_route {bottom_layer top_layer drc_report antenna_report} {
  set violations [count_route_violations $bottom_layer $top_layer $drc_report]
  if {$violations > 0} {
    error "$violations route violations, see $drc_report"
  }
  set faults [count_wiring_faults]
  if {$faults > 0} {
    error "$faults opens or dead ends in the wiring"
  }
  set antennas [check_antennas -report_file $antenna_report]
  if {$antennas > 0} {
    error "$antennas antenna violations, see $antenna_report"
  }
}

# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

proc inst_named {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# A netlist reader may refuse a cell and a net of the same name
proc add_cell {master name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "a net is named $name already"
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot add $master $name"
  }
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  if {[[block] findInst $name] ne "NULL"} {
    error "a cell is named $name already"
  }
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "cannot add net $name"
  }
  return $net
}

proc note_touched {net} {
  if {$net ne "NULL" && [dict exists $::base_nets [$net getName]]} {
    dict set ::touched [$net getName] 1
  }
}

proc hook {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_touched $old
    $iterm disconnect
  }
  note_touched $net
  $iterm connect $net
}

proc touched_nets {} {
  return [dict keys $::touched]
}

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_inst {net} {
  set iterm [driver_iterm $net]
  if {$iterm eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  return [$iterm getInst]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The output of the base's NAND2 of the first net and the inverse of the
# second
proc inverse_decode {first second} {
  set found {}
  foreach iterm [loads $first] {
    set gate [$iterm getInst]
    if {![string match sg13g2_nand2_* [[$gate getMaster] getName]]} continue
    set other [[pin $gate [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
    set source [driver_inst $other]
    if {[is_inverter $source] && [[pin $source A] getNet] eq $second} {
      lappend found [[pin $gate Y] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] decodes of [$first getName] and not [$second getName]"
  }
  return [lindex $found 0]
}

# The output of the base gate of the given kind that reads exactly the
# given nets
proc gate_output {pattern inputs} {
  set wanted [lsort [lmap net $inputs {$net getName}]]
  set found {}
  foreach iterm [loads [lindex $inputs 0]] {
    set gate [$iterm getInst]
    if {![string match $pattern [[$gate getMaster] getName]]} continue
    set read {}
    foreach input [$gate getITerms] {
      if {[$input isInputSignal]} {
        lappend read [[$input getNet] getName]
      }
    }
    if {[lsort $read] eq $wanted} {
      lappend found [output_net $gate]
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] $pattern gates read $wanted"
  }
  return [lindex $found 0]
}

# The output of an inverter that the net drives
proc inverted {net} {
  foreach iterm [loads $net] {
    if {[is_inverter [$iterm getInst]]} {
      return [output_net [$iterm getInst]]
    }
  }
  error "[$net getName] drives no inverter"
}

# The net behind an input port's buffer
proc port_buffer {port} {
  set net [[[block] findBTerm $port] getNet]
  set found {}
  foreach iterm [loads $net] {
    if {[is_repeater [$iterm getInst]]} {
      lappend found [output_net [$iterm getInst]]
    }
  }
  if {[llength $found] != 1} {
    error "port $port has [llength $found] buffers"
  }
  return [lindex $found 0]
}

# Nets of the buffer tree that carries the given net, with the same
# polarity, from the tree's root through buffers and inverters
proc polarity_taps {net} {
  set parity 0
  set root $net
  while 1 {
    set driver [driver_iterm $root]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    if {[is_inverter [$driver getInst]]} {
      set parity [expr {1 - $parity}]
    }
    set root [[pin [$driver getInst] A] getNet]
  }
  set taps {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry tap tap_parity
    if {$tap_parity == $parity} {
      lappend taps $tap
    }
    foreach iterm [loads $tap] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [list [output_net $inst] \
          [expr {[is_inverter $inst] ? 1 - $tap_parity : $tap_parity}]]
      }
    }
  }
  return $taps
}

# The root of a flip-flop's reset tree: the first net back from its
# RESET_B that a cell other than a buffer drives
proc reset_root {flop} {
  set net [[pin [inst_named $flop] RESET_B] getNet]
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [is_inverter [$driver getInst]]} {
      return $net
    }
    set net [[pin [$driver getInst] A] getNet]
  }
}

# A clock net that runs from the port through buffers and inverters alone
proc ungated_clock {net clock} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $clock}]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[pin [$driver getInst] A] getNet]
  }
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc net_centroid {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lappend insts [$iterm getInst]
    }
  }
  return [centroid $insts]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Groups of at most size cells, cut along the longer side of their spread
proc groups_by_place {insts size} {
  set xs [lmap inst $insts {lindex [center $inst] 0}]
  set ys [lmap inst $insts {lindex [center $inst] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap inst $insts {list [lindex [center $inst] $axis] $inst}]
  set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set count [expr {int(ceil(double([llength $sorted]) / $size))}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $sorted] / $count}]
    set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Groups of at most size cells along the longer side of their spread,
# none wider than span from its first cell
proc groups_by_span {insts size span} {
  if {![llength $insts]} {
    return {}
  }
  set groups {}
  set group {}
  foreach inst [lindex [groups_by_place $insts [llength $insts]] 0] {
    if {[llength $group] == $size || ([llength $group] && [distance [center [lindex $group 0]] [center $inst]] > $span)} {
      lappend groups $group
      set group {}
    }
    lappend group $inst
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# ------------------------------------------------------------------
# Placement in free rows
# ------------------------------------------------------------------

# Rows by their index from the bottom of the core, the spans that cells
# other than fill take in each, and the fill cells of each row
proc read_rows {} {
  set core [[block] getCoreArea]
  set ::row_base [$core yMin]
  set ::row_height [[lindex [[block] getRows] 0] getBBox]
  set ::row_height [expr {[$::row_height yMax] - [$::row_height yMin]}]
  set ::rows {}
  set ::taken {}
  set ::fill {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $::row_base) / $::row_height}]
    dict lappend ::rows $index [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isFiller]} {
      set index [expr {([$box yMin] - $::row_base) / $::row_height}]
      dict lappend ::fill $index [list [$box xMin] [$box xMax] [$inst getName]]
      continue
    }
    set low [expr {max(0, ([$box yMin] - $::row_base) / $::row_height)}]
    set high [expr {([$box yMax] - $::row_base + $::row_height - 1) / $::row_height}]
    for {set index $low} {$index < $high} {incr index} {
      dict lappend ::taken $index [list [$box xMin] [$box xMax]]
    }
  }
  dict for {index spans} $::taken {
    dict set ::taken $index [lsort -integer -index 0 $spans]
  }
}

# The Metal1 and Metal2 wires and Via1 cuts of the routed nets, by row
# and by bins of ten microns along it. A new cell may stand under other
# nets' wires, but not where they cover its pins, since the router would
# then have to move them.
proc read_low_wires {} {
  set ::low_wires {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
      } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set low [expr {max(0, ([$shape yMin] - $::row_base) / $::row_height)}]
      set high [expr {([$shape yMax] - $::row_base) / $::row_height}]
      for {set index $low} {$index <= $high} {incr index} {
        for {set bin [expr {[$shape xMin] / $::wire_bin}]} {$bin <= [$shape xMax] / $::wire_bin} {incr bin} {
          dict lappend ::low_wires "$index $bin" $box
        }
      }
    }
  }
}

# Signal pin boxes on Metal1 of a cell turned as its row, from its origin
proc pin_boxes {master orient} {
  set key "[$master getName] $orient"
  if {[dict exists $::pin_box_cache $key]} {
    return [dict get $::pin_box_cache $key]
  }
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "Metal1"} continue
        if {$orient eq "MX"} {
          lappend boxes [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
        } else {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  dict set ::pin_box_cache $key $boxes
  return $boxes
}
set pin_box_cache {}

proc pins_free {master orient x index} {
  set y [expr {$::row_base + $index * $::row_height}]
  set clear $::pin_clearance
  foreach box [pin_boxes $master $orient] {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {$x + $bx0 - $clear}]
    set x1 [expr {$x + $bx1 + $clear}]
    set y0 [expr {$y + $by0 - $clear}]
    set y1 [expr {$y + $by1 + $clear}]
    for {set row [expr {$index - 1}]} {$row <= $index + 1} {incr row} {
      for {set bin [expr {$x0 / $::wire_bin}]} {$bin <= $x1 / $::wire_bin} {incr bin} {
        if {![dict exists $::low_wires "$row $bin"]} continue
        foreach wire [dict get $::low_wires "$row $bin"] {
          lassign $wire wx0 wy0 wx1 wy1
          if {$wx0 < $x1 && $x0 < $wx1 && $wy0 < $y1 && $y0 < $wy1} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Nearest free place in a row for the cell around x whose pins no other
# net's wire covers, as {cost x orient}, or {} where none fits
proc row_place {index x master} {
  set width [$master getWidth]
  set best {}
  set spans [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]
  foreach segment [dict get $::rows $index] {
    lassign $segment start end orient site
    set from $start
    foreach span [concat $spans [list [list $end $end]]] {
      lassign $span span_start span_end
      set gap_start [expr {$start + (max($from, $start) - $start + $site - 1) / $site * $site}]
      set gap_end [expr {$start + (min($span_start, $end) - $start) / $site * $site}]
      if {$gap_end - $gap_start >= $width} {
        set want [expr {$start + round(double($x - $width / 2 - $start) / $site) * $site}]
        set at [expr {max($gap_start, min($gap_end - $width, $want))}]
        set low $at
        set high $at
        while {$low >= $gap_start || $high <= $gap_end - $width} {
          set cost [expr {min(abs($low + $width / 2 - $x), abs($high + $width / 2 - $x))}]
          if {[llength $best] && $cost >= [lindex $best 0]} break
          set found ""
          foreach candidate [list $low $high] {
            if {$candidate >= $gap_start && $candidate <= $gap_end - $width
                && [pins_free $master $orient $candidate $index]} {
              set found $candidate
              break
            }
          }
          if {$found ne ""} {
            set cost [expr {abs($found + $width / 2 - $x)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
              set best [list $cost $found $orient]
            }
            break
          }
          incr low -$site
          incr high $site
        }
      }
      set from [expr {max($from, $span_end)}]
      if {$from >= $end} break
    }
  }
  return $best
}

proc place_at {inst target} {
  if {![info exists ::rows]} {
    read_rows
    read_low_wires
  }
  lassign $target x y
  set width [[$inst getMaster] getWidth]
  set home [expr {int(($y - $::row_base) / $::row_height)}]
  set best {}
  for {set step 0} {$step < 400} {incr step} {
    if {[llength $best] && $step * $::row_height > [lindex $best 0]} break
    foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if {![dict exists $::rows $index]} continue
      set found [row_place $index $x [$inst getMaster]]
      if {![llength $found]} continue
      set row_y [expr {$::row_base + $index * $::row_height}]
      set cost [expr {[lindex $found 0] + abs($row_y + $::row_height / 2 - $y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $index [lindex $found 1] [lindex $found 2]]
      }
    }
  }
  if {![llength $best]} {
    error "no free place for [$inst getName]"
  }
  lassign $best cost index at orient
  if {$cost > [dbu $::placement_reach]} {
    puts [format "placement: %s stands %.1f um from its target" [$inst getName] [microns $cost]]
  }
  $inst setOrient $orient
  $inst setLocation $at [expr {$::row_base + $index * $::row_height}]
  $inst setPlacementStatus PLACED
  dict set ::taken $index [lsort -integer -index 0 \
    [concat [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}] \
      [list [list $at [expr {$at + $width}]]]]]
  clear_fill $index $at [expr {$at + $width}]
}

# Fill cells that a new cell covers are taken out and listed
proc clear_fill {index start end} {
  if {![dict exists $::fill $index]} return
  set kept {}
  foreach entry [dict get $::fill $index] {
    lassign $entry fill_start fill_end name
    if {$fill_end <= $start || $fill_start >= $end} {
      lappend kept $entry
      continue
    }
    set inst [[block] findInst $name]
    lappend ::removed_fill [list $name [[$inst getMaster] getName] [microns $fill_start] \
      [microns [lindex [$inst getLocation] 1]]]
    odb::dbInst_destroy $inst
  }
  dict set ::fill $index $kept
}

proc place_beside {inst anchors} {
  place_at $inst [centroid $anchors]
}

# Each cell stands at the centre of the placed cells that share its nets
proc place_by_nets {insts} {
  foreach inst $insts {
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[[$other getInst] isPlaced] && [$other getInst] ne $inst} {
          lappend others [$other getInst]
        }
      }
    }
    place_beside $inst $others
  }
}

# ------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------

proc fanout {net} {
  return [llength [loads $net]]
}

# The net with the fewest loads, which must leave one free
proc least_loaded {nets} {
  set best [lindex [lsort -integer -index 0 [lmap net $nets {list [fanout $net] $net}]] 0]
  if {[lindex $best 0] >= $::fanout_limit} {
    error "no free load on [lmap net $nets {$net getName}]"
  }
  return [lindex $best 1]
}

# The tap with a free load whose driver is nearest to the cells
proc nearest_tap {taps insts} {
  set target [centroid $insts]
  set best {}
  foreach tap $taps {
    if {[fanout $tap] >= $::fanout_limit || [driver_iterm $tap] eq "NULL"} continue
    set gap [distance [center [driver_inst $tap]] $target]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $tap]
    }
  }
  if {![llength $best]} {
    error "no tap with a free load"
  }
  return [lindex $best 1]
}

# Every net that a new cell drives or reads keeps to the library's fanout
proc check_new_fanout {} {
  set faults {}
  set nets {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[fanout $net] > $::fanout_limit} {
      lappend faults "$name [fanout $net]"
    }
  }
  if {[llength $faults]} {
    error "nets over the fanout of $::fanout_limit: $faults"
  }
}

# ------------------------------------------------------------------
# Clock, reset and scan enable
# ------------------------------------------------------------------

# Leaves of a clock that drive flip-flops alone, and branches that drive
# such leaves' buffers alone, as {net load_count centre}
proc clock_nets {clock} {
  set leaves {}
  set branches {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks [loads $net]
    if {![llength $sinks]} continue
    set kind leaf
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} continue
      if {[is_repeater $inst] && ![is_inverter $inst]} {
        set kind branch
        continue
      }
      set kind other
      break
    }
    if {$kind eq "other" || ![ungated_clock $net $clock]} continue
    if {$kind eq "leaf"} {
      lappend leaves $net
    } else {
      lappend branches $net
    }
  }
  set leaf_names [lmap net $leaves {$net getName}]
  set feeding {}
  foreach net $branches {
    set all 1
    foreach iterm [loads $net] {
      if {[lsearch -exact $leaf_names [[output_net [$iterm getInst]] getName]] < 0} {
        set all 0
        break
      }
    }
    if {$all} {
      lappend feeding $net
    }
  }
  return [list $leaves $feeding]
}

# Each flip-flop takes the nearest leaf whose sinks' centre lies within
# the leaf span and that has a free load; the rest get new leaf buffers
# of the branch's own kind, on the nearest branch with a free load
proc hang_on_clock {flops clock} {
  lassign [clock_nets $clock] leaves branches
  set reach [dbu $::clock_leaf_span]
  set left {}
  foreach flop $flops {
    set here [center $flop]
    set best "NULL"
    set best_distance 0
    foreach leaf $leaves {
      if {[fanout $leaf] >= $::clock_leaf_fanout} continue
      set gap [distance [net_centroid $leaf] $here]
      if {$gap <= $reach && ($best eq "NULL" || $gap < $best_distance)} {
        set best $leaf
        set best_distance $gap
      }
    }
    if {$best eq "NULL"} {
      lappend left $flop
    } else {
      hook [pin $flop CLK] $best
    }
  }
  foreach group [groups_by_span $left $::clock_leaf_fanout [dbu $::clock_leaf_span]] {
    set target [centroid $group]
    set best "NULL"
    foreach branch $branches {
      if {[fanout $branch] >= $::clock_leaf_fanout} continue
      set gap [distance [net_centroid $branch] $target]
      if {$best eq "NULL" || $gap < $best_distance} {
        set best $branch
        set best_distance $gap
      }
    }
    if {$best eq "NULL"} {
      error "no clock branch with a free load"
    }
    set sibling [[lindex [loads $best] 0] getInst]
    set index [llength [lsearch -all [lmap inst $::added {$inst getName}] eco_clkbuf_leaf_*]]
    set buffer [add_cell [[$sibling getMaster] getName] eco_clkbuf_leaf_$index]
    set leaf [add_net eco_clknet_leaf_$index]
    $leaf setSigType CLOCK
    hook [pin $buffer A] $best
    hook [pin $buffer X] $leaf
    foreach flop $group {
      hook [pin $flop CLK] $leaf
    }
    place_beside $buffer $group
  }
}

# Groups of flip-flops within the fanout limit and the enable span each
# get a buffer of their own for the pin, fed from the nearest net of the root's tree
# of the root's polarity with a free load, so that only one base net is
# routed again for each group
proc hang_on_buffers {flops pin_name root name} {
  set taps [polarity_taps $root]
  set index 0
  foreach group [groups_by_span $flops $::fanout_limit [dbu $::enable_span]] {
    set buffer [add_cell $::enable_buffer eco_${name}_$index]
    set net [add_net ${name}_$index]
    hook [pin $buffer A] [nearest_tap $taps $group]
    hook [pin $buffer X] $net
    foreach flop $group {
      hook [pin $flop $pin_name] $net
    }
    place_beside $buffer $group
    incr index
  }
}

# The clock stage's bound on a clock net's routed length
proc bound_clock_net {net} {
  set box [$net getTermBBox]
  keep_net_short [$net getName] [expr {$::clock_route_stretch * [microns [expr {[$box dx] + [$box dy]}]] + 20.0}]
}

# Each flip-flop's pin takes the nearest net of the root's tree, of the
# root's polarity, that already drives such pins and has a free load. A
# net that another new flip-flop took already counts as nearer by the
# share reach, so that fewer base nets are routed again.
proc hang_on_tree {flops pin_name root} {
  set candidates {}
  foreach net [polarity_taps $root] {
    foreach iterm [loads $net] {
      if {[[$iterm getMTerm] getName] eq $pin_name} {
        lappend candidates [list $net [net_centroid $net]]
        break
      }
    }
  }
  foreach flop $flops {
    set here [center $flop]
    set best "NULL"
    foreach entry $candidates {
      lassign $entry net place
      if {[fanout $net] >= $::fanout_limit} continue
      set gap [distance $place $here]
      if {[dict exists $::touched [$net getName]]} {
        set gap [expr {$gap - [dbu $::share_reach]}]
      }
      if {$best eq "NULL" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    if {$best eq "NULL"} {
      error "no net of [$root getName] with a free $pin_name load"
    }
    hook [pin $flop $pin_name] $best
  }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The SCD pins, block scan inputs and scan ports that a net feeds through
# buffers and pairs of inverters
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry here parity
    if {!$parity} {
      foreach bterm [$here getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
    }
    foreach iterm [loads $here] {
      set inst [$iterm getInst]
      set name [[$iterm getMTerm] getName]
      if {[is_repeater $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend queue [list [output_net $inst] [expr {[is_inverter $inst] ? 1 - $parity : $parity}]]
      } elseif {$parity} {
        continue
      } elseif {$name eq "SCD"} {
        lappend found [list flop $iterm]
      } elseif {[string match {scan_in\[*} $name]} {
        lappend found [list block $iterm]
      }
    }
  }
  return $found
}

# A chain's members in order, each as {flop SCD_iterm} or {block iterm}
proc chain_members {index} {
  set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "chain $index splits or stops after [llength $members] members"
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      return $members
    }
    lappend members [list $kind $object]
    set inst [$object getInst]
    if {$kind eq "flop"} {
      set net [[pin $inst Q] getNet]
    } else {
      set net [[pin $inst [string map {scan_in scan_out} [[$object getMTerm] getName]]] getNet]
    }
  }
}

# Chains of the base report, as index {domain length through first last}
proc read_chain_report {file} {
  set chains {}
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+) \.\. (\S+)} $line -> index domain length through first last]} {
      dict set chains $index [list $domain $length $through $first $last]
    }
  }
  close $input
  return $chains
}

# The group in order from the flip-flop nearest the start of the link,
# each next the nearest left, and its cost: the detour it adds to the
# link, and twice the longer of the two wires that join it to the chain,
# whose slew the chain's own driver must bear
proc detour {group from to} {
  set order {}
  set left $group
  set here $from
  set length 0
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      set gap [distance [center $flop] $here]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    incr length $best_distance
    set here [center $flop]
  }
  incr length [distance $here $to]
  set longest [expr {max([distance $from [center [lindex $order 0]]], [distance $here $to])}]
  return [list [expr {$length - [distance $from $to] + 2 * $longest}] $order]
}

# Each group goes into its own chain of clk, which must stay within the
# limit, between two top flip-flops where the detour is shortest. A
# synchronizer's first stage keeps its second stage as its only follower.
proc stitch_groups {groups base_report report_file} {
  set chains [read_chain_report $base_report]
  set used {}
  set lines {}
  foreach group $groups {
    set best {}
    dict for {index entry} $chains {
      lassign $entry domain length
      if {$domain ne "clk" || [dict exists $used $index]} continue
      if {$length + [llength $group] > $::scan_chain_limit} continue
      set previous {}
      foreach member [chain_members $index] {
        lassign $member kind iterm
        if {$kind eq "flop" && [llength $previous] && [lindex $previous 0] eq "flop"} {
          set from_flop [[lindex $previous 1] getInst]
          set to_flop [$iterm getInst]
          if {![string match *first_stage* [$from_flop getName]]} {
            lassign [detour $group [center $from_flop] [center $to_flop]] cost order
            if {![llength $best] || $cost < [lindex $best 0]} {
              set best [list $cost $index $iterm $order]
            }
          }
        }
        set previous $member
      }
    }
    if {![llength $best]} {
      error "no chain of clk can take [llength $group] more flip-flops"
    }
    lassign $best cost index iterm order
    set source [$iterm getNet]
    foreach flop $order {
      hook [pin $flop SCD] $source
      set source [[pin $flop Q] getNet]
    }
    hook $iterm $source
    lappend ::stitched $iterm
    dict set used $index 1
    lassign [dict get $chains $index] domain length through first last
    dict set chains $index [list $domain [expr {$length + [llength $group]}] $through $first $last]
    puts [format "scan: chain %d takes %d flip-flops before %s, at a cost of %.0f um" $index \
      [llength $group] [[$iterm getInst] getName] [microns $cost]]
  }

  # Every chain is traced again and must hold what the report gives
  set blocks [read_chain_report $::scan_block_report]
  set output [open $report_file w]
  dict for {index entry} $chains {
    lassign $entry domain length through first last
    set count 0
    foreach member [chain_members $index] {
      lassign $member kind iterm
      if {$kind eq "flop"} {
        incr count
      } else {
        incr count [lindex [dict get $blocks [string range [[$iterm getMTerm] getName] 8 end-1]] 1]
      }
    }
    if {$count != $length} {
      error "chain $index holds $count flip-flops, the report $length"
    }
    puts $output [format "%3d %-10s %4d  %-12s %s .. %s" $index $domain $length $through $first $last]
  }
  close $output
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc new_flop_pins {pin_name} {
  set pins {}
  foreach inst $::added {
    if {[is_flop $inst]} {
      lappend pins [get_pins [$inst getName]/$pin_name]
    }
  }
  return $pins
}

# Slack at the new and changed end points, the shift paths with scan_en
# and test_mode free, and the new sinks' clock arrival against that of
# every register of the clock
proc changed_ends {} {
  set ends [new_flop_pins D]
  foreach name {{u_regport.reg_rdata\[0\]$_DFF_PP0_} {u_regport.reg_rdata\[1\]$_DFF_PP0_}} {
    lappend ends [get_pins $name/D]
  }
  for {set bit 0} {$bit < 18} {incr bit} {
    lappend ends [get_pins "u_regport.read_data\\\[$bit\\\]\$_DFFE_PP_/D"]
  }
  return $ends
}

proc scan_ends {} {
  set ends [new_flop_pins SCD]
  foreach iterm $::stitched {
    lappend ends [get_pins [[$iterm getInst] getName]/SCD]
  }
  return $ends
}

proc worst_slacks {ends scene} {
  set setup [lindex [find_timing_paths -path_delay max -scene $scene -to $ends -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -path_delay min -scene $scene -to $ends -sort_by_slack] 0]
  return [list [get_property $setup slack] [get_property $hold slack]]
}

proc report_new_paths {file} {
  set lines {}
  foreach scene {slow fast} {
    lappend lines [format "changed ends, %s corner: setup %.3f ns, hold %.3f ns" $scene \
      {*}[worst_slacks [changed_ends] $scene]]
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  foreach scene {slow fast} {
    lappend lines [format "shift ends, %s corner: setup %.3f ns, hold %.3f ns" $scene \
      {*}[worst_slacks [scan_ends] $scene]]
  }
  read_constraints $::env(SDC)
  foreach scene {slow fast} {
    set sinks [lmap pin [new_flop_pins CLK] {get_full_name $pin}]
    set new {}
    set all {}
    dict for {pin time} [clock_arrivals clk $scene] {
      lappend all $time
      if {$pin in $sinks} {
        lappend new $time
      }
    }
    lappend lines [format "new sinks, %s corner: %d at %.3f to %.3f ns, every register %.3f to %.3f ns" \
      $scene [llength $new] [tcl::mathfunc::min {*}$new] [tcl::mathfunc::max {*}$new] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  }
  puts [join $lines "\n"]
  set output [open $file a]
  puts $output [join $lines "\n"]
  close $output
}

# Slew, capacitance and fanout on the nets that the ECO routed must keep
# to the flow's own limits, which lie under the library's
proc check_new_limits {file nets} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set pins {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      dict set pins [get_full_name $pin] 1
    }
  }
  set faults {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[string match *VIOLATED* $line] && [dict exists $pins [lindex $line 0]]} {
      lappend faults [lindex $line 0]
    }
  }
  close $input
  if {[llength $faults]} {
    error "[llength $faults] pins of the changed nets break a limit: [lrange $faults 0 9]"
  }
  puts "limits: the changed nets keep to every limit"
}

proc report_changes {file} {
  set output [open $file w]
  set kinds {}
  foreach inst $::added {
    dict incr kinds [[$inst getMaster] getName]
  }
  puts $output "cells added: [llength $::added]"
  dict for {master count} $kinds {
    puts $output [format "  %-20s %4d" $master $count]
  }
  puts $output "fill removed: [llength $::removed_fill]"
  puts $output "base nets with new connections: [llength [touched_nets]]"
  puts $output ""
  puts $output "added cells"
  foreach inst $::added {
    lassign [$inst getLocation] x y
    puts $output [format "  %-44s %-18s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y] [$inst getOrient]]
  }
  puts $output ""
  puts $output "removed fill"
  foreach entry $::removed_fill {
    puts $output [format "  %-24s %-16s %9.2f %9.2f" {*}$entry]
  }
  close $output
}
