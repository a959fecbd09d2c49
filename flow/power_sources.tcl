# ------------------------------------------------------------------
# power_sources.tcl   supply sources of both levels' drop analysis
# ------------------------------------------------------------------

# Generates the [power] sources of both sign-off configurations from the
# top's final grid: the top is fed at its TopMetal2 taps, and each cluster
# where the top's TopVia2 arrays land on its TopMetal1 straps.
# The block after the marker line of each configuration is rewritten.

source flow/common.tcl

read_libraries
read_db $build/11_final.odb

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Top taps
# ------------------------------------------------------------------

set top_sources {}
foreach net {VDD VSS} {
  set points {}
  foreach bpin [[[block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend points [list [[$box getTechLayer] getName] {*}[centre $box]]
    }
  }
  dict set top_sources $net [lsort -real -index 1 $points]
}

# ------------------------------------------------------------------
# Cluster feed points
# ------------------------------------------------------------------

# A cluster's supply pins are its TopMetal1 straps. The top's TopVia2
# arrays on them, at the crossings of TopMetal2 straps and along the
# spines, are its feed points, given in the cluster's own coordinates.
# Where the copies differ, the cluster's analysis is fed only at the
# points that all of them share.
proc top_via2_boxes {net} {
  set found {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend found $box
      }
    }
  }
  return $found
}

proc overlap {a b} {
  set left   [expr {max([$a xMin], [$b xMin])}]
  set bottom [expr {max([$a yMin], [$b yMin])}]
  set right  [expr {min([$a xMax], [$b xMax])}]
  set top    [expr {min([$a yMax], [$b yMax])}]
  if {$left >= $right || $bottom >= $top} {
    return {}
  }
  list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

set vias {}
foreach net {VDD VSS} {
  dict set vias $net [top_via2_boxes $net]
}

set cluster_sources {}
set copies 0
foreach inst [macros] {
  if {[[$inst getMaster] getName] ne "hbs_cluster"} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is turned [$inst getOrient]; feed points assume R0"
  }
  incr copies
  lassign [$inst getLocation] origin_x origin_y
  set found {}
  foreach net {VDD VSS} {
    set points {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        set pin [odb::Rect]
        $pin init [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
          [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]
        foreach via [dict get $vias $net] {
          set point [overlap $pin $via]
          if {[llength $point]} {
            lassign $point x y
            lappend points [list TopMetal1 [format %.2f [microns [expr {$x - $origin_x}]]] \
              [format %.2f [microns [expr {$y - $origin_y}]]]]
          }
        }
      }
    }
    dict set found $net [lsort -unique $points]
  }
  puts "[$inst getName]: [llength [dict get $found VDD]] VDD and [llength [dict get $found VSS]] VSS feed points"
  foreach net {VDD VSS} {
    if {$copies == 1} {
      dict set cluster_sources $net [dict get $found $net]
    } else {
      set shared {}
      foreach point [dict get $cluster_sources $net] {
        if {$point in [dict get $found $net]} {
          lappend shared $point
        }
      }
      dict set cluster_sources $net $shared
    }
  }
}
foreach net {VDD VSS} {
  set points [lsort -real -index 2 [lsort -real -index 1 [dict get $cluster_sources $net]]]
  if {![llength $points]} {
    error "no feed point of $net is shared by all clusters"
  }
  dict set cluster_sources $net $points
  puts "$net: [llength $points] feed points shared by all $copies clusters"
}

# ------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------

set marker "# Supply sources, written by flow/power_sources.tcl"

proc write_sources {path sources comment} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set at [string first $::marker $text]
  if {$at >= 0} {
    set text [string range $text 0 [expr {$at - 1}]]
  } else {
    append text "\n"
  }
  append text "$::marker\n# $comment\n\[power\]\n"
  append text "# Power over the workload run's saturated window, every lane busy,\n"
  append text "# whose start and end the bench prints\n"
  append text "from_ns = \"saturated_from_ns\"\n"
  append text "to_ns   = \"saturated_to_ns\"\n"
  dict for {net points} $sources {
    append text "sources.$net = \[\n"
    foreach point $points {
      lassign $point layer x y
      append text [format "  \[%-11s %9.2f, %9.2f\],\n" "\"$layer\"," $x $y]
    }
    append text "\]\n"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "wrote $path"
}

write_sources signoff/hbs_top.toml $top_sources \
  "the TopMetal2 taps from the chip's core ring"
write_sources signoff/hbs_cluster.toml $cluster_sources \
  "the top's TopVia2 arrays on the TopMetal1 straps that every copy shares"
