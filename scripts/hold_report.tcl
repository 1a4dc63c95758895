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

# Record what the session read
set libraries [lsort [lmap library [get_libs *] {get_property $library filename}]]
set partition_files {- -}
if {$level_role eq "top"} {
  set partition_files [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)]
}
row $handle inputs $level $mode $corner $::env(SDC) [join $libraries " "] $::env(NETLIST) $::env(SPEF) {*}$partition_files

# Find the hold paths of a query, one an endpoint, as the worst slack with
# its endpoint and startpoint, and the endpoints found. Removal checks on
# reset pins are left out. They share their clock's path group, so the worst
# path to every endpoint is searched.
proc hold_paths {args} {
  set worst {}
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    if {[$path check_role] eq "removal"} {
      continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set endpoints $endpoint 1
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
    }
  }
  return [list $worst $endpoints]
}

# Report each clock pair with a hold path
puts "hold: clock pairs"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set pairs 0
foreach launch $clocks {
  foreach capture $clocks {
    lassign [hold_paths -from [get_clocks $launch] -to [get_clocks $capture]] worst endpoints
    if {$worst eq {}} {
      continue
    }
    lassign $worst slack endpoint startpoint
    row $handle pair "$launch -> $capture" $mode $corner [format %.6f $slack] [dict size $endpoints] $endpoint $startpoint
    puts [format "hold: %s -> %s, %d endpoints, worst %.3f ns" $launch $capture [dict size $endpoints] $slack]
    incr pairs
  }
}
if {$pairs == 0} {
  fail "no clock pair has a hold path"
}

# Sort every input pin of the SRAMs into its group by port name. The clock
# pins are left to the skew reports. A pin of no group stops the report,
# since it would mean another SRAM model.
puts "hold: SRAM pin groups"
set sram_groups {}
foreach side {A B} {
  lappend sram_groups \
    "${side}_ADDR\[*\]" "^${side}_ADDR\\\[\\d+\\\]\$" \
    "${side}_DIN\[*\]" "^${side}_DIN\\\[\\d+\\\]\$" \
    "${side}_BM\[*\]" "^${side}_BM\\\[\\d+\\\]\$" \
    ${side}_MEN "^${side}_MEN\$" \
    ${side}_WEN "^${side}_WEN\$" \
    ${side}_REN "^${side}_REN\$" \
    ${side}_DLY "^${side}_DLY\$" \
    ${side}_BIST_EN "^${side}_BIST_EN\$" \
    ${side}_BIST_* "^${side}_BIST_(ADDR|DIN|BM)\\\[\\d+\\\]\$|^${side}_BIST_(MEN|WEN|REN|CLK)\$"
}
set group_pins [dict create]
foreach {group pattern} $sram_groups {
  dict set group_pins $group {}
}
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] == 0} {
  fail "no SRAM found"
}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {A_CLK B_CLK}} {
      continue
    }
    set found {}
    foreach {group pattern} $sram_groups {
      if {[regexp $pattern $port]} {
        lappend found $group
      }
    }
    if {[llength $found] != 1} {
      fail "SRAM pin [get_full_name $pin] falls in [llength $found] pin groups"
    }
    dict lappend group_pins [lindex $found 0] $pin
  }
}

# Report each group. Every pin must be timed or tied to a constant.
foreach {group pattern} $sram_groups {
  set pins [dict get $group_pins $group]
  if {[llength $pins] == 0} {
    fail "SRAM group $group has no pin"
  }
  lassign [hold_paths -to $pins] worst timed
  set tied 0
  set loose 0
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
    } elseif {![dict exists $timed [get_full_name $pin]]} {
      incr loose
    }
  }
  if {$loose > 0} {
    fail "$loose pins of SRAM group $group carry neither a timed path nor a constant"
  }
  if {$worst eq {}} {
    set worst {- - -}
  } else {
    lset worst 0 [format %.6f [lindex $worst 0]]
  }
  lassign $worst slack endpoint startpoint
  row $handle sram $group $mode $corner $slack [llength $pins] [dict size $timed] $tied $endpoint $startpoint
  puts "hold: SRAM $group, [llength $pins] pins, [dict size $timed] timed, $tied tied, worst $slack"
}

# Report each kind of scan link in shift, at the scan data pins, the lockup
# latches and the scan outputs. Each path is sorted by where it starts and
# ends: a port, a lockup latch, a partition or the top.
if {$mode eq "shift"} {
  puts "hold: scan links"
  set lockups [dict create]
  foreach latch [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_dllrq_1"] {
    dict set lockups [get_full_name $latch] 1
  }
  set scan_pins [get_pins -hierarchical */SCD]
  set lockup_pins [get_pins -quiet [lmap latch [dict keys $lockups] {string cat $latch /D}]]
  set scan_ports [get_ports -quiet scan_out*]
  puts "hold: [llength $scan_pins] scan data pins, [llength $lockup_pins] lockup latch inputs, [llength $scan_ports] scan outputs"
  if {[llength $scan_pins] == 0 || [llength $scan_ports] == 0} {
    fail "no scan data pin or scan output found"
  }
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
      set instance [file dirname $pin]
      if {[string first / $pin] < 0} {
        lappend sides port
      } elseif {[dict exists $lockups $instance]} {
        lappend sides lockup
      } elseif {[regexp {^(u_partition_\d+)/} $pin -> partition]} {
        lappend sides $partition
      } elseif {$level_role eq "partition"} {
        lappend sides partition
      } else {
        lappend sides top
      }
    }
    lassign $sides from to
    if {$from eq "lockup" || $to eq "lockup"} {
      set link "through the lockup latch"
    } elseif {$from eq "port"} {
      set link [expr {$to eq "top" ? "input port to a top chain" : "input port to a partition chain"}]
    } elseif {$to eq "port"} {
      set link [expr {$from eq "top" ? "top chain to output port" : "partition chain to output port"}]
    } elseif {$from eq "top" && $to eq "top"} {
      set link "within a top chain"
    } elseif {$from eq "top"} {
      set link "top flop to a partition flop"
    } elseif {$to eq "top"} {
      set link "partition flop to a top flop"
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
  if {[dict size $links] == 0} {
    fail "no scan link has a hold path"
  }
  dict for {link value} $links {
    lassign $value worst worst_end worst_start count
    row $handle scan $link $mode $corner [format %.6f $worst] $count $worst_end $worst_start
    puts [format "hold: %s, %d paths, worst %.3f ns" $link $count $worst]
  }
}
close $handle
puts "hold_report: PASS $name"
