# ------------------------------------------------------------------
# grid.tcl   hash cluster power grid
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/3_scan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The TopMetal1 straps are the cluster's supply pins, which the top's
# TopMetal2 straps cross. Metal5 is left to the lanes' horizontal routing
# over the logic: straps there stopped the rail vias to TopMetal1 in bands
# on either side (PDN-0179), and joining them to the rails walled off the
# lower layers under each strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 \
  -pitch $strap_pitch_tm1 -offset $strap_offset_tm1

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------

# Metal5 straps cross the memories' upright Metal4 supply pins
set memory_cells [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]]

define_pdn_grid -name memories -macro -cells $memory_cells \
  -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

check_supplies
check_grid
save_stage 4_grid
