// Moretonbay-DPD constants

package dpd_pkg;

  // array size
  localparam int ANTENNAS = 8;
  localparam int ROWS = 4;
  localparam int SLOTS = 4;
  localparam int LANES = ROWS * SLOTS;
  localparam int TAPS = 6;
  localparam int WINDOW_ENTRIES = 16;
  localparam int INPUT_ENTRIES = 2 * TAPS;

  // block schedule
  localparam int BLOCK_WORDS = 32;
  localparam int SETS = 8;
  localparam int LAYERS = 4;
  localparam int MAX_DELAY = 200;
  localparam int GROUP_SPACING = 8;
  localparam int GATHER_TIMEOUT = 27;

  // fixed timing between blocks of the design, in clk cycles
  localparam int RAW_DISTANCE = 5;
  localparam int RESULT_OFFSET = 40;
  localparam int LATENCY = 94;
  localparam int RESET_RELEASE = 6;
  localparam int RING_RESET_RELEASE = 4;

  // arithmetic
  localparam int SAMPLE_BITS = 16;
  localparam int ACC_BITS = 40;
  localparam logic signed [15:0] BIAS_OPERAND = 16'sd16384;

  // scan
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 5;

  // register ring
  localparam logic [3:0] NODE_ID = 4'hD;
  localparam logic [31:0] DEVICE_ID = 32'h4450_4401;
  localparam int RING_FORWARD_DELAY = 2;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

endpackage
