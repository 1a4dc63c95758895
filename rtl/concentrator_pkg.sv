// Concentrator constants
package concentrator_pkg;

  // Running-list depth of each partition
  localparam int LIST_DEPTH = 16;

  // Streams and partitions
  localparam int STREAMS = 8;
  localparam int PARTITIONS = 4;

  // Partition list entry: crossing 3, stream 1, strip 8, bend 4, z 3
  localparam int ENTRY_BITS = 19;

  // Frame
  localparam int FRAME_BITS = 320;
  localparam int WORD_BITS = 20;
  localparam int FRAME_RECORDS = 16;

  // Scan chains: one clk_fe and four clk_core chains in each partition, the same at the top
  localparam int PARTITION_CHAINS = 5;
  localparam int TOP_CHAINS = 5;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CHAINS;

endpackage
