// Reduction engine constants
package reduction_pkg;

  // Sizes
  localparam int LANES = 32;
  localparam int LANE_GROUPS = LANES / 8;
  localparam int SLICES = 4;
  localparam int SLOTS = 128;
  localparam int WORKERS = 64;
  localparam int ENTRIES = 256;
  localparam int CHAINS = 8;

  // Flit and block layout
  localparam int FLIT_BITS = 528;
  localparam int BLOCK_BITS = 264;
  localparam int MANTISSA_BITS = 8 * LANES;
  localparam int PARTIAL_BITS = 16 * LANES;

  // Header fields
  localparam int TYPE_LSB = 0;
  localparam int SLOT_LSB = 4;
  localparam int WORKER_LSB = 11;
  localparam int ROUND_BIT = 17;
  localparam int ADDRESS_LSB = 24;
  localparam int VALUE_LSB = 32;

  // Packet types
  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_WRITE = 4'd2;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_RESULT = 4'd9;
  localparam logic [3:0] TYPE_RESPONSE = 4'd10;

  // Register addresses
  localparam logic [7:0] REG_WORKER_COUNT = 8'h00;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h01;
  localparam logic [7:0] REG_SLOT_ABORT = 8'h02;
  localparam logic [7:0] REG_DATA_ACCEPTED = 8'h10;
  localparam logic [7:0] REG_RESULTS_SENT = 8'h11;
  localparam logic [7:0] REG_DUPLICATES = 8'h12;
  localparam logic [7:0] REG_OUT_OF_RANGE = 8'h13;
  localparam logic [7:0] REG_UNKNOWN_TYPES = 8'h14;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h15;
  localparam logic [7:0] REG_SATURATIONS = 8'h16;
  localparam logic [7:0] REG_STALE = 8'h17;
  localparam logic [7:0] REG_ABORTS = 8'h18;

endpackage
