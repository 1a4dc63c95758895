# Derivative top settings

# Design
set design concentrator
set netlist $out/1_synth.v
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist

# The flow SDC leaves scan_en free so that repair also sees the shift paths
set sdc_file constraints/concentrator.flow.sdc

# The routed partition's hand-off views, one Liberty file a corner, and its
# GDS for the merge. The top is placed, clocked and repaired against the
# views that it is signed off with: those of the partition's clock-tree
# stage gave each clock pin up to 70 ps more insertion than the routed
# partition has.
set partition_dir [file dirname $out]/stream_partition_256
set macro_gds [list $partition_dir/6_final.gds]
set macro_lefs [list $partition_dir/stream_partition_256.lef]
set macro_libs [dict create \
  slow [list $partition_dir/stream_partition_256_slow.lib] \
  typ [list $partition_dir/stream_partition_256_typ.lib] \
  fast [list $partition_dir/stream_partition_256_fast.lib]]

# Outline, in whole sites and rows
set west_column 24.96
set east_strip 389.76
set partition_channel 22.68
set partition_halo 2.88
set core_margin_x 10.08
set core_margin_y 11.34

# Routing layers
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Placement
set place_density 0.60
set corners {slow}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Own scan chains, the first on clk_fe and the rest on clk_core. Chains 0 to
# 19 run from the ports straight through the partitions.
set scan_chains {20 21 22 23 24}

# Global route
set routing_adjustment 0.3

# Timing repair stops with RSZ-3009 where its hold repair picks a partition
# output that drives one of the kept output buffers: the net to the buffer
# is kept from repair, so no load is left to buffer. Such a stop is noted
# and the stage goes on; the ECO passes then delay each hold endpoint that
# repair left (flow/lib/eco.tcl).
if {[info commands repair_timing] ne "" && [info commands repair_timing_unguarded] eq ""} {
  rename repair_timing repair_timing_unguarded
  proc repair_timing {args} {
    if {[catch {repair_timing_unguarded {*}$args} message]} {
      if {![string match *RSZ-3009* $message]} {
        error $message
      }
      puts "repair_timing: stopped with $message on a kept partition output net, left to the ECO's delay cells"
    }
  }
}
