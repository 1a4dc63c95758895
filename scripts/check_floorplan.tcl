# Floorplan and scan targets
source flow/lib/load.tcl
source scripts/levels.tcl
source scripts/macro_gaps.tcl
read_level $level
if {$sram_name ne $level_sram} {
  puts "check_floorplan: FAIL, flow/$level/setup.tcl takes $sram_name, designs/$level.json names $level_sram"
  exit 1
}

# Arrange the SRAMs of release 1.4's partition in two rows, two a row, and
# those of any other partition in one column of back-to-back pairs at the
# west edge, unless SRAM_ARRANGEMENT gives rows north to south, each a list
# of SRAMs west to east with the edge that their pins lie on
set sram_arrangement "u_sram_a_lo:south u_sram_b_lo:south / u_sram_a_hi:north u_sram_b_hi:north"
if {$level ne "stream_partition"} {
  set sram_arrangement "u_sram_a_lo:south / u_sram_a_hi:north / u_sram_b_lo:south / u_sram_b_hi:north"
}
if {[info exists ::env(SRAM_ARRANGEMENT)] && $::env(SRAM_ARRANGEMENT) ne ""} {
  set sram_arrangement $::env(SRAM_ARRANGEMENT)
}

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database $out/$stage.odb
puts "check_floorplan: $level, $database"
if {![file exists $database]} {
  puts "check_floorplan: FAIL, $database is missing"
  exit 1
}
read_db $database

# Apply a test case, a Tcl file that changes the database before the checks
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_floorplan: applying $::env(CASE)"
  source $::env(CASE)
}

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [expr {[$die xMin] * $to_um}] [expr {[$die yMin] * $to_um}] \
  [expr {[$die xMax] * $to_um}] [expr {[$die yMax] * $to_um}]]
set core_box [list [expr {[$core xMin] * $to_um}] [expr {[$core yMin] * $to_um}] \
  [expr {[$core xMax] * $to_um}] [expr {[$core yMax] * $to_um}]]
lassign $die_box die_left die_bottom die_right die_top
lassign $core_box core_left core_bottom core_right core_top

set passed 0
set failed 0
set unchecked {}

proc pass {message} {
  incr ::passed
  puts "  pass: $message"
}

proc fail {message} {
  incr ::failed
  puts "  FAIL: $message"
}

proc not_checked {message} {
  lappend ::unchecked $message
  puts "  not checked: $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc box_um {box} {
  list [expr {[$box xMin] * $::to_um}] [expr {[$box yMin] * $::to_um}] \
    [expr {[$box xMax] * $::to_um}] [expr {[$box yMax] * $::to_um}]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc is_standard_cell {inst} {
  string match CORE* [[$inst getMaster] getType]
}

# Count standard cells that overlap a keep-out box
proc cells_in {box} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[is_standard_cell $inst] && [overlaps [box_um [$inst getBBox]] $box]} {
      incr count
    }
  }
  return $count
}

proc layer_number {name} {
  [[$::block getTech] findLayer $name] getRoutingLevel
}

# Edge of the die that a pin lies on
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    if {abs($x0 - $::die_left) < 0.01} {
      lappend sides west
    } elseif {abs($x1 - $::die_right) < 0.01} {
      lappend sides east
    } elseif {abs($y0 - $::die_bottom) < 0.01} {
      lappend sides south
    } elseif {abs($y1 - $::die_top) < 0.01} {
      lappend sides north
    } else {
      lappend sides inside
    }
  }
  lsort -unique $sides
}

proc pin_center_y {bterm} {
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  expr {($y0 + $y1) / 2}
}

proc signal_bterms {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# Check every signal pin against the sides that its name allows
proc check_pin_sides {rules} {
  set wrong {}
  set unplaced {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set allowed {}
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set allowed $side
        break
      }
    }
    set sides [pin_side $bterm]
    if {[llength [$bterm getBPins]] == 0} {
      lappend unplaced $name
    } elseif {$sides ne $allowed} {
      lappend wrong "$name ($sides, not $allowed)"
    }
  }
  expect {[llength $unplaced] == 0} "every signal port has a pin ([llength $unplaced] without: [lrange $unplaced 0 4])"
  expect {[llength $wrong] == 0} "pins on their edges ([llength $wrong] wrong: [lrange $wrong 0 4])"
}

# Check the layers of the pins and of the supply wires
proc check_layers {signal_top supply_layer} {
  set top_level [layer_number $signal_top]
  set high {}
  foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  expect {[llength $high] == 0} "signal pins on $signal_top or below ([llength $high] above)"

  set supply_pins {}
  foreach net {VDD VSS} {
    set bterm [$::block findBTerm $net]
    if {$bterm eq "NULL"} {
      fail "$net has no pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  expect {$supply_pins eq [list $supply_layer]} "supply pins on $supply_layer ($supply_pins)"

  set supply_level [layer_number $supply_layer]
  set above 0
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
          incr above
        }
      }
    }
  }
  expect {$above == 0} "supply wires on $supply_layer or below ($above above)"

  set signal_wires 0
  set high_wires 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr signal_wires
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
        break
      }
    }
  }
  if {$signal_wires == 0} {
    puts "  note: no signal wires yet, only pins and settings hold the routing layers"
  } else {
    expect {$high_wires == 0} "signal wires on $signal_top or below ($high_wires nets above)"
  }
}

# Follow each chain from scan_in to scan_out through scan flops, buffers,
# lockup latches and partitions. Every flop of a chain is on the chain's
# clock, except one run of clk_link flops inside a clk_core chain, which the
# chain must enter from a core flop and leave through a lockup latch on the
# link clock. A chain given the clock "partition" has no flop of its own. The
# clk_core chains of a level may differ in length by 5% of their mean.
proc check_scan {chain_clocks} {
  set scan_flops {}
  set plain_flops {}
  set spare_flops 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    # Spare flip-flops are tied off and belong to no chain
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops [string match sg13g2_sdf* $master]
      continue
    }
    if {[string match sg13g2_sdf* $master]} {
      lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master]} {
      lappend plain_flops $inst
    }
  }
  expect {[llength $plain_flops] == 0} "every flop is a scan flop ([llength $scan_flops] scan, [llength $plain_flops] plain, $spare_flops spare left out)"

  # Chains that are not stitched leave every scan data pin tied
  set tied 0
  foreach inst $scan_flops {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [regexp {^(sg13g2_tie|NULL)} [driver_master $net]]} {
      incr tied
    }
  }
  if {[llength $scan_flops] > 0 && $tied == [llength $scan_flops]} {
    not_checked "scan chains: not stitched, every scan data pin is tied"
    return
  }
  if {[llength $scan_flops] == 0} {
    fail "scan chains: no scan flops"
    return
  }

  # Clock of each flop and latch from the timer
  read_libs [list [lindex $::corners 0]]
  read_constraints $::sdc_file
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -cells] {
      dict lappend clock_of [get_full_name $register] [get_name $clock]
    }
  }

  set seen [dict create]
  set core_lengths {}
  set chain 0
  foreach expected $chain_clocks {
    set start [$::block findBTerm "scan_in\[$chain\]"]
    set end_name "scan_out\[$chain\]"
    set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
    set reached 0
    set forks 0
    set elements {}
    while {$net ne "NULL" && [llength $elements] < 100000} {
      lassign [chain_sinks $net $end_name] sinks at_end
      if {$at_end} {
        set reached 1
        break
      }
      if {[llength $sinks] != 1} {
        incr forks
        break
      }
      set iterm [lindex $sinks 0]
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      # The database escapes brackets in names, the timer does not
      set timer_name [string map {\\ ""} $name]
      set clocks [expr {[dict exists $clock_of $timer_name] ? [dict get $clock_of $timer_name] : "none"}]
      if {$master eq $::partition_module} {
        regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner
        lappend elements [list partition $name {}]
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      } elseif {[string match sg13g2_dllrq* $master]} {
        lappend elements [list latch $name $clocks]
        set net [[$inst findITerm Q] getNet]
      } else {
        dict incr seen $name
        lappend elements [list flop $name $clocks]
        set net [[$inst findITerm Q] getNet]
      }
    }

    # Sort the elements into runs of one clock
    set flops 0
    set mixed {}
    set runs {}
    foreach element $elements {
      lassign $element kind name clocks
      if {$kind eq "flop"} {
        incr flops
      }
      if {$kind ne "partition" && [llength $clocks] != 1} {
        lappend mixed "$name ($clocks)"
      }
      set key "$kind [lindex $clocks 0]"
      if {[llength $runs] > 0 && [lindex $runs end 0] eq $key} {
        lset runs end 1 [expr {[lindex $runs end 1] + 1}]
        lset runs end 2 $name
      } else {
        lappend runs [list $key 1 $name]
      }
    }
    set pattern [lmap run $runs {lindex $run 0}]

    expect {$reached && $forks == 0} "chain $chain runs from scan_in\[$chain\] to $end_name ($flops flops[expr {$forks ? ", forks or stops after [lindex $elements end 1]" : ""}])"
    if {$expected eq "partition"} {
      expect {$pattern eq {{partition }}} "chain $chain passes one partition and no top flop ($pattern)"
    } elseif {$expected eq "clk_core" && [lsearch -glob $pattern "* clk_link"] >= 0} {
      expect {[llength $mixed] == 0 && $pattern eq {{flop clk_core} {flop clk_link} {latch clk_link} {flop clk_core}}} \
        "chain $chain on clk_core enters the clk_link flops from a core flop and leaves them through a lockup latch on clk_link ([join $pattern ", "])"
      lappend core_lengths $flops
    } else {
      expect {[llength $mixed] == 0 && $pattern eq [list "flop $expected"]} \
        "chain $chain stays on $expected ([join $pattern ", "][expr {[llength $mixed] ? ", [lrange $mixed 0 2]" : ""}])"
      if {$expected eq "clk_core"} {
        lappend core_lengths $flops
      }
    }
    set last [lindex $elements end 1]
    if {[lindex $elements end 0] eq "flop"} {
      expect {![string match *stage_first* $last]} "chain $chain does not end on a synchronizer's first stage ($last)"
    }
    incr chain
  }

  set missing 0
  set twice 0
  foreach inst $scan_flops {
    set name [$inst getName]
    if {![dict exists $seen $name]} {
      incr missing
    } elseif {[dict get $seen $name] > 1} {
      incr twice
    }
  }
  expect {$missing == 0 && $twice == 0} "every scan flop on exactly one chain ($missing on none, $twice on several)"
  if {[llength $core_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set mean [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
    expect {$longest - $shortest <= 0.05 * $mean} \
      "clk_core chains balanced within 5% of their mean ([join $core_lengths ", "] flops)"
  }
}

# Chain pins that a net reaches through buffers, and whether it reaches the
# scan_out port
proc chain_sinks {net end_name} {
  set sinks {}
  set at_end 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $end_name] >= 0} {
      set at_end 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
          ([string match sg13g2_dllrq* $master] && $pin eq "D") ||
          ($master eq $::partition_module && [string match scan_in* $pin])} {
        lappend sinks $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  list $sinks $at_end
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return NULL
}

# Macros of a master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

puts "check_floorplan: utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[is_counted_cell $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  standard cells %.0f um2, macros %.0f um2, core %.0f um2: %.1f%%" \
  $cell_area $macro_area $core_area $utilization]

if {$level_role eq "partition"} {
  # The 52% holds on the routed partition. Before the tree and the repairs,
  # which add 15 to 20% to the cells, the placed figure must not exceed it.
  set target [expr {100.0 * $target_utilization}]
  expect {abs($target - 52.0) < 0.01} "utilization target in the settings is 52% ($target%)"
  if {$stage eq "3_place" || $stage eq "2_floorplan"} {
    expect {$utilization <= 52.0} [format "placed utilization %.1f%% at most 52%%" $utilization]
  } else {
    expect {abs($utilization - 52.0) < 0.5} [format "utilization %.1f%% is 52%%" $utilization]
  }

  puts "check_floorplan: SRAMs"
  puts "  SRAM arrangement, rows north to south, SRAMs west to east with their pin edge: $sram_arrangement"
  set srams [macros_of $sram_name]
  expect {[llength $srams] == 4} "four SRAMs ([llength $srams])"
  set rows {}
  set placed [dict create]
  set boxes [dict create]
  set edges [dict create]
  foreach row [split $sram_arrangement /] {
    set members {}
    foreach entry $row {
      lassign [split $entry :] name edge
      if {$edge ni {north south west east}} {
        fail "SRAM arrangement entry $entry names no pin edge"
        continue
      }
      set inst [lsearch -inline -glob -all [lmap sram $srams {$sram getName}] "*$name*"]
      if {[llength $inst] != 1} {
        fail "$name: [llength $inst] instances"
        continue
      }
      set inst [$block findInst [lindex $inst 0]]
      set box [box_um [$inst getBBox]]
      set found [pin_edges $inst]
      dict set placed $name $inst
      dict set boxes $name $box
      dict set edges $name $found
      lappend members $name
      expect {$found eq [list $edge]} "$name pins on its $edge edge, toward the logic ([$inst getOrient], pins on $found)"
      expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
      lassign $box x0 y0 x1 y1
      expect {$x0 >= $core_left - 0.01 && $x1 <= $core_right + 0.01 && $y0 >= $core_bottom - 0.01 && $y1 <= $core_top + 0.01} \
        "$name inside the core"
    }
    lappend rows $members
  }

  # Hold the SRAMs to their rows and columns, the outer rows to the north
  # and south core edges and each row's first SRAM to the west core edge
  foreach members $rows {
    foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
      lassign [dict get $boxes $west] wx0 wy0 wx1 wy1
      lassign [dict get $boxes $east] ex0 ey0 ex1 ey1
      expect {$wx1 <= $ex0 && min($wy1, $ey1) > max($wy0, $ey0)} "$west west of $east in one row"
    }
    if {[llength $members] > 0} {
      set edge [expr {[lindex [dict get $boxes [lindex $members 0]] 0] - $core_left}]
      expect {abs($edge) < 0.01} [format "[lindex $members 0] against the west core edge (%.2f um off)" $edge]
    }
  }
  foreach north [lrange $rows 0 end-1] south [lrange $rows 1 end] {
    set lowest [tcl::mathfunc::min {*}[lmap name $north {lindex [dict get $boxes $name] 1}] Inf]
    set highest [tcl::mathfunc::max {*}[lmap name $south {lindex [dict get $boxes $name] 3}] -Inf]
    expect {$lowest >= $highest} "row $north north of row $south"
  }
  foreach members [list [lindex $rows 0] [lindex $rows end]] side {north south} {
    foreach name $members {
      lassign [dict get $boxes $name] x0 y0 x1 y1
      set edge [expr {$side eq "north" ? abs($y1 - $core_top) : abs($y0 - $core_bottom)}]
      expect {$edge < 0.01} [format "$name against the $side core edge (%.2f um off)" $edge]
    }
  }

  puts "check_floorplan: channels and keep-outs"
  if {[info exists sram_channel]} {
    expect {$sram_channel <= 45.0} "channel setting $sram_channel um at most 45 um"
  }
  set bands {}
  if {[dict size $placed] > 1} {
    foreach gap [macro_gaps [dict values $placed]] {
      lassign $gap first second x0 y0 x1 y1 width faces
      if {$faces == 0 && $width < 1.8} {
        # The SRAMs' NWell reaches the outline on their edges without pins,
        # so back to back they need the kit's NWell space between different
        # nets (NW.b1, 1.8 um), which also clears NW.b and M2.b
        fail [format "$first and $second back to back %.2f um apart, less than the 1.8 um of NW.b1" $width]
      } elseif {$faces == 0} {
        expect {$width > 0 && $width <= 45.0} [format "channel $first to $second %.2f um, at most 45 um" $width]
        set count [cells_in [list $x0 $y0 $x1 $y1]]
        expect {$count == 0} "channel $first to $second holds no cell ($count)"
      } else {
        expect {$faces == 2} [format "logic band $first to $second %.2f um, faced by both pin edges ($faces)" $width]
        lappend bands [list $y0 $y1]
      }
    }
  }
  expect {[llength $bands] > 0} "at least one logic band between SRAMs ([llength $bands])"
  expect {$sram_halo > 0} "pin edge keep-out setting $sram_halo um"
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach edge [dict get $edges $name] {
      set keep_out [dict get [dict create \
        south [list $x0 [expr {$y0 - $sram_halo}] $x1 $y0] north [list $x0 $y1 $x1 [expr {$y1 + $sram_halo}]] \
        west [list [expr {$x0 - $sram_halo}] $y0 $x0 $y1] east [list $x1 $y0 [expr {$x1 + $sram_halo}] $y1]] $edge]
      set count [cells_in $keep_out]
      expect {$count == 0} "no cell within $sram_halo um of the $name pin edge ($count)"
    }
  }

  puts "check_floorplan: pins"
  check_pin_sides {fe_word_* west clk_fe west * east}

  # A pin on a side that SRAMs line must lie level with logic, not beside
  # an SRAM. An SRAM lines a side when less than a plain channel's 45 um
  # separates it from that core edge.
  set outside {}
  foreach bterm [signal_bterms] {
    if {[llength [$bterm getBPins]] == 0} {
      continue
    }
    set side [pin_side $bterm]
    set y [pin_center_y $bterm]
    dict for {name box} $boxes {
      lassign $box x0 y0 x1 y1
      set lined [expr {($side eq "west" && $x0 - $core_left <= 45.0) || ($side eq "east" && $core_right - $x1 <= 45.0)}]
      if {$lined && $y >= $y0 && $y <= $y1} {
        lappend outside [$bterm getName]
        break
      }
    }
  }
  expect {[llength $outside] == 0} "pins level with a logic band ([llength $outside] beside an SRAM)"
  set clock_y [pin_center_y [$block findBTerm clk_fe]]
  set misplaced 0
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    if {[string match fe_word_a* $name] && [pin_center_y $bterm] < $clock_y} {
      incr misplaced
    } elseif {[string match fe_word_b* $name] && [pin_center_y $bterm] > $clock_y} {
      incr misplaced
    }
  }
  expect {$misplaced == 0} "fe_word_a north and fe_word_b south of clk_fe ($misplaced not)"

  puts "check_floorplan: routing layers"
  expect {$min_routing_layer eq "Metal2" && $max_routing_layer eq "Metal5"} \
    "flow routes on $min_routing_layer to $max_routing_layer, within Metal1 to Metal5"
  check_layers Metal5 TopMetal1

  puts "check_floorplan: scan"
  check_scan {clk_fe clk_core clk_core clk_core clk_core}
} else {
  puts "  note: the plan sets no utilization for the top"

  puts "check_floorplan: partitions"
  set partitions [macros_of $partition_module]
  expect {[llength $partitions] == 4} "four partitions ([llength $partitions])"
  set previous ""
  set boxes [dict create]
  foreach index {0 1 2 3} {
    set inst [$block findInst u_partition_$index]
    if {$inst eq "NULL"} {
      fail "u_partition_$index is missing"
      continue
    }
    set box [box_um [$inst getBBox]]
    dict set boxes $index $box
    lassign $box x0 y0 x1 y1
    expect {[$inst getOrient] eq "R0"} "u_partition_$index placed R0 ([$inst getOrient])"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "u_partition_$index fixed ([$inst getPlacementStatus])"
    if {$previous ne ""} {
      lassign $previous px0 py0 px1 py1
      set width [expr {$py0 - $y1}]
      expect {$width > 0 && $width <= 45.0} [format "channel above u_partition_$index %.2f um, at most 45 um" $width]
      set count [cells_in [list $x0 $y1 $x1 $py0]]
      expect {$count == 0} "channel above u_partition_$index holds no cell ($count)"
      expect {abs($x0 - $px0) < 0.01} "u_partition_$index in line with the one above"
    }
    set previous $box
  }
  expect {$partition_channel <= 45.0} "channel setting $partition_channel um at most 45 um"
  set aspect [expr {($die_top - $die_bottom) / ($die_right - $die_left)}]
  # Hold the die to about three times as high as wide, within 20%
  expect {$aspect >= 2.4 && $aspect <= 3.6} [format "die %.0f x %.0f um, %.2f times as high as wide" \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]
  if {[dict exists $boxes 0]} {
    lassign [dict get $boxes 0] x0 y0 x1 y1
    set column [expr {$x0 - $core_left}]
    set strip [expr {$core_right - $x1}]
    expect {$column >= 20.0 && $column <= 30.0} [format "west column %.2f um, about 25 um" $column]
    # The strip was widened from the plan's 300 um to 390 um for the top's
    # 25,000 cells, which overflowed global routing at 300 um. It must lie
    # within 40 um of the setting.
    expect {abs($strip - $east_strip) <= 40.0} [format "east strip %.2f um, about %.0f um" $strip $east_strip]
  }

  puts "check_floorplan: pins"
  check_pin_sides {fe_* west clk_fe west rst_fe_n west * east}
  set off 0
  foreach index {0 1 2 3} {
    set inst [$block findInst u_partition_$index]
    if {$inst eq "NULL"} {
      continue
    }
    foreach {stream port} [list [expr {2 * $index}] fe_word_a [expr {2 * $index + 1}] fe_word_b] {
      for {set bit 0} {$bit < 64} {incr bit} {
        set bterm [$block findBTerm "fe_word_$stream\[$bit\]"]
        set iterm [$inst findITerm "$port\[$bit\]"]
        if {$bterm eq "NULL" || $iterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
          incr off
          continue
        }
        lassign [box_um [$iterm getBBox]] ix0 iy0 ix1 iy1
        if {abs([pin_center_y $bterm] - ($iy0 + $iy1) / 2) > 1.0} {
          incr off
        }
      }
    }
  }
  expect {$off == 0} "every fe_word pin within 1 um of the height of its partition pin ($off not)"
  set middle [expr {($die_bottom + $die_top) / 2}]
  set reach [expr {0.05 * ($die_top - $die_bottom)}]
  set far {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    if {[regexp {^(fe_command|clk_fe|rst_|clk_core|clk_link|link_)} $name] && [llength [$bterm getBPins]] > 0} {
      if {abs([pin_center_y $bterm] - $middle) > $reach} {
        lappend far $name
      }
    }
  }
  expect {[llength $far] == 0} "clock, reset, command and link pins at mid-height ([llength $far] not: [lrange $far 0 4])"

  puts "check_floorplan: routing layers"
  expect {$min_routing_layer eq "Metal2" && $max_routing_layer eq "TopMetal1"} \
    "flow routes on $min_routing_layer to $max_routing_layer, within Metal1 to TopMetal1"
  check_layers TopMetal1 TopMetal2

  puts "check_floorplan: scan"
  check_scan [concat [lrepeat 20 partition] {clk_fe clk_core clk_core clk_core clk_core}]
}

# Verdict
set summary "$passed passed, $failed failed, [llength $unchecked] not checked"
if {$failed > 0} {
  puts "check_floorplan: FAIL ($summary)"
  exit 1
}
if {[llength $unchecked] > 0} {
  puts "check_floorplan: PASS WITH ITEMS NOT CHECKED ($summary)"
  foreach item $unchecked {
    puts "  $item"
  }
  exit 0
}
puts "check_floorplan: PASS ($summary)"
