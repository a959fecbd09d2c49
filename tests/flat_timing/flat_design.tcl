# ------------------------------------------------------------------
# flat_design.tcl   both levels linked flat, with parasitics
# ------------------------------------------------------------------

foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hbs_top

set clusters [get_cells * -filter "ref_name == hbs_cluster"]
if {[llength $clusters] != 4} {
  error "found [llength $clusters] cluster instances, not 4"
}

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach cluster $::clusters {
    read_spef -path [get_full_name $cluster] $::env(CLUSTER_SPEF)
  }
}

# The SDC takes the mean clock arrival for its port delays, so the
# parasitics are read before it. They are read again after it, because
# its set_load is timed wrongly on nets annotated before it.
read_parasitics
set ::clock_tree_built 1
source $::env(SDC)
read_parasitics
