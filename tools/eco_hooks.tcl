# ------------------------------------------------------------------
# eco_hooks.tcl   laypnr route checks of the top's metal fix
# ------------------------------------------------------------------

# Kept apart from layout_hooks.tcl, which the base stages read, so that
# the base build stays as it is.

# ------------------------------------------------------------------
# Route checks
# ------------------------------------------------------------------

# Counts the router's violations on the wires as they stand, routing
# nothing, and writes them to the report
proc count_route_violations {bottom_layer top_layer report} {
  detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report
  set input [open $report]
  set count [regexp -all -line {^violation type:} [read $input]]
  close $input
  return $count
}

# Counts opens, dead ends and rings of the wiring, by metal alone
proc count_wiring_faults {} {
  return [check_wiring]
}
