# Concentrator clock trees

# Hold every tree net to the fanout limit of 8, which Liberty also sets on
# clock pins. Leaves take at most 8 sinks.
set_max_fanout 8 [current_design]

# Carry clk_fe to the east strip on one wire through the middle channel
# The decoder and configuration registers lie in the east strip, across the
# partitions from the west root. Left to the tree builder, their branch takes
# buffers displaced around the partitions and arrives 2 ns late and spread.
# A strong buffer beside the root drives one wire through the channel
# between partitions 1 and 2 to a buffer at the strip's edge, which roots the
# east branch.
set block [ord::get_db_block]
set partition_east 0
foreach index {1 2} {
  set outline [[$block findInst u_partition_$index] getBBox]
  set partition_east [expr {max($partition_east, [$outline xMax])}]
  set partition_edge($index) [expr {$index == 1 ? [$outline yMin] : [$outline yMax]}]
}
set channel_y [ord::dbu_to_microns [expr {($partition_edge(1) + $partition_edge(2)) / 2}]]
set fe_root [[[$block findInst u_clock_mux_fe.u_mux] findITerm X] getNet]
set east_pins {}
foreach iterm [$fe_root getITerms] {
  if {[$iterm isInputSignal] && [lindex [[$iterm getInst] getLocation] 0] > $partition_east} {
    lappend east_pins $iterm
  }
}
puts "clock: clk_fe east branch with [llength $east_pins] sinks at y $channel_y um"

# Use a pair of inverters, since the tree builder skips every net that
# touches a buffer and would leave both halves of clk_fe unbuilt
proc add_inverter {name input output x y} {
  set inverter [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_16] $name]
  $inverter setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $input
  [$inverter findITerm Y] connect $output
}
set east_net [odb::dbNet_create $block clk_fe_east]
foreach iterm $east_pins {
  $iterm disconnect
  $iterm connect $east_net
}
set channel_net [odb::dbNet_create $block clk_fe_channel]
add_inverter clk_fe_east $channel_net $east_net [expr {[ord::dbu_to_microns $partition_east] + 6.0}] $channel_y
set mux_location [[$block findInst u_clock_mux_fe.u_mux] getLocation]
add_inverter clk_fe_channel $fe_root $channel_net [ord::dbu_to_microns [lindex $mux_location 0]] $channel_y

# Give the east branch a clock of its own while the trees are built, since
# the tree builder stops at the inverters. It is deleted again below, and
# clk_fe then reaches the east registers through the pair.
create_clock -name clk_fe_east -period 24.996 [get_pins clk_fe_east/Y]

# Build the trees from their root muxes. The clk_core root lies
# at mid-height east and its trunk runs along the east strip to the
# partitions' east pins. clk_link feeds the serializer beside the east pins
# only. The partitions' views give their insertion (min and max clock tree
# path), which the builder takes into the balance, so the top's registers
# wait for the partitions'.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 \
  -apply_ndr none
delete_clock [get_clocks clk_fe_east]

# Drop the flow SDC's ideal latency at the partitions' clock pins, which
# would otherwise keep those pins ideal once the clocks are propagated
unset_clock_latency [get_pins {u_partition_*/clk_core u_partition_*/clk_fe}]

# Take out the delay buffers that the builder put ahead of the channel
# inverter. It balanced the inverter, as a leaf, against the partitions'
# insertion, which held back the whole east branch by 4 ns.
set iterm [[$block findInst clk_fe_channel] findITerm A]
set delay_buffers {}
while {[[[[$iterm getNet] getFirstOutput] getInst] getName] ne "u_clock_mux_fe.u_mux"} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match delaybuf* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
  set iterm [$inst findITerm A]
}
puts "clock: [llength $delay_buffers] delay buffers taken out ahead of the channel"
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}

# Mean arrival at the registers, the partitions' own through their views
proc register_arrival {clock {kinds {flop partition}}} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [clock_arrivals slow]
  set values {}
  if {"flop" in $kinds && [dict exists $arrivals $clock,flop]} {
    foreach item [dict get $arrivals $clock,flop] {
      lappend values [lindex $item 1]
    }
  }
  if {"partition" in $kinds && [dict exists $arrivals $clock,partition]} {
    foreach item [dict get $arrivals $clock,partition] {
      lappend values [expr {[lindex $item 1] + [partition_insertion slow $clock]}]
    }
  }
  if {![llength $values]} {
    utl::error FLW 32 "$clock reaches no register"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Delay a whole tree at its root mux until its registers' mean arrival at
# slow reaches a target: delay cells for the coarse steps, buffers for the
# last ones
proc delay_tree {clock mux target {kinds {flop partition}}} {
  set driver [[ord::get_db_block] findInst $mux.u_mux]
  set box [$driver getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set arrival [register_arrival $clock $kinds]
  set step 0
  while {$target - $arrival > 0.04} {
    if {[incr step] > 24} {
      utl::error FLW 33 "$clock still at $arrival ns after 24 root delays, target $target ns"
    }
    set need [expr {$target - $arrival}]
    set cell [expr {$need > 0.6 ? "sg13g2_dlygate4sd3_1" : $need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set loads {}
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_net
    set arrival [register_arrival $clock $kinds]
    puts [format "clock: %s after %s at the root, registers at %.3f ns" $clock $cell $arrival]
  }
  return $arrival
}

# Lengthen clk_link to 2.5 to 2.7 ns, so that the clk_core to clk_link paths
# see the two trees close together
set link_arrival [delay_tree clk_link u_clock_mux_link 2.6]

# Bring clk_fe within 0.3 ns of clk_core at the partitions' registers. The
# partitions' own clk_fe trees are about 0.3 ns shorter than their clk_core
# trees, so the earlier of the two top trees is delayed at its root.
set core_arrival [register_arrival clk_core partition]
set fe_arrival [register_arrival clk_fe partition]
puts [format "clock: partition registers at clk_core %.3f ns, clk_fe %.3f ns; clk_link %.3f ns" \
  $core_arrival $fe_arrival $link_arrival]
if {$core_arrival - $fe_arrival > 0.1} {
  set fe_arrival [delay_tree clk_fe u_clock_mux_fe $core_arrival partition]
} elseif {$fe_arrival - $core_arrival > 0.1} {
  set core_arrival [delay_tree clk_core u_clock_mux_core $fe_arrival partition]
}
puts [format "clock: registers at clk_core %.3f ns, clk_fe %.3f ns" \
  [register_arrival clk_core] [register_arrival clk_fe]]

# Clock the first merge stage late
# The upper and lower merges read the partitions' lists in place and run
# three compare levels ahead of their first register, which the partitions
# launch late in their own trees. The clock gate of that register stage gets
# a delay cell in front, taken from the middle stage's margin.
set front_gates {}
foreach inst [$block getInsts] {
  if {![string match u_merge.u_merge_upper.front_q* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    continue
  }
  while {1} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$driver getMaster] getName] in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
      break
    }
    set iterm [$driver findITerm A]
  }
  if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" && [$driver getName] ni $front_gates} {
    lappend front_gates [$driver getName]
  }
}
foreach gate $front_gates {
  puts "clock: [llength $front_gates] gate(s), delay cell in front of $gate"
  insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [get_pins $gate/CLK] \
    -buffer_name front_clock_delay -net_name front_clock_delay
}
puts [format "clock: registers at clk_core %.3f ns after the front stage delay" [register_arrival clk_core]]
