# Scan chain stitching by location
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Trace a clock net back through clock gates, buffers and root muxes to its
# port. The root mux is followed on its functional input.
set root_of [dict create]
proc clock_root {net} {
  if {[dict exists $::root_of $net]} {
    return [dict get $::root_of $net]
  }
  set root none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq "none"} {
    set input NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_slgcp_* - sg13g2_lgcp_* {set input [$inst findITerm CLK]}
        sg13g2_mux2_* {set input [$inst findITerm A0]}
        sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {set input [$inst findITerm A]}
      }
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  dict set ::root_of $net $root
  return $root
}

proc position {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) * 0.5 * $::to_um}] [expr {([$box yMin] + [$box yMax]) * 0.5 * $::to_um}]
}

# Order flops greedily by nearest neighbour, starting from a point
proc order_by_distance {insts x y} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[position $inst]]
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc is_first_sync_stage {inst} {
  string match *reset_sync*stage_first* [$inst getName]
}

# Sort the scan flops by clock tree
set flops [dict create clk_fe {} clk_core {} clk_link {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 20 "scan flop [$inst getName] is clocked from $root"
  }
  dict lappend flops $root $inst
}
set fe_flops [dict get $flops clk_fe]
set core_flops [dict get $flops clk_core]
set link_flops [dict get $flops clk_link]
puts "scan: [llength $fe_flops] clk_fe, [llength $core_flops] clk_core, [llength $link_flops] clk_link flops"

# Split the core flops into stripes along the long side of the core. The
# stripe that holds the link flops takes fewer core flops, so that every
# clk_core chain has the same length with the link flops counted.
set core_area [$block getCoreArea]
set axis [expr {[$core_area dx] >= [$core_area dy] ? 0 : 1}]
set core_chains [lrange $scan_chains 1 end]
set stripe_count [llength $core_chains]
set sorted {}
foreach inst $core_flops {
  lappend sorted [list $inst [lindex [position $inst] $axis]]
}
set sorted [lsort -real -index 1 $sorted]
set total [expr {[llength $core_flops] + [llength $link_flops]}]

set link_stripe -1
if {[llength $link_flops] > 0} {
  set sum 0.0
  foreach inst $link_flops {
    set sum [expr {$sum + [lindex [position $inst] $axis]}]
  }
  set link_middle [expr {$sum / [llength $link_flops]}]
  set below 0
  foreach item $sorted {
    if {[lindex $item 1] < $link_middle} {
      incr below
    }
  }
  set link_stripe [expr {min($stripe_count - 1, $below * $stripe_count / max(1, [llength $core_flops]))}]
}

set stripes {}
set start 0
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set size [expr {($total * ($stripe + 1)) / $stripe_count - ($total * $stripe) / $stripe_count}]
  if {$stripe == $link_stripe} {
    set size [expr {$size - [llength $link_flops]}]
  }
  set end [expr {$stripe == $stripe_count - 1 ? [llength $sorted] : $start + $size}]
  lappend stripes [lmap item [lrange $sorted $start [expr {$end - 1}]] {lindex $item 0}]
  set start $end
}

# Order each chain from its scan_in pin
set chain_orders [dict create]
set chain_clocks [dict create]
for {set index 0} {$index < [llength $scan_chains]} {incr index} {
  set chain [lindex $scan_chains $index]
  set group [expr {$index == 0 ? $fe_flops : [lindex $stripes $index-1]}]
  set pin [$block findBTerm "scan_in\[$chain\]"]
  if {$pin eq "NULL" || [llength [$pin getBPins]] == 0} {
    utl::error FLW 21 "scan_in\[$chain\] has no placed pin"
  }
  set box [[lindex [$pin getBPins] 0] getBBox]
  set order [order_by_distance $group [expr {([$box xMin] + [$box xMax]) * 0.5 * $to_um}] \
    [expr {([$box yMin] + [$box yMax]) * 0.5 * $to_um}]]
  dict set chain_clocks $chain [expr {$index == 0 ? "clk_fe" : "clk_core"}]

  # Insert the link flops after the core flop nearest to them, never at either
  # end of the chain, and leave them through the lockup latch
  if {$index - 1 == $link_stripe && [llength $link_flops] > 0} {
    set link_start [lindex [order_by_distance $link_flops {*}[position [lindex $order 0]]] 0]
    lassign [position $link_start] link_x link_y
    set entry 0
    set best_distance Inf
    for {set place 0} {$place < [llength $order] - 1} {incr place} {
      lassign [position [lindex $order $place]] x y
      set distance [expr {abs($x - $link_x) + abs($y - $link_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set entry $place
      }
    }
    set link_order [order_by_distance $link_flops {*}[position [lindex $order $entry]]]
    set rest [order_by_distance [lrange $order [expr {$entry + 1}] end] {*}[position [lindex $link_order end]]]
    set order [concat [lrange $order 0 $entry] $link_order [list LOCKUP] $rest]
    dict set chain_clocks $chain "clk_core, clk_link inside"
  }

  # A chain that ends on a synchronizer's first stage carries the asynchronous
  # reset pin to scan_out, so move such a flop one place up
  if {[llength $order] > 1 && [lindex $order end] ne "LOCKUP" && [is_first_sync_stage [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  dict set chain_orders $chain $order
}

# Stitch the chains. The scan data pins were freed before placement.
set lockup_name u_scan_lockup
foreach chain $scan_chains {
  set order [dict get $chain_orders $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set last_link NULL
  foreach inst $order {
    if {$inst eq "LOCKUP"} {
      # Clock the latch from the net of the last link flop, so that it opens
      # half a shift period after that flop launches
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $lockup_name]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${lockup_name}_tie]
      set tie_net [odb::dbNet_create $block ${lockup_name}_reset]
      set output [odb::dbNet_create $block ${lockup_name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$last_link findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $output
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$last_link getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous $output
      continue
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm Q] connect $previous
    }
    if {[lsearch -exact $link_flops $inst] >= 0} {
      set last_link $inst
    }
  }

  # Feed scan_out from the last flop. Walk back through the port buffers to
  # the tie that held the port low and take its place.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set fed 0
  while {!$fed} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 22 "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      $port disconnect
      $port connect $previous
      set fed 1
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [$inst findITerm A]
      set input_net [$input getNet]
      set input_driver NULL
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set input_driver [[[$iterm getInst] getMaster] getName]
        }
      }
      if {[string match sg13g2_tie* $input_driver]} {
        $input disconnect
        $input connect $previous
        set fed 1
      } else {
        set net $input_net
      }
    } else {
      utl::error FLW 23 "scan_out\[$chain\] is driven by $master, not a tie"
    }
  }
}

# Remove the ties that no longer drive anything
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan: removed $removed unused tie cells"

# Report the chains
set report [open $out/scan_chains.rpt w]
puts $report "Scan chains of $design, stitched by location after global placement\n"
puts $report [format "%-6s %-26s %6s %8s" chain clock flops latches]
foreach chain $scan_chains {
  set order [dict get $chain_orders $chain]
  set latches [llength [lsearch -all -exact $order LOCKUP]]
  puts $report [format "%-6d %-26s %6d %8d" $chain [dict get $chain_clocks $chain] \
    [expr {[llength $order] - $latches}] $latches]
}
foreach chain $scan_chains {
  puts $report "\nchain $chain from scan_in\[$chain\]"
  foreach inst [dict get $chain_orders $chain] {
    if {$inst eq "LOCKUP"} {
      puts $report "  $lockup_name (sg13g2_dllrq_1, lockup latch on clk_link)"
    } else {
      puts $report [format "  %s (%.1f %.1f)" [$inst getName] {*}[position $inst]]
    }
  }
  puts $report "to scan_out\[$chain\]"
}
close $report
foreach chain $scan_chains {
  set order [dict get $chain_orders $chain]
  puts "scan: chain $chain, [llength [lsearch -all -not -exact $order LOCKUP]] flops, [dict get $chain_clocks $chain]"
}
puts "scan: wrote $out/scan_chains.rpt"
