# ------------------------------------------------------------------
# floorplan.tcl   top outline, clusters, store, rows and pins
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design hbs_top
read_constraints $::env(SDC)
check_constrained

proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

proc snap {value step} {
  expr {$step * round($value / $step)}
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The row of four clusters with its channels and edges sets the width
set clusters {}
set memories {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] eq "hbs_cluster"} {
    lappend clusters $inst
  } else {
    lappend memories $inst
  }
}
set clusters [by_name $clusters]
set memories [by_name $memories]
if {[llength $clusters] != 4 || [llength $memories] != 8} {
  error "expected 4 clusters and 8 memories, found [llength $clusters] and [llength $memories]"
}
set cluster_width  [microns [[[lindex $clusters 0] getMaster] getWidth]]
set cluster_height [microns [[[lindex $clusters 0] getMaster] getHeight]]

set site_width 0.48
set row_height 3.78
set row_width  [expr {4 * $cluster_width + 3 * $cluster_channel + 2 * $cluster_edge}]
set core_width  [snap [expr {$row_width - 2 * $core_margin}] $site_width]
set core_height [snap [expr {$row_width / $aspect_ratio - 2 * $core_margin}] $row_height]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

# West to east across the north half, their south edges just above the
# midline so that the 256-bit paths to the store stay short
# The step between clusters is rounded down to the site grid, so that no
# channel grows past its width.
set cluster_y [snap [expr {$die_height / 2 + $cluster_lift}] 0.42]
set cluster_step [expr {$site_width * floor(($cluster_width + $cluster_channel) / $site_width)}]
set x [snap [expr {($die_width - $row_width) / 2 + $cluster_edge}] $site_width]
foreach cluster $clusters {
  place_macro -macro_name [$cluster getName] -orientation R0 -exact -location [list $x $cluster_y]
  $cluster setPlacementStatus FIRM
  set x [expr {$x + $cluster_step}]
}

# ------------------------------------------------------------------
# Context store
# ------------------------------------------------------------------

# Four pairs under the interface band, each pair the same memory of both
# banks, turned so that their pin edges face a channel that opens north.
set memory_width  [microns [[[lindex $memories 0] getMaster] getHeight]]
set memory_height [microns [[[lindex $memories 0] getMaster] getWidth]]
set pair_width  [expr {2 * $memory_width + $store_channel}]
set store_width [expr {4 * $pair_width + 3 * $store_pair_gap}]
set store_top    [expr {$cluster_y - $interface_band}]
set store_bottom [snap [expr {$store_top - $memory_height}] 0.42]
set store_left   [expr {($die_width - $store_width) / 2}]

set memory_by_name {}
foreach memory $memories {
  dict set memory_by_name [$memory getName] $memory
}
foreach index {0 1 2 3} {
  set bank0 [dict get $memory_by_name u_store.u_bank0_sram$index.u_macro]
  set bank1 [dict get $memory_by_name u_store.u_bank1_sram$index.u_macro]
  set left [expr {$store_left + $index * ($pair_width + $store_pair_gap)}]
  place_macro -macro_name [$bank0 getName] -orientation R90 -exact \
    -location [list [snap $left $site_width] $store_bottom]
  place_macro -macro_name [$bank1 getName] -orientation R270 -exact \
    -location [list [snap [expr {$left + $memory_width + $store_channel}] $site_width] $store_bottom]
  $bank0 setPlacementStatus FIRM
  $bank1 setPlacementStatus FIRM
}
check_macros

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# The band over the clusters, with their channels, and the area south of
# the store hold no cells. A strip along the west edge stays open for the
# clock, which enters at the south-west corner.
set row_bottom [expr {$cluster_y - $macro_halo}]
create_blockage -region [list 0 $row_bottom $die_width $die_height]
create_blockage -region [list [expr {2 * $cluster_edge}] 0 $die_width [expr {$store_bottom - $macro_halo}]]

puts [format "outline %.2f x %.2f um, clusters at %.2f, store %.2f to %.2f" \
  $die_width $die_height $cluster_y $store_bottom $store_top]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc ports_in_order {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list $index $name]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_row {pins edge start end layers} {
  set step [expr {($end - $start) / max(1, [llength $pins] - 1)}]
  if {$step < $::pin_pitch} {
    error [format "pins on the %s edge are %.2f um apart" $edge $step]
  }
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { set location [list 0 [snap $along 0.42]] }
      east  { set location [list $::die_width [snap $along 0.42]] }
      south { set location [list [snap $along 0.48] 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# The clock is the lowest pin of the west edge, at the south-west corner
place_pin -pin_name clk -layer [lindex $pin_layers_horizontal 0] \
  -location [list 0 $clock_pin_height] -force_to_die_boundary

# Host port and job stream on the west edge, chain ends on the east edge,
# both in the south half beside the logic that serves them
set west {}
foreach pattern {host_clk host_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
                 job_valid job_last job_data* job_ready} {
  lappend west {*}[ports_in_order $pattern]
}
set east {}
foreach pattern {end_valid end_last end_data* end_ready} {
  lappend east {*}[ports_in_order $pattern]
}
set band_start [expr {$store_bottom + 20}]
set band_end   [expr {$die_height / 2 - 20}]
place_row $west west $band_start $band_end $pin_layers_horizontal
place_row $east east $band_start $band_end $pin_layers_horizontal

# Reset and test ports on the south edge, west part
set south {rst_n test_mode scan_en}
foreach scan_in [ports_in_order scan_in*] scan_out [ports_in_order scan_out*] {
  lappend south $scan_in $scan_out
}
set south_end [expr {$south_pin_start + [llength $south] * $pin_pitch}]
place_row $south south $south_pin_start $south_end $pin_layers_vertical

if {[llength $west] + [llength $east] + [llength $south] + 1 != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "the pin order leaves out ports"
}

save_stage 2_floorplan
