// MAC tile

module dpd_tile
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fd_valid,
  input  logic [ROWS*TAPS-1:0] fd_slot,
  input  logic [95:0] fd_iq,

  input  logic [63:0] wt_data,

  input  logic sq_start,
  input  logic [ROWS-1:0] sq_rows,
  input  logic sq_first,
  input  logic sq_last,
  input  logic [4:0] sq_shift,
  input  logic sq_relu,
  input  logic sq_out,
  input  logic [3:0] sq_dest,

  output logic rs_valid,
  output logic [31:0] rs_iq,

  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // reset leaves
  localparam int LEAF_CONTROL = 0;
  localparam int LEAF_STAGING = 1;
  localparam int LEAF_RESULTS = 2;
  localparam int LEAF_WINDOW = LEAF_RESULTS + 2;
  localparam int LEAF_GROUP = LEAF_WINDOW + ROWS;
  localparam int LEAVES = LEAF_GROUP + SLOTS;

  logic [LEAVES-1:0] leaf_rst_n;

  tile_reset #(
    .LEAVES (LEAVES)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_rst_n (leaf_rst_n)
  );

  // sequencer side
  logic [SLOTS-1:0][7:0] weight;
  logic word_first;
  logic word_last;
  logic [4:0] word_shift;
  logic word_relu;
  logic word_out;
  logic [3:0] word_dest;
  logic lane_open;
  logic snapshot;
  logic [ROWS-1:0] snapshot_rows;

  tile_control u_control (
    .clk           (clk),
    .rst_n         (leaf_rst_n[LEAF_CONTROL]),
    .wt_data       (wt_data),
    .sq_start      (sq_start),
    .sq_rows       (sq_rows),
    .sq_first      (sq_first),
    .sq_last       (sq_last),
    .sq_shift      (sq_shift),
    .sq_relu       (sq_relu),
    .sq_out        (sq_out),
    .sq_dest       (sq_dest),
    .weight        (weight),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_shift    (word_shift),
    .word_relu     (word_relu),
    .word_out      (word_out),
    .word_dest     (word_dest),
    .lane_open     (lane_open),
    .snapshot      (snapshot),
    .snapshot_rows (snapshot_rows)
  );

  // feed side
  logic [ROWS-1:0][INPUT_ENTRIES-1:0][SAMPLE_BITS-1:0] staging;

  tile_staging u_staging (
    .clk      (clk),
    .rst_n    (leaf_rst_n[LEAF_STAGING]),
    .scan_en  (scan_en),
    .fd_valid (fd_valid),
    .fd_slot  (fd_slot),
    .fd_iq    (fd_iq),
    .staging  (staging)
  );

  // window
  logic [WINDOW_ENTRIES-1:0][ROWS-1:0][SAMPLE_BITS-1:0] window;
  logic [SLOTS-1:0][ROWS-1:0][SAMPLE_BITS-1:0] result;
  logic [SLOTS-1:0][ROWS-1:0][WINDOW_ENTRIES-1:0] window_write;
  logic [SLOTS-1:0][ROWS-1:0] result_write;

  tile_window u_window (
    .clk          (clk),
    .rst_n        (leaf_rst_n[LEAF_WINDOW +: ROWS]),
    .scan_en      (scan_en),
    .sq_start     (sq_start),
    .staging      (staging),
    .result       (result),
    .window_write (window_write),
    .window       (window)
  );

  // lane groups
  for (genvar j = 0; j < SLOTS; j++) begin : g_group
    tile_group #(
      .SLOT (j)
    ) u_group (
      .clk          (clk),
      .rst_n        (leaf_rst_n[LEAF_GROUP + j]),
      .scan_en      (scan_en),
      .lane_open    (lane_open),
      .entry        (wt_data[16 * j +: 16]),
      .weight       (weight[j]),
      .word_first   (word_first),
      .word_last    (word_last),
      .word_shift   (word_shift),
      .word_relu    (word_relu),
      .word_out     (word_out),
      .word_dest    (word_dest),
      .window       (window),
      .result       (result[j]),
      .window_write (window_write[j]),
      .result_write (result_write[j])
    );
  end

  // result rows, I from slot 0 and Q from slot 1
  tile_results u_results (
    .clk           (clk),
    .rst_n         (leaf_rst_n[LEAF_RESULTS +: 2]),
    .scan_en       (scan_en),
    .lane_open     (lane_open),
    .snapshot      (snapshot),
    .snapshot_rows (snapshot_rows),
    .result_i      (result[0]),
    .result_q      (result[1]),
    .result_write  (result_write[0]),
    .rs_valid      (rs_valid),
    .rs_iq         (rs_iq)
  );

  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
