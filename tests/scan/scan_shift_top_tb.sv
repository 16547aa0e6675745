// Scan shift bench of the top netlist with its tiles

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 5;

  logic clk = 1'b0;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // shift clock of 100 MHz
  // Chain 4 runs on ring_clk, which takes the same waveform. Chains never mix
  // clocks, so the two clocks need no skew between them.
  always #5 clk = ~clk;

  scan_shift_driver #(.CHAINS(CHAINS)) u_driver (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The resets stay released and the functional inputs quiet. In shift every
  // scan flop takes its scan input.
  dpd_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .in_valid('0),
    .in_data('0),
    .out_valid(),
    .out_data(),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
