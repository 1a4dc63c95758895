# Concentrator clock trees

# Hold every tree net to the fanout limit of 8, which Liberty also sets on
# clock pins. Leaves take at most 8 sinks.
set_max_fanout 8 [current_design]

# Build the three functional trees from their root muxes. The clk_core root
# lies at mid-height east and its trunk runs along the east strip to the
# partitions' east pins. The clk_fe root lies at mid-height west and its trunk
# runs along the west column to their west pins and the fe_command register.
# clk_link feeds the serializer beside the east pins only.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 \
  -apply_ndr none

