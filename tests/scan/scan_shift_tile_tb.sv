// Scan shift bench of the tile netlist

`timescale 1ns/1ps

module scan_shift_tile_tb;

  localparam int CHAINS = 2;

  logic clk = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // shift clock of 100 MHz
  always #5 clk = ~clk;

  scan_shift_driver #(.CHAINS(CHAINS)) u_driver (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The functional inputs are held quiet. In shift every flop takes its scan
  // input, so their values do not matter.
  dpd_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .fd_valid(1'b0),
    .fd_slot('0),
    .fd_iq('0),
    .wt_data('0),
    .sq_start(1'b0),
    .sq_rows('0),
    .sq_first(1'b0),
    .sq_last(1'b0),
    .sq_shift('0),
    .sq_relu(1'b0),
    .sq_out(1'b0),
    .sq_dest('0),
    .rs_valid(),
    .rs_iq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
