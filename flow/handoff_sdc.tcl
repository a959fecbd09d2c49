# ------------------------------------------------------------------
# handoff_sdc.tcl   stand-alone constraints of a routed level
# ------------------------------------------------------------------

source flow/common.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(CORNER_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $build/11_final.odb
read_wire_values
extract_parasitics {*}$extraction_args -for_timing

# ------------------------------------------------------------------
# Recording
# ------------------------------------------------------------------

# Every constraint command that the constraints call on their own lines is
# recorded with its arguments as the timer received them, so that variables,
# loops and the port budgets' reference pin come out as plain values.
set source_sdc  $::env(SOURCE_SDC)
set output_sdc  $::env(OUTPUT_SDC)
set recorded    {}
set query_texts {}

set queries  {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs}
set commands {create_clock set_clock_uncertainty set_propagated_clock set_clock_latency
              set_timing_derate set_case_analysis set_driving_cell set_load
              set_input_delay set_output_delay set_max_delay set_min_delay
              set_false_path set_multicycle_path set_disable_timing
              set_max_transition set_max_capacitance set_max_fanout}

proc caller_line {} {
  set frame [info frame -2]
  if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq [file normalize $::source_sdc]} {
    return [dict get $frame line]
  }
  return ""
}

foreach command $queries {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list @ $command] {
    set result [::recorded_@ {*}$args]
    if {[llength $result] && ![dict exists $::query_texts $result]} {
      set patterns [lsearch -all -inline -not -exact $args -quiet]
      dict set ::query_texts $result [string trim "@ [join $patterns]"]
    }
    return $result
  }]
}

foreach command $commands {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list @ $command] {
    set line [caller_line]
    if {$line ne ""} {
      lappend ::recorded [list $line @ $args]
    }
    return [::recorded_@ {*}$args]
  }]
}

# The file is sourced rather than read with read_sdc, whose reader evaluates
# each command apart from its file and line.
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]

# ------------------------------------------------------------------
# Resolved arguments
# ------------------------------------------------------------------

proc object_query {objects} {
  set types [lsort -unique [lmap object $objects {sta::object_type $object}]]
  if {[llength $types] != 1} {
    error "objects of several kinds in one argument: $types"
  }
  set command [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $types]
  set names [lmap object $objects {get_full_name $object}]
  return "$command [list [join $names]]"
}

proc is_objects {value} {
  if {![llength $value]} {
    return 0
  }
  foreach word $value {
    if {![regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|Instance|Net)$} $word]} {
      return 0
    }
  }
  return 1
}

proc resolve {value} {
  if {[dict exists $::query_texts $value]} {
    set text [dict get $::query_texts $value]
    if {[llength $text] > 1 && ![string match all_* $text]} {
      set text "[lindex $text 0] [list [join [lrange $text 1 end]]]"
    }
    return "\[$text\]"
  }
  if {[is_objects $value]} {
    return "\[[object_query $value]\]"
  }
  if {[llength $value] > 1} {
    return "{$value}"
  }
  return $value
}

# Long commands are folded before an option and its value, and long port
# lists inside their braces
proc fold {words} {
  set groups [list [lindex $words 0]]
  foreach word [lrange $words 1 end] {
    set last [lindex $groups end]
    if {![regexp {^-[a-z]} $word] && [llength $last] == 1 && [regexp {^-[a-z]} $last]} {
      lset groups end [list $last $word]
    } else {
      lappend groups [list $word]
    }
  }
  set lines {}
  set line ""
  foreach group $groups {
    set text [join $group " "]
    if {$line eq ""} {
      set line $text
    } elseif {[string length "$line $text"] > 96} {
      lappend lines "$line \\"
      set line "    $text"
    } else {
      append line " $text"
    }
  }
  lappend lines $line
  set folded {}
  foreach line $lines {
    while {[string length $line] > 100} {
      set cut [string last " " $line 96]
      if {$cut <= 8} break
      lappend folded "[string range $line 0 [expr {$cut - 1}]] \\"
      set line "        [string range $line [expr {$cut + 1}] end]"
    }
    lappend folded $line
  }
  return [join $folded "\n"]
}

set commands_at {}
set references {}
foreach entry $recorded {
  lassign $entry line command arguments
  set words [list $command]
  foreach argument $arguments {
    lappend words [resolve $argument]
  }
  set position [lsearch -exact $arguments -reference_pin]
  if {$position >= 0} {
    set clock [get_full_name [lindex [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]] 0]]
    dict set references $clock [get_full_name [lindex $arguments [expr {$position + 1}]]]
  }
  dict lappend commands_at $line [fold $words]
}

# ------------------------------------------------------------------
# Reference of the port budgets
# ------------------------------------------------------------------

set reference_lines {}
dict for {clock pin} $references {
  set arrivals {}
  set means {}
  foreach corner $corners {
    lappend arrivals [format %.3f [dict get [clock_arrivals $clock $corner] $pin]]
    lappend means [format %.3f [mean_clock_arrival $clock $corner]]
  }
  lappend reference_lines [format "#   %-9s %-40s %-18s %s" $clock $pin $arrivals $means]
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

set input [open $source_sdc]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

set ruler "# [string repeat - 66]"
set name [file tail $output_sdc]
set description [string trim [lindex [regexp -inline {^# \S+\s+(.*)$} [lindex $lines 1]] 1]]
set output [list $ruler "# $name   $description" $ruler "" \
  "# Generated by flow/handoff_sdc.tcl with make handoff, from" \
  "# $source_sdc on the final layout of $level." \
  "#" \
  "# Clocks are propagated. Each port delay counts from its clock's arrival" \
  "# at the register clock pin below, the one nearest the mean arrival over" \
  "# the level's registers at every corner (slow, typical, fast, in ns)." \
  "#" \
  [format "#   %-9s %-40s %-18s %s" clock pin arrival mean] \
  {*}$reference_lines]

# Comments are carried over above the next recorded command. A comment
# above a block that records nothing, such as the ideal-clock latency, is
# left out with it, and so is a section with no command.
set count [llength $lines]
set pending {}
set section {}
set gap 0
for {set index 3} {$index < $count} {incr index} {
  set text [lindex $lines $index]
  set number [expr {$index + 1}]
  if {$text eq $ruler && [lindex $lines [expr {$index + 2}]] eq $ruler} {
    set section [list "" $text [lindex $lines [expr {$index + 1}]] $text ""]
    set pending {}
    set gap 0
    incr index 2
    continue
  }
  if {[string match "#*" $text]} {
    lappend pending $text
    continue
  }
  if {[string trim $text] eq ""} {
    set gap 1
    continue
  }
  if {[dict exists $commands_at $number]} {
    if {[llength $section]} {
      lappend output {*}$section
    } elseif {$gap} {
      lappend output ""
    }
    lappend output {*}$pending {*}[dict get $commands_at $number]
    set section {}
    set pending {}
    set gap 0
    continue
  }

  # A line of any other command would be lost, so it stops the run
  regexp {^\s*(\S+)} $text -> first
  if {$first ni {if for set lappend source "\}"}} {
    error "$source_sdc:$number: the command is not recorded: [string trim $text]"
  }
  if {[string match "if *" $text]} {
    set last [lsearch -exact -start $index $lines "\}"]
    set used 0
    for {set inner $index} {$inner <= $last} {incr inner} {
      if {[dict exists $commands_at [expr {$inner + 1}]]} {
        set used 1
      }
    }
    if {!$used} {
      set pending {}
      set index $last
    }
  }
}

set handle [open $output_sdc w]
puts $handle [join $output "\n"]
close $handle
puts "wrote $output_sdc: [llength $recorded] commands"
