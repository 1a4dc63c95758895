# Stream partition, scan shift

# Clock
# clk_scan reaches the partition on both clock pins in shift.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_fe}]

set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en high, so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

# Scan chains
# The tester's 10.0 ns at the top's pins plus 2.5 ns of the top's wire.
set_input_delay {*}$scan_clock -max 12.5 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 12.5 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min -0.5 [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets against clk_scan. Nothing is captured
# through them while scan_en is high, but the flops' data pins are still
# timed.
set_input_delay {*}$scan_clock -max 11.5 [get_ports {fe_word_a[*] fe_word_b[*]}]
set_input_delay {*}$scan_clock -min 1.0 [get_ports {fe_word_a[*] fe_word_b[*]}]
set_input_delay {*}$scan_clock -max 2.5 [get_ports {cfg_resync cfg_window_a[*] cfg_window_b[*] burst_start burst_block[*] burst_mask[*] burst_clear}]
set_input_delay {*}$scan_clock -min 0.1 [get_ports {cfg_resync cfg_window_a[*] cfg_window_b[*] burst_start burst_block[*] burst_mask[*] burst_clear}]
set_input_delay {*}$scan_clock -max 3.5 [get_ports {rst_core_n rst_fe_n}]
set_input_delay {*}$scan_clock -min 0.1 [get_ports {rst_core_n rst_fe_n}]
set_output_delay {*}$scan_clock -max 3.5 [get_ports {done_valid_a done_valid_b done_block_a[*] done_block_b[*] list_valid list_entries[*] list_count[*] list_overflow list_error list_check}]
set_output_delay {*}$scan_clock -min -0.2 [get_ports {done_valid_a done_valid_b done_block_a[*] done_block_b[*] list_valid list_entries[*] list_count[*] list_overflow list_error list_check}]
