# ------------------------------------------------------------------
# route.tcl   route of the changed nets around the held base wiring
# ------------------------------------------------------------------

source flow/common.tcl
source tools/layout_hooks.tcl
source flow/hbs_top_eco/netlist.tcl

read_libraries {slow fast}
read_def $build/10_held.def
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal $global_route_layers
lassign [split $global_route_layers -] bottom_layer top_layer

foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
foreach inst [macros] {
  if {[$inst findITerm A_CLK] eq "NULL"} continue
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  foreach {layer adjustment} $memory_adjustments {
    set_global_routing_region_adjustment $area -layer $layer -adjustment $adjustment
  }
}

# The DEF carries no length bounds, so the clock nets to route get them
# again here
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] >= 2} {
    bound_clock_net $net
  }
}

# The router's last check also counts spacing and width faults between
# the separate shapes that each held net is written as here, about 1,700
# of them, none on a routed net. The wires are judged again on the
# database itself, once they are written back.
global_route -congestion_report_file $build/10_route_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/10_route_drc.rpt

write_def $build/10_route.def
