# ------------------------------------------------------------------
# merged_grid.tcl   one drop analysis over both levels' grids
# ------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Each level's sign-off gives the power of its own instances, which is
# multiplied by SCALE. A copied cluster cell is named after its cluster,
# as u_cluster0/NAME.
proc read_power {path} {
  set found {}
  set channel [open $path]
  gets $channel header
  set column [lsearch -exact [split $header "\t"] total_w]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    dict set found [string map {\\ {}} [lindex $fields 0]] [lindex $fields $column]
  }
  close $channel
  return $found
}

set top_power     [read_power $::env(TOP_POWER)]
set cluster_power [read_power $::env(CLUSTER_POWER)]
set counted 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $top_power $name]} {
    set watts [dict get $top_power $name]
  } elseif {[regexp {^[^/]+/(.+)$} $name -> own] && [dict exists $cluster_power $own]} {
    set watts [dict get $cluster_power $own]
  } else {
    continue
  }
  set watts [expr {$watts * $::env(SCALE)}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set counted [expr {$counted + $watts}]
}
puts [format "power counted: %.1f mW, %g times the workload" [expr {$counted * 1000}] $::env(SCALE)]

# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------

# The top's ten taps are the only sources, as in the top's own analysis
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(VOLTS)
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUTPUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(OUTPUT)/$net.current.csv
}
