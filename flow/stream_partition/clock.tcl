# Stream partition clock trees

# Hold every tree net to the fanout limit of 8, which Liberty also sets on
# clock pins. Leaves take at most 8 sinks.
set_max_fanout 8 [current_design]

# Build both trees from their pins. clk_fe enters at the west edge and feeds
# the receivers and the SRAMs' A_CLK pins, clk_core enters at the east edge
# and feeds the reader, sort and merge and the SRAMs' B_CLK pins. Both pins
# lie level with the middle of the logic band, so each root buffer sits at
# the band's edge and the trunks run straight into it.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -macro_clustering_size 4 \
  -apply_ndr none
