# Abstract views of a placed level
source flow/lib/load.tcl

set view $::env(VIEW)

# Write the LEF on its own
if {$view eq "lef"} {
  read_db $out/3_place.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# Load only this corner, else every view gets the slow clock-to-output
read_libs [list $view]
read_db $out/3_place.odb

# Drop the port drivers, since write_timing_model counts the clock port's
# driving cell into every arc
set handle [open $sdc_file]
set text [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set abstract_sdc $out/abstract_$view.sdc
set handle [open $abstract_sdc w]
puts -nonewline $handle $text
close $handle
read_constraints $abstract_sdc

set_parasitics
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
