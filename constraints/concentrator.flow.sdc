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
