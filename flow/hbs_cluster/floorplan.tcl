# ------------------------------------------------------------------
# floorplan.tcl   hash cluster outline, memories, rows and pins
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design hbs_cluster
read_constraints $::env(SDC)
check_constrained

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Cell area after the scan swap, since every flip-flop grows into its twin
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1.0 + $layout_growth) + $macro_area) / $target_utilization}]

# Die height from (ratio * h - left - right) * (h - bottom - top) = core area
lassign $core_margin bottom top left right
set a $aspect_ratio
set b [expr {-($a * ($bottom + $top) + $left + $right)}]
set c [expr {($left + $right) * ($bottom + $top) - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set site_width  0.48
set row_height  3.78
set core_width  [expr {$site_width * round(($aspect_ratio * $die_height - $left - $right) / $site_width)}]
set core_height [expr {$row_height * round(($die_height - $bottom - $top) / $row_height)}]
set die_width   [expr {$core_width + $left + $right}]
set die_height  [expr {$core_height + $bottom + $top}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]

puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, memories %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

# The two queue memories are stacked in the south-west corner with their
# pin edges facing each other across the channel of the read registers.
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros]]
if {[llength $memories] != 2} {
  error "expected two memories, found [llength $memories]"
}
lassign $memories upper lower
set memory_height [microns [[$lower getMaster] getHeight]]
set memory_width  [microns [[$lower getMaster] getWidth]]

place_macro -macro_name [$lower getName] -orientation MX -exact \
  -location [list $left $bottom]
place_macro -macro_name [$upper getName] -orientation R0 -exact \
  -location [list $left [expr {$bottom + $memory_height + $sram_channel}]]
foreach memory $memories {
  $memory setPlacementStatus FIRM
}
check_macros

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Global placement keeps other logic out of the channel, whose east mouth
# has too few tracks for its wires. Only the memories' own registers are
# moved in after it, beside the tie cells fixed at their held pins.
create_blockage -soft -region [list $left [expr {$bottom + $memory_height}] \
  [expr {$left + $memory_width + $macro_halo}] [expr {$bottom + $memory_height + $sram_channel}]]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Every signal pin lies in the strip on the south edge east of the
# memories, in the order of the data flow: dispatch, controls, scan and
# return, west to east, on alternate vertical layers.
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

set pins {}
foreach pattern {disp_valid disp_tag* disp_data* disp_credit disp_buffer_credit
                 clk rst_n test_mode scan_en} {
  lappend pins {*}[ports_in_order $pattern]
}
foreach scan_in [ports_in_order scan_in*] scan_out [ports_in_order scan_out*] {
  lappend pins $scan_in $scan_out
}
foreach pattern {ret_credit ret_valid ret_tag* ret_data*} {
  lappend pins {*}[ports_in_order $pattern]
}
if {[llength $pins] != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "the pin order leaves out ports"
}

set strip_start [expr {$left + $memory_width + $pin_strip_gap}]
set strip_end   [expr {$die_width - $pin_corner_gap}]
set step [expr {($strip_end - $strip_start) / ([llength $pins] - 1)}]
if {$step < $pin_pitch} {
  error [format "pin strip too short: %.2f um between pins" $step]
}
set index 0
foreach pin $pins {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set x [expr {$site_width * round(($strip_start + $index * $step) / $site_width)}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

save_stage 2_floorplan
