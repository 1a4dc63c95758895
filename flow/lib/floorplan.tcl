# Floorplan stage
source flow/lib/load.tcl

# Read the netlist
read_lefs
read_libs $corners
read_verilog $netlist
link_design $design
read_constraints $sdc_file

# Create the supply nets
connect_supplies

# Lay out the level
source flow/$level/floorplan.tcl
check_macros

# Build the grid
pdngen

# Save
write_db $out/2_floorplan.odb
write_sdc -no_timestamp $out/2_floorplan.sdc

# Report
set_parasitics
utl::teeFileBegin $out/2_floorplan.rpt
utilization_report
timing_report
utl::teeFileEnd
