# ------------------------------------------------------------------
# equivalence_netlist.tcl   netlist copy without scan outputs
# ------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_db $::env(DATABASE)

# The reference has no scan outputs, so the copy drops them too
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(OUTPUT)
