# ------------------------------------------------------------------
# memory_ties.tcl   tie cells beside the memories' held pins
# ------------------------------------------------------------------

# Constant of a tie cell's output, or "" for any other driver
proc tie_value {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  if {$pin eq ""} {
    return ""
  }
  set function [get_property $pin function]
  return [expr {$function in {0 1} ? $function : ""}]
}

proc is_memory {inst} {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    return 0
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_memory]}
}

proc first_output {iterms} {
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Edge of the instance nearest a pin, and the pin's place along it
proc pin_edge {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
  set edge south
  set least [dict get $gaps south]
  dict for {side gap} $gaps {
    if {$gap < $least} {
      set edge $side
      set least $gap
    }
  }
  return [list $edge [expr {$edge in {south north} ? $x : $y}] $x $y]
}

# ------------------------------------------------------------------
# Legal sites
# ------------------------------------------------------------------

proc tie_rows {} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
  }
  return $rows
}

proc overlaps {taken x0 x1} {
  foreach span $taken {
    lassign $span left right
    if {$x0 < $right && $left < $x1} {
      return 1
    }
  }
  return 0
}

# Free site nearest to a point for a cell of the given width, within a
# window around it, as {row x cost}
proc nearest_site {rows occupied width x y window} {
  set best {}
  foreach entry $rows {
    lassign $entry row left bottom right top pitch
    set center_y [expr {($bottom + $top) / 2}]
    set dy [expr {abs($center_y - $y)}]
    if {$dy > $window || $x + $window < $left || $x - $window > $right} continue
    set last [expr {($right - $left - $width) / $pitch}]
    if {$last < 0} continue
    set ideal [expr {round(double($x - $width / 2 - $left) / $pitch)}]
    set ideal [expr {max(0, min($last, $ideal))}]
    set taken [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}]
    for {set step 0} {$step <= $last} {incr step} {
      set found 0
      foreach site [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
        if {$site < 0 || $site > $last} continue
        set x0 [expr {$left + $site * $pitch}]
        if {[overlaps $taken $x0 [expr {$x0 + $width}]]} continue
        set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
        if {$cost <= $window && ($best eq "" || $cost < [lindex $best 2])} {
          set best [list $row $x0 $cost]
        }
        set found 1
      }
      if {$found || $step * $pitch > $window} break
    }
  }
  return $best
}

# ------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------

# Every memory input that a tie cell drives gets a tie cell of its own,
# shared only with neighbours on the same edge within span microns that
# take the same constant. The cells are fixed in the row nearest the pins
# before global placement, which then never pulls the tie wires out of
# the memory's channel.
proc place_memory_ties {span {window 40.0}} {
  set span   [dbu $span]
  set window [dbu $window]

  # Held pins of each memory
  set groups {}
  set templates {}
  set faults {}
  foreach memory [macros] {
    if {![is_memory $memory]} continue
    set held {}
    foreach iterm [$memory getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [first_output [$net getITerms]]
      if {$driver eq ""} continue
      set value [tie_value $driver]
      if {$value eq ""} continue
      set name [[$iterm getMTerm] getName]
      if {[string match {*_DLY} $name] && $value ne "1"} {
        lappend faults "[$memory getName]/$name"
      }
      dict set templates $value [$driver getInst]
      lappend held [list $iterm $value {*}[pin_edge $memory $iterm]]
    }

    # Neighbours along each edge
    set group {}
    foreach pin [lsort -index 2 [lsort -integer -index 3 $held]] {
      lassign $pin iterm value edge along
      if {[llength $group]} {
        lassign [lindex $group 0] first_iterm first_value first_edge first_along
        if {$value ne $first_value || $edge ne $first_edge || $along - $first_along > $span} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $pin
    }
    if {[llength $group]} {
      lappend groups $group
    }
  }

  # The datasheet asks for the delay select high
  if {[llength $faults]} {
    error "delay select tied low at [join $faults {, }]"
  }
  if {![llength $groups]} {
    puts "memory ties: no held memory pins"
    return
  }

  # Sites already taken by fixed cells
  set rows [tie_rows]
  set occupied {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach entry $rows {
      lassign $entry row left bottom right top
      if {[$box yMin] < $top && $bottom < [$box yMax]} {
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
      }
    }
  }

  # One fixed tie cell per group, supplied like the cell it replaces
  set count 0
  set longest 0
  foreach group $groups {
    set value [lindex $group 0 1]
    set template [dict get $templates $value]
    set master [$template getMaster]
    set x 0
    set y 0
    foreach pin $group {
      set x [expr {$x + [lindex $pin 4]}]
      set y [expr {$y + [lindex $pin 5]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    set site [nearest_site $rows $occupied [$master getWidth] $x $y $window]
    if {$site eq ""} {
      error [format "no free site within %.1f um of the held pins at %.1f %.1f um" \
        [microns $window] [microns $x] [microns $y]]
    }
    lassign $site row site_x cost
    set longest [expr {max($longest, $cost)}]

    # A net may not share its cell's name, which the written netlist
    # would then declare twice
    while {[[block] findInst memory_tie_$count] ne "NULL" || [[block] findNet memory_tie_${count}_out] ne "NULL"} {
      incr count
    }
    set tie [odb::dbInst_create [block] $master memory_tie_$count]
    set net [odb::dbNet_create [block] memory_tie_${count}_out]
    foreach iterm [$template getITerms] {
      set supply [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && $supply ne "NULL"} {
        [$tie findITerm [[$iterm getMTerm] getName]] connect $supply
      } elseif {[$iterm isOutputSignal]} {
        [$tie findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $net
    }
    $tie setOrient [$row getOrient]
    $tie setLocation $site_x [[$row getBBox] yMin]
    $tie setPlacementStatus FIRM
    dict lappend occupied $row [list $site_x [expr {$site_x + [$master getWidth]}]]
    incr count
  }

  # Tie cells left without readers
  dict for {value template} $templates {
    set net [[first_output [$template getITerms]] getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $template
      odb::dbNet_destroy $net
    }
  }

  puts [format "memory ties: %d cells for %d held pins, at most %.2f um from their pins" \
    [llength $groups] [tcl::mathop::+ {*}[lmap group $groups {llength $group}]] [microns $longest]]
}
