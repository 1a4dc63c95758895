// Alignment memory of stream_partition_256 and concentrator_256: four
// RM_IHPSG13_2P_256x32 SRAMs a partition, so that a tag and the tag 256
// later share an address
package alignment_pkg;

  // Address bits of the alignment SRAMs. Tags have 9 bits; with 8 address
  // bits the tag's bit 8 is stored beside the epoch in each word and checked
  // on read.
  localparam int ADDRESS_BITS = 8;

endpackage
