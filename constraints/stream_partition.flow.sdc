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

# Hold budgets with margin. The top's capture registers and the tester sit on
# the clk_core mean arrival, which the clk_fe registers lead by about 0.3 ns,
# so each output is held 0.05 ns beyond its sign-off budget here. scan_out
# takes shift mode's 0.5 ns against clk_core for every chain, the clk_fe chain
# 0 included, since clk_scan's mean arrival follows the clk_core registers.
set_output_delay {*}$core_clock -min -0.25 [get_ports {done_valid_a done_valid_b done_block_a[*] done_block_b[*]}]
set_output_delay {*}$core_clock -min -0.25 [get_ports {list_valid list_entries[*] list_count[*] list_overflow list_error list_check}]
set_output_delay {*}$core_clock -min -0.55 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock -min -0.55 -add_delay [get_ports {scan_out[0]}]
