# Abstract views of the partition: the LEF, or the Liberty view of one corner
#
# SOURCE=cts writes the views of the partition with its clock tree built, on
# placement parasitics, into OUT/views_cts; the top's early sign-off reads
# these.
# SOURCE=final writes the hand-off views of the routed partition, on the
# extracted parasitics of its last routing stage at the view's corner, into
# OUT.
source flow/lib/load.tcl

set view $::env(VIEW)
set source $::env(SOURCE)
switch -- $source {
  cts {
    set database $out/4_cts.odb
    set views $out/views_cts
  }
  final {
    set database $out/6_final.odb
    set spef $out/6_final_$view.spef
    set views $out
  }
  default {
    utl::error FLW 50 "SOURCE must be cts or final, not $source"
  }
}
file mkdir $views

# Name the view files after the level, the cell after the design
set view_name $level

# Write the LEF on its own
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $views/$view_name.lef
  exit
}

# Load only this corner, else every view gets the slow clock-to-output
read_libs [list $view]
read_db $database

# Drop the port drivers, since write_timing_model counts the clock port's
# driving cell into every arc. The command is stubbed out while the SDC is
# read, because the flow SDC sets the drivers in the SDC that it sources.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The port budgets count from the registers' mean arrival on the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_parasitics
if {$source eq "final"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${view_name}_$view -cell_name $design $views/${view_name}_$view.lib
