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
    lappend east_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
puts "clock: clk_fe east branch with [llength $east_pins] sinks at y $channel_y um"
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $east_pins \
  -location [list [expr {[ord::dbu_to_microns $partition_east] + 6.0}] $channel_y] \
  -buffer_name clk_fe_east -net_name clk_fe_east
set mux_location [[$block findInst u_clock_mux_fe.u_mux] getLocation]
set east_buffer [get_full_name [lindex [get_cells clk_fe_east*] 0]]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $east_buffer/A] \
  -location [list [ord::dbu_to_microns [lindex $mux_location 0]] $channel_y] \
  -buffer_name clk_fe_channel -net_name clk_fe_channel

# Build the three functional trees from their root muxes. The clk_core root
# lies at mid-height east and its trunk runs along the east strip to the
# partitions' east pins. The clk_fe root lies at mid-height west and its trunk
# runs along the west column to their west pins and the fe_command register.
# clk_link feeds the serializer beside the east pins only. The partitions'
# views give their insertion (min and max clock tree path), which the builder
# takes into the balance, so the top's registers wait for the partitions'.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 \
  -apply_ndr none

# Mean arrival at the registers, the partitions' own through their views
proc register_arrival {clock} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [clock_arrivals slow]
  set values {}
  foreach item [expr {[dict exists $arrivals $clock,flop] ? [dict get $arrivals $clock,flop] : {}}] {
    lappend values [lindex $item 1]
  }
  foreach item [expr {[dict exists $arrivals $clock,partition] ? [dict get $arrivals $clock,partition] : {}}] {
    lappend values [expr {[lindex $item 1] + [partition_insertion slow $clock]}]
  }
  if {![llength $values]} {
    utl::error FLW 32 "$clock reaches no register"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Delay a whole tree at its root mux until its registers' mean arrival at
# slow reaches a target: delay cells for the coarse steps, buffers for the
# last ones
proc delay_tree {clock mux target} {
  set driver [[ord::get_db_block] findInst $mux.u_mux]
  set box [$driver getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set arrival [register_arrival $clock]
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
    set arrival [register_arrival $clock]
    puts [format "clock: %s after %s at the root, registers at %.3f ns" $clock $cell $arrival]
  }
  return $arrival
}

# Lengthen clk_link to 2.5 to 2.7 ns, so that the clk_core to clk_link paths
# see the two trees close together
set link_arrival [delay_tree clk_link u_clock_mux_link 2.6]

# Bring clk_fe within 0.3 ns of clk_core at the partitions' registers. The
# partitions' own clk_fe trees are 0.3 ns shorter than their clk_core trees,
# so the top's clk_fe tree makes up the difference.
set core_arrival [register_arrival clk_core]
set fe_arrival [register_arrival clk_fe]
puts [format "clock: clk_core %.3f ns, clk_fe %.3f ns, clk_link %.3f ns at the registers" \
  $core_arrival $fe_arrival $link_arrival]
if {$core_arrival - $fe_arrival > 0.15} {
  set fe_arrival [delay_tree clk_fe u_clock_mux_fe [expr {$core_arrival - 0.05}]]
} elseif {$fe_arrival - $core_arrival > 0.15} {
  set core_arrival [delay_tree clk_core u_clock_mux_core [expr {$fe_arrival - 0.05}]]
}
