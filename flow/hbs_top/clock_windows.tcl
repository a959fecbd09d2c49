# ------------------------------------------------------------------
# clock_windows.tcl   clock arrival windows of the top and clusters
# ------------------------------------------------------------------

proc center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The four clusters' clock pins as {x y instance}, west to east
proc find_cluster_pins {} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne "hbs_cluster"} continue
    lappend found [list {*}[center [[$inst findITerm clk] getBBox]] $inst]
  }
  if {[llength $found] != 4} {
    error "expected four cluster clock pins, found [llength $found]"
  }
  lsort -real -index 0 $found
}

# A cluster's registers and memories lie between its clock pin's arrival
# plus the shortest and the longest clock tree path of its slow view,
# which are looked up at the slew on the pin.
proc liberty_clock_tree {path kind} {
  set text [read [set channel [open $path]]][close $channel]
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0
      || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]
      || ![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews]} {
    error "no ${kind}_clock_tree_path table in $path"
  }
  list [split $slews ,] [split $values ,]
}

proc table_value {table slew} {
  lassign $table slews values
  set last [expr {[llength $slews] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
  lassign [lrange $slews $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set cluster_library [lsearch -inline $::env(MACRO_LIB_SLOW) *hbs_cluster_slow.lib]
set cluster_shortest [liberty_clock_tree $cluster_library min]
set cluster_longest  [liberty_clock_tree $cluster_library max]

proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Clock pin arrivals at slow, and the window of each group, as a dict
proc clock_windows {} {
  set pins {}
  set low 1e9
  set high -1e9
  foreach entry $::cluster_pins {
    set pin [get_pins [[lindex $entry 2] getName]/clk]
    set time [arrival $pin]
    set slew [get_property $pin slew_max_rise]
    lappend pins $time
    set low  [expr {min($low, $time + [table_value $::cluster_shortest $slew])}]
    set high [expr {max($high, $time + [table_value $::cluster_longest $slew])}]
  }
  set registers {}
  set memories {}
  dict for {pin time} [clock_arrivals clk slow] {
    set inst [[block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $time
    } elseif {[$inst findITerm A_CLK] ne "NULL"} {
      dict set memories $pin $time
    }
  }
  set top [concat $registers [dict values $memories]]
  dict create \
    mean      [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    pins      [list [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]] \
    clusters  [list $low $high] \
    registers [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]] \
    top       [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]] \
    memories  $memories
}

# Insertion and skew across the hierarchy
proc report_hierarchy {file} {
  set windows [clock_windows]
  lassign [dict get $windows pins] pin_low pin_high
  lassign [dict get $windows clusters] cluster_low cluster_high
  lassign [dict get $windows top] top_low top_high
  set earliest [expr {min($top_low, $cluster_low)}]
  set latest   [expr {max($top_high, $cluster_high)}]
  set lines [list \
    "clock clk across the hierarchy at slow" \
    [format "  cluster clock pins %8.3f to %.3f ns" $pin_low $pin_high] \
    [format "  cluster sinks      %8.3f to %.3f ns" $cluster_low $cluster_high] \
    [format "  top sinks          %8.3f to %.3f ns" $top_low $top_high] \
    [format "  skew               %8.3f ns" [expr {$latest - $earliest}]] \
    [format "  insertion          %8.3f ns" $latest]]
  puts [join $lines "\n"]
  set out [open $file a]
  puts $out [join $lines "\n"]
  close $out
}

