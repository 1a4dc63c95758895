# Gaps between macros

# Edges of a placed macro that its signal pins touch, read from the pin
# shapes, so that the orientation needs no rule of its own
proc pin_edges {inst} {
  set box [$inst getBBox]
  set tolerance [[[$inst getBlock] getTech] getDbUnitsPerMicron]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] <= [$pin xMin] && [$pin yMax] <= [$pin yMin]} {
      continue
    }
    foreach {edge distance} [list \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
        west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]] {
      if {abs($distance) <= $tolerance} {
        lappend edges $edge
      }
    }
  }
  lsort -unique $edges
}

# Gaps between neighbouring macros, each as the two names (west before east,
# north before south), the gap's box and width in um, and how many of the
# two pin edges face it. Two macros are neighbours when they overlap across
# the gap and no third macro lies in it.
proc macro_gaps {insts} {
  set to_um [expr {1.0 / [[[lindex $insts 0] getBlock] getDbUnitsPerMicron]}]
  set macros {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] \
      [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}] [pin_edges $inst]]
  }

  # Pair each macro with those north and east of it
  set gaps {}
  foreach first $macros {
    foreach second $macros {
      lassign $first first_name ax0 ay0 ax1 ay1 first_edges
      lassign $second second_name bx0 by0 bx1 by1 second_edges
      if {$first_name eq $second_name} {
        continue
      }
      if {min($ax1, $bx1) > max($ax0, $bx0) && $by0 >= $ay1} {
        set gap [list $second_name $first_name [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        set faces [expr {("north" in $first_edges) + ("south" in $second_edges)}]
        set width [expr {$by0 - $ay1}]
      } elseif {min($ay1, $by1) > max($ay0, $by0) && $bx0 >= $ax1} {
        set gap [list $first_name $second_name $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        set faces [expr {("east" in $first_edges) + ("west" in $second_edges)}]
        set width [expr {$bx0 - $ax1}]
      } else {
        continue
      }

      # Drop a pair with a third macro between them
      lassign $gap - - x0 y0 x1 y1
      set blocked 0
      foreach other $macros {
        lassign $other name ox0 oy0 ox1 oy1
        if {$name ni [list $first_name $second_name] && $ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend gaps [concat $gap $width $faces]
      }
    }
  }
  lsort -index 0 [lsort -index 1 $gaps]
}
