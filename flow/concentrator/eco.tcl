# Concentrator ECO settings

# Repair margins. A partition's timing view reads hold on its ports up to
# 25 ps better than flat timing, because the clock port's driving cell is
# counted into every arc, so the top keeps 50 ps of hold margin.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_slew_margin 10
set eco_cap_margin 10
set eco_max_buffer_percent 5

# Antenna repair after the reroute, each round with its own detailed route
set eco_antenna_rounds 3

# Hold delay cells, at most 0.35 ns at the slow corner
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_setup_floor 0.5

# Rename every net that has the name of an instance. The clock tree stage
# named the clk_fe inverter pair's nets after their drivers, and buffer
# insertion numbers its buffers and nets alike, so a few partition_output
# nets share their buffer's name. A Verilog netlist cannot hold both, and
# sign-off's netlist readers stopped on them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "eco: net $name renamed ${name}_net"
  }
}
