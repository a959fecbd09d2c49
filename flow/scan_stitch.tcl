# ------------------------------------------------------------------
# scan_stitch.tcl   scan chains stitched by placed location
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/5_spares.odb

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port at the root of a clock pin, through buffers, inverters and
# clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq ""} break
    set inst [$source getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# ------------------------------------------------------------------
# Scan units
# ------------------------------------------------------------------

# A synchronizer's first stage is always followed by its second stage,
# so that no chain ends on a first stage and the first stage feeds
# nothing but the next flip-flop.
set flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

set second_stages {}
set followers {}
foreach flop $flops {
  if {![string match *first_stage* [$flop getName]]} continue
  foreach sink [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "D"
        && [[[$sink getInst] getMaster] findMTerm SCD] ne "NULL"} {
      dict set followers [$flop getName] [$sink getInst]
      dict set second_stages [[$sink getInst] getName] 1
    }
  }
  if {![dict exists $followers [$flop getName]]} {
    error "synchronizer stage [$flop getName] has no second stage"
  }
}

set units {}
foreach flop $flops {
  if {[dict exists $second_stages [$flop getName]]} continue
  set members [list $flop]
  if {[dict exists $followers [$flop getName]]} {
    lappend members [dict get $followers [$flop getName]]
  }
  set domain [clock_root [$flop findITerm CLK]]
  dict lappend units $domain [list {*}[location $flop] $members]
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Each chain runs north up the west half of its column of flip-flops and
# back south down the east half, so both ends lie near the south pins. A
# chain that runs through a block's chain leaves its column at the top,
# for the two flip-flops nearest the block's scan pins.
proc column_order {column} {
  set xs [lsort -real [lmap unit $column {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach unit $column {
    if {[lindex $unit 0] < $middle} {
      lappend north $unit
    } else {
      lappend south $unit
    }
  }
  return [list [lsort -real -index 1 $north] [lsort -real -decreasing -index 1 $south]]
}

proc members {units} {
  set found {}
  foreach unit $units {
    lappend found {*}[lindex $unit 2]
  }
  return $found
}

proc nearest {units iterm} {
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best 0
  set best_distance 1e12
  set index 0
  foreach unit $units {
    set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Spare flip-flops and synchronizers' first-stage nets are dont_touch,
# which the database holds against any change of their connections, so
# that is lifted while the scan connections are made
proc connect_input {iterm net} {
  set held {}
  foreach touched [list [$iterm getInst] [$iterm getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched $held {
    $touched setDoNotTouch 1
  }
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Chain lengths of the blocks, by chain index, from their own stitching
set block_lengths {}
if {[llength $scan_blocks]} {
  set report [open $scan_block_report]
  foreach line [split [read $report] "\n"] {
    if {[llength $line] >= 3} {
      dict set block_lengths [lindex $line 0] [lindex $line 2]
    }
  }
  close $report
}
set block_chains [dict size $block_lengths]

# A domain given the count "rest" takes the scan inputs that the others leave
set scan_inputs [llength [lsearch -all [lmap bterm [[block] getBTerms] {$bterm getName}] {scan_in\[*}]]
set rest $scan_inputs
foreach {domain chain_count} $scan_domains {
  if {$chain_count ne "rest"} {
    incr rest -$chain_count
  }
}
set scan_domains [string map [list rest $rest] $scan_domains]

set chain_report [open $build/scan_chains.rpt w]
set chain_index 0
foreach {domain chain_count} $scan_domains {
  if {![dict exists $units $domain]} {
    error "no scan flip-flops on clock $domain"
  }
  set domain_units [lsort -real -index 0 [dict get $units $domain]]
  set flop_count [llength [members $domain_units]]

  # Chains of the first domain run through the blocks' chains in turn
  set outside {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set thread [expr {$chain_index == 0 ? $chain : -1}]
    if {$thread >= 0 && $thread < [llength $scan_blocks] * $block_chains} {
      lappend outside [dict get $block_lengths [expr {$thread % $block_chains}]]
    } else {
      lappend outside 0
    }
  }

  # Top flip-flops for each chain, so that the longest chain is shortest;
  # a chain through a block keeps at least two of its own
  set low 0.0
  set high [expr {double($flop_count + [tcl::mathop::+ 0 {*}$outside])}]
  for {set step 0} {$step < 60} {incr step} {
    set level [expr {($low + $high) / 2}]
    set sum 0
    foreach length $outside {
      incr sum [expr {max($length ? 2 : 1, int(floor($level - $length)))}]
    }
    if {$sum > $flop_count} {
      set high $level
    } else {
      set low $level
    }
  }
  set shares [lmap length $outside {expr {max($length ? 2 : 1, int(floor($low - $length)))}}]
  set spare [expr {$flop_count - [tcl::mathop::+ 0 {*}$shares]}]
  for {set chain 0} {$spare > 0} {set chain [expr {($chain + 1) % $chain_count}]} {
    lset shares $chain [expr {[lindex $shares $chain] + 1}]
    incr spare -1
  }

  # Each block chain starts and ends on the top flip-flops nearest to the
  # block's scan pins, which are taken out before the columns are cut
  set block_ends {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![lindex $outside $chain]} continue
    set thread [expr {$chain_index + $chain}]
    set target [[block] findInst [lindex $scan_blocks [expr {$thread / $block_chains}]]]
    set target_in  [$target findITerm "scan_in\[[expr {$thread % $block_chains}]\]"]
    set target_out [$target findITerm "scan_out\[[expr {$thread % $block_chains}]\]"]
    set first [nearest $domain_units $target_in]
    set start [lindex $domain_units $first]
    set domain_units [lreplace $domain_units $first $first]
    set last [nearest $domain_units $target_out]
    set end [lindex $domain_units $last]
    set domain_units [lreplace $domain_units $last $last]
    dict set block_ends $chain [list $target $target_in $target_out $start $end]
    lset shares $chain [expr {[lindex $shares $chain] - [llength [members [list $start $end]]]}]
  }

  # Columns of those sizes, west to east
  set columns {}
  set column {}
  set chain 0
  foreach unit $domain_units {
    lappend column $unit
    if {[llength [members $column]] >= [lindex $shares $chain] && $chain < $chain_count - 1} {
      lappend columns $column
      set column {}
      incr chain
    }
  }
  lappend columns $column

  set chain 0
  foreach column $columns {
    set scan_in  [[[block] findBTerm "scan_in\[$chain_index\]"] getNet]
    set scan_out [[block] findBTerm "scan_out\[$chain_index\]"]
    set block_length [lindex $outside $chain]

    if {$block_length} {
      lassign [dict get $block_ends $chain] target target_in target_out start end
      lassign [column_order $column] north south
      set before [concat [members $north] [members [list $start]]]
      set after  [concat [members [list $end]] [members $south]]
    } else {
      lassign [column_order $column] north south
      set before [concat [members $north] [members $south]]
      set after {}
    }

    # A spare flip-flop is dont_touch, so the scan input's port buffer
    # would not be put in front of it: the chain starts at its first
    # function unit instead
    set names [lmap flop $before {$flop getName}]
    set first [lsearch -not -glob $names spare_*]
    if {$first > 0} {
      set last [expr {[string match *first_stage* [lindex $names $first]] ? $first + 1 : $first}]
      set before [concat [lrange $before $first $last] [lreplace $before $first $last]]
    }

    set length [expr {[llength $before] + $block_length + [llength $after]}]
    if {$length > $scan_chain_limit} {
      error "chain $chain_index holds $length flip-flops, over $scan_chain_limit"
    }

    set previous $scan_in
    foreach flop $before {
      connect_input [$flop findITerm SCD] $previous
      set previous [output_net [$flop findITerm Q]]
    }
    if {$block_length} {
      connect_input $target_in $previous
      set previous [output_net $target_out]
      foreach flop $after {
        connect_input [$flop findITerm SCD] $previous
        set previous [output_net [$flop findITerm Q]]
      }
    }

    # The scan output keeps the buffer that drove its constant, or gets one
    set output_net [$scan_out getNet]
    set output_driver [driver $output_net]
    if {$output_driver ne "" && [[$output_driver getInst] findITerm A] ne "NULL"} {
      connect_input [[$output_driver getInst] findITerm A] $previous
    } else {
      if {$output_driver ne ""} {
        $output_driver disconnect
      }
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_out_buffer] \
        "scan_out_buffer_$chain_index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $output_net
      lassign [$scan_out getFirstPinLocation] found x y
      $buffer setLocation $x [[[block] getCoreArea] yMin]
      $buffer setPlacementStatus PLACED
    }

    set ends [concat $before $after]
    set through [expr {$block_length ? [$target getName] : "-"}]
    puts $chain_report [format "%3d %-10s %4d  %-12s %s .. %s" $chain_index $domain $length $through \
      [[lindex $ends 0] getName] [[lindex $ends end] getName]]
    incr chain_index
    incr chain
  }
}
close $chain_report

if {$chain_index != $scan_inputs} {
  error "$chain_index chains stitched for $scan_inputs scan inputs"
}

# ------------------------------------------------------------------
# Constants left without readers
# ------------------------------------------------------------------

# Ties kept on purpose, the spare islands' and the revision bits', are
# dont_touch and stay, read or not.
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *tie* $master] || [$inst isDoNotTouch]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

save_stage 6_stitch
write_verilog $build/6_stitch.v
