// Input staging

module tile_staging
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fd_valid,
  input  logic [ROWS*TAPS-1:0] fd_slot,
  input  logic [3*2*SAMPLE_BITS-1:0] fd_iq,

  output logic [ROWS-1:0][INPUT_ENTRIES-1:0][SAMPLE_BITS-1:0] staging
);

  localparam int SAMPLE_IQ_BITS = 2 * SAMPLE_BITS;
  localparam int OWN_TAPS = 4;

  // feed boundary
  // The reset sets every fill enable so that the tap gates stay open while it lasts.
  logic [ROWS*TAPS-1:0] fill_q;
  logic [3*SAMPLE_IQ_BITS-1:0] sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '1;
    end else begin
      fill_q <= fd_slot & {(ROWS * TAPS){fd_valid}};
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= fd_iq;
  end

  // tap registers, one gate each
  for (genvar s = 0; s < ROWS; s++) begin : g_row
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      localparam int SOURCE = (k < OWN_TAPS) ? 0 : k - OWN_TAPS + 1;

      logic tap_clk;
      logic [SAMPLE_IQ_BITS-1:0] tap_q;

      clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (fill_q[s * TAPS + k]),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      always_ff @(posedge tap_clk) begin
        tap_q <= sample_q[SOURCE * SAMPLE_IQ_BITS +: SAMPLE_IQ_BITS];
      end

      assign staging[s][2 * k] = tap_q[SAMPLE_IQ_BITS-1:SAMPLE_BITS];
      assign staging[s][2 * k + 1] = tap_q[SAMPLE_BITS-1:0];
    end
  end

endmodule
