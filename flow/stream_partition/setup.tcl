# Stream partition settings

# Design
set design stream_partition
set netlist $out/1_synth.v

# The flow SDC leaves scan_en free so that repair also sees the shift paths.
# Until it exists the functional SDC serves.
set sdc_file constraints/stream_partition.flow.sdc
if {![file exists $sdc_file]} {
  set sdc_file constraints/stream_partition.func.sdc
}

# Outline
set target_utilization 0.52
set cell_growth 1.175
set sram_channel 40.0
set sram_halo 20.0
set core_margin_x 10.08
# Three rows, so that the core lies on the row grid
set core_margin_y 11.34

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
