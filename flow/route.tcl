# ------------------------------------------------------------------
# route.tcl   global route, antenna repair and detailed route
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries {slow fast}
read_db $build/8_clock.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal $global_route_layers

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The channels between facing memories hold few cells, so their wires
# may take more of the tracks there.
foreach channel [macro_channels $channel_limit] {
  foreach {layer adjustment} $channel_adjustments {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment $adjustment
  }
}

# Over the memories the grid's via stacks from their Metal4 supply pins
# to TopMetal1 take much of Metal5, which the global router does not
# count. It is told to keep wires off there, or the detailed route cannot
# close over the top's store.
if {[info exists memory_adjustments]} {
  foreach inst [macros] {
    if {[$inst findITerm A_CLK] eq "NULL"} continue
    set box [$inst getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    foreach {layer adjustment} $memory_adjustments {
      set_global_routing_region_adjustment $area -layer $layer -adjustment $adjustment
    }
  }
}

global_route -congestion_report_file $build/9_congestion.rpt

estimate_parasitics -global_routing
report_slacks "global route"

# Wires that leave the memory channels run round the memories, which the
# placement estimate misses, so limits are repaired on the global routes,
# with a margin for the late extraction of sign-off, and setup after them.
global_route -start_incremental
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slacks "repaired"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/9_antennas.rpt

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

lassign [split $global_route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/9_route_drc.rpt
check_antennas -report_file $build/9_antennas_routed.rpt

check_placement
check_supplies
save_stage 9_route
