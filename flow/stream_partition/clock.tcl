# Stream partition clock trees

# Hold every tree net to the fanout limit of 8, which Liberty also sets on
# clock pins. Leaves take at most 8 sinks.
set_max_fanout 8 [current_design]

# Build both trees from their pins. clk_fe enters at the west edge and feeds
# the receivers and the SRAMs' A_CLK pins, clk_core enters at the east edge
# and feeds the reader, sort and merge and the SRAMs' B_CLK pins. Both pins
# lie level with the middle of the logic band, so each root buffer sits at
# the band's edge and the trunks run straight into it.
#
# The tree buffers are sized for power. With buf_16 at every level (release
# 1.3) the trees took 4.7 mW of the partition's 17.1 mW at the workload.
# The builder takes its root buffer for the delay buffers and the first
# buffer below each gate too, so buf_16 stays out of the list and the root.
# A buf_8 root and trunk and buf_4 leaves, with buffers 200 um apart, took
# 2.6 mW at the tree stage, and clk_core reached the registers 1.62 to
# 1.93 ns after the pin (run J1).
clock_tree_synthesis \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -macro_clustering_size 4 \
  -apply_ndr none

# Drive the SRAM clock pins from buf_16
# Each SRAM clock pin loads its driver like several flops, and with buf_8
# drivers their slew at typical reached 148 ps against sign-off's 150 ps.
foreach sram [get_cells -filter "ref_name == $::sram_name" -hierarchical *] {
  foreach pin {A_CLK B_CLK} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $sram]/$pin]] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && [get_property $cell ref_name] ne "sg13g2_buf_16"} {
      puts "clock: [get_full_name $cell] drives [get_full_name $sram]/$pin, resized to sg13g2_buf_16"
      replace_cell $cell sg13g2_buf_16
    }
  }
}
