// Pitta-MPA shared definitions

package mpa_pkg;

  // Sizing
  localparam int RESIDENT_CONTEXTS = 4;
  localparam int PARTITIONS = 4;
  localparam int CONTEXT_BITS = $clog2(RESIDENT_CONTEXTS);

  // Meshlet limits
  localparam int MAX_TRIANGLES = 128;
  localparam int MAX_VERTICES = 64;
  localparam int SLOT_BITS = 6;
  localparam int TRIANGLE_BITS = 3 * SLOT_BITS;

  // Raster credits
  localparam int RASTER_CREDITS = 24;
  localparam int CREDIT_BITS = 5;
  localparam int CREDIT_THRESHOLD = 2;

  // Memory interface
  localparam int ADDR_BITS = 40;
  localparam int BEAT_BITS = 512;
  localparam int FILL_BITS = 256;
  localparam int MAX_OUTSTANDING_BURSTS = 64;
  localparam int LIST_BURST_BEATS = 8;

  // Command and configuration
  localparam int CMD_BITS = 64;
  localparam int CFG_BITS = 32;

  // Pass-through bus
  localparam int FAB_BITS = 288;

  // Scan chains
  localparam int PARTITION_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTITIONS * PARTITION_SCAN_CHAINS;

  // Command opcodes
  localparam logic [3:0] OPCODE_REPLAY = 4'h1;
  localparam logic [3:0] OPCODE_CONFIG = 4'h2;

  // Configuration registers
  localparam logic [3:0] CONFIG_PARTITION = 4'h0;
  localparam logic [3:0] CONFIG_AXI = 4'h1;

  // Fill word types
  localparam logic [1:0] FILL_MASK = 2'd0;
  localparam logic [1:0] FILL_DESCRIPTOR = 2'd1;
  localparam logic [1:0] FILL_INDEX = 2'd2;
  localparam logic [1:0] FILL_VERTEX = 2'd3;

  // Descriptor fields, as bit offsets within the 192-bit descriptor
  localparam int DESC_INDEX_ADDR_LSB = 0;
  localparam int DESC_VERTEX_ADDR_LSB = 40;
  localparam int DESC_TRIANGLE_COUNT_LSB = 80;
  localparam int DESC_VERTEX_COUNT_LSB = 88;
  localparam int DESC_KEEP_ALL_BIT = 95;
  localparam int DESC_MESHLET_ID_LSB = 96;
  localparam int DESC_DRAW_ID_LSB = 128;
  localparam int DESC_BITS = 192;

  // Partition configuration word bits
  localparam int CFG_FLIP_WINDING_BIT = 0;
  localparam int CFG_REPLAY_ALL_BIT = 1;

endpackage
