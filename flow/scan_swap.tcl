# ------------------------------------------------------------------
# scan_swap.tcl   every flip-flop to its scan twin
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/2_floorplan.odb

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

set enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
  set inst [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  # Until the chains are stitched each flip-flop shifts its own output,
  # which keeps the scan input tied without a constant.
  if {![dict exists $connections Q]} {
    set output [odb::dbNet_create [block] "${name}_scan_q"]
    [$inst findITerm Q] connect $output
  } else {
    set output [dict get $connections Q]
  }
  [$inst findITerm SCD] connect $output
  [$inst findITerm SCE] connect $enable
  incr swapped
}

puts "scan flip-flops: $swapped"
save_stage 3_scan
