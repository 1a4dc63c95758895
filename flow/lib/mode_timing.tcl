# Timing of a layout in one mode and corner
source flow/lib/load.tcl

# Read the layout and its extraction, then the mode's constraints, whose
# port budgets count from the extracted clock arrival
set corner $::env(CORNER)
read_libs [list $corner]
read_db $::env(DATABASE)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Find the link output registers' D pins
set d_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_serializer\.link_word\\?\[\d+\\?\]} [$inst getName]]} {
    lappend d_pins {*}[get_pins [[$inst findITerm D] getName]]
  }
}
if {[llength $d_pins] != 20} {
  utl::error FLW 92 "found [llength $d_pins] link_word D pins, not 20"
}

proc worst_slack {delay {pins {}}} {
  set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $pins]} {
    lappend options -to $pins
  }
  set worst Inf
  foreach path [find_timing_paths {*}$options] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Count fanout misses from the report, since max_fanout_violation_count
# crashes in this release
utl::teeStringBegin
report_check_types -max_fanout -violators
set fanout [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]

# Print one summary line: setup and hold overall, at the D pins and at the
# link ports, then slew, capacitance and fanout violators
set ports [get_ports {link_word[*] link_strobe}]
puts "mode_timing: [worst_slack max] [worst_slack min] [worst_slack max $d_pins] [worst_slack min $d_pins]\
 [worst_slack max $ports] [worst_slack min $ports] [sta::max_slew_violation_count]\
 [sta::max_capacitance_violation_count] $fanout"
report_checks -path_delay min_max -to $d_pins -format full_clock_expanded -digits 3
