# Port timing and constraints of the hand-off
source flow/lib/load.tcl
source scripts/levels.tcl
read_level $level
set part $::env(PART)

# Write a row of the timing table
proc row {handle args} {
  puts $handle [join $args "\t"]
}

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

# Record the worst value of each arc. Setup, hold and the late
# clock-to-output keep the largest, the early clock-to-output the smallest.
proc keep {key value endpoint {smallest 0}} {
  upvar #0 worst worst
  if {![dict exists $worst $key] ||
      (!$smallest && $value > [lindex [dict get $worst $key] 0]) ||
      ($smallest && $value < [lindex [dict get $worst $key] 0])} {
    dict set worst $key [list $value $endpoint]
  }
}

# Measure the port arcs as write_timing_model defines them. An input's
# setup is its data delay to the register less the capture clock's delay
# plus the register's setup, its hold the capture clock's delay less the data
# delay plus the hold. An output's delay counts from the launching edge at
# the clock port.
proc measure_ports {handle label inputs outputs} {
  upvar #0 worst worst
  set worst [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {delay kind} {max setup min hold} {
        foreach end [find_timing_paths -${transition}_from $port -path_delay $delay \
                       -group_path_count 1000 -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set start [[$end path] start_path]
          set data [expr {[$end data_arrival_time] - [$start arrival]}]
          set edge [$end target_clk_edge]
          set clock [get_name [$edge clock]]
          set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
          if {$kind eq "setup"} {
            set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
          }
          keep [list $kind $name $transition $clock $clock_edge] $value [get_full_name [$end pin]]
        }
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {delay kind smallest} {max clock_to_output 0 min clock_to_output_early 1} {
        foreach end [find_timing_paths -${transition}_to $port -path_delay $delay \
                       -group_path_count 1000 -endpoint_path_count 1] {
          if {![$end is_output_delay]} {
            continue
          }
          set path [$end path]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
            utl::error FLW 91 "no launching clock in the path tag [$path tag]"
          }
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set launch [[sta::find_clock $clock] time $clock_edge]
          set value [expr {[$end data_arrival_time] - $launch}]
          keep [list $kind $name $transition $clock $clock_edge] $value \
            [get_full_name [[$path start_path] pin]] $smallest
        }
      }
    }
  }
  dict for {key found} $worst {
    lassign $found value endpoint
    row $handle $label {*}$key [ns $value] $endpoint
  }
  puts "check_views: $label, [dict size $worst] arcs"
}

# Port timing of the block at one corner, as the views are written
if {$part eq "timing"} {
  set corner $::env(CORNER)
  set table $::env(TABLE)
  set spef $::env(SPEF)
  set sdc $::env(CHECK_SDC)
  foreach file [list $out/6_final.odb $spef $sdc] {
    if {![file isfile $file]} {
      utl::error FLW 90 "$file is missing"
    }
  }
  puts "check_views: timing $corner on $out/6_final.odb, $spef, $sdc"

  # Load only this corner, as each view does
  read_libs [list $corner]
  read_db $out/6_final.odb

  # Drop the port drivers, since the views are written without them
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
  set plain_sdc [file rootname $table].sdc
  set handle [open $plain_sdc w]
  puts -nonewline $handle $text
  close $handle

  set ::clock_tree_built 1
  read_constraints $plain_sdc
  set_propagated_clock [all_clocks]
  set_parasitics
  read_spef $spef
  set_clock_latency -source 0 [all_clocks]

  # Time the top's west streams and east link, or a partition's west
  # streams and east lists
  if {$level_role eq "top"} {
    set inputs [get_ports {fe_word_*[*] fe_command[*]}]
    set outputs [get_ports {link_word[*] link_strobe}]
  } else {
    set inputs [get_ports {fe_word_a[*] fe_word_b[*]}]
    set outputs [get_ports {list_valid list_entries[*] list_count[*] list_overflow list_error list_check
      done_valid_a done_valid_b done_block_a[*] done_block_b[*]}]
  }
  set handle [open $table.part w]
  foreach port $outputs {
    row $handle load [get_full_name $port] [format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
  }

  # Measure with the SDC's derates, then without them, since
  # write_timing_model leaves them out
  measure_ports $handle derated $inputs $outputs
  unset_timing_derate
  measure_ports $handle model $inputs $outputs
  close $handle
  file rename -force $table.part $table
  puts "check_views: PASS timing $corner"
}

# A copy of a mode's constraints that needs neither the repository nor the
# sign-off helper. The port budgets keep their reference register, chosen on
# the final layout at every corner as sign-off chooses it.
if {$part eq "sdc"} {
  set mode $::env(MODE)
  set copy $::env(SDC_COPY)
  set sdc constraints/$design.$mode.sdc
  puts "check_views: constraints of $mode from $sdc"

  read_libs {slow typ fast}
  read_db $out/6_final.odb
  set_parasitics
  foreach corner {slow typ fast} {
    read_spef -corner $corner $out/6_final_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints $sdc

  # Note the mean arrivals that the budgets count from
  set notes {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    set arrivals {}
    dict for {corner seconds} $means {
      lappend arrivals [format "%s %.3f" $corner [sta::time_sta_ui $seconds]]
    }
    lappend notes "# $name mean arrival at the registers (ns): [join $arrivals {, }]"
    foreach key [array names ::clock_arrival::chosen $name,*] {
      set pin $::clock_arrival::chosen($key)
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set offsets {}
      dict for {corner seconds} $means {
        lappend offsets [format "%s %+.0f ps" $corner [expr {([dict get $rising $name $corner] - $seconds) * 1e12}]]
      }
      lappend notes "#   budgets count from [lindex [split $key ,] 1], off the mean by [join $offsets {, }]"
    }
  }

  write_sdc -digits 4 $copy.part
  set handle [open $copy.part]
  set text [read $handle]
  close $handle
  regsub {^(#[^\n]*\n)+} $text {} text
  set handle [open $copy w]
  puts $handle "# [string totitle $design][expr {$level eq $design ? "" : " of $level"}], $mode mode"
  puts $handle "# Written by OpenSTA from $sdc on the final layout, with clocks propagated."
  puts $handle [join $notes "\n"]
  puts -nonewline $handle $text
  close $handle
  file delete $copy.part
  puts "check_views: PASS constraints $copy"
}
