# Synthesis for both levels
yosys -import
package require json

set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out
puts "synth: $level into $out"

# Kit views at the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Pads, delay cells and the clock gates stay out of the logic. The scan
# clock gate is placed only by clockgate below.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# Read the file list
set handle [open designs/$level.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# The design's SRAM, the kit macro among its macros, and the hardened
# partition where the level holds one
set srams [lsearch -all -inline -glob [dict get $design macros] RM_IHPSG13_*]
if {[llength $srams] != 1} {
  error "synth: designs/$level.json names [llength $srams] SRAM macros, not one"
}
set sram_lib $kit/sg13g2_sram/lib/[lindex $srams 0]_slow_1p08V_125C.lib
set stat_libs [list -liberty $cell_lib -liberty $sram_lib]
set has_partition [expr {"stream_partition" in [dict get $design macros]}]

# Read kit cells and the SRAM as blackboxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

set slang_args [list --top $top]
foreach dir [dict get $design inc] {
  lappend slang_args -I $dir
}

# Keep the hardened partition as an instance at the top
if {$has_partition} {
  lappend slang_args --blackboxed-module stream_partition
}

read_slang {*}$slang_args {*}[dict get $design files]

# The partition stays a blackbox with its RTL ports, so that the top's
# netlist does not wait for the partition's layout. Its LEF, checked against
# the RTL at sign-off, carries the same ports.
if {$has_partition} {
  puts "synth: stream_partition as a blackbox from its RTL ports"
}

hierarchy -check -top $top

# Drop the RTL's assertions, which only the testbench checks
chformal -remove

# Run the generic passes
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full

# Stop on an inferred latch
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr

techmap
opt -fast

# Infer clock gates on groups of four or more flops. Below that the gate
# costs more area than the enable mux that it replaces.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4

# Name every flop after its register bit
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops and logic
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# Map for delay at the core period, without ABC's buffers
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

abc -liberty $cell_lib {*}$dont_use -D 8332 -constr $out/abc.constr \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge

# Swap every flop for its scan twin. Scan data stays low until the chains
# are stitched in layout, and scan_en drives the enable and the clock gates'
# test enable, so the netlist equals the RTL while scan_en is 0.
set flops [tee -q -s result.string select -list t:sg13g2_dfrbpq_1]
set gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
puts "synth: [llength $flops] flops to scan, [llength $gates] clock gates"

chtype -map sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 t:sg13g2_dfrbpq_1
yosys cd $top
foreach path $flops {
  set name [string range $path [string length $top/] end]
  connect -port $name SCE scan_en
  connect -port $name SCD 1'b0
}
foreach path $gates {
  set name [string range $path [string length $top/] end]
  connect -port $name SCE scan_en
}
yosys cd ..

# Stop on any flop or latch left without scan
select -assert-none t:sg13g2_dfrbp* t:sg13g2_dlh* t:sg13g2_dll*

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
opt_clean -purge

# Report cells and area
tee -o $out/1_synth.stat stat {*}$stat_libs

set all [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo]]
set blocks [llength [tee -q -s result.string select -list t:stream_partition t:RM_IHPSG13_*]]
set logic [expr {$all - $buffers - $blocks}]
set report [open $out/1_synth.stat a]
puts $report "cells $all, buffers and ties $buffers, macros and partitions $blocks, logic cells $logic"
close $report
puts "synth: $all cells, $logic logic cells without buffers, ties, macros and partitions"

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
