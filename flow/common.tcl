# ------------------------------------------------------------------
# common.tcl   libraries, constraints and checks of every stage
# ------------------------------------------------------------------

set level  $::env(LEVEL)
set build  $::env(BUILD)
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc read_libraries {{corners slow}} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach library [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
      read_liberty $library
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set key [string toupper $corner]
    foreach library [concat $::env(LIB_$key) $::env(MACRO_LIB_$key)] {
      read_liberty -corner $corner $library
    }
  }
}

# The platform's estimates give each via a tenth of the resistance that
# the kit's LEF states, and sign-off reads the LEF's. A via stack from
# Metal1 to TopMetal1 is 84 ohm there, so routed clock and long data nets
# came out up to 0.6 ns slower at sign-off than in the flow. Estimates and
# extraction both take the LEF's via values.
proc read_wire_values {} {
  source $::env(WIRE_RC)
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
  }
}

set extraction_args [list -ext_model_file $::env(RCX_RULES) -lef_res]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every pattern of a query must match, so that a constraint that names
# nothing stops the run instead of passing as a warning.
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands ::loose_$command] ne ""} continue
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @ $command] {
      set flags {}
      set patterns {}
      while {[llength $args]} {
        set args [lassign $args word]
        if {$word in {-filter -of_objects}} {
          set args [lassign $args value]
          lappend flags $word $value
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $flags && "-of_objects" ni $flags} {
        foreach pattern $patterns {
          if {![llength [::loose_@ -quiet {*}$flags $pattern]]} {
            error "@ $pattern matches nothing"
          }
        }
      }
      if {![llength $patterns]} {
        return [::loose_@ {*}$flags]
      }
      return [::loose_@ {*}$flags $patterns]
    }]
  }
}

proc loose_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands ::loose_$command] eq ""} continue
    rename ::$command {}
    rename ::loose_$command ::$command
  }
}

# A level may hold its data nets to a slew below the library's limit, so
# that the routed repair, which acts only on broken limits, also rebuffers
# long wires that the router made slower
proc read_constraints {sdc} {
  strict_queries
  read_sdc $sdc
  loose_queries
  if {[info exists ::data_slew_limit]} {
    set_max_transition $::data_slew_limit [current_design]
  }
}

# An endpoint that the timer lists as unconstrained still counts as
# constrained when a path delay bound times a path to it, as at the rst_n
# pins of a hardened block, whose view checks only the release. An input
# port that drives nothing, such as the unused low address bits, is no
# endpoint.
proc check_constrained {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set open {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {[llength $pin] != 1 || [string match {\[*} $pin]} continue
    set port [get_ports -quiet $pin]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} continue
    with_output_to_variable path { report_checks -to $pin -path_delay max -format end }
    if {![regexp {\(MET\)|\(VIOLATED\)} $path]} {
      lappend open $pin
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconstrained endpoints: [lrange $open 0 9]"
  }
}

# ------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set placed {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    set needs [dict get {R0 {} MX X MY Y R180 {X Y} R90 R90 R270 {R90 X Y}
                         MXR90 {R90 X} MYR90 {R90 Y}} [$inst getOrient]]
    foreach axis $needs {
      if {![$master getSymmetry$axis]} {
        lappend faults "$name is turned [$inst getOrient], which its LEF does not allow"
      }
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

proc check_supplies {} {
  set faults 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        if {$faults < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are not connected"
  }
}

proc check_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# ------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------

proc save_stage {stage} {
  write_db  $::build/$stage.odb
  write_def $::build/$stage.def
}

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

# Mean of the early and late rising arrival at each clock pin of a
# register or memory, at one corner
proc clock_arrivals {clock scene} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc report_clock_arrivals {clock scene {file ""}} {
  set registers {}
  set memories {}
  set blocks {}
  dict for {pin time} [clock_arrivals $clock $scene] {
    set inst [[block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers $time
    } elseif {[$inst findITerm A_CLK] ne "NULL"} {
      lappend memories $time
    } else {
      lappend blocks $time
    }
  }
  set all [concat $registers $memories]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set lines [list \
    [format "clock %s at %s" $clock $scene] \
    [format "  registers          %8d" [llength $registers]] \
    [format "  register arrival   %8.3f to %.3f ns, mean %.3f" \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]]
  if {[llength $memories]} {
    lappend lines [format "  memory arrival     %8.3f to %.3f ns, lead %.3f to %.3f" \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] \
      [expr {$mean - [tcl::mathfunc::max {*}$memories]}] [expr {$mean - [tcl::mathfunc::min {*}$memories]}]]
  }
  if {[llength $blocks]} {
    lappend lines [format "  block clock pins   %8.3f to %.3f ns" \
      [tcl::mathfunc::min {*}$blocks] [tcl::mathfunc::max {*}$blocks]]
  }
  lappend lines [format "  skew               %8.3f ns" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  lappend lines [format "  insertion          %8.3f ns" [tcl::mathfunc::max {*}$all]]
  puts [join $lines "\n"]
  if {$file ne ""} {
    set out [open $file a]
    puts $out [join $lines "\n"]
    close $out
  }
}

# ------------------------------------------------------------------
# Memory channels
# ------------------------------------------------------------------

# Gaps of less than the limit between two macros that face each other,
# as {x0 y0 x1 y1} in microns
proc macro_channels {limit} {
  set found {}
  set placed [macros]
  foreach first $placed {
    foreach second $placed {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      if {$x1 > $x0 && $y0 > $y1 && [microns [expr {$y0 - $y1}]] < $limit} {
        lappend found [lmap value [list $x0 $y1 $x1 $y0] {microns $value}]
      } elseif {$y1 > $y0 && $x0 > $x1 && [microns [expr {$x0 - $x1}]] < $limit} {
        lappend found [lmap value [list $x1 $y0 $x0 $y1] {microns $value}]
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Slack summary
# ------------------------------------------------------------------

proc memory_clock_pins {} {
  set found {}
  foreach inst [macros] {
    set clock [$inst findITerm A_CLK]
    if {$clock ne "NULL"} {
      lappend found [get_pins [$inst getName]/A_CLK]
    }
  }
  return $found
}

proc report_slacks {label {file ""}} {
  set memory_inputs {}
  foreach inst [macros] {
    if {[$inst findITerm A_CLK] eq "NULL"} continue
    lappend memory_inputs {*}[get_pins [$inst getName]/A_* -filter {direction == input}]
  }
  set lines {}
  foreach scene {slow fast} {
    set line [format "%s, %s corner: setup %.3f ns, tns %.3f ns, hold %.3f ns" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
    if {[llength $memory_inputs]} {
      set path [lindex [find_timing_paths -path_delay min -scene $scene -to $memory_inputs] 0]
      append line [format ", hold at the memories %.3f ns" [get_property $path slack]]
    }
    lappend lines $line
  }
  puts [join $lines "\n"]
  if {$file ne ""} {
    set out [open $file a]
    puts $out [join $lines "\n"]
    close $out
  }
}
