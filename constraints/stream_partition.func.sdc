# Stream partition, functional mode

# Clocks
create_clock -name clk_core -period 8.332 [get_ports clk_core]
create_clock -name clk_fe -period 24.996 [get_ports clk_fe]

# Setup uncertainty is 3% of the period, rounded up to whole picoseconds
set_clock_uncertainty -setup 0.250 [get_clocks clk_core]
set_clock_uncertainty -setup 0.750 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_fe}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low, as in operation, so that scan data pins and the clock
# gates' test enables carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fe_clock [at_mean_arrival clk_fe]
set core_clock [at_mean_arrival clk_core]

# Streams, west edge
# The top's 11.0 ns plus 0.5 ns for the west column's port buffer and its wire.
set_input_delay {*}$fe_clock -max 11.5 [get_ports {fe_word_a[*] fe_word_b[*]}]
# The top's 1.0 ns hold, which that buffer only lengthens.
set_input_delay {*}$fe_clock -min 1.0 [get_ports {fe_word_a[*] fe_word_b[*]}]

# Resync and windows, east edge
# The top's registers keep 2.5 ns for clock-to-output and the wire across the
# strip. The windows reach clk_core registers one core cycle after their clk_fe
# edge, so the share is taken from the core cycle.
set_input_delay {*}$fe_clock -max 2.5 [get_ports {cfg_resync cfg_window_a[*] cfg_window_b[*]}]
# The fastest clock-to-output at the fast corner is 0.12 ns.
set_input_delay {*}$fe_clock -min 0.1 [get_ports {cfg_resync cfg_window_a[*] cfg_window_b[*]}]

# Burst commands, east edge
# The scheduler's burst register leaves 2.5 ns of the core cycle here, and
# burst_clear, which fans out to every stage, needs the rest. Synthesis
# merges its four copies into one register for all partitions, so at the top
# the command arrives up to 1 ns later at slow. The top times those paths
# against this block's views (run T6: +1.324 ns of setup at slow).
set_input_delay {*}$core_clock -max 2.5 [get_ports {burst_start burst_block[*] burst_mask[*] burst_clear}]
set_input_delay {*}$core_clock -min 0.1 [get_ports {burst_start burst_block[*] burst_mask[*] burst_clear}]

# Resets, east edge
# The top's synchronizers drive all four partitions and keep 3.5 ns for that
# wire. Inside, the reset reaches every register of its domain.
set_input_delay {*}$core_clock -max 3.5 [get_ports rst_core_n]
set_input_delay {*}$fe_clock -max 3.5 [get_ports rst_fe_n]
set_input_delay {*}$core_clock -min 0.1 [get_ports rst_core_n]
set_input_delay {*}$fe_clock -min 0.1 [get_ports rst_fe_n]

# Block counts and list, east edge
# Both sides register at the edge, and the top keeps 3.5 ns of the core cycle
# for its wire and capture setup. The scheduler samples the counts on the next
# clk_core edge, so they count against clk_core.
set_output_delay {*}$core_clock -max 3.5 [get_ports {done_valid_a done_valid_b done_block_a[*] done_block_b[*]}]
set_output_delay {*}$core_clock -max 3.5 [get_ports {list_valid list_entries[*] list_count[*] list_overflow list_error list_check}]
# Hold each output 0.2 ns past the mean clock arrival as margin for the top's
# capture registers.
set_output_delay {*}$core_clock -min -0.2 [get_ports {done_valid_a done_valid_b done_block_a[*] done_block_b[*]}]
set_output_delay {*}$core_clock -min -0.2 [get_ports {list_valid list_entries[*] list_count[*] list_overflow list_error list_check}]

# Scan ports
# Scan data pins stay timed while scan_en is low, so the chain ends get
# budgets in their own clocks too. Chain 0 is on clk_fe.
set_input_delay {*}$fe_clock -max 3.5 [get_ports {scan_in[0]}]
set_input_delay {*}$fe_clock -min 0.1 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -max 3.5 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_clock -min 0.1 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$fe_clock -max 3.5 [get_ports {scan_out[0]}]
set_output_delay {*}$fe_clock -min -0.2 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -max 3.5 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock -min -0.2 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
