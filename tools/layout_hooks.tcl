# ------------------------------------------------------------------
# layout_hooks.tcl   layout steps that use laypnr's own commands
# ------------------------------------------------------------------

# The flow calls these procedures by their own names. Another layout tool
# needs only a new body for each, with the same arguments.

# ------------------------------------------------------------------
# Routed timing repair
# ------------------------------------------------------------------

# Repairs setup, hold, slew and capacitance on extracted parasitics of the
# routed database, and routes each round again
proc repair_routed_database {setup_margin hold_margin limit_margin extract_args bottom_layer top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args \
    -design_args [list -cap_margin $limit_margin -slew_margin $limit_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# ------------------------------------------------------------------
# Net layers
# ------------------------------------------------------------------

# Keeps the routers and repairs of a net to a range of layers
proc keep_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}

# Bounds a net's routed length in microns, which also has the detailed
# router take it early
proc keep_net_short {net length} {
  set_net_routing -max_length $length [get_nets $net]
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Builds the trees of every clock from its source, with leaf clusters of
# at most the given fanout and span in microns, a bound on skew in ns and,
# if given, only the listed buffers
proc build_clock_tree {leaf_fanout leaf_span max_skew {buffers {}}} {
  set options [list -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_span \
    -max_skew $max_skew]
  if {[llength $buffers]} {
    lappend options -buf_list $buffers
  }
  clock_tree_synthesis {*}$options
}
