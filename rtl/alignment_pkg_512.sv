// Alignment memory of stream_partition and concentrator: four
// RM_IHPSG13_2P_512x32 SRAMs a partition, one entry a tag
package alignment_pkg;

  // Address bits of the alignment SRAMs. Tags have 9 bits; with 9 address
  // bits each tag has an address of its own.
  localparam int ADDRESS_BITS = 9;

endpackage
