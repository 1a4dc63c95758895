# Flat timing across the hierarchy
source scripts/flat_session.tcl

set reports $::env(REPORTS)
file mkdir $reports
set name $level.$mode.$corner

# Worst slack, total negative slack and failing endpoints of one kind of
# check, from the worst path to each endpoint in the given path groups
proc check_summary {delay groups} {
  set worst Inf
  set endpoints [dict create]
  foreach group $groups {
    foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 10000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$slack < 0 && (![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint])} {
        dict set endpoints $endpoint $slack
      }
    }
  }
  set total 0.0
  foreach slack [dict values $endpoints] {
    set total [expr {$total + $slack}]
  }
  list $worst $total [dict size $endpoints]
}

# Sort the path groups into register checks and asynchronous pin checks
set register_groups {}
set asynchronous_groups {}
foreach group [sta::path_group_names] {
  if {$group eq "asynchronous"} {
    lappend asynchronous_groups $group
  } elseif {$group ne "unconstrained"} {
    lappend register_groups $group
  }
}
puts "flat: path groups [join [concat $register_groups $asynchronous_groups] {, }]"

# Summarize each check
set rows {}
set failures {}
foreach {check delay groups} [list setup max $register_groups hold min $register_groups \
                                recovery max $asynchronous_groups removal min $asynchronous_groups] {
  puts "flat: $check"
  lassign [check_summary $delay $groups] worst total failing
  lappend rows [list $mode $corner $check $worst $total $failing]
  if {$worst == Inf && $check in {setup hold}} {
    lappend failures "no $check path is timed"
  } elseif {$worst != Inf && $worst < 0} {
    lappend failures [format "%s slack %.3f ns, %d endpoints, %.3f ns in all" $check $worst $failing $total]
  }
}

# Write the summary rows for the table
set handle [open $reports/$name.rows w]
foreach row $rows {
  lassign $row row_mode row_corner check worst total failing
  if {$worst == Inf} {
    puts $handle [format "%-6s %-6s %-9s %10s %10s %8s" $row_mode $row_corner $check - - -]
  } else {
    puts $handle [format "%-6s %-6s %-9s %10.3f %10.3f %8d" $row_mode $row_corner $check $worst $total $failing]
  }
}
close $handle

# Report the worst paths of each check
set path_report $reports/$name.paths.rpt
set handle [open $path_report w]
puts $handle "Flat timing of $level, mode $mode, corner $corner"
puts $handle "constraints $sdc"
puts $handle "netlist $netlist, parasitics $spef"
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
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $path_report
}
close $worst_handle
puts "flat: paths in $path_report"

# Stop on negative slack
foreach failure $failures {
  puts "flat: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL $name"
  exit 1
}
puts "flat_timing: PASS $name"
