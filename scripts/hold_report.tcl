# Hold report
set part $::env(PART)
set reports $::env(REPORTS)
file mkdir $reports

# Write a row of the report's data
proc row {handle args} {
  puts $handle [join $args "\t"]
}

# Measure the hold buffers of one level on its final database
if {$part eq "area"} {
  source flow/lib/load.tcl
  set database $::env(DATABASE)
  if {![file isfile $database]} {
    utl::error FLW 70 "$database is missing"
  }
  puts "hold: $level, $database"
  read_db $database

  # Count hold repair's cells (hold*) and the ECO stage's delay cells
  # (eco_delay*) against the standard cells without fill, tap or macro
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  set other_delay_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_counted_cell $master]} {
      continue
    }
    set area [area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match eco_delay* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
      incr other_delay_cells
    }
  }
  if {$cell_area <= 0} {
    utl::error FLW 71 "$database holds no standard cell"
  }
  puts [format "hold: %d hold cells, %.0f um2 of %.0f um2 standard cells, %.2f%%" \
    $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  puts "hold: $other_delay_cells further delay cells under other names"
  set handle [open $reports/$level.area.tsv w]
  row $handle area $level $hold_cells [format %.1f $hold_area] [format %.1f $cell_area] $other_delay_cells $database
  close $handle
  puts "hold_report: PASS $level.area"
  exit
}

# Time the flat design at one mode and corner
source scripts/flat_session.tcl
set name $level.$mode.$corner
set handle [open $reports/$name.tsv w]

# Find the worst hold path of a query as slack, endpoint and startpoint.
# Removal checks on reset pins are left out. They share their clock's path
# group, so the worst path to every endpoint is searched.
proc worst_hold {args} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    if {[$path check_role] eq "removal"} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
  return $worst
}

proc write_worst {handle section key worst count} {
  if {$worst eq {}} {
    row $handle $section $key $::mode $::corner - $count - -
  } else {
    lassign $worst slack endpoint startpoint
    row $handle $section $key $::mode $::corner [format %.3f $slack] $count $endpoint $startpoint
  }
}

# Report each clock pair
puts "hold: clock pairs"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clocks {
  foreach capture $clocks {
    set worst [worst_hold -from [get_clocks $launch] -to [get_clocks $capture]]
    if {$worst ne {}} {
      write_worst $handle pair "$launch -> $capture" $worst 1
    }
  }
}

# Report each SRAM pin group. Every pin must be timed or tied to a constant.
puts "hold: SRAM pin groups"
set sram_groups {
  A_ADDR {A_ADDR[*]} A_DIN {A_DIN[*]} A_BM {A_BM[*]} {A_MEN A_WEN A_REN} {A_MEN A_WEN A_REN}
  B_ADDR {B_ADDR[*]} B_DIN {B_DIN[*]} B_BM {B_BM[*]} {B_MEN B_WEN B_REN} {B_MEN B_WEN B_REN}
}
foreach {group patterns} $sram_groups {
  set pins {}
  foreach sram [get_cells -hierarchical -filter "ref_name == $sram_name"] {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins [get_full_name $sram]/$pattern]]
    }
  }
  set worst {}
  set timed [dict create]
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set timed $endpoint 1
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
    }
  }
  set loose 0
  foreach pin $pins {
    if {![dict exists $timed [get_full_name $pin]] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      incr loose
    }
  }
  if {$loose > 0} {
    fail "$loose pins of SRAM group $group carry neither a timed path nor a constant"
  }
  if {$worst eq {}} {
    row $handle sram $group $mode $corner tied [llength $pins] - -
  } else {
    write_worst $handle sram $group $worst [dict size $timed]
  }
}

# Report each kind of scan link in shift, at the scan data pins, the lockup
# latch and the scan outputs. Each path is sorted by where it starts and ends.
if {$mode eq "shift"} {
  puts "hold: scan links"
  set scan_pins [get_pins -hierarchical */SCD]
  set lockup_pins [get_pins -quiet -hierarchical *u_scan_lockup*/D]
  set scan_ports [get_ports scan_out*]
  puts "hold: [llength $scan_pins] scan data pins, [llength $lockup_pins] lockup latch inputs, [llength $scan_ports] scan outputs"
  set links [dict create]
  foreach path [find_timing_paths -path_delay min -to [concat $scan_pins $lockup_pins $scan_ports] \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$path check_role] eq "removal"} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set sides {}
    foreach pin [list $start $end] {
      if {[string first / $pin] < 0} {
        lappend sides port
      } elseif {[string match *u_scan_lockup* $pin]} {
        lappend sides lockup
      } elseif {[regexp {^(u_partition_\d+)/} $pin -> partition]} {
        lappend sides $partition
      } elseif {$level eq "stream_partition"} {
        lappend sides $level
      } else {
        lappend sides top
      }
    }
    lassign $sides from to
    if {$from eq "lockup" || $to eq "lockup"} {
      set link "through the lockup latch"
    } elseif {$from eq "port"} {
      set link [expr {$to eq "top" ? "scan_in port to a top chain" : "scan_in port to a partition chain"}]
    } elseif {$to eq "port"} {
      set link [expr {$from eq "top" ? "top chain to scan_out port" : "partition chain to scan_out port"}]
    } elseif {$from eq "top" && $to eq "top"} {
      set link "within a top chain"
    } elseif {$from eq "top"} {
      set link "top flop to a partition chain"
    } elseif {$to eq "top"} {
      set link "partition chain to a top flop"
    } elseif {$from eq $to} {
      set link "within a partition chain"
    } else {
      set link "partition to partition"
    }
    set slack [get_property $path slack]
    if {![dict exists $links $link]} {
      dict set links $link [list $slack $end $start 0]
    }
    lassign [dict get $links $link] worst worst_end worst_start count
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end
      set worst_start $start
    }
    dict set links $link [list $worst $worst_end $worst_start [incr count]]
  }
  dict for {link value} $links {
    lassign $value worst worst_end worst_start count
    write_worst $handle scan $link [list $worst $worst_end $worst_start] $count
  }
}
close $handle
puts "hold_report: PASS $name"
