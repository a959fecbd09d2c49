# ------------------------------------------------------------------
# check_floorplan.tcl   placed layout against floorplan and scan targets
# ------------------------------------------------------------------

set level $::env(LEVEL)
set stage $::env(STAGE)
set layout $::env(BUILD)/$stage.def
set limits_file signoff/$level.limits.toml
if {[info exists ::env(LIMITS)]} {
  set limits_file $::env(LIMITS)
}
source flow/$level/settings.tcl

foreach file [list $layout $limits_file] {
  if {![file exists $file]} {
    puts "missing file $file"
    exit 2
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - $aspect_ratio) < 0.01 * $aspect_ratio} \
  [format "outline %.1f x %.1f um, width to height %.3f for %.3f" [um [$die dx]] [um [$die dy]] $ratio $aspect_ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$level eq "hbs_cluster"} {
  set least [expr {$target_utilization / (1.0 + $layout_growth) - 0.02}]
  check {$utilization <= $target_utilization && $utilization >= $least} \
    [format "utilization %.1f%%, between %.1f%% and the target %.1f%%" \
      [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $target_utilization}]]
} else {
  puts [format "note  utilization %.1f%% over the whole core" [expr {100 * $utilization}]]
}

# ------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check {$unplaced == 0} "every instance placed ($unplaced not)"

set halo [expr {round($macro_halo * $units)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keep_out]} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell within $macro_halo um of a macro ($intruders found)"

# The mean height of a macro's signal pins tells which edge they face
proc pin_edge {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$sum / $count > $middle ? "north" : "south"}]
}

if {$level eq "hbs_cluster"} {
  check {[llength $macros] == 2} "two queue memories ([llength $macros] found)"
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  lassign $macros lower upper
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  check {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} \
    "lower memory MX, upper R0 ([$lower getOrient], [$upper getOrient])"
  check {[$lower_box xMin] == [$core xMin] && [$lower_box yMin] == [$core yMin]} \
    "lower memory in the south-west corner of the core"
  set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  check {abs($channel - $sram_channel) < 1.0 && [$upper_box xMin] == [$lower_box xMin]} \
    [format "memories stacked across a %.1f um channel" $channel]
  check {[pin_edge $lower] eq "north" && [pin_edge $upper] eq "south"} \
    "memory pins face the channel ([pin_edge $lower], [pin_edge $upper])"
}

if {$level eq "hbs_top"} {
  set clusters {}
  set memories {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "hbs_cluster"} {
      lappend clusters $macro
    } else {
      lappend memories $macro
    }
  }
  set clusters [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clusters]
  check {[llength $clusters] == 4 && [llength $memories] == 8} \
    "four clusters and eight store memories ([llength $clusters], [llength $memories])"

  set west [um [$die xMin]]
  set row_ok 1
  set channels {}
  foreach cluster $clusters {
    set box [$cluster getBBox]
    if {[$cluster getOrient] ne "R0" || [um [$box xMin]] < $west} {
      set row_ok 0
    }
    if {$west > [um [$die xMin]]} {
      lappend channels [format %.2f [expr {[um [$box xMin]] - $west}]]
    }
    set west [um [$box xMax]]
  }
  check {$row_ok} "clusters u_cluster0 to u_cluster3 in R0, west to east"
  set widest [tcl::mathfunc::max {*}$channels]
  set narrowest [tcl::mathfunc::min {*}$channels]
  check {$widest <= $cluster_channel && $narrowest > $cluster_channel - 1.0} \
    "plain channels between clusters of at most $cluster_channel um ($channels)"
  set first [[lindex $clusters 0] getBBox]
  set last  [[lindex $clusters end] getBBox]
  set edges [list [expr {[um [$first xMin]] - [um [$die xMin]]}] [expr {[um [$die xMax]] - [um [$last xMax]]}]]
  check {abs([lindex $edges 0] - $cluster_edge) < 1 && abs([lindex $edges 1] - $cluster_edge) < 1} \
    [format "edges of %.1f and %.1f um beside the row" {*}$edges]
  set lift [expr {[um [$first yMin]] - [um [$die yMax]] / 2}]
  check {abs($lift - $cluster_lift) < 1} [format "cluster south edges %.1f um above the midline" $lift]

  set facing 0
  foreach memory $memories {
    set box [$memory getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$memory getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
    set pins_east [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0}]
    if {([$memory getOrient] eq "R90" && $pins_east) || ([$memory getOrient] eq "R270" && !$pins_east)} {
      incr facing
    }
  }
  check {$facing == 8} "store memories turned R90 and R270 with pin edges facing their channel ($facing of 8)"

  set open 0
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    foreach cell $cells {
      if {[overlaps [$cell getBBox] $keep_out]} {
        incr open
      }
    }
  }
  check {$open == 0} "no cell in a placement blockage: the band over the clusters, south of the store and the rails' stretches out of a stack's reach ($open found)"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The edge of a pin shape and whether it lies in the south half
proc pin_fits_top {name box layer} {
  set die $::die
  set south [expr {[$box yMax] <= ([$die yMin] + [$die yMax]) / 2}]
  set west_part [expr {[$box xMax] <= ([$die xMin] + [$die xMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    return 0
  }
  set layers [expr {$edge eq "south" ? $::pin_layers_vertical : $::pin_layers_horizontal}]
  if {$layer ni $layers} {
    return 0
  }
  switch -glob $name {
    clk - job_* - reg_* - host_* { return [expr {$edge eq "west" && $south}] }
    end_*                        { return [expr {$edge eq "east" && $south}] }
    rst_n - test_mode - scan_*   { return [expr {$edge eq "south" && $west_part}] }
  }
  return 0
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$level eq "hbs_cluster"} {
        set strip_start [um [[[lindex $macros 0] getBBox] xMax]]
        set fits [expr {[$box yMin] == [$die yMin] && $layer in $pin_layers
                        && $x > $strip_start && $x < [um [$die xMax]] - $pin_corner_gap + 1.0}]
      } else {
        set fits [pin_fits_top [$bterm getName] $box $layer]
      }
      if {!$fits} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
check {[llength $misplaced] == 0} \
  "signal pins on their edges and layers ([llength $misplaced] not, [lrange $misplaced 0 4])"

if {$level eq "hbs_top"} {
  set lowest ""
  set lowest_y 1e12
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin] && [$box yMin] < $lowest_y} {
          set lowest [$bterm getName]
          set lowest_y [$box yMin]
        }
      }
    }
  }
  check {$lowest eq "clk"} "clk is the lowest pin of the west edge ($lowest)"

  foreach net {VDD VSS} {
    set north 0
    set south 0
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
          if {[$box yMax] == [$die yMax]} { incr north }
          if {[$box yMin] == [$die yMin]} { incr south }
        }
      }
    }
    check {$north == $north_taps && $south == $south_taps} \
      "$net taps on TopMetal2: $north north and $south south"
  }
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set limits [open $limits_file]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> top_supply_layer
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
check {[lindex [split $signal_layers -] end] eq $top_layer} \
  "signal layers $signal_layers end at the specification's $top_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set routing_level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set limit $supply_level
      } else {
        set limit $top_level
      }
      if {$routing_level > $limit} {
        incr high_pins
      }
    }
  }
}
check {$high_pins == 0} "no pin above its top layer ($high_pins found)"

set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set limit [expr {[$net isSpecial] ? $supply_level : $top_level}]
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "no grid wire above $top_supply_layer ($high_wires found)"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Readers of a net through buffers, delay cells and inverter pairs. The
# repair of a routed layout leaves inverter pairs on some scan nets, so a
# final layout's chains are followed through them. A reader behind an odd
# number of inverters is left out, which breaks its chain.
proc readers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverter [string match sg13g2_inv_* $master]
    if {$inverter || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[readers [$output getNet] [expr {$inverted ^ $inverter}]]
        }
      }
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# Chain lengths inside the blocks, from their own stitching
set block_lengths {}
if {[info exists scan_block_report] && [file exists $scan_block_report]} {
  set report [open $scan_block_report]
  foreach line [split [read $report] "\n"] {
    if {[llength $line] >= 3} {
      dict set block_lengths [lindex $line 0] [lindex $line 2]
    }
  }
  close $report
}

set chained 0
set chain_count 0
set longest 0
set broken {}
set first_stage_ends 0
set threads 0
set bare_threads 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $scan_chain_limit + 1} {
    set next ""
    set through ""
    foreach reader [readers $net] {
      if {[string match *dbBTerm* $reader]} {
        if {[string match scan_out* [$reader getName]]} {
          set end [$reader getName]
        }
      } elseif {[[$reader getMTerm] getName] eq "SCD"} {
        set next [$reader getInst]
      } elseif {[[[$reader getInst] getMaster] isBlock]
                && [regexp {^scan_in\[([0-9]+)\]$} [[$reader getMTerm] getName] -> block_chain]} {
        set through $reader
      }
    }
    if {$through ne ""} {
      # A block's chain starts and ends on top-level scan flip-flops
      incr threads
      set inst [$through getInst]
      set out [[$inst findITerm "scan_out\[$block_chain\]"] getNet]
      set after [lmap reader [readers $out] {
        expr {[string match *dbBTerm* $reader] ? "" : [[$reader getMTerm] getName]}
      }]
      if {$last eq "" || "SCD" ni $after} {
        incr bare_threads
      }
      incr length [dict get $block_lengths $block_chain]
      set net $out
      continue
    }
    if {$next eq ""} break
    incr length
    incr chained
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend broken $index
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    incr first_stage_ends
  }
  set longest [expr {max($longest, $length)}]
}
if {[dict size $block_lengths]} {
  check {$threads == [llength $scan_blocks] * [dict size $block_lengths] && $bare_threads == 0} \
    "$threads block chains, each between two top-level scan flip-flops ($bare_threads not)"
}
check {$chain_count > 0 && [llength $broken] == 0} \
  "$chain_count chains run from scan_in to scan_out of their index ([llength $broken] broken)"
check {$chained == $scan_flops} "every flip-flop on a chain ($chained of $scan_flops)"
check {$longest <= $scan_chain_limit} "longest chain $longest flip-flops, at most $scan_chain_limit"
check {$first_stage_ends == 0} "no chain ends on a synchronizer's first stage"

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

set recipes [list [concat $spare_cells $spare_ties] [concat $spare_odd_cells $spare_ties]]
set islands {}
foreach inst $cells {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> index kind]} {
    dict lappend islands $index $inst
  }
}

set incomplete 0
set centers {}
dict for {index members} $islands {
  set found {}
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach inst $members {
    regexp {^spare_[0-9]+_(.+)$} [$inst getName] -> kind
    if {![string match tie_* $kind]} {
      regsub {_[0-9]+$} $kind {} kind
    }
    lappend found [list $kind [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend found unfixed
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set wanted [lmap {kind name} [lindex $recipes [expr {$index % 2}]] {list $kind $name}]
  if {[lsort $found] ne [lsort $wanted]} {
    incr incomplete
  }
  lappend centers [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
check {[dict size $islands] > 0 && $incomplete == 0} \
  "[dict size $islands] spare islands, each fixed with its [expr {[llength [lindex $recipes 0]] / 2}] cells ($incomplete not)"

set stage_report $::env(BUILD)/5_spares.rpt
set stage_islands -1
if {[file exists $stage_report]} {
  set report [open $stage_report]
  regexp -line {^islands\s+([0-9]+)} [read $report] -> stage_islands
  close $report
}
check {$stage_islands == [dict size $islands]} \
  "islands as the spare stage placed them ([dict size $islands] here, $stage_islands in its report)"

# Farthest function cell from an island centre, by buckets of twice the
# radius
set radius [expr {$spare_radius * $units}]
set bucket [expr {2 * $radius}]
set buckets {}
foreach {x y} $centers {
  dict lappend buckets "[expr {int(floor($x / $bucket))}] [expr {int(floor($y / $bucket))}]" [list $x $y]
}
set farthest 0.0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]
      || [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {int(floor($x / $bucket))}]
  set row [expr {int(floor($y / $bucket))}]
  set nearest 1e18
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $buckets $key]} continue
      foreach center [dict get $buckets $key] {
        set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
      }
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
}
check {$farthest <= $radius} \
  [format "every function cell within %.0f um of an island centre (farthest %.1f um)" \
    $spare_radius [um $farthest]]

# ID revision tie pairs side by side in one row, fixed
set pairs {}
foreach inst $cells {
  if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit value]} {
    dict set pairs $bit $value $inst
  }
}
if {$level eq "hbs_top" || [dict size $pairs]} {
  set placed 0
  dict for {bit pair} $pairs {
    if {[dict size $pair] != 2} continue
    set high [[dict get $pair high] getBBox]
    set low  [[dict get $pair low] getBBox]
    if {[$high yMin] == [$low yMin] && ([$high xMax] == [$low xMin] || [$low xMax] == [$high xMin])
        && [[dict get $pair high] getPlacementStatus] in {FIRM LOCKED}
        && [[dict get $pair low] getPlacementStatus] in {FIRM LOCKED}} {
      incr placed
    }
  }
  check {$placed == 8 && [dict size $pairs] == 8} "ID revision tie pairs abutting and fixed ($placed of 8)"
}

puts "$failures failed"
if {$failures} {
  exit 1
}
