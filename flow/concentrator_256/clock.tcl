# Derivative top clock trees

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
# touches a buffer and would leave both halves of clk_fe unbuilt. Their nets
# do not take the inverters' names, which a Verilog netlist cannot hold.
proc add_inverter {name input output x y} {
  set inverter [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_16] $name]
  $inverter setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inverter setPlacementStatus PLACED
  if {$input ne ""} {
    [$inverter findITerm A] connect $input
  }
  [$inverter findITerm Y] connect $output
}
set east_net [odb::dbNet_create $block clk_fe_east_net]
foreach iterm $east_pins {
  $iterm disconnect
  $iterm connect $east_net
}
set mux_location [[$block findInst u_clock_mux_fe.u_mux] getLocation]
set channel_west [ord::dbu_to_microns [lindex $mux_location 0]]
set channel_east [expr {[ord::dbu_to_microns $partition_east] + 6.0}]
# Two repeaters split the 1.5 mm channel wire in three
set channel_net [odb::dbNet_create $block clk_fe_channel_net]
set repeater_input $channel_net
foreach index {1 2} {
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_fe_channel_repeater_$index]
  set x [expr {$channel_west + $index * ($channel_east - $channel_west) / 3.0}]
  $repeater setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $channel_y]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $repeater_input
  set repeater_input [odb::dbNet_create $block clk_fe_channel_net_$index]
  [$repeater findITerm X] connect $repeater_input
}
add_inverter clk_fe_east $repeater_input $east_net $channel_east $channel_y
# The channel inverter's input is left open while the trees are built and
# joined to the root mux afterwards. Seen as a sink, the inverter was
# balanced against the partitions' insertion: the builder put 4 ns of delay
# buffers ahead of it, which delayed the whole east branch, and the west
# column's registers, which shared them, stayed 1.2 ns late when only the
# inverter was moved to the root mux. Taking the buffers out instead left
# those registers 3 ns early (run T5).
add_inverter clk_fe_channel "" $channel_net $channel_west $channel_y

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
#
# The top's trees keep release 1.3's buf_16 root and buffer list. A tree of
# buf_8 only took 7.8 mW against 12.5 mW at the tree stage on release 1.4's
# placement (run J1), but once routed, in release 1.4's first release
# build, the top's clk_core registers spread from 3.60 to 4.65 ns at slow
# (block skew 1.057 ns against 0.8 ns) and clk_link reached 2.59 to
# 2.71 ns (2.5 to 2.7 ns), where release 1.3's trees routed to 0.70 ns of
# skew and 2.53 to 2.59 ns. The block's power goal holds without that
# saving (run K3).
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

# Join the channel inverter to the root mux, then delay it until the east
# branch's registers arrive with the west column's, which hold the clk_fe
# port registers: those must stay within 0.75 ns of the registers' mean.
[[$block findInst clk_fe_channel] findITerm A] connect $fe_root
puts "clock: channel inverter joined to [$fe_root getName]"
# Measure on legal places: delay cells stacked on one spot read up to
# 0.5 ns early on a chain of 35
detailed_placement
proc side_arrival {clock west} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [clock_arrivals slow]
  set edge [ord::microns_to_dbu [expr {$::core_margin_x + $::west_column}]]
  set values {}
  foreach item [dict get $arrivals $clock,flop] {
    set x [lindex [[[sta::sta_to_db_pin [get_pins [lindex $item 0]]] getInst] getLocation] 0]
    if {($x < $edge) == $west} {
      lappend values [list [lindex $item 0] [lindex $item 1]]
    }
  }
  if {![llength $values]} {
    utl::error FLW 48 "no $clock register on the [expr {$west ? "west" : "east"}] side"
  }
  return $values
}
proc mean_of {items} {
  set values [lmap item $items {lindex $item 1}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The builder delayed the west column's registers with a chain of 35 delay
# buffers from the root mux, to 4.5 ns where the east branch reaches 3.6 ns,
# and the chain crowded the 25 um west column that also carries the clk_fe
# trunk to the partitions. The buffers of that chain that drive one cell
# only are taken out, and delay cells go ahead of the west column's subtree
# until its registers arrive with the east branch.
set west_items [side_arrival clk_fe 1]
set east_arrival [mean_of [side_arrival clk_fe 0]]
set west_arrival [mean_of $west_items]
puts [format "clock: clk_fe west column at %.3f ns, east at %.3f ns" $west_arrival $east_arrival]
set chain {}
set iterm [sta::sta_to_db_pin [get_pins [lindex $west_items 0 0]]]
while {1} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] eq "u_clock_mux_fe.u_mux"} {
    break
  }
  set inst [$driver getInst]
  if {[string match delaybuf* [$inst getName]] && [llength [[$driver getNet] getITerms]] == 2} {
    lappend chain [$inst getName]
  }
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    break
  }
}
if {[llength $chain]} {
  puts "clock: [llength $chain] delay buffers taken out ahead of the west column"
  remove_buffers {*}$chain
}
# The root of the west column's subtree is the cell that the root mux now
# drives on the way to those registers
set iterm [sta::sta_to_db_pin [get_pins [lindex $west_items 0 0]]]
while {1} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 52 "the west column's clk_fe registers do not reach the root mux"
  }
  if {[[$driver getInst] getName] eq "u_clock_mux_fe.u_mux"} {
    break
  }
  set iterm [[$driver getInst] findITerm A]
  if {$iterm eq "NULL"} {
    utl::error FLW 53 "the west column's clk_fe registers reach [[$driver getInst] getName], not the root mux"
  }
}
set west_root [[$iterm getInst] getName]
set west_box [[$iterm getInst] getBBox]
set west_location [list [ord::dbu_to_microns [$west_box xMin]] [ord::dbu_to_microns [$west_box yMin]]]
puts "clock: the west column's subtree starts at $west_root"
detailed_placement
for {set step 1} {1} {incr step} {
  set west_arrival [mean_of [side_arrival clk_fe 1]]
  set need [expr {$east_arrival - 0.1 - $west_arrival}]
  puts [format "clock: clk_fe west column at %.3f ns, east at %.3f ns" $west_arrival $east_arrival]
  if {$need <= 0.04} {
    break
  }
  if {$step > 12} {
    utl::error FLW 51 [format "west clk_fe registers still %.3f ns early after 12 delay cells" $need]
  }
  set cell [expr {$need > 0.6 ? "sg13g2_dlygate4sd3_1" : $need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -load_pins [get_pins $west_root/A] -buffer_cell $cell -location $west_location \
    -buffer_name clk_fe_west_delay -net_name clk_fe_west_delay_net
  detailed_placement
}

# Drive the partitions' clk_fe pins over a trunk of repeaters in the west
# column. The builder's branch to them lay in the same 25 um column, and
# once legal it brought the pins 3.7 to 4.1 ns after the root, where the
# clk_core pins arrive at 2.5 ns, which would have put the partitions'
# clk_fe registers 1.2 ns after their clk_core registers and at the 5.1 ns
# limit of insertion. A stem buffer beside the root mux feeds one chain of
# repeaters, at most 350 um apart, to each pin. The builder's branch, left
# without a load, is taken out.
set column_x [expr {$core_margin_x + 2 * 0.48}]
set mux_y [ord::dbu_to_microns [lindex [[$block findInst u_clock_mux_fe.u_mux] getLocation] 1]]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
proc add_repeater {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output
  return $output
}
set trunk_net [add_repeater clk_fe_trunk_stem $fe_root $column_x $mux_y]
for {set index 0} {$index < 4} {incr index} {
  set iterm [[$block findInst u_partition_$index] findITerm clk_fe]
  set box [$iterm getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set steps [expr {max(1, int(ceil(abs($pin_y - $mux_y) / 350.0)))}]
  set input $trunk_net
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$mux_y + ($pin_y - $mux_y) * $step / $steps}]
    set input [add_repeater clk_fe_trunk_${index}_$step $input $column_x $y]
  }
  $iterm disconnect
  $iterm connect $input
  puts "clock: u_partition_$index/clk_fe driven over $steps repeaters"
}
set removed 0
while {1} {
  set dangling {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      lappend dangling $inst
    }
  }
  if {![llength $dangling]} {
    break
  }
  foreach inst $dangling {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "clock: $removed buffers of the builder's branch to the clk_fe pins taken out"
detailed_placement

# Delay the east branch at the channel inverter if it arrives early
set channel_location [[$block findInst clk_fe_channel] getLocation]
set channel_location [list [ord::dbu_to_microns [lindex $channel_location 0]] [ord::dbu_to_microns [lindex $channel_location 1]]]
for {set step 1} {1} {incr step} {
  set east_arrival [mean_of [side_arrival clk_fe 0]]
  set need [expr {$west_arrival - 0.15 - $east_arrival}]
  puts [format "clock: clk_fe west column at %.3f ns, east at %.3f ns" $west_arrival $east_arrival]
  if {$need <= 0.04} {
    break
  }
  if {$step > 12} {
    utl::error FLW 49 [format "east clk_fe registers still %.3f ns early after 12 delay cells" $need]
  }
  set cell [expr {$need > 0.6 ? "sg13g2_dlygate4sd3_1" : $need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -load_pins [get_pins clk_fe_channel/A] -buffer_cell $cell -location $channel_location \
    -buffer_name clk_fe_channel_delay -net_name clk_fe_channel_delay_net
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
# see the two trees close together. The target is 2.52 ns on placement
# wires: in run T6 a target of 2.6 ns read 2.65 to 2.75 ns once extracted.
set link_arrival [delay_tree clk_link u_clock_mux_link 2.52]

# Balance the partitions' clock pins one by one
# The four partitions are one hardened block, so each one's registers are
# clocked by its pin's arrival plus one and the same insertion. The tree
# builder balanced the pins only through the views' mean and left them
# 0.7 ns apart (run T5, layout report), which broke the 0.8 ns skew of
# clk_core across the block. Each clk_core pin is brought to the latest
# clk_core pin, or later where that puts the partitions' registers ahead of
# the top's own clk_core registers: the merge registers the lists at its
# inputs, so no path from a partition wants it early, and the pins are
# brought to where the partitions' mean register arrival meets the top's.
# Routing moves the pins apart again (run C2: 0.42 ns between the pins once
# extracted, against 0.02 on placement wires), and the ECO brings the early
# ones up on the extraction. The partition was closed with clk_fe and
# clk_core at its pins together, and its clk_fe registers then lead its
# clk_core registers by 0.3 ns, but in run T6 flat timing read 0.56 ns.
# Each clk_fe pin is brought to the latest clk_fe pin, or to 0.25 ns after
# the latest clk_core pin before this balance if that is later. The partitions' clk_fe registers take the fe_word ports,
# whose budgets count from the mean arrival at the top's own clk_fe
# registers, so the pins also go no earlier than to put them 0.2 ns ahead
# of that mean: with the routed partition's views the other targets left
# them 1 ns ahead, beyond the 0.75 ns port skew of clk_fe. A later clk_fe costs nothing inside the
# partition: it has no path from clk_core to clk_fe, and its clk_fe to
# clk_core paths keep 2.75 ns of setup slack at slow on the routed
# partition's extraction. A strong buffer drives each pin that is early, and
# delay cells go ahead of it, the coarse ones first.
proc partition_pin_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [clock_arrivals slow]
  set result [dict create]
  foreach clock {clk_core clk_fe} {
    if {![dict exists $arrivals $clock,partition]} {
      utl::error FLW 36 "$clock reaches no partition pin"
    }
    foreach item [dict get $arrivals $clock,partition] {
      dict set result [lindex $item 0] [lindex $item 1]
    }
  }
  if {[dict size $result] != 8} {
    utl::error FLW 37 "[dict size $result] partition clock pins have an arrival, not 8"
  }
  return $result
}
proc balance_partition_pins {} {
  set block [ord::get_db_block]
  set arrivals [partition_pin_arrivals]
  set latest [dict create clk_core 0.0 clk_fe 0.0]
  dict for {pin arrival} $arrivals {
    set clock [lindex [split $pin /] 1]
    dict set latest $clock [expr {max([dict get $latest $clock], $arrival)}]
  }
  set fe_floor [expr {[register_arrival clk_fe flop] - [partition_insertion slow clk_fe] - 0.2}]
  set core_mean [expr {[register_arrival clk_core flop] - [partition_insertion slow clk_core]}]
  set targets [dict create clk_core [expr {max([dict get $latest clk_core], $core_mean)}] \
    clk_fe [expr {max([dict get $latest clk_fe], [dict get $latest clk_core] + 0.25, $fe_floor)}]]
  dict for {pin arrival} $arrivals {
    puts [format "clock: %s at %.3f ns, target %.3f ns" $pin $arrival [dict get $targets [lindex [split $pin /] 1]]]
  }
  set drivers [dict create]
  for {set round 1} {$round <= 12} {incr round} {
    set done 1
    dict for {pin arrival} $arrivals {
      set need [expr {[dict get $targets [lindex [split $pin /] 1]] - $arrival}]
      if {$need <= 0.04} {
        continue
      }
      set done 0
      lassign [split $pin /] inst_name term_name
      set iterm [[$block findInst $inst_name] findITerm $term_name]
      set box [$iterm getBBox]
      set partition_box [[$block findInst $inst_name] getBBox]
      set east [expr {[$box xMin] + [$box xMax] > [$partition_box xMin] + [$partition_box xMax]}]
      set x [ord::dbu_to_microns [expr {$east ? [$box xMax] + 8000 : [$box xMin] - 8000}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      regsub -all {[^A-Za-z0-9]} $pin _ tag
      if {![dict exists $drivers $pin]} {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
          -buffer_name ${tag}_driver -net_name ${tag}_net
        dict set drivers $pin [[[[$iterm getNet] getFirstOutput] getInst] getName]
        continue
      }
      set cell [expr {$need > 0.6 ? "sg13g2_dlygate4sd3_1" : $need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      insert_buffer -load_pins [get_pins [dict get $drivers $pin]/A] -buffer_cell $cell -location [list $x $y] \
        -buffer_name ${tag}_delay -net_name ${tag}_delay_net
    }
    if {$done} {
      break
    }
    set arrivals [partition_pin_arrivals]
  }
  dict for {pin arrival} $arrivals {
    set target [dict get $targets [lindex [split $pin /] 1]]
    puts [format "clock: %s at %.3f ns after balance" $pin $arrival]
    if {$target - $arrival > 0.08 || $arrival - $target > 0.15} {
      utl::error FLW 38 [format "%s at %.3f ns, %.3f ns from the target" $pin $arrival [expr {$arrival - $target}]]
    }
  }
}
balance_partition_pins
puts [format "clock: registers at clk_core %.3f ns, clk_fe %.3f ns; partition registers at clk_core %.3f ns, clk_fe %.3f ns" \
  [register_arrival clk_core flop] [register_arrival clk_fe flop] \
  [register_arrival clk_core partition] [register_arrival clk_fe partition]]

# Clock the link registers with the others in shift
# In shift clk_scan reaches every register through the three root muxes.
# The link tree is built short on purpose (2.5 to 2.7 ns), so in run T5 the
# link registers shifted about 1.4 ns ahead of the mean of clk_scan at slow,
# which broke the port skew of clk_scan (1.2 ns) and shift's hold budget at
# link_word. Delay cells go in front of the link mux's clk_scan input alone,
# which func does not use, until clk_scan reaches the link registers as late
# as the top's clk_core registers. The arrivals at the mux inputs are read
# from a probe clock on clk_scan, deleted again afterwards.
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ scan_probe } [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 44 "no arrival of clk_scan at $name"
  }
  return $arrival
}
proc scan_mux_input {mux} {
  set block [ord::get_db_block]
  set loads [[[$block findBTerm clk_scan] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 45 "clk_scan has [llength $loads] loads, not its port buffer alone"
  }
  set scan_net [[[lindex $loads 0] getInst] findITerm X]
  foreach iterm [[$scan_net getNet] getITerms] {
    if {[[$iterm getInst] getName] eq $mux && [$iterm isInputSignal]} {
      return "$mux/[[$iterm getMTerm] getName]"
    }
  }
  utl::error FLW 46 "clk_scan does not reach $mux"
}
set link_input [scan_mux_input u_clock_mux_link.u_mux]
set core_input [scan_mux_input u_clock_mux_core.u_mux]
set gap [expr {[register_arrival clk_core flop] - [register_arrival clk_link flop]}]
unset_case_analysis [get_ports clk_scan]
create_clock -name scan_probe -period 40.0 [get_ports clk_scan]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement
set need [expr {[pin_arrival $core_input] + $gap - [pin_arrival $link_input]}]
puts [format "clock: link registers %.3f ns ahead of the clk_core registers, %.3f ns of delay needed at %s" $gap $need $link_input]
set mux_box [[[ord::get_db_block] findInst u_clock_mux_link.u_mux] getBBox]
set location [list [ord::dbu_to_microns [$mux_box xMin]] [ord::dbu_to_microns [$mux_box yMin]]]
for {set step 1} {$need > 0.04} {incr step} {
  if {$step > 16} {
    utl::error FLW 47 [format "link mux's clk_scan input still %.3f ns early after 16 delay cells" $need]
  }
  set cell [expr {$need > 0.6 ? "sg13g2_dlygate4sd3_1" : $need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  unset_dont_touch [get_cells u_clock_mux_link.u_mux]
  insert_buffer -load_pins [get_pins $link_input] -buffer_cell $cell -location $location \
    -buffer_name scan_link_delay -net_name scan_link_delay_net
  set_dont_touch [get_cells u_clock_mux_link.u_mux]
  estimate_parasitics -placement
  set need [expr {[pin_arrival $core_input] + $gap - [pin_arrival $link_input]}]
  puts [format "clock: %s in front of %s, %.3f ns still needed" $cell $link_input $need]
}
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports clk_scan]
# The delay cells are not marked do not touch, since global connection
# would then skip their supplies. Func holds clk_scan at 0, so repair sees
# no path through them.

# Bring late list capture gates nearer the top's registers
# Each partition's list capture registers in the merge (304 a partition)
# sit behind a clock gate of their own, fed from the end of a chain of the
# builder's delay buffers. In the release build of release 1.4's RTL the
# tree stage clocked partition 1's gate 0.32 ns after the top's mean
# register arrival, and once routed that group reached 4.65 ns at slow
# against the top's mean of 3.93 ns: the block's clk_core skew read 1.057 ns
# against 0.8 ns and sign-off's port register window (0.5 ns) failed on it.
# A gate whose registers' mean lies more than 0.1 ns after the top's mean
# register arrival is moved, one buffer at a time, to the input net of the
# buffer that feeds it, which that buffer's delay ahead. A buffer left with
# no load is removed.
proc list_gate_of {register} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $register] findITerm CLK]
  while {1} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf_\d+|dlygate\S+)$} $master]} {
      utl::error FLW 62 "$register is clocked through [$driver getName] ($master), not a clock gate"
    }
    set iterm [$driver findITerm A]
  }
}
proc input_loads {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}
proc remove_unloaded {inst} {
  set block [ord::get_db_block]
  while {[regexp {^sg13g2_(buf_\d+|dlygate\S+)$} [[$inst getMaster] getName]]} {
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [input_loads $output] > 0} {
      return
    }
    set input [[$inst findITerm A] getNet]
    puts "clock: [$inst getName] drives nothing now, removed"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
  }
}
set list_gates {}
foreach partition {0 1 2 3} {
  # The database keeps the brackets of a register's name escaped
  set register "u_merge.list_entries_q\\\[[expr {$partition * 304}]\\\]\$_DFF_P_"
  if {[[ord::get_db_block] findInst $register] eq "NULL"} {
    utl::error FLW 63 "no list capture register $register"
  }
  dict set list_gates $partition [list_gate_of $register]
}
for {set round 1} {1} {incr round} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sums [dict create]
  set all {}
  foreach item [dict get [clock_arrivals slow] clk_core,flop] {
    lappend all [lindex $item 1]
    if {[regexp {u_merge\.list_entries_q\\?\[(\d+)\\?\]} [lindex $item 0] - index]} {
      dict lappend sums [expr {$index / 304}] [lindex $item 1]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set moved 0
  dict for {partition values} $sums {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set gate [dict get $list_gates $partition]
    puts [format "clock: partition %d list registers at %.3f ns behind %s, top's registers at %.3f ns" \
      $partition $mean [$gate getName] $top_mean]
    if {$mean - $top_mean <= 0.1} {
      continue
    }
    if {$round > 12} {
      utl::error FLW 64 [format "partition %d's list registers still %.3f ns late after 12 moves" $partition [expr {$mean - $top_mean}]]
    }
    set clock_pin [$gate findITerm CLK]
    set feeder [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf_\d+|dlygate\S+)$} [[$feeder getMaster] getName]]} {
      puts "clock: [$gate getName] is fed by [$feeder getName], no buffer to pass"
      continue
    }
    set upstream [[$feeder findITerm A] getNet]
    if {[input_loads $upstream] >= 8} {
      puts "clock: [$upstream getName] has no room for [$gate getName]"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upstream
    puts "clock: [$gate getName] moved ahead of [$feeder getName] onto [$upstream getName]"
    remove_unloaded $feeder
    set moved 1
  }
  if {!$moved} {
    break
  }
}

# Clock the merge's first stage with its input registers
# The tree builder balances a gated branch only coarsely. In the first trial
# of the merge's input registers, the upper and lower merges' first stage,
# behind its own clock gate, was clocked 0.37 ns before the input registers
# that launch the ranking and two compare levels into it. Delay cells go in
# front of that gate until the stage's mean arrival at slow reaches the
# input registers' mean, which lies inside the top's own spread.
proc group_arrival {pattern} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set values {}
  foreach item [dict get [clock_arrivals slow] clk_core,flop] {
    if {[string match $pattern [lindex $item 0]]} {
      lappend values [lindex $item 1]
    }
  }
  if {![llength $values]} {
    utl::error FLW 59 "no clk_core register matches $pattern"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set front_gates {}
foreach inst [$block getInsts] {
  if {![string match u_merge.u_merge_upper.front_q* [$inst getName]] &&
      ![string match u_merge.u_merge_lower.front_q* [$inst getName]]} {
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
if {![llength $front_gates]} {
  utl::error FLW 60 "the merge's first stage has no clock gate"
}
set gate_box [[$block findInst [lindex $front_gates 0]] getBBox]
set gate_location [list [ord::dbu_to_microns [$gate_box xMin]] [ord::dbu_to_microns [$gate_box yMin]]]
set input_arrival [group_arrival u_merge.list_*]
for {set step 1} {1} {incr step} {
  set front_arrival [group_arrival u_merge.u_merge_*er.front_q*]
  set need [expr {$input_arrival - $front_arrival}]
  puts [format "clock: merge input registers at %.3f ns, first stage at %.3f ns behind %s" \
    $input_arrival $front_arrival $front_gates]
  if {$need <= 0.04} {
    break
  }
  if {$step > 8} {
    utl::error FLW 61 [format "the merge's first stage still %.3f ns early after 8 delay cells" $need]
  }
  set cell [expr {$need > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -buffer_cell $cell -load_pins [lmap gate $front_gates {get_pins $gate/CLK}] \
    -location $gate_location -buffer_name front_clock_delay -net_name front_clock_delay_net
}

# Drive the slow clock pins harder
# In run T6 clock gates that drive their registers themselves, and a few
# tree buffers with sinks far apart, left clock pins at up to 0.42 ns of slew
# at slow. The ECO then put a buffer in front of each, which made those
# registers the latest of the block. Here a clock gate with a pin over
# 0.12 ns on placement wires gets a strong buffer behind it, a smaller tree
# buffer or inverter the largest size, and a largest one a second buffer
# that takes over its slow pins.
proc center_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.12} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend slow_pins [[$driver getInst] getName] [list $iterm $pin]
  }
}
puts "clock: [dict size $slow_pins] clock drivers with a register pin over 0.12 ns of slew"
dict for {name items} $slow_pins {
  set iterms [lmap item $items {lindex $item 0}]
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set net [[lindex $iterms 0] getNet]
  if {[string match *gcp* $master]} {
    set sinks [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    puts "clock: sg13g2_buf_16 behind $name ($master), [llength $sinks] sinks"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location [center_of $sinks] \
      -buffer_name gated_clock_buffer -net_name gated_clock_net
  } elseif {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master - kind]} {
    puts "clock: $name resized from $master to sg13g2_${kind}_16"
    replace_cell [get_cells $name] sg13g2_${kind}_16
  } elseif {[regexp {^sg13g2_(buf|inv)_16$} $master]} {
    puts "clock: sg13g2_buf_16 beside $name for [llength $iterms] of its sinks"
    insert_buffer -load_pins [lmap item $items {lindex $item 1}] -buffer_cell sg13g2_buf_16 -location [center_of $iterms] \
      -buffer_name split_clock_buffer -net_name split_clock_net
  } else {
    puts "clock: $name ($master) left as it is"
  }
}
estimate_parasitics -placement
set still 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.12} {
    incr still
  }
}
puts "clock: $still register clock pins over 0.12 ns of slew after the change"

# Free the short nets from the partitions' output pins again, so that the
# routing stage can put its antenna diodes on them. The buffers stay marked,
# and their input nets, a few microns long, need no repair. The buffers
# behind the partitions' scan_out pins are freed too: shift's hold budget at
# the top's scan_out ports needs delay on those chain links, and hold repair
# stopped with RSZ-3009 on a partition pin whose only load was a marked
# buffer.
set freed 0
set freed_scan 0
foreach inst [$block getInsts] {
  if {[string match partition_output* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
    set input [[$inst findITerm A] getNet]
    $input setDoNotTouch 0
    incr freed
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match scan_out* [[$iterm getMTerm] getName]]} {
        $inst setDoNotTouch 0
        incr freed_scan
      }
    }
  }
}
puts "clock: $freed partition output nets free for the antenna diodes, $freed_scan scan_out buffers free for repair"
