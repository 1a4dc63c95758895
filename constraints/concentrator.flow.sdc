# Concentrator top, placement and repair

# Read the functional constraints, then free scan_en. Placement and repair
# then see it as a timed input, so its fanout to every scan flop and clock
# gate is buffered and the shift paths are repaired as well. Sign-off holds it
# by case analysis in each mode instead.
source constraints/concentrator.func.sdc
unset_case_analysis [get_ports scan_en]

# Give scan_en most of a core cycle. Its tree crosses the whole die to every
# scan flop and clock gate of the top and the four partitions, and the shift
# it serves runs at 40 ns.
set_input_delay -clock clk_core -max 1.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.1 [get_ports scan_en]

# Give scan_en no hold requirement. Sign-off holds it constant in both modes,
# and an arrival counted from the clock edge would otherwise have to wait
# for the 4 ns tree at every scan flop and clock gate.
set_false_path -hold -from [get_ports scan_en]

# Leave scan_en untimed into the clk_link registers. As a clk_core input it
# would get only the 4.166 ns between a core edge and the next link edge,
# which no path of scan_en has in either mode: it is held at 0 in func, and
# in shift every register runs on clk_scan.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_link]

# Partition insertion before the tree
# The partitions' views carry their own clock insertion (about 1.44 ns on
# clk_core and 1.18 ns on clk_fe at slow), and the tree will delay the top's
# registers by as much to balance them. Until it is built, the partitions'
# clock pins get that insertion as negative ideal latency, so that placement
# and repair see the balanced clocks and not 1.4 ns of phantom skew.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -1.44 [get_pins u_partition_*/clk_core]
  set_clock_latency -1.18 [get_pins u_partition_*/clk_fe]
}

# Shift hold budgets at the outputs
# Shift mode holds scan_out and link_word 0.5 ns after clk_scan's mean
# arrival, which lies with the clk_core registers, and the func budgets are
# looser. The chains' outputs are held here 0.55 ns after the clk_core mean,
# the clk_fe chains' as an added check, so that repair sees them. clk_scan
# reaches the link registers up to 0.15 ns ahead of its mean (run T6: 0.12 ns
# at fast), so link_word is held 0.7 ns after the link registers' own mean.
set_output_delay {*}$core_clock -min -0.55 $scan_out_core
set_output_delay {*}$core_clock -min -0.55 -add_delay [get_ports {scan_out[0] scan_out[5] scan_out[10] scan_out[15] scan_out[20]}]
set_output_delay {*}$link_clock -min -0.7 [get_ports {link_word[*] link_strobe}]
