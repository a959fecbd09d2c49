# ------------------------------------------------------------------
# netlist.tcl   queries and edits of the metal fix
# ------------------------------------------------------------------

set touched {}
set joins {}
set fresh_pins {}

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

proc master {inst} {
  return [[$inst getMaster] getName]
}

# A query must find the cell kind that the fix is derived for
proc expect_master {inst pattern} {
  if {![string match $pattern [master $inst]]} {
    error "[$inst getName] is [master $inst], the fix expects $pattern"
  }
  return $inst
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
    error "[$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc input_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "pin $name of [$inst getName] is open"
  }
  return $net
}

proc only_load {net} {
  set found [loads $net]
  if {[llength $found] != 1} {
    error "[$net getName] has [llength $found] loads, the fix expects one"
  }
  return [[lindex $found 0] getInst]
}

# Source of a net through buffers and inverter pairs, and the parity of
# the inverters passed on the way
proc source_net {net} {
  set inverted 0
  while {1} {
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} break
    set name [master [$iterm getInst]]
    if {[string match sg13g2_buf_* $name]} {
      set net [input_net [$iterm getInst] A]
    } elseif {[string match sg13g2_inv_* $name]} {
      set net [input_net [$iterm getInst] A]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return [list $net $inverted]
}

# Clock port that a clock pin's ungated tree starts from
proc clock_port {iterm} {
  set net [lindex [source_net [$iterm getNet]] 0]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on an ungated tree"
  }
  return [[lindex $bterms 0] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]
}

# Nearest connected pin of a net to a place, and its distance in microns
proc nearest_pin {net place} {
  set best {}
  foreach iterm [$net getITerms] {
    set length [distance [center [$iterm getInst]] $place]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $iterm $length]
    }
  }
  return $best
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

proc note_touched {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Spare cells, revision ties and their nets are kept from repairs, so
# each join lifts that for its own edit and sets it again
proc hook {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend kept $old [$old isDoNotTouch]
  }
  foreach {object flag} $kept {
    $object setDoNotTouch 0
  }
  if {$old eq "NULL" || [$old getWire] eq "NULL"} {
    lappend ::fresh_pins "[$inst getName] [[$iterm getMTerm] getName]"
  }
  if {$old ne "NULL"} {
    note_touched $old
    $iterm disconnect
  }
  note_touched $net
  $iterm connect $net
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
  lappend ::joins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc add_net {name} {
  if {[[block] findNet $name] ne "NULL" || [[block] findInst $name] ne "NULL"} {
    error "the name $name is taken"
  }
  return [odb::dbNet_create [block] $name]
}

# Output of a spare gate onto a new net
proc drive {inst name} {
  set net [add_net $name]
  hook [pin $inst [expr {[string match sg13g2_mux2_* [master $inst]] ? "X" : "Y"}]] $net
  return $net
}

proc touched_nets {} {
  return [lsort [dict keys $::touched]]
}

# The spare cells used, the pins that had no wire before the fix, and
# the nets to route, which the later stages read back
proc write_edit_record {file cells} {
  set output [open $file w]
  foreach inst $cells {
    puts $output "cell [$inst getName]"
  }
  foreach entry [lsort -unique $::fresh_pins] {
    puts $output "pin $entry"
  }
  foreach name [touched_nets] {
    puts $output "route $name"
  }
  close $output
}

proc read_edit_record {file} {
  set ::used {}
  set nets {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    set name [string range $line [expr {[string first " " $line] + 1}] end]
    switch -- [lindex [split $line " "] 0] {
      cell  { lappend ::used [inst_named $name] }
      route { lappend nets [net_named $name] }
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
  return $count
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
# Timing of the fix
# ------------------------------------------------------------------

# Paths into and around the fix: the flag's D and RESET_B, the STATUS
# read, the accept path that the flag taps and the output path of
# job_ready. A pin that the database lacks is a fault. The ID ties have no
# timed path.
proc fix_paths {flop} {
  set flag_d [get_pins $flop/D]
  set flag_reset [get_pins $flop/RESET_B]
  set read_d [get_pins {u_regport.read_data\[9\]$_DFFE_PP_/D}]
  set valid [get_ports job_valid]
  set ready [get_ports job_ready]
  set paths [list \
    "flag D setup"        [list -to $flag_d -path_delay max -scene slow] \
    "flag D hold"         [list -to $flag_d -path_delay min -scene fast] \
    "flag recovery"       [list -to $flag_reset -path_delay max -scene slow] \
    "flag removal"        [list -to $flag_reset -path_delay min -scene fast] \
    "STATUS read setup"   [list -to $read_d -path_delay max -scene slow] \
    "STATUS read hold"    [list -to $read_d -path_delay min -scene fast] \
    "job_valid setup"     [list -from $valid -path_delay max -scene slow] \
    "job_valid hold"      [list -from $valid -path_delay min -scene fast] \
    "job_ready out setup" [list -to $ready -path_delay max -scene slow] \
    "job_ready out hold"  [list -to $ready -path_delay min -scene fast]]
  return $paths
}

proc report_fix_paths {flop summary details} {
  set lines {}
  set worst {}
  set output [open $details w]
  foreach {label arguments} [fix_paths $flop] {
    set path [lindex [find_timing_paths {*}$arguments] 0]
    if {$path eq ""} {
      lappend lines [format "  %-22s no path" $label]
      continue
    }
    set slack [get_property $path slack]
    lappend lines [format "  %-22s %8.3f ns  %s -> %s" $label $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend worst $slack
    puts $output "==== $label"
    with_output_to_variable text { report_checks {*}$arguments -fields {slew cap fanout} -digits 3 }
    puts $output $text
  }
  close $output
  set report [open $summary a]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
  if {![llength $worst]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$worst]
}

# Slew, capacitance and fanout on the nets that the fix routed must keep
# to the flow's limits
proc check_new_limits {file nets} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set pins {}
  foreach net $nets {
    set name [string map {[ \\[ ] \\]} [$net getName]]
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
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
    error "[llength $faults] pins of the routed nets break a limit: [lrange $faults 0 9]"
  }
  puts "limits: the routed nets keep to every limit"
}
