# Level with spare groups removed

# Choose the groups from SPARES_REMOVED: west (the default) for every group
# centred in the west half of the core, or all
set removed [expr {[info exists ::env(SPARES_REMOVED)] ? $::env(SPARES_REMOVED) : "west"}]
if {$removed ni {west all}} {
  utl::error FLW 82 "SPARES_REMOVED is $removed, west or all expected"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Collect the groups and their bounds
set members [dict create]
set bounds [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend members $group $inst
  if {[dict exists $bounds $group]} {
    lassign [dict get $bounds $group] x0 x1
    dict set bounds $group [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
  } else {
    dict set bounds $group [list [$box xMin] [$box xMax]]
  }
}

# Remove the chosen groups with their tie nets. The flow marks the spares
# and their nets do not touch, which odb enforces, so the mark is cleared first.
set count 0
dict for {group insts} $members {
  lassign [dict get $bounds $group] x0 x1
  if {$removed ne "all" && ($x0 + $x1) / 2 >= $middle} {
    continue
  }
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  incr count
}
puts "layout: removed $count of [dict size $members] spare groups ($removed)"
