# Placement stage
source flow/lib/load.tcl

# Read the floorplan
read_libs $corners
read_db $out/2_floorplan.odb
read_constraints $sdc_file
set_parasitics

# Stop on an unconstrained endpoint, a missing clock or a loop
if {![check_setup -verbose]} {
  utl::error FLW 10 "check_setup found unconstrained or unclocked logic"
}

# Buffer the ports and give every tied pin its own tie cell
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs

# Free the scan data pins before the ties are split, since the chains take
# them after global placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
  }
}

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Put the spare groups down before the placer fills the rows
source flow/lib/spares.tcl

# Place timing driven
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source flow/lib/scan.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10

# Buffer SRAM inputs still near their slew limit
# Repair leaves a few data pins at 0.62 ns against the SRAM's 0.60 ns, driven
# across the halo by a small gate. A buffer at the row's edge in front of
# the pin also adds the hold delay that the pin needs.
set sram_slew_limit 0.54
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set toward_band [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] < $sram_slew_limit} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [expr {[ord::dbu_to_microns [$box yCenter]] + $toward_band * ($sram_halo + 2.0)}]
    puts "place: buffer in front of [get_full_name $pin], slew [format %.3f [get_property $pin slew_max]] ns"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] -location [list $x $y] \
      -buffer_name sram_input -net_name sram_input_net
  }
}
estimate_parasitics -placement

# Legalize. The cells are mirrored at the start of the clock-tree stage, in
# a session that has only read the database (see mirror_cells).
detailed_placement
check_placement -verbose
check_macros

# Connect the new buffers and check that every cell reaches the grid
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_place.$net.grid.rpt
}

# Save
write_db $out/3_place.odb
write_sdc -no_timestamp $out/3_place.sdc

# Report
estimate_parasitics -placement
utl::teeFileBegin $out/3_place.rpt
utilization_report
timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Estimate congestion with a short global route that is not kept. Its table
# goes to the log, and the overflowing regions to their own report.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $out/3_place.congestion.rpt
