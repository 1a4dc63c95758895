# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# Group contents, flip-flops first
set spare_cells {
  flop_0 sg13g2_sdfrbpq_1
  flop_1 sg13g2_sdfrbpq_1
  nand_0 sg13g2_nand2_1
  nand_1 sg13g2_nand2_1
  nor_0 sg13g2_nor2_1
  nor_1 sg13g2_nor2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  xor sg13g2_xor2_1
  mux sg13g2_mux2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  buf sg13g2_buf_2
  tie_lo sg13g2_tielo
  tie_hi sg13g2_tiehi
}
set spare_group_width 36.0

# The pattern leaves this much of the 200 um reach for snapping to free sites
set spare_reach 200.0
set spare_design_reach 180.0

# Find the standard-cell areas: rows of one x extent form an area, and
# rows of one extent that a macro parts form one area for each run
set extents [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend extents "[$box xMin] [$box xMax]" [list [$box yMin] [$row getOrient]]
}
set areas [dict create]
dict for {extent rows} $extents {
  set run 0
  set previous {}
  foreach row [lsort -integer -index 0 $rows] {
    if {[llength $previous] && [lindex $row 0] - $previous > round($row_height * $dbu)} {
      incr run
    }
    set previous [lindex $row 0]
    dict lappend areas "$extent $run" $row
  }
}

# Collect what a group must not overlap
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Largest Manhattan distance from the sample points to the nearest centre,
# or -1 as soon as one point lies beyond the limit
proc reach_of {points centres limit} {
  set worst 0.0
  foreach {px py} $points {
    set best Inf
    foreach {cx cy} $centres {
      set distance [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $limit} {
      return -1
    }
    set worst [expr {max($worst, $best)}]
  }
  return $worst
}

# Lattice of group centres: ny rows of groups, the first and last a margin
# from the area's edges, and odd rows offset half a pitch when staggered
proc lattice {x0 y0 width height nx ny margin stagger half_width} {
  set centres {}
  for {set j 0} {$j < $ny} {incr j} {
    if {$ny == 1} {
      set y [expr {$y0 + $height / 2.0}]
    } else {
      set y [expr {$y0 + $margin + $j * ($height - 2.0 * $margin) / ($ny - 1)}]
    }
    if {$stagger && $j % 2} {
      for {set i 0} {$i <= $nx} {incr i} {
        set x [expr {min(max($i * $width / $nx, $half_width), $width - $half_width)}]
        lappend centres [expr {$x0 + $x}] $y
      }
    } else {
      for {set i 0} {$i < $nx} {incr i} {
        lappend centres [expr {$x0 + ($i + 0.5) * $width / $nx}] $y
      }
    }
  }
  return $centres
}

# Put a group centred near (cx, cy) on the nearest free rows of the area:
# its first row, left edge and box, or an empty list. Reads the area's rows
# and group shape from the caller.
proc snap_group {cx cy blocked} {
  upvar rows rows layout layout group_height group_height group_width group_width \
    y0 y0 x0 x0 x_min x_min width width
  global row_height site_width dbu
  set base_row [expr {round(($cy - $group_height / 2 - $y0) / $row_height)}]
  set base_x [expr {round(($cx - $group_width / 2 - $x0) / $site_width)}]
  set width_limit [expr {int(($width - $group_width) / $site_width)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach {row_shift site_shift} [list 0 $step 0 -$step [expr {$step / 4 + 1}] 0 [expr {-$step / 4 - 1}] 0] {
      set row [expr {min(max($base_row + $row_shift, 0), [llength $rows] - [llength $layout])}]
      set site [expr {min(max($base_x + $site_shift, 0), $width_limit)}]
      set left [expr {$x_min + round($site * $site_width * $dbu)}]
      set bottom [lindex $rows $row 0]
      set top [lindex $rows [expr {$row + [llength $layout] - 1}] 0]
      if {$top - $bottom != round(([llength $layout] - 1) * $row_height * $dbu)} {
        continue
      }
      set box [list $left $bottom [expr {$left + round($group_width * $dbu)}] [expr {$bottom + round($group_height * $dbu)}]]
      if {![overlaps $box $blocked]} {
        return [list $row $left $box]
      }
    }
  }
  return {}
}

# Place the groups area by area
set group 0
set spare_area 0.0
set all_points {}
set all_centres {}
dict for {extent rows} $areas {
  lassign $extent x_min x_max
  set rows [lsort -integer -index 0 $rows]
  set row_orient [dict create]
  foreach row $rows {
    dict set row_orient [lindex $row 0] [lindex $row 1]
  }
  set x0 [expr {double($x_min) / $dbu}]
  set width [expr {double($x_max - $x_min) / $dbu}]
  set y0 [expr {double([lindex $rows 0 0]) / $dbu}]
  set height [expr {double([lindex $rows end 0]) / $dbu + $row_height - $y0}]

  # Pack a group on rows no wider than the area
  set pack_width [expr {min($spare_group_width, $width)}]
  set layout {}
  set line {}
  set line_width 0.0
  foreach {role master_name} $spare_cells {
    set cell_width [expr {double([[[ord::get_db] findMaster $master_name] getWidth]) / $dbu}]
    if {$line_width + $cell_width > $pack_width && [llength $line]} {
      lappend layout $line
      set line {}
      set line_width 0.0
    }
    lappend line $role $master_name $line_width
    set line_width [expr {$line_width + $cell_width}]
  }
  lappend layout $line
  set group_width 0.0
  foreach line $layout {
    lassign [lrange $line end-2 end] - master_name x
    set group_width [expr {max($group_width, $x + double([[[ord::get_db] findMaster $master_name] getWidth]) / $dbu)}]
  }
  set group_height [expr {[llength $layout] * $row_height}]

  # Sample every fourth row at 10 um steps
  set points {}
  for {set index 0} {$index < [llength $rows]} {incr index 4} {
    set y [expr {double([lindex $rows $index 0]) / $dbu + $row_height / 2}]
    for {set x [expr {$x0 + $site_width}]} {$x < $x0 + $width} {set x [expr {$x + 10.0}]} {
      lappend points $x $y
    }
    lappend points [expr {$x0 + $width - $site_width}] $y
  }
  lappend all_points {*}$points

  # Choose the lattice with the fewest groups that reaches every point
  set configs {}
  for {set ny 1} {$ny <= 40} {incr ny} {
    for {set nx 1} {$nx <= 12} {incr nx} {
      foreach stagger {0 1} {
        if {$stagger && $ny == 1} {
          continue
        }
        set count [expr {$stagger ? $nx * $ny + $ny / 2 : $nx * $ny}]
        foreach fraction {0.5 0.4 0.3 0.2 0.1} {
          lappend configs [list $count $nx $ny $stagger [expr {$fraction * $height / $ny}]]
        }
      }
    }
  }
  # Take the first lattice, by the fewest groups, that reaches every point
  # within the design reach and, once each group is put on the nearest free
  # rows, within the limit from the groups where they land
  set chosen {}
  foreach config [lsort -integer -index 0 $configs] {
    lassign $config count nx ny stagger margin
    set centres [lattice $x0 $y0 $width $height $nx $ny [expr {max($margin, $group_height / 2)}] $stagger [expr {$group_width / 2}]]
    set reach [reach_of $points $centres $spare_design_reach]
    if {$reach < 0} {
      continue
    }
    set trial_blocked $blocked
    set trial {}
    set landed {}
    foreach {cx cy} $centres {
      set found [snap_group $cx $cy $trial_blocked]
      if {![llength $found]} {
        break
      }
      lassign $found row left box
      lappend trial_blocked $box
      lappend trial $found
      lappend landed [expr {double([lindex $box 0] + [lindex $box 2]) / 2 / $dbu}] \
        [expr {double([lindex $box 1] + [lindex $box 3]) / 2 / $dbu}]
    }
    if {[llength $trial] < [llength $centres] / 2} {
      continue
    }
    set landed_reach [reach_of $points $landed $spare_reach]
    if {$landed_reach >= 0} {
      set chosen $trial
      break
    }
  }
  if {![llength $chosen]} {
    utl::error FLW 60 [format "no spare pattern reaches the area at x %.1f within %.0f um, placed within %.0f um" \
      $x0 $spare_design_reach $spare_reach]
  }
  puts [format "spares: area x %.1f-%.1f y %.1f-%.1f um, %d groups of %d rows (%d x %d%s, %.1f um at most, %.1f um placed)" \
    $x0 [expr {$x0 + $width}] $y0 [expr {$y0 + $height}] [llength $chosen] [llength $layout] \
    $nx $ny [expr {$stagger ? ", staggered" : ""}] $reach $landed_reach]

  foreach found $chosen {
    lassign $found row left box
    lappend blocked $box

    # Create the cells and tie every input
    set low [odb::dbNet_create $block spare_${group}_lo]
    set high [odb::dbNet_create $block spare_${group}_hi]
    set line_index 0
    foreach line $layout {
      set y [lindex $rows [expr {$row + $line_index}] 0]
      set orient [dict get $row_orient $y]
      foreach {role master_name x} $line {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${group}_$role]
        $inst setOrient $orient
        $inst setLocation [expr {$left + round($x * $dbu)}] $y
        $inst setPlacementStatus FIRM
        set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$role eq "tie_lo" && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $low
          } elseif {$role eq "tie_hi" && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $high
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect [expr {[$mterm getName] eq "RESET_B" ? $high : $low}]
          }
        }
      }
      incr line_index
    }
    lappend all_centres [expr {double([lindex $box 0] + [lindex $box 2]) / 2 / $dbu}] \
      [expr {double([lindex $box 1] + [lindex $box 3]) / 2 / $dbu}]
    incr group
  }
}

# Keep a Metal2 access free over every spare output. In busy logic the
# router runs other nets' Metal2 over an open output, and a later metal fix
# then has no via to the pin. Each output of a gate or flip-flop gets an
# obstruction one Metal2 wire wide on the track over its tallest Metal1
# shape, at least a minimum-area wire long and inside the cell, so that a
# via and a short wire fit and the other pins keep their access. The tie
# cells' outputs are in use and get none.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set track_grid [$block findTrackGrid $metal2]
if {$track_grid eq "NULL" || [$track_grid getNumGridPatternsX] != 1} {
  utl::error FLW 63 "Metal2 has no single pattern of tracks for the spare outputs"
}
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$metal2 getWidth] / 2}]
set stub_length [expr {int(ceil(double([$metal2 getArea]) * $dbu * $dbu / [$metal2 getWidth]))}]
set accesses 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }

    # Choose the track over the tallest Metal1 shape of the pin
    set best {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "Metal1"} {
        continue
      }
      set index [expr {int(ceil(double([$box xMin] - $track_origin) / $track_step))}]
      for {set x [expr {$track_origin + $index * $track_step}]} {$x <= [$box xMax]} {incr x $track_step} {
        if {$x - $half_width < [$outline xMin] || $x + $half_width > [$outline xMax]} {
          continue
        }
        if {![llength $best] || [$box dy] > [lindex $best 0]} {
          set best [list [$box dy] $x [$box yMin] [$box yMax]]
        }
      }
    }
    if {![llength $best]} {
      utl::error FLW 64 "no Metal2 track crosses the output [$iterm getName] inside its cell"
    }

    # Lengthen a short shape's access to a minimum-area wire inside the cell
    lassign $best - x y0 y1
    if {$y1 - $y0 < $stub_length} {
      set y0 [expr {max([$outline yMin], ($y0 + $y1 - $stub_length) / 2)}]
      set y1 [expr {min([$outline yMax], $y0 + $stub_length)}]
      set y0 [expr {$y1 - $stub_length}]
    }
    odb::dbObstruction_create $block $metal2 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1
    incr accesses
  }
}
puts "spares: $accesses outputs with a Metal2 access kept free"

# Connect their supplies and keep repair off them. The flip-flops stay
# free, since the tree builder stops on a flip-flop marked do not touch.
connect_supplies
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets spare_*]

# Check the reach of the placed groups
set reach [reach_of $all_points $all_centres 1e9]
puts [format "spares: %d groups, %.0f um2, farthest row position %.1f um from a group (limit %.0f)" \
  $group $spare_area $reach $spare_reach]
if {$reach > $spare_reach} {
  utl::error FLW 62 [format "a row position lies %.1f um from the nearest spare group" $reach]
}
