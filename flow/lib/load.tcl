# Stage set-up

set level $::env(LEVEL)
set out $::env(OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Level settings
set macro_lefs {}
set macro_libs {}
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
source flow/$level/setup.tcl
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_file $::env(SDC)
}

# PDK and platform views
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $pdk/sg13g2_sram/lef/$sram_name.lef

# Time the cells with the platform's Liberty, which sign-off reads. The
# kit's own copies are a later revision whose delays differ: on run T6's
# layout they read setup 0.16 ns worse and fast hold 0.09 ns worse.
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set cell_libs [dict create \
  slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_libs [dict create \
  slow $pdk/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib \
  typ  $pdk/sg13g2_sram/lib/${sram_name}_typ_1p20V_25C.lib \
  fast $pdk/sg13g2_sram/lib/${sram_name}_fast_1p32V_m55C.lib]

proc read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Mirror cells where that shortens the wires. optimize_mirroring gave 4,247
# or 4,248 mirrored cells when it ran at the end of the placement session,
# after the multi-threaded global placement and repair, though the database
# it started from was the same each time. Run on that database in sessions
# that had only read it (and the Liberty files), it gave the same database
# eleven times out of eleven, at 1 and 4 threads and with address
# randomization off (run G1). Its result
# depends on the session's memory, not only on its input, so each stage that
# mirrors does so first, straight after read_db, before any multi-threaded
# command has run.
proc mirror_cells {} {
  optimize_mirroring
}

proc read_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $::cell_libs $corner]
    read_liberty -corner $corner [dict get $::sram_libs $corner]
    if {[dict exists $::macro_libs $corner]} {
      foreach lib [dict get $::macro_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Read the SDC and stop on any pattern that matches nothing, since the
# timer only warns (STA-0366 and the like) and goes on without the constraint.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 2 "$sdc names [llength $misses] object(s) that match nothing"
  }
}

proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc area_um2 {master} {
  set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}
}

# Count logic, ties, buffers and diodes, but no fill or decap
proc is_counted_cell {master} {
  expr {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
        && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]}
}

# Utilization: standard cells and macros over the core
proc utilization_report {} {
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[is_counted_cell $master]} {
      set cell_area [expr {$cell_area + [area_um2 $master]}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * $to_um * [$core dy] * $to_um}]
  set die [$block getDieArea]
  puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[$die dx] * $to_um}] [expr {[$die dy] * $to_um}] \
    [expr {[$core dx] * $to_um}] [expr {[$core dy] * $to_um}]]
  puts [format "standard cells %d, %.0f um2" $cells $cell_area]
  puts [format "macros %.0f um2" $macro_area]
  puts [format "utilization %.1f%% (cells and macros over the core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc timing_report {} {
  puts "corners $::corners"
  report_tns -digits 3
  report_wns -digits 3
  clock_slack_report
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# Sum the setup slack by capturing clock, one path an endpoint
proc clock_slack_report {} {
  set worst [dict create]
  set total [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set clock [get_name $clock]
    set slack [get_property $path slack]
    dict incr count $clock
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {$slack < 0} {
      dict set total $clock [expr {([dict exists $total $clock] ? [dict get $total $clock] : 0.0) + $slack}]
    }
  }
  puts [format "%-12s %10s %10s %10s" clock endpoints "wns (ns)" "tns (ns)"]
  foreach clock [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
    puts [format "%-12s %10d %10.3f %10.3f" $clock [dict get $count $clock] [dict get $worst $clock] $tns]
  }
}

# The platform's tracks miss the cells' grid on the lower layers
proc make_ihp_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Find exactly one instance of a master by part of its name
proc find_macro {name master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 3 "$name: [llength $found] instances of $master_name"
  }
  return [lindex $found 0]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 4 "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Stop on a macro that is loose, outside the core, off the manufacturing grid
# or over another one. check_placement looks at none of these.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 11 "[llength $faults] illegal macro placement(s)"
  }
  puts "macros: [llength $macros] placed legally"
}
