# Routing stage
source flow/lib/load.tcl
source flow/lib/extract.tcl

# Worst and total slack by corner, one path an endpoint
proc corner_timing_report {corners} {
  puts [format "%-6s %-6s %10s %10s %10s" corner check "wns (ns)" "tns (ns)" failing]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst Inf
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      puts [format "%-6s %-6s %10.3f %10.3f %10d" $corner $check $worst $total $failing]
    }
  }
}

# Read the level with its tree at both corners
set corners {slow fast}
read_libs $corners
read_db $out/4_cts.odb
mirror_cells
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Put a diode beside each input pin of a hardened block and beside each gate
# that one of its outputs drives. Its abstract carries no antenna area, so
# the checker cannot see the gates and diffusion inside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc place_diode {net x y {prefix partition_diode}} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master ${prefix}_$::diode_count]
  incr ::diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq $sram_name} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [$box xCenter]
      if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
        set x [expr {[$outline xMin] - [ord::microns_to_dbu 4.0]}]
      } else {
        set x [expr {[$outline xMax] + [ord::microns_to_dbu 2.0]}]
      }
      place_diode $net $x [$box yCenter]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          set location [[$load getInst] getLocation]
          place_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}

# Put a diode in front of each SRAM input that logic drives, clocks aside.
# The SRAM's LEF gives no gate area, so the checker cannot see the gates
# behind its pins. Run C4's address input A_ADDR[2] reached a cumulative
# ratio of 240 at Metal4 in the stricter antenna deck, with its driver
# joined only from above.
set sram_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set toward_band [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {[$box yCenter] + $toward_band * [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]}]
    place_diode $net [$box xCenter] $y sram_diode
    incr sram_diodes
  }
}
if {$sram_diodes > 0} {
  puts "route: $sram_diodes diodes in front of the SRAMs' inputs"
}

if {$diode_count > 0} {
  puts "route: $diode_count diodes placed"
  detailed_placement
  check_placement -verbose
  connect_supplies
}

# Route globally on Metal2 to Metal5. Metal2 carries most pin access, so it
# keeps the largest reserve, which also shortens detailed routing.
# A level with hardened blocks runs its lists north and south through the
# east strip, which overflowed its vertical layers with the larger reserve
set metal2_reserve [expr {[llength $macro_lefs] ? 0.5 : 0.65}]
set_global_routing_layer_adjustment Metal2 $metal2_reserve
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
# Let a few overflowing cells through to detailed routing, which clears
# them, and stop only if it leaves a marker
global_route -congestion_iterations 30 -verbose -allow_congestion \
  -congestion_report_file $out/5_route.congestion.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
utl::teeFileBegin $out/5_route.global.rpt
corner_timing_report $corners
utl::teeFileEnd

# Repair on the global routes, then legalize and reroute what moved
set hold_margin 0.1
repair_design -slew_margin 10 -cap_margin 10
# Global routes read setup about 0.6 ns worse than the extraction, so setup
# repair here is held to the worst paths and a bounded effort. The ECO stage
# repairs setup on the extracted wires.
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 0 -max_iterations 300 -skip_gate_cloning -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_route.incremental.rpt

# Protect long nets with diodes. A margin of 30% takes nets from 70% of the
# checker's limit: with 20%, release 1.4's first release build left one net
# at 200.8 in the partition and one at 202.2 in the top in the stricter
# antenna deck, against 200, where the router's checker found none.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
connect_supplies

# Route in detail
detailed_route -output_drc $out/5_route.drc.rpt -verbose 1

# Put diodes on the nets that the detailed routes left over the antenna
# ratio and route again. Each round reruns the router's first passes.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  incr round
  puts "route: antenna round $round"
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  connect_supplies
  detailed_route -output_drc $out/5_route.drc.rpt -verbose 1
}

# Fill the rows with plain fill cells. Decap cells break Metal1 spacing
# (M1.b) in this kit, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

# Save before extraction, which drops the router's patches
write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc

# Extract each corner as sign-off does
extract_corners $out/5_route $corners
utl::teeFileBegin $out/5_route.rpt
utilization_report

# Count the router's markers, antenna violations and wire
set handle [open $out/5_route.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "router markers $markers"
set antenna_nets [check_antennas -report_file $out/5_route.antenna.rpt]
puts "antenna violations $antenna_nets nets"
report_wire_length -summary -detailed_route

corner_timing_report $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
timing_report
utl::teeFileEnd
