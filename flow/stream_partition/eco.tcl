# Stream partition ECO settings

# Repair margins. With sign-off's extraction read, the hold margin only has
# to cover legalization and the rerouted wires.
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set eco_slew_margin 10
set eco_cap_margin 10
set eco_max_buffer_percent 5

# Antenna repair after the reroute, each round with its own detailed route
set eco_antenna_rounds 3

# Hold delay cells, at most 0.35 ns at the slow corner
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_setup_floor 0.5

# Delay the scan outputs by name, because this stage times only the flow
# SDC and never sees shift mode. There scan_out must hold 0.5 ns past the
# mean clk_scan arrival, and the routed chains missed that at the fast corner
# by 0.08 to 0.23 ns (scan_out[0] worst).
set eco_hold_fixes {
  {scan_out[0] sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  {scan_out[1] sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  {scan_out[2] sg13g2_dlygate4sd3_1}
  {scan_out[3] sg13g2_dlygate4sd3_1}
  {scan_out[4] sg13g2_dlygate4sd3_1}
}

# Scan stitching after placement wires these scan inputs straight to their
# first flop's SCD pin, which leaves the port without a buffer
set eco_port_buffer_cell sg13g2_buf_1
set eco_port_buffers {scan_in[0] scan_in[1] scan_in[4]}
