# Flat timing session

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set unannotated_limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 10}]

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# Take the role, modules and SRAM from the level's design file
source scripts/levels.tcl
if {[catch {read_level $level} message]} {
  fail $message
}
set partitions {}
if {$level_role eq "top"} {
  set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
  set partition_netlist $::env(PARTITION_NETLIST)
  set partition_spef $::env(PARTITION_SPEF)
}

# Stop on a missing input
set inputs [list $sdc $netlist $spef]
if {[llength $partitions] > 0} {
  lappend inputs $partition_netlist $partition_spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
puts "flat: $level, mode $mode, corner $corner"
puts "flat: constraints $sdc"
puts "flat: netlist $netlist, parasitics $spef"
if {[llength $partitions] > 0} {
  puts "flat: partition netlist $partition_netlist, parasitics $partition_spef"
}

# Read the cells and SRAM at this corner only, as the flow's stages do. With
# several corners in one session their clock latencies get mixed.
# The cells come from the platform's Liberty, which sign-off reads. The kit's
# own copy is a later revision with other pin capacitances, which shifts hold
# slack by up to 0.1 ns on paths that no partition touches.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_name $level_sram
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram_name}_slow_1p08V_125C.lib] \
  typ  [list sg13g2_stdcell_typ_1p20V_25C.lib ${sram_name}_typ_1p20V_25C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_name}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  fail "no corner $corner"
}
define_corners $corner
lassign [dict get $libraries $corner] cell_library sram_library
set library_files [list $platform/$cell_library $kit/sg13g2_sram/lib/$sram_library]
foreach file $library_files {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  read_liberty $file
}

# Log each library's revision and date
set library_notes {}
foreach file $library_files {
  set handle [open $file]
  set header [read $handle 4000]
  close $handle
  set revision ""
  set date ""
  regexp {revision\s*:\s*"\$?(?:Revision:\s*)?([^"$]*?)\s*\$?"} $header -> revision
  regexp {date\s*:\s*"\$?(?:Date:\s*)?([^"$]*?)\s*\$?"} $header -> date
  set note "$file, revision [expr {$revision eq "" ? "not given" : $revision}], dated [expr {$date eq "" ? "not given" : $date}]"
  lappend library_notes $note
  puts "flat: library $note"
}

# Link the hierarchy. No view of the partition is read, so each copy is
# linked from its own netlist.
if {[llength $partitions] > 0} {
  read_verilog $partition_netlist
}
read_verilog $netlist
link_design $level_module
if {[llength [get_lib_cells -quiet */$partition_module]] > 0} {
  fail "a Liberty cell $partition_module is loaded"
}
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram_name"]
set expected_srams [expr {4 * max(1, [llength $partitions])}]
if {[llength $srams] != $expected_srams} {
  fail "[llength $srams] SRAMs linked, $expected_srams expected"
}
foreach partition $partitions {
  foreach sram {u_sram_a_lo u_sram_a_hi u_sram_b_lo u_sram_b_hi} {
    if {[llength [get_pins -quiet $partition/$sram.u_sram/B_CLK]] != 1} {
      fail "$partition/$sram.u_sram is not linked"
    }
  }
}
puts "flat: linked $level, [llength [get_cells -hierarchical *]] instances, [llength $srams] SRAMs"

# Annotate each level, each partition copy at its own path. The partitions
# come after the top, or the nets through their pins are left partly
# annotated.
proc read_parasitics {} {
  read_spef $::spef
  foreach partition $::partitions {
    read_spef -path $partition $::partition_spef
  }
}
read_parasitics

# Read the mode's constraints on the built trees. The SDC counts its port
# budgets from the mean register arrival, which needs propagated clocks.
# Stop on a name that matches nothing, since the timer only warns.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  fail "reading $sdc: $message"
}
set misses [regexp -all -inline -line {^Warning.*not found.*$} $sdc_log]
foreach miss $misses {
  puts "flat: $miss"
}
if {[llength $misses] > 0} {
  fail "$sdc names [llength $misses] object(s) that match nothing"
}
set_propagated_clock [all_clocks]

# Read the parasitics again, since the SDC's set_load on the ports came after
# the first reading and is timed wrongly until then
read_parasitics

# Stop on loaded nets that the parasitics leave out. The timer also lists
# outputs that drive no load (dummy clock loads, unused SRAM outputs), which
# carry no wire and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no driver counts"
}
set unannotated {}
set floating 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports -quiet $driver]
  }
  if {$pin eq ""} {
    fail "unannotated driver $driver is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr floating
  } else {
    lappend unannotated $driver
  }
}
puts "flat: [llength $unannotated] loaded nets unannotated, $partial partially annotated, $floating drivers of no load; at most $unannotated_limit allowed"
foreach driver [lrange $unannotated 0 19] {
  puts "flat: unannotated $driver"
}
if {[llength $unannotated] + $partial > $unannotated_limit} {
  fail "[expr {[llength $unannotated] + $partial}] nets without full parasitics, more than $unannotated_limit"
}
