# Layout report
set part $::env(PART)
set reports $::env(REPORTS)
file mkdir $reports

# Write a row of the report's data
proc row {handle args} {
  puts $handle [join $args "\t"]
}

# Find the cell farthest from its nearest group, from flat lists of name, x
# and y. A cell is left as soon as one group lies nearer than the farthest
# distance so far, since it can no longer be the farthest.
proc farthest_cell {cells groups} {
  set farthest {-1.0}
  foreach {name x y} $cells {
    set nearest Inf
    foreach {group group_x group_y} $groups {
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
        if {$nearest <= [lindex $farthest 0]} {
          break
        }
      }
    }
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest $name $nearest_group $x $y]
    }
  }
  return $farthest
}

# Metal2 boxes of a via placed at x y
proc via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Indices of the access boxes whose buckets a box touches
proc nearby_accesses {box buckets} {
  lassign $box x0 y0 x1 y1
  set found {}
  for {set i [expr {$x0 / $::bucket_size}]} {$i <= $x1 / $::bucket_size} {incr i} {
    for {set j [expr {$y0 / $::bucket_size}]} {$j <= $y1 / $::bucket_size} {incr j} {
      if {[dict exists $buckets "$i $j"]} {
        lappend found {*}[dict get $buckets "$i $j"]
      }
    }
  }
  lsort -unique -integer $found
}

# Count the spare outputs (gates and flip-flops, the tie cells' outputs are
# in use) that keep a Metal2 obstruction over one of their Metal1 shapes,
# at least a wire wide and of the minimum area, with no Metal2 shape of
# another net within a spacing of it. Shapes of the output's own net, once
# a metal fix has taken the spare, do not count against it.
proc check_spare_access {block handle} {
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set spacing [$metal2 getSpacing]
  set min_width [$metal2 getWidth]
  set min_area [expr {double([$metal2 getArea]) * [$block getDbUnitsPerMicron] ** 2}]
  set ::bucket_size [expr {10 * [$block getDbUnitsPerMicron]}]

  # Collect the obstructions on Metal2
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal2} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Match each spare output with the obstructions over its pin
  set outputs {}
  set accesses {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set own [expr {$net eq "NULL" ? "" : [$net getName]}]
      set found {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer pin
        if {[$layer getName] ne "Metal1"} {
          continue
        }
        foreach box $obstructions {
          lassign $box x0 y0 x1 y1
          if {$x0 < [$pin xMax] && [$pin xMin] < $x1 && $y0 < [$pin yMax] && [$pin yMin] < $y1
              && min($x1 - $x0, $y1 - $y0) >= $min_width && double($x1 - $x0) * ($y1 - $y0) >= $min_area
              && [lsearch -exact $found $box] < 0} {
            lappend found $box
          }
        }
      }
      set indices {}
      foreach box $found {
        lappend indices [llength $accesses]
        lappend accesses [list {*}$box $own]
      }
      lappend outputs [list [$iterm getName] $indices]
    }
  }

  # File the accesses, grown by the spacing, in buckets
  set buckets [dict create]
  set index 0
  foreach access $accesses {
    lassign $access x0 y0 x1 y1
    for {set i [expr {($x0 - $spacing) / $::bucket_size}]} {$i <= ($x1 + $spacing) / $::bucket_size} {incr i} {
      for {set j [expr {($y0 - $spacing) / $::bucket_size}]} {$j <= ($y1 + $spacing) / $::bucket_size} {incr j} {
        dict lappend buckets "$i $j" $index
      }
    }
    incr index
  }

  # Mark the accesses that another net's Metal2 comes within a spacing of
  set blocked [dict create]
  set layers_by_id [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set layers_by_id [$layer getId] $layer
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set boxes {}

    # Gather the net's Metal2 wires, via pads and patches
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {![llength [nearby_accesses $box $buckets]]} {
            continue
          }
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set point [$path_shape cget -point]
            lappend boxes {*}[via_boxes $via [$point getX] [$point getY] $metal2]
          } elseif {[$shape getTechLayer] eq $metal2} {
            lappend boxes $box
          }
        }
      }
      set layer ""
      for {set i 0} {$i < [$wire length]} {incr i} {
        switch [expr {[$wire getOpcode $i] & 31}] {
          0 {
            set layer [dict get $layers_by_id [$wire getData $i]]
          }
          4 {
            set x [$wire getData $i]
          }
          5 {
            set y [$wire getData $i]
          }
          14 {
            lassign [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}] dx0 dy0 dx1 dy1
            if {$layer eq $metal2} {
              lappend boxes [list [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
            }
            incr i 3
          }
        }
      }
    }

    # Add its special wiring
    foreach special [$net getSWires] {
      foreach sbox [$special getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {![llength [nearby_accesses $box $buckets]]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          lappend boxes {*}[via_boxes $via $x $y $metal2]
        } elseif {[$sbox getTechLayer] eq $metal2} {
          lappend boxes $box
        }
      }
    }

    # Compare them with the accesses nearby
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      foreach index [nearby_accesses $box $buckets] {
        lassign [lindex $accesses $index] x0 y0 x1 y1 own
        if {$name ne $own && $a0 < $x1 + $spacing && $x0 - $spacing < $a1 && $b0 < $y1 + $spacing && $y0 - $spacing < $b1
            && ![dict exists $blocked $index]} {
          dict set blocked $index $name
        }
      }
    }
  }

  # Count the outputs with at least one free access
  set free 0
  foreach output $outputs {
    lassign $output pin indices
    set clear [lmap index $indices {expr {[dict exists $blocked $index] ? [continue] : $index}}]
    if {[llength $clear]} {
      incr free
    } elseif {![llength $indices]} {
      row $handle access_missing $::level $pin "no Metal2 obstruction over the pin"
    } else {
      row $handle access_missing $::level $pin "Metal2 of [lsort -unique [lmap index $indices {dict get $blocked $index}]] within spacing"
    }
  }
  puts "layout: spare outputs with a free access $free of [llength $outputs]"
  row $handle access $::level [llength $outputs] $free [llength $obstructions]
}

# Measure utilization, channels and spares on the database
if {$part eq "floorplan"} {
  source flow/lib/load.tcl
  source scripts/levels.tcl
  source scripts/macro_gaps.tcl
  read_level $level
  if {$sram_name ne $level_sram} {
    utl::error FLW 82 "flow/$level/setup.tcl takes $sram_name, designs/$level.json names $level_sram"
  }
  set database $::env(DATABASE)
  if {![file isfile $database]} {
    utl::error FLW 80 "$database is missing"
  }
  puts "layout: $level, $database"
  read_db $database
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "layout: applying $::env(CASE)"
    source $::env(CASE)
  }
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set handle [open $reports/$level.floorplan.tsv w]

  # Sum the standard cells (logic, scan, tree, repair and hold buffers, ties
  # and diodes, no fill or tap) and the macros
  set cell_area 0.0
  set sram_area 0.0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_name} {
      set sram_area [expr {$sram_area + [area_um2 $master]}]
    } elseif {[$master isBlock]} {
      set block_area [expr {$block_area + [area_um2 $master]}]
    } elseif {[is_counted_cell $master]} {
      set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * $to_um * [$core dy] * $to_um}]
  set utilization [expr {100.0 * ($cell_area + $sram_area + $block_area) / $core_area}]
  puts [format "layout: cells %.0f um2, SRAMs %.0f um2, partitions %.0f um2, core %.0f um2, utilization %.2f%%" \
    $cell_area $sram_area $block_area $core_area $utilization]
  row $handle utilization $level [format %.2f $utilization] [format %.0f $cell_area] [format %.0f $sram_area] \
    [format %.0f $block_area] [format %.0f $core_area]

  # Gather the spare groups (instances spare_<group>_<role>) and the centres
  # of the other standard cells
  set groups [dict create]
  set centres {}
  set cell_count 0
  set spare_count 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted_cell $master]} {
      continue
    }
    incr cell_count
    set box [$inst getBBox]
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
      lappend centres [$inst getName] [expr {([$box xMin] + [$box xMax]) * $to_um / 2}] \
        [expr {([$box yMin] + [$box yMax]) * $to_um / 2}]
      continue
    }
    incr spare_count
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1 members
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] [expr {$members + 1}]]
    }
    dict set groups $group $bounds
  }
  set sizes {}
  set group_centres {}
  dict for {group bounds} $groups {
    lassign $bounds x0 y0 x1 y1 members
    lappend sizes $members
    lappend group_centres $group [expr {($x0 + $x1) * $to_um / 2}] [expr {($y0 + $y1) * $to_um / 2}]
  }
  set sizes [lsort -integer $sizes]
  puts [format "layout: %d spare groups, %d spare cells, %.1f um2, of %d standard cells, %.1f um2" \
    [dict size $groups] $spare_count $spare_area $cell_count $cell_area]
  row $handle spares $level [dict size $groups] $spare_count [format %.1f $spare_area] $cell_count \
    [format %.1f $cell_area] [lindex $sizes 0] [lindex $sizes end]

  # Check the free access over every spare output
  check_spare_access $block $handle

  # Find the standard cell farthest from its nearest group centre
  if {[dict size $groups] > 0 && [llength $centres] > 0} {
    lassign [farthest_cell $centres $group_centres] distance name group x y
    puts [format "layout: %s at (%.1f, %.1f) um is %.1f um from spare group %s" $name $x $y $distance $group]
    row $handle reach $level [format %.1f $distance] $name $group [format %.1f $x] [format %.1f $y]
  }

  # Find the plain channels between neighbouring macros, the SRAMs in a
  # partition and the partitions at the top. A gap that a pin edge faces
  # holds logic and is no channel.
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {($level_role eq "partition" && [$master getName] eq $sram_name)
        || ($level_role eq "top" && [$master getName] eq $partition_module)} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 4} {
    utl::error FLW 81 "[llength $macros] macros that bound channels, 4 expected"
  }
  set channels {}
  foreach gap [macro_gaps $macros] {
    lassign $gap first second x0 y0 x1 y1 width faces
    puts [format "layout: gap %s to %s %.2f um, faced by %d pin edges" $first $second $width $faces]
    if {$faces == 0} {
      lappend channels [list $first $second $x0 $y0 $x1 $y1 $width]
    }
  }

  # Count the cells in each channel, fill apart
  foreach channel $channels {
    lassign $channel first second x0 y0 x1 y1 width
    set cells 0
    set fill 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] * $to_um < $x1 && [$box xMax] * $to_um > $x0 && [$box yMin] * $to_um < $y1 && [$box yMax] * $to_um > $y0} {
        if {[is_counted_cell $master]} {
          incr cells
        } else {
          incr fill
        }
      }
    }
    puts [format "layout: channel %s to %s %.2f um, %d cells, %d fill" $first $second $width $cells $fill]
    row $handle channel "$first to $second" [format %.2f $width] $cells $fill
  }
  close $handle
  puts "layout_report: PASS $level.floorplan"
  exit
}

# Time the clock pins of the flat design
source scripts/flat_session.tcl
set handle [open $reports/$level.clocks.tsv w]

# Take each sink's arrival of the rising edge midway between its early and
# late paths. Clock gates are not sinks.
sta::worst_slack_cmd max
set sinks 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match *lgcp* [$cell name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [$path arrival]
      }
    }
    $paths finish
  }
  set name [get_full_name $pin]
  set kind [expr {[$cell name] eq $sram_name ? "sram" : "register"}]
  set owner [expr {[regexp {^(u_partition_\d+)/} $name -> partition] ? $partition : $level}]
  dict for {clock values} $times {
    set arrival [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e9}]
    row $handle sink $clock $owner $kind [format %.4f $arrival] $name
    incr sinks
  }
}
close $handle
if {$sinks == 0} {
  fail "no clock pin has a propagated arrival"
}
puts "layout: $sinks clock sink arrivals"
puts "layout_report: PASS $level.clocks"
