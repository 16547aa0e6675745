// Scan shift driver and chain monitor

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 2
) (
  input  logic clk,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // A window of this many bits at the end of the run locates the pattern.
  localparam int WINDOW = 64;

  int cycles;
  int seed;
  bit sent[CHAINS][];
  logic seen[CHAINS][];
  logic [31:0] state[CHAINS];

  // step a 32-bit xorshift generator and return its low bit
  function automatic bit next_bit(inout logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value[0];
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    foreach (sent[c]) begin
      sent[c] = new[cycles];
      seen[c] = new[cycles];
      state[c] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (c * 32'h7feb352d);
    end
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan shift: %0d chains, %0d shift cycles", CHAINS, cycles);

    // shift the patterns, sampling each scan output just before the edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][t] = next_bit(state[c]);
        scan_in[c] = sent[c][t];
      end
      @(posedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
      end
      if (t % 4096 == 4095) $display("scan shift: %0d cycles done", t + 1);
    end

    // find each chain's delay and polarity
    for (int c = 0; c < CHAINS; c++) begin
      report_chain(c);
    end
    $display("scan shift: done");
    $finish;
  end

  // locate the last window of the output in the input and check every bit since
  task automatic report_chain(int c);
    int length;
    int unknown;
    int wrong;
    bit inverting;
    length = -1;
    unknown = 0;
    for (int t = 0; t < cycles; t++) begin
      if ($isunknown(seen[c][t])) unknown++;
    end
    for (int delay = 0; delay + WINDOW <= cycles && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        bit match;
        match = 1'b1;
        for (int k = cycles - WINDOW; k < cycles && match; k++) begin
          match = seen[c][k] === logic'(sent[c][k - delay] ^ polarity[0]);
        end
        if (match) begin
          length = delay;
          inverting = polarity[0];
        end
      end
    end
    if (length < 0) begin
      $display("CHAIN %0d broken: the pattern never reaches scan_out (%0d unknown samples)", c, unknown);
      return;
    end
    wrong = 0;
    for (int t = length; t < cycles; t++) begin
      if (seen[c][t] !== logic'(sent[c][t - length] ^ inverting)) wrong++;
    end
    $display("CHAIN %0d length %0d inverting %0d mismatches %0d", c, length, inverting, wrong);
  endtask

endmodule
