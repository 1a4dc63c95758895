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

# Place timing driven
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source flow/lib/scan.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Connect the new buffers and check that every cell reaches the grid
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_place.$net.grid.rpt
}

# Save
write_db $out/3_place.odb
write_sdc $out/3_place.sdc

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
