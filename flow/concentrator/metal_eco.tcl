# Idle code ECO on the top's spares
source flow/lib/load.tcl
source flow/lib/extract.tcl

set base $::env(BASE)
set stage 7_metal_eco
file mkdir $out

# Find first, in probe runs of this stage, the held nets that a changed
# net cannot be routed clean beside, and the changed nets that break the
# antenna rule, so that this run routes those held nets with the change
# from the start and gives those nets more gate area. A second detailed
# route in one session stops with DRT-0053, so each probe is a session of
# its own. A probe reads what the earlier ones found and adds to it.
set move_file $out/$stage.moved_nets
set load_file $out/$stage.antenna_loads
set avoid_file $out/$stage.avoided_spares
proc read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set items [string trim [read $handle]]
  close $handle
  return $items
}
if {![info exists ::env(ECO_PROBE)]} {
  file delete -force $move_file $load_file $avoid_file
  for {set round 1} {$round <= 5} {incr round} {
    puts "metal_eco: probe run $round"
    set before [list [read_list $move_file] [read_list $load_file] [read_list $avoid_file]]
    set probe [list env ECO_PROBE=$round openroad -exit -no_init -threads $threads flow/concentrator/metal_eco.tcl]
    if {[catch {exec {*}$probe >@ stdout 2>@ stderr} message]} {
      utl::error FLW 89 "probe run $round failed: $message"
    }
    if {![file exists $move_file] || ![file exists $load_file] || ![file exists $avoid_file]} {
      utl::error FLW 90 "probe run $round wrote no $move_file, $load_file or $avoid_file"
    }
    if {[list [read_list $move_file] [read_list $load_file] [read_list $avoid_file]] eq $before} {
      break
    }
  }
  if {$round > 5} {
    utl::error FLW 93 "five probe runs still found new markers or antenna violations"
  }
}
set moved [read_list $move_file]
set antenna_loads [read_list $load_file]
set avoided [read_list $avoid_file]
puts "metal_eco: [llength $avoided] spares left out after a marker against a clock net: $avoided"
puts "metal_eco: [llength $moved] held nets routed again with the change: $moved"
puts "metal_eco: [llength $antenna_loads] changed nets given more gate area: $antenna_loads"

# Read the routed top at both repair corners
set corners {slow fast}
read_libs $corners
read_db $base/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database's names escape their brackets as a pattern does
proc sta_pin {iterm} {
  get_pins [$iterm getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 71 "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Worst slack of a set of endpoints, or all of them, at one corner
proc worst_slack {corner delay {pins {}}} {
  set worst Inf
  set options [list -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $pins]} {
    lappend options -to $pins
  }
  foreach path [find_timing_paths {*}$options] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Count design rule misses, fanout from the report, since
# max_fanout_violation_count crashes in this release
proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set fanout [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $fanout
}

proc timing_rows {corners groups} {
  set rows {}
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set row [list $corner $check]
      dict for {name pins} $groups {
        lappend row [worst_slack $corner $delay $pins]
      }
      lappend rows $row
    }
  }
  return $rows
}

# Shapes of a wire: {rect LAYER x0 y0 x1 y1} and {via VIA x0 y0 x1 y1 x y}.
# The path iterator leaves out the router's patches, so they are read from
# the wire's own codes, where each follows a path and its first point.
set layers_by_id [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set layers_by_id [$layer getId] $layer
}
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_path_shape]} {
      set shape [$::wire_path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set point [$::wire_path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}$box [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] {*}$box]
      }
    }
  }
  set layer ""
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set code [expr {[$wire getOpcode $i] & 31}]
    switch $code {
      0 {
        set layer [dict get $::layers_by_id [$wire getData $i]]
      }
      4 {
        set x [$wire getData $i]
      }
      5 {
        set y [$wire getData $i]
      }
      14 {
        lassign [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}] dx0 dy0 dx1 dy1
        lappend shapes [list rect $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
        incr i 3
      }
      1 - 2 - 7 - 13 {
        utl::error FLW 85 "wire of [[$wire getNet] getName] holds a short, junction, block via or virtual wire, which the ECO does not read"
      }
    }
  }
  return $shapes
}

# Wire of every signal net as text, to tell afterwards which nets changed
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set words {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    dict set signatures [$net getName] $words
  }
  return $signatures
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

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Link registers
set word_registers [dict create]
set control_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_serializer\.link_word\\?\[(\d+)\\?\]} $name - bit]} {
    dict set word_registers $bit $inst
  } elseif {[regexp {^u_serializer\.(frame_loaded|sending)(\$|$)} $name - role]} {
    dict set control_registers $role $inst
  }
}
if {[dict size $word_registers] != 20 || [dict size $control_registers] != 2} {
  utl::error FLW 72 "found [dict size $word_registers] link_word and [dict size $control_registers] control registers, not 20 and 2"
}

# Bits of the idle code that are 1
set idle_code 0xA5A5A
set idle_bits {}
for {set bit 19} {$bit >= 0} {incr bit -1} {
  if {($idle_code >> $bit) & 1} {
    lappend idle_bits $bit
  }
}
puts "metal_eco: idle code [format 0x%05X $idle_code], bits [join $idle_bits {, }] take old D or idle"

# Spare groups and their free cells
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] - group role]} {
    dict set groups $group $role $inst
  }
}
set group_centres [dict create]
dict for {group cells} $groups {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  dict set group_centres $group [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
}
puts "metal_eco: [dict size $groups] spare groups"

# Groups within 200 um (the specification's reach) of a link register
set groups_in_reach [dict create]
dict for {group centre} $group_centres {
  foreach register [concat [dict values $word_registers] [dict values $control_registers]] {
    lassign $centre x0 y0
    lassign [centre $register] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= 200.0} {
      dict set groups_in_reach $group 1
    }
  }
}
puts "metal_eco: [dict size $groups_in_reach] spare groups within 200 um of a link register: [lsort -integer [dict keys $groups_in_reach]]"

# Find the Metal2 shapes of every wire that comes near a spare group. A
# spare's output is left open, so the router has run other nets over some
# outputs, and with those wires held an output covered on Metal2 has no way
# up (four shorts at such outputs in the first trial with held wires).
set metal2 [[ord::get_db_tech] findLayer Metal2]
set group_boxes [dict create]
dict for {group cells} $groups {
  set box {}
  foreach inst [dict values $cells] {
    set cell [$inst getBBox]
    if {![llength $box]} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  dict set group_boxes $group $box
}

proc overlap {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}
}

# Box of a wire's points, widened by a micron for its vias and patches
proc wire_box {wire} {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      4 {
        set x [$wire getData $i]
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
      }
      5 {
        set y [$wire getData $i]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
      }
    }
  }
  list [expr {$x0 - $::dbu}] [expr {$y0 - $::dbu}] [expr {$x1 + $::dbu}] [expr {$y1 + $::dbu}]
}

set metal2_near [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set wire_box [wire_box $wire]
  set near {}
  dict for {group group_box} $group_boxes {
    if {[overlap $wire_box $group_box]} {
      lappend near $group
    }
  }
  if {![llength $near]} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object x0 y0 x1 y1
    if {$kind eq "rect" && $object ne $metal2} {
      continue
    }
    if {$kind eq "via" && [$object getBottomLayer] ne $metal2 && [$object getTopLayer] ne $metal2} {
      continue
    }
    foreach group $near {
      if {[overlap [list $x0 $y0 $x1 $y1] [dict get $group_boxes $group]]} {
        dict lappend metal2_near $group [list $x0 $y0 $x1 $y1 [$net getName] [$net getSigType]]
      }
    }
  }
}

# Smallest Metal2 pad of a via from Metal1, and the Metal2 spacing
set pad Inf
foreach via [[ord::get_db_tech] getVias] {
  if {[[$via getBottomLayer] getName] ne "Metal1" || [$via getTopLayer] ne $metal2} {
    continue
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $metal2} {
      set pad [expr {min($pad, max([$box getDX], [$box getDY]))}]
    }
  }
}
set metal2_spacing [$metal2 getSpacing]

# An output is free when one of the router's Metal2 tracks crosses it with
# no Metal2 shape of the wires near its group within a via pad and a
# spacing, over the height of one of its shapes. The router picks its access point
# on the pin without regard to those wires, so an output with room on a
# track for a pad at one height only was still shorted (three shorts in
# each of two trials).
set metal2_tracks [lsort -integer [[$block findTrackGrid $metal2] getGridX]]
set output_free [dict create]
set output_blockers [dict create]
proc output_is_free {group role} {
  if {[dict exists $::output_free "$group $role"]} {
    return [dict get $::output_free "$group $role"]
  }
  set inst [dict get $::groups $group $role]
  set blockers [expr {[dict exists $::metal2_near $group] ? [dict get $::metal2_near $group] : {}}]
  set reach [expr {$::pad / 2 + $::metal2_spacing}]
  set free 0
  set fewest {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "Metal1"} {
        continue
      }
      foreach x $::metal2_tracks {
        if {$x < [$box xMin] || $x > [$box xMax] || $free} {
          continue
        }
        set column [list [expr {$x - $reach}] [expr {[$box yMin] - $reach}] [expr {$x + $reach}] [expr {[$box yMax] + $reach}]]
        set nets {}
        set clock 0
        foreach blocker $blockers {
          if {[overlap $column $blocker]} {
            lappend nets [lindex $blocker 4]
            if {[lindex $blocker 5] eq "CLOCK"} {
              set clock 1
            }
          }
        }
        set nets [lsort -unique $nets]
        if {![llength $nets]} {
          set free 1
        } elseif {!$clock && (![llength $fewest] || [llength $nets] < [llength $fewest])} {
          set fewest $nets
        }
      }
    }
  }

  # A covered output of a group within reach of the link registers is
  # taken too, and the signal nets over it are routed again with the change
  if {!$free && [dict exists $::groups_in_reach $group] && [llength $fewest] && [llength $fewest] <= 2} {
    dict set ::output_blockers "$group $role" $fewest
    set free 1
  }
  dict set ::output_free "$group $role" $free
  return $free
}

# Roles that can serve each function, preferred first. A NOR is also an
# a21oi or an o21ai with one input tied high, and an inverter a nand2 or an
# xor2 with one input tied high.
set nor_roles {nor_0 nor_1 aoi oai}
set inverter_roles {inv_0 inv_1 nand_0 nand_1 xor}
set used [dict create]

proc free_roles {group roles} {
  set free {}
  foreach role $roles {
    if {[dict exists $::groups $group $role] && ![dict exists $::used "$group $role"] && "$group $role" ni $::avoided && [output_is_free $group $role]} {
      lappend free $role
    }
  }
  return $free
}

proc group_distance {group inst} {
  lassign [dict get $::group_centres $group] x0 y0
  lassign [centre $inst] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Groups in order of distance from a register
proc nearest_groups {inst} {
  set ranked {}
  foreach group [dict keys $::groups] {
    lappend ranked [list [group_distance $group $inst] $group]
  }
  lmap item [lsort -real -index 0 [lsort -integer -index 1 $ranked]] {lindex $item 1}
}

# Idle gate in the group nearest both control registers that has a free
# NOR and a free buffer
set frame_loaded [dict get $control_registers frame_loaded]
set sending [dict get $control_registers sending]
set idle_group ""
set best Inf
foreach group [lsort -integer [dict keys $groups]] {
  set reach [expr {max([group_distance $group $frame_loaded], [group_distance $group $sending])}]
  if {$reach < $best && [llength [free_roles $group $nor_roles]] && [llength [free_roles $group buf]]} {
    set best $reach
    set idle_group $group
  }
}
if {$idle_group eq ""} {
  utl::error FLW 86 "no spare group has a free NOR and a free buffer"
}
set idle_role [lindex [free_roles $idle_group $nor_roles] 0]
dict set used "$idle_group $idle_role" idle

# Give each bit a multiplexer or a NOR and inverter pair, taking the
# closest free register and group pair first
proc bit_capacity {group} {
  expr {[llength [free_roles $group mux]] + min([llength [free_roles $group $::nor_roles]], [llength [free_roles $group $::inverter_roles]])}
}
set candidates {}
foreach bit $idle_bits {
  set register [dict get $word_registers $bit]
  foreach group [nearest_groups $register] {
    lappend candidates [list [group_distance $group $register] $bit $group]
  }
}
set candidates [lsort -real -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $candidates]]]
set bit_gates [dict create]
foreach candidate $candidates {
  lassign $candidate - bit group
  if {[dict exists $bit_gates $bit] || [bit_capacity $group] == 0} {
    continue
  }
  set mux [free_roles $group mux]
  if {[llength $mux]} {
    dict set bit_gates $bit [list $group mux]
    dict set used "$group mux" $bit
  } else {
    set nor [lindex [free_roles $group $nor_roles] 0]
    set inverter [lindex [free_roles $group $inverter_roles] 0]
    dict set bit_gates $bit [list $group $nor $inverter]
    dict set used "$group $nor" $bit
    dict set used "$group $inverter" $bit
  }
}
foreach bit $idle_bits {
  if {![dict exists $bit_gates $bit]} {
    utl::error FLW 73 "no spare gates left near link_word\[$bit\]"
  }
}

# Drive idle to the other groups through the idle group's buffer, since a
# size 1 gate is slow into a wire of a few hundred um
set far_groups {}
dict for {bit gates} $bit_gates {
  set group [lindex $gates 0]
  if {$group ne $idle_group && $group ni $far_groups} {
    lappend far_groups $group
  }
}
if {[llength $far_groups]} {
  dict set used "$idle_group buf" idle
}

# Report the outputs found covered in the groups taken
set taken_groups [lsort -unique [lmap key [dict keys $used] {lindex $key 0}]]
set covered_lines {}
foreach group $taken_groups {
  set covered [lmap role [dict keys [dict get $groups $group]] {
    expr {[dict exists $output_free "$group $role"] && ![dict get $output_free "$group $role"] ? $role : [continue]}
  }]
  lappend covered_lines "spare group $group: outputs covered on Metal2 [expr {[llength $covered] ? $covered : "none"}]"
  puts "metal_eco: [lindex $covered_lines end]"
}

# Report the spares taken and their distances
set spare_lines {}
proc spare_line {group role served registers} {
  set inst [dict get $::groups $group $role]
  set parts {}
  foreach register $registers {
    lappend parts [format "%.1f um from %s" [distance $inst $register] [$register getName]]
  }
  set line [format "%-18s %-16s %-20s %s" [$inst getName] [[$inst getMaster] getName] $served [join $parts ", "]]
  lappend ::spare_lines $line
  puts "metal_eco: $line"
}
spare_line $idle_group $idle_role idle [list $frame_loaded $sending]
if {[dict exists $used "$idle_group buf"]} {
  spare_line $idle_group buf "idle to far groups" [list $frame_loaded $sending]
}
foreach bit $idle_bits {
  set gates [dict get $bit_gates $bit]
  foreach role [lrange $gates 1 end] {
    spare_line [lindex $gates 0] $role "link_word\[$bit\]" [list [dict get $word_registers $bit]]
  }
}

# Time the base layout on its own extraction
set parasitics {}
foreach corner $corners {
  read_spef -corner $corner $base/6_final_$corner.spef
}
set word_d_pins {}
foreach bit [lsort -integer [dict keys $word_registers]] {
  lappend word_d_pins {*}[sta_pin [pin_of [dict get $word_registers $bit] D]]
}
set timing_groups [dict create all {} link_word_D $word_d_pins link_ports [get_ports {link_word[*] link_strobe}]]
set before [timing_rows $corners $timing_groups]
set limits_before [limit_violators]

# Open the Metal2 access over each spare output taken. From release 1.4
# the flow keeps an obstruction there so that no other net covers the
# output, and the router would keep the new net off it as well.
set opened [dict create]
dict for {key served} $used {
  lassign $key group role
  foreach iterm [[dict get $groups $group $role] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $metal2 && [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]} {
          dict set opened $obstruction [$iterm getName]
        }
      }
    }
  }
}
foreach obstruction [dict keys $opened] {
  odb::dbObstruction_destroy $obstruction
}
puts "metal_eco: [dict size $opened] Metal2 obstructions removed over the spare outputs taken"

# Note the start, then open the global routing for changes
set start_cells [cell_states]
set start_nets [net_connections]
set start_wires [wire_signatures]
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -start_incremental

proc tie_net {group level} {
  set net [$::block findNet spare_${group}_$level]
  if {$net eq "NULL"} {
    utl::error FLW 75 "spare group $group has no tie net spare_${group}_$level"
  }
  return $net
}

# Free the spares to be used and their groups' tie nets, and take the
# spares' inputs off the tie nets. The nets over a covered output are
# routed again with the change.
set kept [dict create]
set freed {}
dict for {key served} $used {
  lassign $key group role
  if {[dict exists $output_blockers $key]} {
    lappend freed {*}[dict get $output_blockers $key]
  }
  foreach tie {lo hi} {
    [tie_net $group $tie] setDoNotTouch 0
  }
  set inst [dict get $groups $group $role]
  dict set kept [$inst getName] [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

set freed [lsort -unique $freed]
puts "metal_eco: [llength $freed] nets over the outputs taken are routed again: $freed"
set moved [lsort -unique [concat $moved $freed]]

proc connect {inst pin net} {
  [pin_of $inst $pin] connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 74 "net $name exists already"
  }
  return $net
}

# Wire a NOR or an inverter function on a spare
proc wire_nor {group role first second output} {
  set inst [dict get $::groups $group $role]
  set high [tie_net $group hi]
  switch $role {
    aoi {
      connect $inst A1 $first
      connect $inst A2 $high
      connect $inst B1 $second
    }
    oai {
      connect $inst A1 $first
      connect $inst A2 $second
      connect $inst B1 $high
    }
    default {
      connect $inst A $first
      connect $inst B $second
    }
  }
  connect $inst Y $output
}

proc wire_inverter {group role input output} {
  set inst [dict get $::groups $group $role]
  connect $inst A $input
  switch -glob $role {
    nand_* {
      connect $inst B [tie_net $group hi]
    }
    xor {
      connect $inst B [tie_net $group hi]
    }
  }
  connect $inst [expr {$role eq "xor" ? "X" : "Y"}] $output
}

# Make idle from the control registers, and its buffered copy
set idle [new_net u_serializer.link_idle]
wire_nor $idle_group $idle_role [[pin_of $frame_loaded Q] getNet] [[pin_of $sending Q] getNet] $idle
set idle_of [dict create $idle_group $idle]
if {[llength $far_groups]} {
  set far_idle [new_net u_serializer.link_idle_far]
  set buffer [dict get $groups $idle_group buf]
  connect $buffer A $idle
  connect $buffer X $far_idle
  foreach group $far_groups {
    dict set idle_of $group $far_idle
  }
}

# Put old D or idle on each flip-flop's D pin
foreach bit $idle_bits {
  lassign [dict get $bit_gates $bit] group first second
  set d_pin [pin_of [dict get $word_registers $bit] D]
  set old_d [$d_pin getNet]
  $d_pin disconnect
  set next [new_net u_serializer.link_word_next_$bit]
  $d_pin connect $next
  if {$first eq "mux"} {
    set inst [dict get $groups $group mux]
    connect $inst A0 $old_d
    connect $inst A1 [tie_net $group hi]
    connect $inst S [dict get $idle_of $group]
    connect $inst X $next
  } else {
    set inverted [new_net u_serializer.link_word_next_${bit}_n]
    wire_nor $group $first $old_d [dict get $idle_of $group] $inverted
    wire_inverter $group $second $inverted $next
  }
}

# Give each net that broke the antenna rule in a probe the inputs of two
# free spare gates in the group nearest its violating pin, and two more for
# each later probe in which it broke the rule again. Their outputs
# stay open and their other inputs tied. The rule limits wire area against
# gate area, and a diode would change the base layers.
set load_roles {inv_0 inv_1 nand_0 nand_1 nor_0 nor_1 xor aoi oai}
set load_lines {}
set load_groups {}
foreach item $antenna_loads {
  lassign $item name pin_inst
  set net [$block findNet $name]
  set sink [$block findInst $pin_inst]
  if {$net eq "NULL" || $sink eq "NULL"} {
    utl::error FLW 94 "antenna load for $name at $pin_inst: net or instance not found"
  }
  set taken 0
  foreach group [nearest_groups $sink] {
    foreach role $load_roles {
      if {$taken == 2} {
        break
      }
      if {![dict exists $groups $group $role] || [dict exists $used "$group $role"]} {
        continue
      }
      set inst [dict get $groups $group $role]
      set input [pin_of $inst [expr {$role in {aoi oai} ? "A1" : "A"}]]
      foreach tie {lo hi} {
        [tie_net $group $tie] setDoNotTouch 0
      }
      lappend load_groups $group
      dict set kept [$inst getName] [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $input disconnect
      $input connect $net
      dict set used "$group $role" "antenna load of $name"
      lappend load_lines [format "%-18s %-16s antenna load of %s, %.1f um from %s" [$inst getName] [[$inst getMaster] getName] $name [group_distance $group $sink] $pin_inst]
      incr taken
    }
    if {$taken == 2} {
      break
    }
  }
  if {$taken < 2} {
    utl::error FLW 95 "no two free spare inputs for the antenna load of $name"
  }
}
foreach line $load_lines {
  puts "metal_eco: $line"
}

# Restore dont_touch on the spares, now in use
dict for {name flag} $kept {
  [$block findInst $name] setDoNotTouch $flag
}
foreach group [lsort -unique [concat [dict keys $idle_of] $load_groups]] {
  foreach tie {lo hi} {
    [tie_net $group $tie] setDoNotTouch 1
  }
}

# Stop on any cell that was added, removed, resized, moved or turned
set end_cells [cell_states]
if {$end_cells ne $start_cells} {
  utl::error FLW 76 "the ECO changed cells, which a metal-only change must not"
}

# Find the nets whose pins changed
set end_nets [net_connections]
set touched {}
dict for {name pins} $end_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend touched $name
  }
}
foreach name [dict keys $start_nets] {
  if {![dict exists $end_nets $name]} {
    utl::error FLW 77 "net $name was removed"
  }
}
set touched [lsort $touched]
puts "metal_eco: [llength $touched] nets changed: $touched"

# Take the touched nets' wires off, and those of the held nets that the
# probe found, and route them globally
foreach name $moved {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 91 "net $name to be routed again has no wire"
  }
  odb::dbWire_destroy [$net getWire]
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/$stage.congestion.rpt

# Give the long new wires layer jumpers where the global routes break the
# antenna rule. A diode would change the base layers, and a second detailed
# route in this session stops with DRT-0053, so this is the only repair.
repair_antennas -jumper_only -iterations 3 -ratio_margin 30

# Hold every other net's wire as special wiring while the router runs. The
# detailed router reroutes neighbours of a change, clock nets included, and
# neither FIXED wires nor dont_touch stop it. It never changes special
# wiring, so each held net is made special for the run, with its shapes as
# special wires, and its own wire is detached, since the router drops the
# wire of a special net. The router stops on the guides of a special net
# (DRT-0218), so they are set aside as well. Writing the access points
# crashed at the end of every held run (in dbITerm::setAccessPoint), so the
# router keeps those that the database holds.
proc hold_wires {touched} {
  set skip [dict create]
  foreach name $touched {
    dict set skip $name 1
  }
  set held {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net FIXED]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind object x0 y0 x1 y1 x y
      if {$kind eq "via"} {
        odb::dbSBox_create $special $object $x $y NONE
      } else {
        odb::dbSBox_create $special $object $x0 $y0 $x1 $y1 NONE
      }
      incr count
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    lappend held [list $net $wire $special $guides]
  }
  puts "metal_eco: [llength $held] nets held as $count special shapes"
  return $held
}

proc release_wires {held} {
  foreach item $held {
    lassign $item net wire special guides
    odb::dbSWire_destroy $special
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $wire attach $net
    foreach item $guides {
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
}

# Route the given nets with every other wire held, and return the nets
# named in the router's markers
proc route_held {routed report {last_iteration 0}} {
  set held [hold_wires $routed]
  set options [list -output_drc $report -verbose 1 -no_pin_access]
  if {$last_iteration} {
    lappend options -droute_end_iter $last_iteration
  }
  detailed_route {*}$options
  release_wires $held
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  lsort -unique $names
}

# Route the touched nets in detail
set routed [lsort -unique [concat $touched $moved]]
set marked [route_held $routed $out/$stage.drc.rpt]

# Check the wiring again once the held wires are ordinary wires. The
# router splits a held wire into separate special shapes, where it can see
# a line end that the wire does not have, so a marker against a held net
# stands only if the checker finds it on the restored wiring too.
proc changed_area {names} {
  set block [ord::get_db_block]
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
proc check_markers {report names} {
  drt::check_drc -box [changed_area $names] -output_file $report
  if {![file exists $report]} {
    utl::error FLW 88 "the design rule check wrote no report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
proc marker_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  lsort -unique $names
}
# Nets of each marker. A held clock net is never routed again: the spares
# on the changed net beside it are left out in the next probe instead.
proc marker_pairs {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pairs {}
  foreach line [split $text \n] {
    if {[string match *srcs:* $line]} {
      set names {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
      lappend pairs $names
    }
  }
  return $pairs
}
set blocking [lmap name $marked {expr {$name in $routed ? [continue] : $name}}]
set held_markers [llength $blocking]
set markers [check_markers $out/$stage.check.rpt $routed]
puts "metal_eco: the held route left markers against $held_markers held nets ($blocking), the check of the restored wiring finds $markers"

# Nets that the antenna check names
proc antenna_nets {report} {
  check_antennas -report_file $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  set net {}
  foreach line [split $text \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {[string match *(VIOLATED)* $line] && $net ne {}} {
      lappend names $net
    }
  }
  lsort -unique $names
}

# Changed nets that break the antenna rule, each with the first pin where
# it does
proc antenna_pins {report} {
  check_antennas -report_file $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found [dict create]
  set net {}
  set pin {}
  foreach line [split $text \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)/[^/\s]+\s} $line -> inst]} {
      set pin $inst
    } elseif {[string match *(VIOLATED)* $line] && $net ne {} && $pin ne {} && ![dict exists $found $net]} {
      dict set found $net $pin
    }
  }
  set items {}
  dict for {net inst} $found {
    lappend items [list $net $inst]
  }
  return $items
}

# In a probe run, add the held nets named in the markers and the changed
# nets that break the antenna rule, with the pin where they do, and stop
if {[info exists ::env(ECO_PROBE)]} {
  set found {}
  set avoid $avoided
  foreach pair [marker_pairs $out/$stage.check.rpt] {
    set clocked 0
    foreach name $pair {
      if {$name ni $routed && [[$block findNet $name] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    foreach name $pair {
      if {$clocked && $name in $routed} {
        foreach iterm [[$block findNet $name] getITerms] {
          if {[regexp {^spare_(\d+)_(.+)$} [[$iterm getInst] getName] - group role]} {
            lappend avoid "$group $role"
          }
        }
      } elseif {!$clocked && $name ni $routed} {
        lappend found $name
      }
    }
  }
  set found [lsort -unique $found]
  set handle [open $move_file w]
  puts $handle [lsort -unique [concat $moved $found]]
  close $handle
  set handle [open $avoid_file w]
  puts $handle [lsort -unique $avoid]
  close $handle
  set loads $antenna_loads
  foreach item [antenna_pins $out/$stage.probe_antenna.rpt] {
    lappend loads $item
  }
  set handle [open $load_file w]
  puts $handle $loads
  close $handle
  puts "metal_eco: probe $::env(ECO_PROBE) found [llength $found] held nets in markers ($found), [expr {[llength [lsort -unique $avoid]] - [llength $avoided]}] spares to leave out and [expr {[llength $loads] - [llength $antenna_loads]}] more nets over the antenna limit"
  exit 0
}
if {$markers > 0} {
  write_db $out/$stage.failed.odb
  utl::error FLW 87 "$markers design rule marker(s) around the change, see $out/$stage.check.rpt and $out/$stage.drc.rpt"
}

# Stop if any net but the touched ones has another wire than in the base,
# or if a touched net of two or more pins has none
set end_wires [wire_signatures]
set rerouted {}
set disturbed {}
dict for {name words} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $words} {
    if {$name in $routed} {
      lappend rerouted $name
    } else {
      lappend disturbed $name
    }
  }
}
dict for {name words} $start_wires {
  if {![dict exists $end_wires $name] && $name ni $routed} {
    lappend disturbed $name
  }
}
if {[llength $disturbed]} {
  utl::error FLW 79 "[llength $disturbed] nets outside the ECO have another wire than in the base: [lrange $disturbed 0 19]"
}
set open_nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $name
  }
}
if {[llength $open_nets]} {
  utl::error FLW 80 "[llength $open_nets] changed nets have no wire: $open_nets"
}
puts "metal_eco: [llength $rerouted] nets rerouted, [expr {[dict size $end_wires] - [llength $rerouted]}] wires as in the base"

# Stop on an antenna that the jumpers did not clear
set violating [antenna_nets $out/$stage.antenna.rpt]
if {[llength $violating]} {
  set foreign [lmap name $violating {expr {$name in $routed ? [continue] : $name}}]
  puts "metal_eco: [llength $violating] nets break the antenna rule after routing: $violating ([llength $foreign] outside the change)"
}

# Save before extraction, which changes the cut resistances
write_db $out/$stage.odb
write_sdc -no_timestamp $out/$stage.sdc

# Extract each corner as sign-off does, and count the router's markers and
# the antenna violations
extract_corners $out/$stage $corners
set markers [check_markers $out/$stage.check.rpt $routed]
set antenna_count [llength [antenna_nets $out/$stage.antenna.rpt]]
set after [timing_rows $corners $timing_groups]
set limits_after [limit_violators]

# Time the base and the ECO in each sign-off mode, one corner a session
set mode_rows {}
set sessions {}
foreach {name database stem} [list base $base/6_final.odb $base/6_final eco $out/$stage.odb $out/$stage] {
  foreach mode {func shift} {
    foreach corner $corners {
      lappend sessions [list $name $mode $corner $database ${stem}_$corner.spef]
    }
  }
}
# Four sessions at a time, since each holds the whole top and its extraction
set parallel [expr {min($threads, 4)}]
for {set first 0} {$first < [llength $sessions]} {incr first $parallel} {
  set pipes {}
  foreach session [lrange $sessions $first [expr {$first + $parallel - 1}]] {
    lassign $session name mode corner database spef
    set command [list env LEVEL=$level OUT=$out THREADS=1 CORNER=$corner DATABASE=$database PARASITICS=$spef \
      SDC=constraints/$level.$mode.sdc openroad -exit -no_init -threads 1 flow/lib/mode_timing.tcl 2>@1]
    lappend pipes [list $name $mode $corner [open |$command r]]
  }
  foreach pipe $pipes {
    lassign $pipe name mode corner handle
    set text [read $handle]
    if {[catch {close $handle} message]} {
      puts $text
      utl::error FLW 81 "timing of $name in $mode at $corner failed: $message"
    }
    set values [regexp -all -inline -line {^mode_timing: (.*)$} $text]
    if {[llength $values] != 2} {
      puts $text
      utl::error FLW 82 "timing of $name in $mode at $corner gave no summary"
    }
    lappend mode_rows [list $name $mode $corner {*}[lindex $values 1]]
  }
}

# Write the report
proc slack_text {value} {
  expr {$value eq "Inf" ? "-" : [format %.3f $value]}
}
utl::teeFileBegin $out/$stage.rpt
puts "Metal-only ECO of $design from $base/6_final.odb"
puts ""
puts "Spares used"
foreach line $spare_lines {
  puts "  $line"
}
foreach line $covered_lines {
  puts "  $line"
}
puts ""
puts "Nets changed ([llength $touched])"
foreach name $touched {
  puts "  $name"
}
puts ""
puts "Nets rerouted ([llength $rerouted]); every other net's wire is as in the base"
if {[llength $moved]} {
  puts "  of which routed again to clear a marker beside a changed net: $moved"
}
foreach name [lsort $rerouted] {
  puts "  $name"
}
puts ""
puts "Cells added 0, removed 0, resized 0, moved 0"
puts "Router markers against held nets $held_markers, design rule markers around the change $markers"
puts "Antenna violations $antenna_count nets"
puts ""
puts "Flow constraints, worst slack in ns (before -> after)"
puts [format "  %-6s %-6s %17s %17s %17s" corner check all link_word/D link_ports]
foreach first $before second $after {
  set cells {}
  foreach old [lrange $first 2 end] new [lrange $second 2 end] {
    lappend cells [format "%7s -> %7s" [slack_text $old] [slack_text $new]]
  }
  puts [format "  %-6s %-6s %17s %17s %17s" [lindex $first 0] [lindex $first 1] {*}$cells]
}
puts ""
puts "Sign-off constraints, worst slack in ns and limit violators"
puts [format "  %-5s %-6s %-6s %8s %8s %8s %8s %8s %8s %6s %6s %6s" \
  layout mode corner setup hold "D setup" "D hold" "port su" "port ho" slew cap fanout]
foreach row $mode_rows {
  lassign $row name mode corner setup hold d_setup d_hold port_setup port_hold slew cap fanout
  puts [format "  %-5s %-6s %-6s %8s %8s %8s %8s %8s %8s %6d %6d %6d" $name $mode $corner \
    [slack_text $setup] [slack_text $hold] [slack_text $d_setup] [slack_text $d_hold] \
    [slack_text $port_setup] [slack_text $port_hold] $slew $cap $fanout]
}
puts ""
puts "Flow constraints, slew, capacitance and fanout violators: before [join $limits_before /], after [join $limits_after /]"
utl::teeFileEnd

# Stop on a negative slack or on more limit violators than the base has
set misses {}
foreach row $mode_rows {
  lassign $row name mode corner setup hold d_setup d_hold port_setup port_hold slew cap fanout
  if {$name ne "eco"} {
    continue
  }
  foreach {label value} [list setup $setup hold $hold] {
    if {$value ne "Inf" && $value < 0} {
      lappend misses "$mode $corner $label [format %.3f $value] ns"
    }
  }
  foreach base_item [lsearch -all -inline -exact -index 0 $mode_rows base] {
    if {[lindex $base_item 1] eq $mode && [lindex $base_item 2] eq $corner} {
      lassign [lrange $base_item 9 11] base_slew base_cap base_fanout
      if {$slew > $base_slew || $cap > $base_cap || $fanout > $base_fanout} {
        lappend misses "$mode $corner limit violators $slew/$cap/$fanout against the base's $base_slew/$base_cap/$base_fanout"
      }
    }
  }
}
if {[llength $misses]} {
  utl::error FLW 96 "the change misses timing or limits: [join $misses {; }], see $out/$stage.rpt"
}

# Stop on a marker the router left or an antenna it could not repair
if {$markers > 0} {
  utl::error FLW 83 "detailed routing left $markers marker(s), see $out/$stage.drc.rpt"
}
if {$antenna_count > 0} {
  utl::error FLW 84 "$antenna_count nets break the antenna rule, see $out/$stage.antenna.rpt"
}
