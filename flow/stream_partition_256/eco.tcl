# Derivative partition ECO settings

# Repair margins. With sign-off's extraction read, the hold margin only has
# to cover legalization and the rerouted wires.
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set eco_slew_margin 10
set eco_cap_margin 10
set eco_max_buffer_percent 5

# Antenna repair after the reroute, each round with its own detailed route
set eco_antenna_rounds 3
# and one repair at a 30% margin first, which placed 8 diodes in the first
# pass of this release's build
set eco_antenna_margin_pass 1

# Hold delay cells, at most 0.35 ns at the slow corner
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_setup_floor 0.5

# No hold fix by name: the flow SDC gives scan_out shift mode's hold budget
# against clk_core, so repair sees it. The clock tree stage buffers the
# scan inputs, so no port buffer is named either.

# A diode beside each gate at 85% or more of a cumulative limit in the
# checker. The stricter antenna deck read 200.80 on a hold cell's input
# (Metal1 3.9, Metal2 196.9) in runs K2, K3 and L2, where the checker read
# 196.93 at Metal2 and found no violation. Input port nets are left out: the top
# puts a diode beside each of the partition's input pins, and a diode here
# would change the pins' capacitance in the views that the top is built from.
set eco_near_antenna_fraction 0.85
set eco_near_antenna_ports 0

# Split each net over the fanout limit of 8, a diode counted, in the second
# pass. Antenna repair puts its diode on a net whatever its load count.
set eco_split_overloaded 1
set eco_split_buffer sg13g2_buf_4
set eco_split_fanout 8

# A diode within 45 um of each SRAM input that logic drives, clocks aside,
# on the pin's own net, at the end of each pass's netlist changes (see
# flow/lib/eco.tcl). The route stage puts one 21 um in front of each pin,
# beyond the 20 um keep-out, and once legal their centres lie up to about
# 40 um from their pins' centres.
set eco_pin_diodes 1
set eco_pin_diode_reach 45.0
# A split takes a diode with its nearest gate, and its buffer off the SRAMs:
# nets from one logic band to the other run round the SRAM column
set eco_split_diodes_follow 1
set eco_split_clear_macros 1
set eco_split_far_cluster 1
# and leaves the clock tree's nets alone
set eco_split_skip_clock 1
# and each net within 3% of a capacitance limit on the ECO's extraction,
# as at the top, since sign-off's extraction can read such a pin over
set eco_near_cap_percent 3

# Clock pins over 0.18 ns of slew at slow have their leaf driver resized,
# which keeps them under sign-off's 150 ps at typical. In run U2 23 register
# clock pins in the east strip read up to 226 ps at typical; in run U4 a
# buffer in front of each such pin brought five registers 0.23 ns after the
# next latest and the partition's clk_core skew to 0.711 ns.
set eco_clock_slew 0.18
set eco_clock_buffer sg13g2_buf_8
set eco_clock_slew_resize 1
