# Flat timing across the hierarchy
source scripts/flat_session.tcl

set reports $::env(REPORTS)
file mkdir $reports
set name $level.$mode.$corner

# Sort the worst path to every endpoint by the kind of check it ends in, and
# keep the worst slack, the total negative slack and the failing endpoints of
# each kind. A path group mixes kinds (a register's recovery check shares its
# clock's group), so no group's worst path stands for one kind.
proc check_kind {role delay} {
  foreach kind {recovery removal setup hold} {
    if {[string first $kind $role] >= 0} {
      return $kind
    }
  }
  expr {$delay eq "max" ? "setup" : "hold"}
}

set worst [dict create setup Inf hold Inf recovery Inf removal Inf]
set failing [dict create setup {} hold {} recovery {} removal {}]
foreach delay {max min} {
  puts "flat: timing every endpoint, $delay delay"
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set kind [check_kind [$path check_role] $delay]
    set slack [get_property $path slack]
    dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
    if {$slack < 0} {
      set endpoint [get_full_name [get_property $path endpoint]]
      set endpoints [dict get $failing $kind]
      if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
        dict set failing $kind [dict set endpoints $endpoint $slack]
      }
    }
  }
}

# Summarize each kind of check
set rows {}
set failures {}
foreach check {setup hold recovery removal} {
  set total 0.0
  foreach slack [dict values [dict get $failing $check]] {
    set total [expr {$total + $slack}]
  }
  set count [dict size [dict get $failing $check]]
  set check_worst [dict get $worst $check]
  lappend rows [list $mode $corner $check $check_worst $total $count]
  if {$check_worst == Inf && $check in {setup hold}} {
    lappend failures "no $check path is timed"
  } elseif {$check_worst != Inf && $check_worst < 0} {
    lappend failures [format "%s slack %.3f ns, %d endpoints, %.3f ns in all" $check $check_worst $count $total]
  }
}

# Write the summary rows for the table
set handle [open $reports/$name.rows w]
foreach row $rows {
  lassign $row row_mode row_corner check row_worst total count
  if {$row_worst == Inf} {
    puts $handle [format "%-6s %-6s %-9s %10s %10s %8s" $row_mode $row_corner $check - - -]
  } else {
    puts $handle [format "%-6s %-6s %-9s %10.3f %10.3f %8d" $row_mode $row_corner $check $row_worst $total $count]
  }
}
close $handle

# Report the worst paths of each check
set path_report $reports/$name.paths.rpt
set handle [open $path_report w]
puts $handle "Flat timing of $level, mode $mode, corner $corner"
puts $handle "constraints $sdc"
puts $handle "netlist $netlist, parasitics $spef"
foreach note $library_notes {
  puts $handle "library $note"
}
if {[llength $partitions] > 0} {
  puts $handle "partition netlist $partition_netlist, parasitics $partition_spef at [join $partitions {, }]"
}
puts $handle ""
close $handle
set worst_handle [open $reports/$name.worst w]
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set clocks [lmap clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
      expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
    }]
    set line [format "%-6s %-6s %-13s %8.3f  %s -> %s (%s)" $mode $corner [$path check_role] \
      [get_property $path slack] $start $end [join $clocks " to "]]
    puts $worst_handle $line
    puts "flat: worst $line"
  }
  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4 >> $path_report
}
close $worst_handle
puts "flat: paths in $path_report"

# Report the worst paths between clk_fe and clk_core each way, which bound
# the offset allowed between the two trees. No clk_core register feeds a
# clk_fe one, so only a missing clk_fe to clk_core path fails, since a lost
# clock or exception would otherwise look like a pass.
if {$mode eq "func"} {
  set worst_handle [open $reports/$name.worst a]
  foreach {launch capture} {clk_fe clk_core clk_core clk_fe} {
    if {[llength [get_clocks -quiet $launch]] != 1 || [llength [get_clocks -quiet $capture]] != 1} {
      lappend failures "no clock $launch or $capture"
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst_path {}
      set endpoints 0
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
          -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
        if {[check_kind [$path check_role] $delay] ne $check} {
          continue
        }
        incr endpoints
        if {$worst_path eq ""} {
          set worst_path $path
        }
      }
      if {$worst_path eq ""} {
        set line [format "%-6s %-6s %-13s %8s  no path from %s to %s" $mode $corner $check - $launch $capture]
        if {$launch eq "clk_fe"} {
          lappend failures "no $check path from $launch to $capture"
        }
      } else {
        set line [format "%-6s %-6s %-13s %8.3f  %s -> %s (%s to %s, %d endpoints)" $mode $corner [$worst_path check_role] \
          [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]] \
          [get_full_name [get_property $worst_path endpoint]] $launch $capture $endpoints]
      }
      puts $worst_handle $line
      puts "flat: clock pair $line"
    }
  }
  close $worst_handle
}

# Stop on negative slack
foreach failure $failures {
  puts "flat: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL $name"
  exit 1
}
puts "flat_timing: PASS $name"
