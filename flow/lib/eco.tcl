# ECO stage
source flow/lib/load.tcl
source flow/lib/extract.tcl
source flow/lib/clocks.tcl

# Worst slack, total negative slack and failing endpoints by corner
proc slack_summary {corners} {
  set rows {}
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
      lappend rows [list $corner $check $worst $total $failing]
    }
  }
  # Count fanout misses from the report, since max_fanout_violation_count
  # crashes in this release
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set fanout [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
  lappend rows [list all slew - - [sta::max_slew_violation_count]]
  lappend rows [list all capacitance - - [sta::max_capacitance_violation_count]]
  lappend rows [list all fanout - - $fanout]
  return $rows
}

# Delay cells go in front of a pin, or of the buffer that drives a port
proc delay_load_pin {name} {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return [get_pins $name]
  }
  set driver [[[[ord::get_db_block] findBTerm $name] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 42 "$name has no driver"
  }
  set inputs [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    utl::error FLW 43 "$name is not driven by a buffer"
  }
  return $inputs
}

proc print_slack {rows} {
  puts [format "%-6s %-12s %10s %10s %8s" corner check "wns (ns)" "tns (ns)" failing]
  foreach row $rows {
    lassign $row corner check worst total failing
    if {$worst eq "-"} {
      puts [format "%-6s %-12s %10s %10s %8d" $corner $check - - $failing]
    } else {
      puts [format "%-6s %-12s %10.3f %10.3f %8d" $corner $check $worst $total $failing]
    }
  }
}

# Masters, places and connections, to tell afterwards what the ECO changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $states
}

proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Sort the cells into added, removed, resized and moved
proc cell_changes {start end} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $end {
    if {![dict exists $start $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $start $name] master location
    if {[lindex $state 0] ne $master} {
      dict lappend changes resized $name
    } elseif {[lindex $state 1] ne $location} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $start] {
    if {![dict exists $end $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Read the routed level at both repair corners. A second pass starts from
# the first one's layout and extraction, diodes included.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_1_eco"}]
set corners {slow fast}
read_libs $corners
read_db $out/$eco_source.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source flow/$level/eco.tcl

# Give a SPEF the names of the nets that the level renamed. Its name map
# holds the old names, which a net shared with an instance, so the reader
# took the net's nodes for that instance's pins and left the net unread.
# Signal nets of two or more pins that have no wire
proc wireless_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Join a net to the incremental global routing. In runs T7 and T8 the
# incremental router passed over output_pin_net17664, a net without a wire
# and without guides, though its pins were disconnected and connected again
# and its buffer moved ("rerouting 0 nets"); a full global route, or the
# same pins on a net created in the incremental session, routed it. A net
# with no port is therefore made again under its own name, with its type,
# rule and dont_touch; a port's net, which destroying would take the port
# with it, has its last pin connected again.
proc join_incremental_routing {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return
  }

  # Free dont_touch cells and the net while their pins are moved
  set kept {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && $inst ni $kept} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0

  if {[llength [$net getBTerms]] > 0} {
    set iterm [lindex $iterms end]
    $iterm disconnect
    $iterm connect $net
  } else {
    set sig_type [$net getSigType]
    set rule [$net getNonDefaultRule]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $sig_type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  $net setDoNotTouch $dont_touch
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

proc renamed_spef {spef renamed copy} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {- id} [regexp -all -inline -line {^\*D_NET \*(\d+) } $text] {
    dict set nets $id 1
  }
  set start [string first "*NAME_MAP" $text]
  set end [string first "\n*PORTS" $text $start]
  if {$end < 0} {
    set end [string first "\n*D_NET" $text $start]
  }
  if {$start < 0 || $end < 0} {
    utl::error FLW 45 "$spef has no name map"
  }
  set lines {}
  set count 0
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\*(\d+) (\S+)$} $line - id name] && [dict exists $nets $id] && [dict exists $renamed $name]} {
      set line "*$id [dict get $renamed $name]"
      incr count
    }
    lappend lines $line
  }
  set handle [open $copy w]
  puts -nonewline $handle [string replace $text $start $end [join $lines \n]]
  close $handle
  return $count
}

# Annotate each corner with sign-off's own SPEF for it when ECO_SPEF names
# its parasitics folder, else with the route stage's SPEF of the corner
set parasitics {}
foreach corner $corners {
  if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    set files [glob -nocomplain $::env(ECO_SPEF)/${corner}_*.spef]
    if {[llength $files] != 1} {
      utl::error FLW 40 "$::env(ECO_SPEF): [llength $files] SPEF files for the $corner corner"
    }
    set spef [lindex $files 0]
  } else {
    set spef $out/${eco_source}_$corner.spef
  }
  if {[info exists eco_renamed_nets] && [dict size $eco_renamed_nets]} {
    set copy $out/${eco_stage}_input_$corner.spef
    set count [renamed_spef $spef $eco_renamed_nets $copy]
    puts "eco: $count renamed nets given their new names in a copy of $spef"
    set spef $copy
  }
  puts "eco: $corner corner reads $spef"
  read_spef -corner $corner $spef
  lappend parasitics $corner $spef
}

# Report the routed level
puts "eco: timing before repair"
set before [slack_summary $corners]
print_slack $before

# Note the drivers of nets over a slew or capacitance limit on the
# extraction, before repair changes any net
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set limit_report [utl::teeStringEnd]
set overloaded {}
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $limit_report] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getName] ni $overloaded} {
    lappend overloaded [[$driver getInst] getName]
  }
}
puts "eco: [llength $overloaded] drivers of nets over a slew or capacitance limit: $overloaded"

# Add the drivers of nets over the fanout limit, diodes counted, where the
# level asks for it. Antenna repair puts its diode on a net whatever its
# load count, and a tree net of 8 loads then has 9. The timer's own check
# is read, which leaves out the constant nets of the spare groups.
set fanout_drivers {}
if {[info exists eco_split_fanout] && $eco_split_fanout && $eco_source ne "5_route"} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set fanout_report [sta::redirect_string_end]
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+\d+\s+\d+\s+\S*\s*\(VIOLATED\)} $fanout_report] {
    set inst [[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]] getInst]
    puts "eco: [$inst getName] drives a net over the fanout limit"
    if {[$inst getName] ni $overloaded} {
      lappend overloaded [$inst getName]
    }
    lappend fanout_drivers [$inst getName]
  }
  puts "eco: [llength $fanout_drivers] drivers of nets over the fanout limit added"
}

# Add the drivers of nets within the level's margin of a capacitance limit,
# in the passes that split nets. The ECO's extraction and sign-off's differ
# a little: in run K3 a pin that the third pass read under its limit read
# 300.1 fF against 300 fF in sign-off. The report lists the pins nearest
# their limit first, with their limit, load and slack in picofarads.
if {[info exists eco_near_cap_percent] && $eco_source ne "5_route"} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 2000
  set near_report [sta::redirect_string_end]
  set rows [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $near_report]
  if {![llength $rows]} {
    utl::error FLW 65 "cannot read the capacitance checks from report_check_types"
  }
  set near 0
  foreach {- name limit load slack -} $rows {
    if {$slack >= $limit * $eco_near_cap_percent / 100.0} {
      continue
    }
    set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getName] ni $overloaded} {
      lappend overloaded [[$driver getInst] getName]
      puts [format "eco: %s at %.1f fF, within %s%% of its %.1f fF limit" $name [expr {$load * 1000}] $eco_near_cap_percent [expr {$limit * 1000}]]
      incr near
    }
  }
  puts "eco: $near drivers of nets within $eco_near_cap_percent% of a capacitance limit added"
}

# Find the nets that have no wire, or that the extraction reads in pieces.
# In run T7 one new net of the second pass was left without a wire. The
# router can also write a branch that starts at a point which a later path
# of the net reaches, and the wire then holds no junction there: LVS finds
# the net whole, while extraction drops the branch. Such nets are routed
# again below.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  utl::error FLW 44 "cannot read report_parasitic_annotation"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
set split_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    if {$pins > 1} {
      lappend split_nets [$net getName]
    }
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $unannotated [string map {\\ {}} [$iterm getName]]]} {
      lappend split_nets [$net getName]
      break
    }
  }
}
puts "eco: [llength $split_nets] nets unrouted or read in pieces by the extraction: $split_nets"

# Open the routing for changes
remove_fillers
set start_cells [cell_states]
set start_nets [net_connections]

# A level with hardened blocks runs its lists north and south through the
# east strip, which overflowed its vertical layers with the larger reserve
set metal2_reserve [expr {[llength $macro_lefs] ? 0.5 : 0.65}]
set_global_routing_layer_adjustment Metal2 $metal2_reserve
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -start_incremental

# Join each net without a wire or read in pieces to the incremental
# routing. A net that is only stripped of its wire is not marked for global
# routing, and in run T8 the third pass left the net unrouted.
foreach name $split_nets {
  join_incremental_routing $name
}

# Balance clock pins on the route stage's extraction, where the level asks
# for it. Later passes leave them, since each pass that balanced again
# chased the last one's overshoot (run C3: the target rose from 4.013 to
# 4.146 ns over three passes).
if {$eco_source eq "5_route" && [llength [info procs eco_correct_clock_offset]]} {
  eco_correct_clock_offset
}
if {$eco_source eq "5_route" && [llength [info procs eco_balance_partitions]]} {
  eco_balance_partitions
}
if {$eco_source eq "5_route" && [llength [info procs eco_balance_groups]]} {
  eco_balance_groups
}

# Check the offset between the level's clocks at its partitions' registers
# in every pass, where the level asks for it
if {[llength [info procs eco_hold_clock_offset]]} {
  eco_hold_clock_offset
}

# Drive each far output port from a buffer beside its pin in a second pass,
# where the level asks for it, and keep repair off the short net to the pin
if {[info exists eco_output_pin_buffer] && $eco_source ne "5_route"} {
  set core [[ord::get_db_block] getCoreArea]
  set pin_master [[ord::get_db] findMaster $eco_output_pin_buffer]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set pin_box [$bterm getBBox]
    set driver_box [[$driver getInst] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    if {$distance <= [ord::microns_to_dbu 20]} {
      continue
    }
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$pin_master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$pin_master getHeight])}]
    puts [format "eco: %s at %s, its driver %.1f um away" $eco_output_pin_buffer [$bterm getName] [ord::dbu_to_microns $distance]]
    insert_buffer -net [$net getName] -buffer_cell $eco_output_pin_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name output_pin -net_name output_pin_net
    [$bterm getNet] setDoNotTouch 1
  }
}

# Buffer the input ports that the level names
if {[info exists eco_port_buffers] && $eco_source eq "5_route"} {
  foreach name $eco_port_buffers {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    puts "eco: $eco_port_buffer_cell behind $name"
    insert_buffer -buffer_cell $eco_port_buffer_cell -net [$net getName] \
      -buffer_name eco_port -net_name eco_port_net
  }
}

# Repair slew, capacitance and fanout, then setup and hold at both corners
puts "eco: repairing design rules"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
puts "eco: repairing setup and hold"
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_gate_cloning \
  -max_buffer_percent $eco_max_buffer_percent -verbose

# Delay the hold endpoints that repair left, and those that the level names.
# A delay cell goes in front of the endpoint alone, and only where the slow
# corner leaves room for it.
set hold_fixes [expr {[info exists eco_hold_fixes] && $eco_source eq "5_route" ? $eco_hold_fixes : {}}]
set endpoints {}
foreach path [find_timing_paths -scenes fast -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach name $endpoints {
  set pin [delay_load_pin $name]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $eco_delay_setup_floor} {
    puts [format "eco: hold miss at %s kept, setup slack %.3f ns" $name $setup_slack]
    continue
  }
  lappend hold_fixes [list $name $eco_delay_cell]
}
foreach fix $hold_fixes {
  set name [lindex $fix 0]
  foreach cell [lrange $fix 1 end] {
    set pin [get_full_name [delay_load_pin $name]]
    puts "eco: $cell in front of $pin for $name"
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name eco_delay -net_name eco_delay_net
  }
}

# Give each register clock pin whose slew is over the level's bound a clock
# buffer of its own beside it. The tree's estimate misses leaf nets whose
# sinks lie far apart, and sign-off holds every clock pin to 150 ps at the
# typical corner.
if {[info exists eco_clock_slew]} {
  set slow_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew} {
      lappend slow_pins [get_full_name $pin]
    }
  }
  puts "eco: [llength $slow_pins] clock pins over $eco_clock_slew ns of slew"

  # Resize the leaf driver of each such pin instead, where the level asks
  # for it, so that its registers keep their place in the tree
  if {[info exists eco_clock_slew_resize] && $eco_clock_slew_resize} {
    set resized {}
    foreach name $slow_pins {
      set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        utl::error FLW 90 "$name has no driver"
      }
      set inst [$driver getInst]
      if {[$inst getName] in $resized} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(2|4|8)$} $master - size]} {
        utl::error FLW 91 "$name is driven by [$inst getName] ($master), no buffer to resize"
      }
      set larger sg13g2_buf_[dict get {2 8 4 8 8 16} $size]
      puts "eco: [$inst getName] resized from $master to $larger for $name"
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $larger
      lappend resized [$inst getName]
    }
    set slow_pins {}
  }
  foreach name $slow_pins {
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    puts [format "eco: %s in front of %s, slew %.3f ns" $eco_clock_buffer $name [get_property [get_pins $name] slew_max]]
    insert_buffer -buffer_cell $eco_clock_buffer -load_pins [list [get_pins $name]] \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name eco_clock -net_name eco_clock_net
  }
}

# Repair slew, capacitance and fanout once more where the level asks for it,
# since the buffers of timing repair are sized on estimated wires. Set the
# parasitics source back to placement first. Where every net still had its
# wire, repair_timing switches it to the detailed routes, and repair_design
# then builds each buffer tree from the global router, which holds no route
# for a database read from disk (RSZ-0074 in the third pass of run C5). The
# extraction stays on every net that repair leaves alone.
if {[info exists eco_repair_design_again] && $eco_repair_design_again} {
  puts "eco: repairing design rules after timing repair"
  est::set_parasitics_src placement
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}

# Split each net that the extraction read over a slew or capacitance limit,
# where the level asks for it. Repair judges a net that it has changed with
# no wire, so in run T7 two such nets passed its check in both passes and
# stayed over the limit once extracted. A buffer halfway between the driver
# and the centre of the farther half of the loads takes them over, so that
# the driver and the buffer each drive about half of the wire: in run M2 a
# configuration register drove a scan input 1 mm away, and a buffer beside
# that input would have left the driver's wire as long. A buffer that
# drives the net is upsized instead: in run C3 four sg13g2_buf_1 drove 1 mm
# to a partition pin and its diode, both at the far end, where a split left
# the driver's load as it was.
#
# The database's names carry escaped brackets (written_window\[27\]), which
# are taken out before the brackets are escaped for the timer. In run M2
# they were escaped twice, the timer found no load pin, and insert_buffer
# with no load pins added nothing in two passes.
proc timer_pattern {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}
#
# Where the level asks for it, a diode among the loads goes with its nearest
# gate rather than count as a load of its own, and a halfway point over a
# macro is taken back towards the driver. In the derivative partition's
# second pass (release 1.5's first build) the farthest load of a 2-pin net
# across the SRAM column was its diode, 4 um past the register, so the
# buffer took the diode alone; and the halfway points of nets across the
# column lay over an SRAM, so legalization put the buffers at the column's
# east edge. Eight pins stayed over the slew limit, up to 4.24 ns at slow.
# The level may also have the buffer take every load farther from the
# driver than half the farthest, in place of the farther half by count: a
# read-data register in the south band with five loads, three in the north
# band, kept one of those three and stayed at 310 fF against 300.
set split_diodes_follow [expr {[info exists eco_split_diodes_follow] && $eco_split_diodes_follow}]
set split_clear_macros [expr {[info exists eco_split_clear_macros] && $eco_split_clear_macros}]
set split_far_cluster [expr {[info exists eco_split_far_cluster] && $eco_split_far_cluster}]
proc over_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
# Where the level asks for it, a clock tree net is left to the tree: a
# tree net whose loads and antenna diodes read over the fanout limit would
# otherwise get a data buffer, placed at the half of its loads, in the
# clock path. Sign-off leaves antenna diodes out of the fanout, and the
# clock nets' slew is repaired by the clock slew step above.
set split_skip_clock [expr {[info exists eco_split_skip_clock] && $eco_split_skip_clock}]
if {[info exists eco_split_overloaded] && $eco_split_overloaded && $eco_source ne "5_route"} {
  foreach name $overloaded {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$split_skip_clock && [lsearch -exact [lmap iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          [$iterm getNet] getSigType
        }] CLOCK] >= 0} {
      puts "eco: $name drives a clock net, left to the tree"
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master - size] && $name ni $fanout_drivers} {
      set larger sg13g2_buf_[dict get {1 4 2 4 4 8 8 16} $size]
      puts "eco: $name resized from $master to $larger"
      set cells [get_cells [timer_pattern $name]]
      if {[llength $cells] != 1} {
        utl::error FLW 78 "the timer finds no cell $name"
      }
      replace_cell $cells $larger
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }] 0]
    set box [$inst getBBox]
    set loads {}
    set diodes {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$split_diodes_follow && [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $iterm
        continue
      }
      set load_box [[$iterm getInst] getBBox]
      set distance [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]
      lappend loads [list $distance $iterm]
    }
    if {![llength $loads]} {
      continue
    }
    set loads [lsort -integer -index 0 -decreasing $loads]
    if {$split_far_cluster} {
      # The loads farther from the driver than half the farthest one
      set far [lmap item $loads {
        if {2 * [lindex $item 0] <= [lindex $loads 0 0]} continue
        set item
      }]
      if {![llength $far]} {
        set far [lrange $loads 0 0]
      }
    } else {
      set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
    }
    # A diode goes with its nearest gate, so that no wire to it stays on
    # the driver
    foreach diode $diodes {
      set diode_box [[$diode getInst] getBBox]
      set nearest {}
      foreach item $loads {
        set load_box [[[lindex $item 1] getInst] getBBox]
        set distance [expr {abs([$load_box xMin] - [$diode_box xMin]) + abs([$load_box yMin] - [$diode_box yMin])}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [lindex $item 1]]
        }
      }
      if {[lsearch -exact [lmap item $far {lindex $item 1}] [lindex $nearest 1]] >= 0} {
        lappend far [list 0 $diode]
      }
    }
    set x 0.0
    set y 0.0
    set pins {}
    foreach item $far {
      set iterm [lindex $item 1]
      set load_box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$load_box xMin] + [$load_box xMax]) / 2.0 / [llength $far]}]
      set y [expr {$y + ([$load_box yMin] + [$load_box yMax]) / 2.0 / [llength $far]}]
      set pin [get_pins -quiet "[timer_pattern [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        utl::error FLW 79 "the timer finds no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend pins $pin
    }
    set x [expr {($x + ([$box xMin] + [$box xMax]) / 2.0) / 2.0}]
    set y [expr {($y + ([$box yMin] + [$box yMax]) / 2.0) / 2.0}]
    # A point over a macro is taken back along the line to the driver until
    # it clears every macro, since legalization would otherwise move the
    # buffer to the macro's far side and leave the driver the longer wire
    if {$split_clear_macros} {
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set start_x $x
      set start_y $y
      for {set step 0} {$step <= 20 && [over_macro $x $y]} {incr step} {
        set x [expr {$start_x + ($driver_x - $start_x) * $step / 20.0}]
        set y [expr {$start_y + ($driver_y - $start_y) * $step / 20.0}]
      }
    }
    puts "eco: $eco_split_buffer for [llength $pins] of [llength $loads] loads of $name"
    insert_buffer -load_pins $pins -buffer_cell $eco_split_buffer \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name split_load -net_name split_load_net
  }
}

# Where the level asks for it, give each input pin of a macro (a hardened
# block, or an SRAM that logic drives) a diode on its own net within
# eco_pin_diode_reach um, after all of the pass's netlist changes. The
# route stage puts one at each, since the abstracts carry no gate area, but
# repair's buffers take pins onto new nets and a diode can end on the
# other side. The stricter antenna deck counts the metal and gates inside
# the partition, which the router's checker sees neither of. A new diode is
# placed where the net has fewer than eco_split_fanout loads; otherwise a
# diode on the net that lies beside none of its protected pins is moved to
# the pin. The gates that a partition's outputs drive are the top's kept
# output buffers, whose nets repair does not change, so the route stage's
# diodes stay beside them and are not checked here.
proc diode_guarded_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set is_sram [expr {[$master getName] eq $::sram_name}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$is_sram && [string match *_CLK [[$iterm getMTerm] getName]]} {
          continue
        }
        set tied 0
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}
# The place of a new diode for a pin: beside a hardened block's pin outside
# its edge, or in front of an SRAM pin in the logic band
proc pin_diode_location {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$iterm getBBox]
  if {[$master getName] eq $::sram_name} {
    set toward_band [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    return [list [$box xCenter] [expr {[$box yCenter] + $toward_band * [ord::microns_to_dbu [expr {$::sram_halo + 1.0}]]}]]
  }
  set outline [$inst getBBox]
  if {[$box xCenter] < ([$outline xMin] + [$outline xMax]) / 2} {
    return [list [expr {[$outline xMin] - [ord::microns_to_dbu 4.0]}] [$box yCenter]]
  }
  return [list [expr {[$outline xMax] + [ord::microns_to_dbu 2.0]}] [$box yCenter]]
}
proc pin_distance {iterm inst} {
  set box [$iterm getBBox]
  set other [$inst getBBox]
  expr {abs([$box xCenter] - ([$other xMin] + [$other xMax]) / 2) + abs([$box yCenter] - ([$other yMin] + [$other yMax]) / 2)}
}
if {[info exists eco_pin_diodes] && $eco_pin_diodes} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $eco_pin_diode_reach]
  set guarded [diode_guarded_pins]
  set by_net [dict create]
  foreach iterm $guarded {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set pin_diodes_moved 0
  set pin_diodes_added 0
  set pin_diodes_missing 0
  dict for {name iterms} $by_net {
    set net [$block findNet $name]
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$iterm getInst]
      }
    }
    # Diodes that lie beside none of the net's protected pins may move
    set free [lmap diode $diodes {
      set near 0
      foreach iterm $iterms {
        if {[pin_distance $iterm $diode] <= $reach} {
          set near 1
        }
      }
      if {$near} continue
      set diode
    }]
    foreach iterm $iterms {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set near 0
      foreach diode $diodes {
        if {[pin_distance $iterm $diode] <= $reach} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      set location [pin_diode_location $iterm]
      if {$loads < $eco_split_fanout} {
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] pin_diode_${eco_stage}_$pin_diodes_added]
        [$diode findITerm A] connect $net
        incr loads
        puts "eco: diode [$diode getName] placed beside $pin on $name"
        incr pin_diodes_added
      } elseif {[llength $free]} {
        set diode [lindex $free 0]
        set free [lrange $free 1 end]
        puts "eco: diode [$diode getName] moved beside $pin on $name"
        incr pin_diodes_moved
      } else {
        puts "eco: no diode beside $pin, since $name has $loads loads"
        incr pin_diodes_missing
        continue
      }
      $diode setLocation [lindex $location 0] [lindex $location 1]
      $diode setPlacementStatus PLACED
      lappend diodes $diode
    }
  }
  puts "eco: [llength $guarded] macro input pins, $pin_diodes_added diodes placed, $pin_diodes_moved moved, $pin_diodes_missing pins without"
}

# Lock every cell that kept its master and place, so that legalization
# moves only the new and resized ones
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master location status
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changes [cell_changes $start_cells [cell_states]]

# Destroy the wires of every net whose pins changed or moved
set changed [dict create]
foreach name [concat {*}[dict values [dict remove $changes removed]]] {
  dict set changed $name 1
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched [expr {![dict exists $start_nets [$net getName]]}]
  if {!$touched} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $changed $inst_name]} {
        set touched 1
        break
      }
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {!$touched && [lsort $pins] ne [dict get $start_nets [$net getName]]} {
      set touched 1
    }
  }
  if {$touched || [$net getName] in $split_nets} {
    lappend rerouted [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $rerouted] nets to reroute"

# Route the changes
global_route -end_incremental -congestion_report_file $out/$eco_stage.congestion.rpt
connect_supplies
detailed_route -output_drc $out/$eco_stage.drc.rpt -verbose 1

# Where the level asks for it, repair the nets within 30% of the antenna
# limit once after the ECO's route, and route again if a diode was placed.
# The rounds below start only on a net over the checker's limit, so a net
# that the ECO made was never repaired with the margin.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
if {[info exists eco_antenna_margin_pass] && $eco_antenna_margin_pass} {
  set diodes_before [diode_count]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  set margin_diodes [expr {[diode_count] - $diodes_before}]
  puts "eco: $margin_diodes diodes on nets within 30% of the antenna limit"
  if {$margin_diodes > 0} {
    check_placement -verbose
    connect_supplies
    detailed_route -output_drc $out/$eco_stage.drc.rpt -verbose 1
  }
}

# Protect the gates near the antenna limit with a diode of their own, and
# route their nets again. The rounds below start only on a net over the
# checker's limit, and repair_antennas's ratio margin reaches no net whose
# cumulative ratio is near its limit: in runs K2 and K3 a hold cell's input
# in the partition read 196.93 at Metal2 against 200 in the checker, and
# 200.80 in the stricter antenna deck, which adds Metal1; the repair at a
# 30% margin found no violation on it. Each signal net's routed pins are
# read from the checker's verbose report, and a gate whose cumulative ratio
# on any layer reaches the level's share of a limit of at most 400 (limits
# with a diffusion credit are far higher) gets a diode beside it.
#
# A level may leave its input port nets out (eco_near_antenna_ports 0): the top
# puts a diode beside each of a partition's input pins, so a gate on a
# partition's input net is protected in the top's layout, and a diode inside
# the partition would change the pin's capacitance in the views that the top
# is built from.
proc near_antenna_pins {fraction ports} {
  set block [ord::get_db_block]
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {!$ports && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] >= 0} {
      continue
    }
    utl::redirectStringBegin
    check_antennas -net [$net getName] -verbose
    set text [utl::redirectStringEnd]
    set pin ""
    set ratio ""
    set read 0
    foreach line [split $text \n] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {Cumulative area ratio:\s+([\d.]+)} $line -> ratio]} {
        continue
      }
      if {[regexp {Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> limit]} {
        incr read
        if {$limit > 0 && $limit <= 400 && $ratio >= $fraction * $limit && $pin ne ""} {
          dict set pins $pin [$net getName]
        }
      }
    }
    if {[regexp {Pin:} $text] && !$read} {
      utl::error FLW 76 "cannot read the antenna checker's report on [$net getName]"
    }
  }
  return $pins
}
set eco_near_antenna_fanout 8
if {![info exists eco_near_antenna_ports]} {
  set eco_near_antenna_ports 1
}
set near_pins [expr {[info exists eco_near_antenna_fraction] ? [near_antenna_pins $eco_near_antenna_fraction $eco_near_antenna_ports] : {}}]
puts "eco: [dict size $near_pins] gates near a cumulative antenna limit"
if {[dict size $near_pins]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set near_nets {}
  set near_diodes {}
  dict for {pin name} $near_pins {
    set net [$block findNet $name]
    set gate NULL
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin} {
        set gate $iterm
      }
    }
    if {$gate eq "NULL"} {
      utl::error FLW 77 "no pin $pin on net $name"
    }
    # A diode is a load of the net, and Liberty's fanout limit of 8 holds:
    # in a trial on the partition, one net took its ninth load so
    set loads [llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]
    if {$loads >= $eco_near_antenna_fanout} {
      puts "eco: no diode beside $pin, since $name has $loads loads"
      continue
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] antenna_${eco_stage}_[llength $near_diodes]]
    set location [[$gate getInst] getLocation]
    $diode setLocation [lindex $location 0] [lindex $location 1]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend near_diodes $diode
    if {$name ni $near_nets} {
      lappend near_nets $name
    }
    puts "eco: diode beside $pin on $name"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $near_diodes && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $near_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  global_route -end_incremental
  connect_supplies
  detailed_route -output_drc $out/$eco_stage.drc.rpt -verbose 1
}

# Protect the rerouted nets with diodes, and route again after each round
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= $eco_antenna_rounds} {incr round} {
  puts "eco: antenna round $round on $antenna_nets nets"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  check_placement -verbose
  connect_supplies
  detailed_route -output_drc $out/$eco_stage.drc.rpt -verbose 1
  set antenna_nets [check_antennas]
}

# Route again any net still without a wire, and stop if one is left
set open_nets [wireless_nets]
if {[llength $open_nets] > 0} {
  puts "eco: [llength $open_nets] nets left without a wire, routed again: $open_nets"
  global_route -start_incremental
  foreach name $open_nets {
    join_incremental_routing $name
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  global_route -end_incremental -congestion_report_file $out/$eco_stage.congestion.rpt
  connect_supplies
  detailed_route -output_drc $out/$eco_stage.drc.rpt -verbose 1
  set open_nets [wireless_nets]
  if {[llength $open_nets] > 0} {
    utl::error FLW 54 "[llength $open_nets] nets left without a wire: $open_nets"
  }
}
set end_cells [cell_states]
set changes [cell_changes $start_cells $end_cells]

# Fill and check
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

# Save before extraction, which drops the router's patches
write_db $out/$eco_stage.odb
write_sdc -no_timestamp $out/$eco_stage.sdc

# Extract each corner as sign-off does
extract_corners $out/$eco_stage $corners

# Count the router's markers and antenna violations
set handle [open $out/$eco_stage.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antenna_nets [check_antennas -report_file $out/$eco_stage.antenna.rpt]

# Report the change and the slack before and after
set after [slack_summary $corners]
utl::teeFileBegin $out/$eco_stage.rpt
puts "parasitics before: $parasitics"
puts "parasitics after: $out/${eco_stage}_CORNER.spef"
puts ""
puts [format "%-19s %-30s %-30s" "" "before (ns)" "after (ns)"]
puts [format "%-6s %-12s %10s %10s %8s %10s %10s %8s" corner check wns tns failing wns tns failing]
foreach first $before second $after {
  lassign $first corner check worst total failing
  lassign $second - - worst_after total_after failing_after
  if {$worst eq "-"} {
    puts [format "%-6s %-12s %10s %10s %8d %10s %10s %8d" $corner $check - - $failing - - $failing_after]
  } else {
    puts [format "%-6s %-12s %10.3f %10.3f %8d %10.3f %10.3f %8d" $corner $check $worst $total $failing $worst_after $total_after $failing_after]
  }
}
puts ""
dict with changes {}
puts "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
puts "nets rerouted [llength $rerouted]"
puts "router markers $markers"
puts "antenna violations $antenna_nets nets"
puts ""
foreach name [lsort $added] {
  puts "added    $name [lindex [dict get $end_cells $name] 0]"
}
foreach name [lsort $removed] {
  puts "removed  $name [lindex [dict get $start_cells $name] 0]"
}
foreach name [lsort $resized] {
  puts "resized  $name [lindex [dict get $start_cells $name] 0] -> [lindex [dict get $end_cells $name] 0]"
}
foreach name [lsort $moved] {
  puts "moved    $name"
}
utl::teeFileEnd

# Stop on a marker the router left
if {$markers > 0} {
  utl::error FLW 41 "detailed routing left $markers marker(s), see $out/$eco_stage.drc.rpt"
}
