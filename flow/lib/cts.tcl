# Clock tree stage
source flow/lib/load.tcl
source flow/lib/clocks.tcl

# Clock tree report at one corner, by clock and kind of sink
proc clock_tree_report {corner} {
  array set arrivals [clock_arrivals $corner]
  if {[array size arrivals] == 0} {
    utl::error FLW 30 "no propagated clock arrival at $corner"
  }

  puts "clock tree at $corner, arrival at the clock pins (ns)"
  puts [format "%-10s %-6s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
  set clocks [lsort -unique [lmap key [array names arrivals] {lindex [split $key ,] 0}]]
  foreach clock $clocks {
    set all {}
    foreach kind {flop sram partition all} {
      if {$kind eq "all"} {
        set items $all
      } elseif {[info exists arrivals($clock,$kind)]} {
        set items $arrivals($clock,$kind)
        set all [concat $all $items]
      } else {
        continue
      }
      set values [lmap item $items {lindex $item 1}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%-10s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    foreach kind {sram partition} {
      if {[info exists arrivals($clock,$kind)]} {
        foreach item [lsort -index 0 $arrivals($clock,$kind)] {
          puts [format "%-10s   %-40s %8.3f" $clock {*}$item]
        }
      }
    }
  }
}

# Worst and total slack by corner, one path an endpoint
proc corner_timing_report {corners} {
  puts [format "%-6s %-6s %10s %10s %10s" corner check "wns (ns)" "tns (ns)" failing]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst Inf
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      puts [format "%-6s %-6s %10.3f %10.3f %10d" $corner $check $worst $total $failing]
    }
  }
}

# Hold buffers that repair added, against the standard-cell area
proc hold_buffer_report {earlier} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_counted_cell $master]} {
      continue
    }
    set area [area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $earlier [$inst getName]] && [string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

# Read the placed level at both repair corners
set corners {slow fast}
read_libs $corners
read_db $out/3_place.odb
mirror_cells
read_constraints $sdc_file
set_parasitics
set_dont_use $dont_use_cells

# Buffer the scan inputs that reach a flop directly. The chains are stitched
# after buffer_ports has run, so a chain that was given a bare scan_in net
# leaves that port without a buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [port_names scan_in*] {
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 5000)}]
  regsub -all {[\[\]]} $port _ name
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_1 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name input_${name}
  puts "cts: buffered $port"
}

# Count the cells that exist before the tree and repair
set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}

# Build the trees
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Legalize the tree buffers and mend long clock wires
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Report the bare trees
estimate_parasitics -placement
utl::teeFileBegin $out/4_cts.tree.rpt
foreach corner $corners {
  clock_tree_report $corner
}
utl::teeFileEnd

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# Repair setup and hold at both corners. Sign-off times hold with extracted
# wires at minimum RC and at the typical corner too, and a margin of 30 ps
# left SRAM data pins and port outputs up to 70 ps short there, so the margin
# is 100 ps.
set hold_margin 0.1
# Clone no gates. In run T6 repair cloned the top's clk_fe east inverter,
# and the clone fed two clock gates outside the balanced tree.
puts "cts: repairing timing at [join $corners { and }]"
repair_timing -setup -hold -hold_margin $hold_margin -max_buffer_percent 20 -skip_gate_cloning -verbose

# Legalize
detailed_placement
check_placement -verbose
check_macros

# Connect the new cells to the grid
connect_supplies

# Save
write_db $out/4_cts.odb
write_sdc -no_timestamp $out/4_cts.sdc

# Report
estimate_parasitics -placement
utl::teeFileBegin $out/4_cts.rpt
utilization_report
foreach corner $corners {
  clock_tree_report $corner
}
corner_timing_report $corners
hold_buffer_report $placed_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators
timing_report
utl::teeFileEnd
