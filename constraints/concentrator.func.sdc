# Concentrator top, functional mode

# Clocks
# All three come edge-aligned from one source and are timed together.
create_clock -name clk_core -period 8.332 [get_ports clk_core]
create_clock -name clk_fe -period 24.996 [get_ports clk_fe]
create_clock -name clk_link -period 12.498 [get_ports clk_link]

# Setup uncertainty is 3% of the period, rounded up to whole picoseconds
set_clock_uncertainty -setup 0.250 [get_clocks clk_core]
set_clock_uncertainty -setup 0.750 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.375 [get_clocks clk_link]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_fe clk_link}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the functional clock at every root mux and use the reset
# synchronizers, as in operation.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, so that scan data pins and the clock gates' test enables
# carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {fe_word_*[*] fe_command[*]}]
set_load 0.020 [get_ports {link_word[*] link_strobe}]
set_load 0.010 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fe_clock [at_mean_arrival clk_fe]
set core_clock [at_mean_arrival clk_core]
set link_clock [at_mean_arrival clk_link]

# Streams and fast commands, west edge
set_input_delay {*}$fe_clock -max 11.0 [get_ports {fe_word_*[*] fe_command[*]}]
set_input_delay {*}$fe_clock -min 1.0 [get_ports {fe_word_*[*] fe_command[*]}]

# Link, east edge
set_output_delay {*}$link_clock -max 6.0 [get_ports {link_word[*] link_strobe}]
set_output_delay {*}$link_clock -min -0.5 [get_ports {link_word[*] link_strobe}]

# Frame copy
# The packer writes the core frame register only with frame_ready, and an
# assertion in the RTL, checked in every testbench run, shows that it holds
# from that edge to the copy edge one link cycle after frame_ready is sampled. The copy therefore gets two link cycles,
# and its hold check stays on the launch edge.
set frame_core [get_cells {u_packer.frame_data[*}]
set frame_link [get_cells {u_serializer.link_frame[*}]
set_multicycle_path -setup -end 2 -from $frame_core -to $frame_link
# Pair with the two-cycle setup above to keep hold on the launch edge.
set_multicycle_path -hold -end 1 -from $frame_core -to $frame_link

# Resets
# The pins are asynchronous and reach only the first synchronizer stages
# here. Each gets a zero arrival in its own clock, so that the first stage
# counts as a constrained endpoint, and the wire is bounded to half a core
# cycle so that each synchronizer sits beside its pin. Hold is left to the
# synchronizer. The arrival counts from the clock edge itself, not from the
# mean register arrival, which would add the 4 ns tree to the bounded wire.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_fe 0.0 [get_ports rst_fe_n]
set_input_delay -clock clk_link 0.0 [get_ports rst_link_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_link_n}]
# A synchronizer takes any arrival, so the pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_link_n}]

# Scan ports
# clk_scan reaches only the root muxes, which scan_mode holds on the
# functional clocks. The test pad keeps it low in operation.
set_case_analysis 0 [get_ports clk_scan]
# Scan data pins stay timed while scan_en is low, so the chain ends get
# budgets in their own clocks too. Chains 0, 5, 10, 15 and 20 are on clk_fe,
# the rest on clk_core.
set_input_delay {*}$fe_clock -max 1.0 [get_ports {scan_in[0] scan_in[5] scan_in[10] scan_in[15] scan_in[20]}]
set_input_delay {*}$fe_clock -min 0.1 [get_ports {scan_in[0] scan_in[5] scan_in[10] scan_in[15] scan_in[20]}]
set_output_delay {*}$fe_clock -max 1.0 [get_ports {scan_out[0] scan_out[5] scan_out[10] scan_out[15] scan_out[20]}]
set_output_delay {*}$fe_clock -min -0.2 [get_ports {scan_out[0] scan_out[5] scan_out[10] scan_out[15] scan_out[20]}]
set scan_in_core [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set scan_out_core [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set_input_delay {*}$core_clock -max 1.0 $scan_in_core
set_input_delay {*}$core_clock -min 0.1 $scan_in_core
set_output_delay {*}$core_clock -max 1.0 $scan_out_core
set_output_delay {*}$core_clock -min -0.2 $scan_out_core
