// Block sequencing

module tile_control
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [63:0] wt_data,
  input  logic sq_start,
  input  logic [ROWS-1:0] sq_rows,
  input  logic sq_first,
  input  logic sq_last,
  input  logic [4:0] sq_shift,
  input  logic sq_relu,
  input  logic sq_out,
  input  logic [3:0] sq_dest,

  output logic [SLOTS-1:0][7:0] weight,
  output logic word_first,
  output logic word_last,
  output logic [4:0] word_shift,
  output logic word_relu,
  output logic word_out,
  output logic [3:0] word_dest,

  output logic lane_open,
  output logic snapshot,
  output logic [ROWS-1:0] snapshot_rows
);

  // The block's age counts from 0 in cycle t+2. The snapshot register is set
  // two cycles before the first row leaves, and the lanes stay clocked until
  // the last row has been replaced by zero.
  localparam int SNAPSHOT_AGE = RESULT_OFFSET - 5;
  localparam int LANE_CYCLES = RESULT_OFFSET + ROWS - 2;
  localparam int AGE_BITS = $clog2(SNAPSHOT_AGE + 1);
  localparam int LANE_COUNT_BITS = $clog2(LANE_CYCLES + 1);

  // sequencer boundary
  logic start_q;
  logic [ROWS-1:0] rows_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      word_last <= 1'b0;
    end else begin
      start_q <= sq_start;
      word_last <= sq_last;
    end
  end

  always_ff @(posedge clk) begin
    rows_q <= sq_rows;
    word_first <= sq_first;
    word_shift <= sq_shift;
    word_relu <= sq_relu;
    word_out <= sq_out;
    word_dest <= sq_dest;
    for (int j = 0; j < SLOTS; j++) begin
      weight[j] <= wt_data[16 * j + 8 +: 8];
    end
  end

  // block ages, two blocks in flight at most
  logic [1:0] active_q;
  logic [1:0][AGE_BITS-1:0] age_q;
  logic [1:0][ROWS-1:0] block_rows_q;
  logic next_q;
  logic [1:0] take;
  logic [1:0] done;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      take[b] = start_q & (next_q == b[0]);
      done[b] = active_q[b] & (age_q[b] == AGE_BITS'(SNAPSHOT_AGE));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      next_q <= 1'b0;
    end else begin
      active_q <= take | (active_q & ~done);
      next_q <= next_q ^ start_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take[b]) begin
        age_q[b] <= '0;
        block_rows_q[b] <= rows_q;
      end else if (active_q[b]) begin
        age_q[b] <= age_q[b] + 1'b1;
      end
    end
  end

  // row transfer start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= 1'b0;
    end else begin
      snapshot <= |done;
    end
  end

  always_ff @(posedge clk) begin
    snapshot_rows <= done[1] ? block_rows_q[1] : block_rows_q[0];
  end

  // lane clock enable
  logic [LANE_COUNT_BITS-1:0] lane_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count_q <= '0;
    end else if (start_q) begin
      lane_count_q <= LANE_COUNT_BITS'(LANE_CYCLES);
    end else if (lane_count_q != '0) begin
      lane_count_q <= lane_count_q - 1'b1;
    end
  end

  assign lane_open = start_q | (lane_count_q != '0);

endmodule
