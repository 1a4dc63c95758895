# Concentrator top, scan shift

# Clock
# clk_scan feeds every root mux in shift.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select clk_scan at every root mux and bypass the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high, so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {fe_word_*[*] fe_command[*]}]
set_load 0.020 [get_ports {link_word[*] link_strobe}]
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

# Scan chains
# The tester gets a quarter of the shift period on each side.
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min -0.5 [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets against clk_scan. Nothing is captured
# through them while scan_en is high, but the flops' data pins are still
# timed.
set_input_delay {*}$scan_clock -max 11.0 [get_ports {fe_word_*[*] fe_command[*]}]
set_input_delay {*}$scan_clock -min 1.0 [get_ports {fe_word_*[*] fe_command[*]}]
set_output_delay {*}$scan_clock -max 6.0 [get_ports {link_word[*] link_strobe}]
set_output_delay {*}$scan_clock -min -0.5 [get_ports {link_word[*] link_strobe}]

# Resets
# With the synchronizers bypassed the pins reach every register's reset. The
# tester holds them still during shift, so bound them to half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_link_n}]
# The pins do not change while the chains shift, so they carry no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_link_n}]
