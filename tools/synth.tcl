# ------------------------------------------------------------------
# synth.tcl   synthesis of one level to a gate netlist
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set_thread_count $::env(THREADS)

# The standard cells come first, because the first library sets the units
foreach library [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
  read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}

# Plain flip-flops only, because the layout swaps every one for its scan twin
set_dont_use $::env(DONT_USE)
set_dont_use {sg13g2_sdf* sg13g2_dl*}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# Registers that are constant or equal from reset on stay, so that the
# sign-off comparison with the RTL pairs every one by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set sources {}
foreach source $::env(RTL) {
  lappend sources $source
}
if {$::env(BLACKBOX) ne ""} {
  read_rtl -top $::env(TOP) -blackbox $::env(BLACKBOX) $sources
} else {
  read_rtl -top $::env(TOP) $sources
}

set ::clock_tree_built 0
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

# ------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------

file mkdir $::env(STAGES)
synthesize -stages $::env(STAGES)

report_results
report_cell_usage > $::env(REPORT_DIR)/synth_cells.rpt
report_estimate -path_count 4 > $::env(REPORT_DIR)/synth_paths.rpt
write_register_record $::env(REPORT_DIR)/synth_registers.tsv
write_netlist $::env(NETLIST)
