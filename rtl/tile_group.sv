// Lane group of one weight slot

module tile_group
  import dpd_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic lane_open,

  input  logic [15:0] entry,
  input  logic [7:0] weight,
  input  logic word_first,
  input  logic word_last,
  input  logic [4:0] word_shift,
  input  logic word_relu,
  input  logic word_out,
  input  logic [3:0] word_dest,

  input  logic [WINDOW_ENTRIES-1:0][ROWS-1:0][SAMPLE_BITS-1:0] window,

  output logic [ROWS-1:0][SAMPLE_BITS-1:0] result,
  output logic [ROWS-1:0][WINDOW_ENTRIES-1:0] window_write,
  output logic [ROWS-1:0] result_write
);

  // lane clock
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // decode the weight entry at the boundary
  logic [3:0] entry_alignment;
  logic [3:0] fine;
  logic [WINDOW_ENTRIES-1:0] select;

  assign entry_alignment = (entry[14:11] == 4'd0) ? 4'd0 : entry[14:11] - 4'd1;
  assign fine = 4'b0001 << entry_alignment[1:0];
  assign select = entry[0] ? '0 : WINDOW_ENTRIES'(1) << entry[7:4];

  // decode the registered weight for the product stage
  logic [3:0] alignment;
  logic [3:0] significand;
  logic [3:0] coarse;

  assign significand = {weight[6:3] != 4'd0, weight[2:0]};
  assign alignment = (weight[6:3] == 4'd0) ? 4'd0 : weight[6:3] - 4'd1;
  assign coarse = 4'b0001 << alignment[3:2];

  // group copies of the word control
  logic first_1_q;
  logic last_1_q, last_2_q, last_3_q;
  logic relu_1_q, relu_2_q, relu_3_q;
  logic out_1_q, out_2_q, out_3_q;
  logic [4:0] shift_1_q, shift_2_q;
  logic [3:0] dest_1_q, dest_2_q, dest_3_q;

  always_ff @(posedge lane_clk) begin
    first_1_q <= word_first;
    relu_1_q <= word_relu;
    relu_2_q <= relu_1_q;
    relu_3_q <= relu_2_q;
    out_1_q <= word_out;
    out_2_q <= out_1_q;
    out_3_q <= out_2_q;
    shift_1_q <= word_shift;
    shift_2_q <= shift_1_q;
    dest_1_q <= word_dest + 4'(SLOT);
    dest_2_q <= dest_1_q;
    dest_3_q <= dest_2_q;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      last_1_q <= 1'b0;
      last_2_q <= 1'b0;
      last_3_q <= 1'b0;
    end else begin
      last_1_q <= word_last;
      last_2_q <= last_1_q;
      last_3_q <= last_2_q;
    end
  end

  // lanes, one per sample row
  for (genvar s = 0; s < ROWS; s++) begin : g_lane
    logic [WINDOW_ENTRIES-1:0][SAMPLE_BITS-1:0] window_row;

    for (genvar e = 0; e < WINDOW_ENTRIES; e++) begin : g_entry
      assign window_row[e] = window[e][s];
    end

    tile_lane u_lane (
      .clk                (lane_clk),
      .rst_n              (rst_n),
      .window_row         (window_row),
      .operand_select     (select),
      .operand_bias       (entry[0]),
      .weight_negative    (entry[15]),
      .weight_fine        (fine),
      .weight_significand (significand),
      .weight_coarse      (coarse),
      .round_first        (first_1_q),
      .round_shift        (shift_2_q),
      .round_last         (last_3_q),
      .round_relu         (relu_3_q),
      .round_output       (out_3_q),
      .round_dest         (dest_3_q),
      .result             (result[s]),
      .window_write       (window_write[s]),
      .result_write       (result_write[s])
    );
  end

endmodule
