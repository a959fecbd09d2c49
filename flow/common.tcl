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

proc read_libraries {} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  foreach library [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
    read_liberty $library
  }
}

proc read_wire_values {} {
  source $::env(WIRE_RC)
}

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

proc read_constraints {sdc} {
  strict_queries
  read_sdc $sdc
  loose_queries
}

# An endpoint that the timer lists as unconstrained still counts as
# constrained when a path delay bound times a path to it, as at the rst_n
# pins of a hardened block, whose view checks only the release.
proc check_constrained {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set open {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {[llength $pin] != 1 || [string match {\[*} $pin]} continue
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
