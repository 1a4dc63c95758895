# Stream partition, placement and repair

# Read the functional constraints, then free scan_en. Placement and repair
# then see it as a timed input, so its fanout to every scan flop and clock
# gate is buffered and the shift paths are repaired as well. Sign-off holds it
# by case analysis in each mode instead.
source constraints/stream_partition.func.sdc
unset_case_analysis [get_ports scan_en]

# Give scan_en half a core cycle, which is far more than shift needs at 40 ns
set_input_delay {*}$core_clock -max 4.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.1 [get_ports scan_en]
