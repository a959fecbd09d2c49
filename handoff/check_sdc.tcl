# ------------------------------------------------------------------
# check_sdc.tcl   constraints read on a level's hand-off views
# ------------------------------------------------------------------

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(CORNER_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# The committed constraints need the flag that the layout sets after the
# clock tree. The hand-off copy is read as the chip team will read it.
if {$::env(ROLE) eq "committed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS)

write_sdc -no_timestamp $::env(WRITTEN)
with_output_to_variable report [list check_setup -verbose -unconstrained_endpoints]
set handle [open $::env(WRITTEN).endpoints w]
puts $handle $report
close $handle

# ------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------

# Mean of the early and late rising arrival at each reference pin that the
# written constraints name, for each clock and corner
set handle [open $::env(WRITTEN)]
set written [read $handle]
close $handle
set found {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{(\S+)\}\]} $written] {
  dict set found $clock $pin 1
}
set handle [open $::env(WRITTEN).references w]
dict for {clock pins} $found {
  foreach pin [dict keys $pins] {
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
      set head "($clock ^) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $pin in $corner"
      }
      puts $handle [format "%s %s %s %.4f" $clock $corner $pin [expr {($early + $late) / 2.0}]]
    }
  }
}
close $handle
puts "session complete"
