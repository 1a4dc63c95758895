# Derivative partition settings

# Design
set design stream_partition
set netlist $out/1_synth.v
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist

# The flow SDC leaves scan_en free so that repair also sees the shift paths
set sdc_file constraints/stream_partition.flow.sdc

# Outline. The core width makes the block about three times as high as wide
# (see the specification's floorplan of the derivative), and the height
# gives 52% once the tree and repair have added their share.
set target_utilization 0.52
set cell_growth 1.175
set core_width 1050.24
set sram_halo 20.0
# Every wire between the bands and the east strip turns at the SRAM
# column's east edge. With 10 um there, global routing overflowed at the
# corners of the middle pair once the tree and hold buffers were in, and
# the incremental reroute after repair did not end in 20 minutes.
set sram_side_halo 25.0
# The SRAMs of a back-to-back pair stand this far apart. The macro's
# NWell reaches its outline on the edge without pins and its Metal2 comes
# within 0.03 um of it, so abutted pairs break the kit's rules NW.b (NWell
# space of 0.62 um) and M2.b (Metal2 space of 0.21 um) along the whole
# edge. 2.1 um, five Metal3 tracks, also clears NW.b1 (1.8 um between
# NWells of different nets).
set sram_pair_gap 2.1
set core_margin_x 10.08
set core_margin_y 11.34

# SRAM arrangement: the four SRAMs stacked in back-to-back pairs against the
# west core edge, with the logic east of them and in the two bands between
# them. Stacked in the middle between two logic strips (centre), the
# placement of run U1 overflowed global routing and was 0.22 ns slower.
set sram_arrangement west
if {[info exists ::env(SRAM_ARRANGEMENT)]} {
  set sram_arrangement $::env(SRAM_ARRANGEMENT)
}

# Routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Placement
set place_density 0.60
set corners {slow}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Scan chains, the first on clk_fe and the rest on clk_core
set scan_chains {0 1 2 3 4}

# Global route
set routing_adjustment 0.3
