# ------------------------------------------------------------------
# tree.tcl   clock arrivals and slew of one level or flat
# ------------------------------------------------------------------

if {$::env(LEVEL) eq "flat"} {
  source tests/flat_timing/flat_design.tcl
} else {
  foreach library $::env(LIBRARIES) {
    read_liberty $library
  }
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(SDC)
  read_spef $::env(SPEF)
}

# ------------------------------------------------------------------
# Sinks by group
# ------------------------------------------------------------------

# Flat, a sink belongs to its cluster instance. At the top level alone
# the clusters' own clock pins are sinks of the trunk, kept apart from
# the top's registers and memories.
set blocks {}
foreach cell [get_cells * -quiet -filter "ref_name == hbs_cluster"] {
  lappend blocks [get_full_name $cell]
}

set groups {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  set group own
  if {$owner in $blocks} {
    set group [expr {$::env(LEVEL) eq "flat" ? $owner : "cluster_pins"}]
  }
  dict lappend groups $group [list [get_property $pin arrival_max_rise] $name]
}

dict for {group sinks} $groups {
  set sorted [lsort -real -index 0 $sinks]
  lassign [lindex $sorted 0] earliest first
  lassign [lindex $sorted end] latest last
  puts [format "GROUP %s %d %.4f %.4f %s %s" $group [llength $sinks] $earliest $latest $first $last]
}

# ------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------

set worst 0.0
set worst_pin none
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr count
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "SLEW %d %.4f %s" $count $worst $worst_pin]
