// Result rows and row transfer

module tile_results
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic [1:0] rst_n,
  input  logic scan_en,
  input  logic lane_open,

  input  logic snapshot,
  input  logic [ROWS-1:0] snapshot_rows,

  input  logic [ROWS-1:0][SAMPLE_BITS-1:0] result_i,
  input  logic [ROWS-1:0][SAMPLE_BITS-1:0] result_q,
  input  logic [ROWS-1:0] result_write,

  output logic rs_valid,
  output logic [2*SAMPLE_BITS-1:0] rs_iq
);

  localparam int ROW_BITS = 2 * SAMPLE_BITS;

  // result rows, written by the output round
  logic [ROWS-1:0][ROW_BITS-1:0] row_q;

  for (genvar s = 0; s < ROWS; s++) begin : g_row
    logic row_clk;
    logic [ROW_BITS-1:0] value_q;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (result_write[s] | ~rst_n[0]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value_q <= {result_i[s], result_q[s]};
    end

    assign row_q[s] = value_q;
  end

  // transfer clock
  logic transfer_clk;

  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (lane_open | ~rst_n[0]),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // output round seen since the last snapshot
  // A write in the snapshot cycle belongs to the next block.
  logic written_q;

  always_ff @(posedge transfer_clk) begin
    if (!rst_n[0]) begin
      written_q <= 1'b0;
    end else begin
      written_q <= result_write[0] | (written_q & ~snapshot);
    end
  end

  // snapshot, so that the next block may write its rows meanwhile
  logic snapshot_clk;
  logic [ROWS-1:0][ROW_BITS-1:0] held_q;
  logic [ROWS-1:0] held_valid_q;
  logic [ROWS-1:0] held_send_q;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | ~rst_n[0]),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    held_q <= row_q;
    held_valid_q <= snapshot_rows;
    held_send_q <= snapshot_rows & {ROWS{written_q}};
  end

  // row pointer, row 0 in the cycle after the snapshot
  logic [ROWS-1:0] position_q;

  always_ff @(posedge transfer_clk) begin
    if (!rst_n[0]) begin
      position_q <= '0;
    end else if (snapshot) begin
      position_q <= ROWS'(1);
    end else begin
      position_q <= position_q << 1;
    end
  end

  // output registers
  logic valid_next;
  logic [ROW_BITS-1:0] iq_next;

  always_comb begin
    valid_next = |(position_q & held_valid_q);
    iq_next = '0;
    for (int r = 0; r < ROWS; r++) begin
      iq_next |= held_q[r] & {ROW_BITS{position_q[r] & held_send_q[r]}};
    end
  end

  // The reset of the data is split over two reset registers to keep their fanout low.
  logic [SAMPLE_BITS-1:0] iq_high_q;
  logic [SAMPLE_BITS-1:0] iq_low_q;

  always_ff @(posedge transfer_clk) begin
    if (!rst_n[0]) begin
      rs_valid <= 1'b0;
      iq_high_q <= '0;
    end else begin
      rs_valid <= valid_next;
      iq_high_q <= iq_next[ROW_BITS-1:SAMPLE_BITS];
    end
  end

  always_ff @(posedge transfer_clk) begin
    if (!rst_n[1]) begin
      iq_low_q <= '0;
    end else begin
      iq_low_q <= iq_next[SAMPLE_BITS-1:0];
    end
  end

  assign rs_iq = {iq_high_q, iq_low_q};

endmodule
