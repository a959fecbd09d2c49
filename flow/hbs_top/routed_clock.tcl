# ------------------------------------------------------------------
# routed_clock.tcl   clock windows set again on the routed tree
# ------------------------------------------------------------------

# Routed clock wires come out longer than their estimates, by about 0.45
# ns at the top's registers and 0.15 ns at the cluster clock pins, so the
# windows that the clock stage set apart drift. They are set again from
# extracted parasitics, with the same rules and cells as at the clock
# stage, before timing is repaired on the final tree.
source flow/hbs_top/clock_windows.tcl
set cluster_pins [find_cluster_pins]

proc delay_loads {loads cell name} {
  set pins [get_pins $loads]
  set nets [get_nets -of_objects $pins]
  set cells [get_cells -of_objects $pins]
  unset_dont_touch $nets
  unset_dont_touch $cells
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name]
  set net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  set_dont_touch [list $buffer $nets $net $cells]
  return $net
}

set delayed none
for {set step 0} {$step < $window_delay_limit} {incr step} {
  set windows [clock_windows]
  lassign [dict get $windows clusters] cluster_low cluster_high
  lassign [dict get $windows top] top_low top_high
  set floor [expr {max(min($cluster_low, [lindex [dict get $windows registers] 0]) - $memory_tolerance,
                       [dict get $windows mean] - $memory_lead)}]
  set offset [expr {($cluster_low + $cluster_high - $top_low - $top_high) / 2.0}]
  puts [format "routed: top sinks %.3f to %.3f ns, cluster sinks %.3f to %.3f ns" \
    $top_low $top_high $cluster_low $cluster_high]
  if {max($top_high, $cluster_high) > $window_latest_sink} {
    puts "windows left as they are: the latest sink is past $window_latest_sink ns"
    break
  }

  set early {}
  dict for {pin time} [dict get $windows memories] {
    if {$time < $floor} {
      lappend early $pin
    }
  }
  global_route -start_incremental
  if {[llength $early]} {
    foreach pin $early {
      delay_loads $pin $memory_delay_cell routed_memory_delay
    }
  } elseif {$offset > $window_tolerance && $delayed ne "clusters"} {
    set delayed top
    set net [delay_loads trunk_top_0/A $trunk_buffer routed_top_delay]
    assign_ndr -ndr trunk_rule -net [get_full_name $net]
    keep_net_layers [get_full_name $net] $trunk_layers
  } elseif {$offset < -$window_tolerance && $delayed ne "top"} {
    set delayed clusters
    set net [delay_loads {trunk_half0_0/A trunk_half1_0/A} $trunk_buffer routed_cluster_delay]
    assign_ndr -ndr trunk_rule -net [get_full_name $net]
    keep_net_layers [get_full_name $net] $trunk_layers
  } else {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_parasitics {*}$extraction_args -for_timing
}

# ------------------------------------------------------------------
# Clock drivers of slow edges
# ------------------------------------------------------------------

# Routing can leave a leaf net longer than its estimate, and its driver too
# weak for it. Such drivers of buffers and inverters are made one size
# stronger, up to three times, and the nets routed again.
set stronger {
  sg13g2_buf_1 sg13g2_buf_2  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8  sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2  sg13g2_inv_2 sg13g2_inv_4  sg13g2_inv_4 sg13g2_inv_8  sg13g2_inv_8 sg13g2_inv_16
}

proc slow_clock_drivers {limit} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
        lappend found [$driver getInst]
        break
      }
    }
  }
  return $found
}

for {set round 0} {$round < 3} {incr round} {
  set resized {}
  set left {}
  foreach inst [slow_clock_drivers $routed_clock_slew] {
    set master [[$inst getMaster] getName]
    if {[dict exists $stronger $master] && ![$inst isDoNotTouch]} {
      lappend resized [$inst getName] $master
    } else {
      lappend left [$inst getName]
    }
  }
  puts "routed clock drivers: [expr {[llength $resized] / 2}] made stronger, [llength $left] left as they are"
  if {![llength $resized]} break
  global_route -start_incremental
  foreach {name master} $resized {
    replace_cell [get_cells $name] [dict get $stronger $master]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_parasitics {*}$extraction_args -for_timing
}
if {[llength $left]} {
  puts "clock drivers that cannot be made stronger: $left"
}

report_hierarchy $clock_report
