# ------------------------------------------------------------------
# top_database.tcl   top netlist and placement parasitics
# ------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_def $::env(TOP_DEF)
source $::env(WIRE_RC)

write_verilog $::env(OUTPUT_NETLIST)
estimate_parasitics -placement -spef_file $::env(OUTPUT_SPEF)
