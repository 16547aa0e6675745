// Wrapper of the macro's timing model

module dpd_top_wrapper (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input [7:0] in_valid,
  input [255:0] in_data,
  output [7:0] out_valid,
  output [255:0] out_data,
  input ring_in_valid,
  input [31:0] ring_in_data,
  output ring_out_valid,
  output [31:0] ring_out_data,
  input scan_en,
  input [4:0] scan_in,
  output [4:0] scan_out
);

  dpd_top u_macro (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
