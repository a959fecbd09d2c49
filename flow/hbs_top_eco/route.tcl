# ------------------------------------------------------------------
# route.tcl   route of the touched nets around the held base wiring
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_def $build/10_held.def
set_routing_layers -signal $global_route_layers
lassign [split $global_route_layers -] bottom_layer top_layer

foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The router's last check also counts spacing and width faults between
# the separate shapes that each held net is written as here, none of them
# on a routed net. The wires are judged again on the database itself,
# once they are written back.
global_route -congestion_report_file $build/10_route_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/10_route_drc.rpt

write_def $build/10_route.def
