// Operand window

module tile_window
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic [ROWS-1:0] rst_n,
  input  logic scan_en,

  input  logic sq_start,
  input  logic [ROWS-1:0][INPUT_ENTRIES-1:0][SAMPLE_BITS-1:0] staging,

  input  logic [SLOTS-1:0][ROWS-1:0][SAMPLE_BITS-1:0] result,
  input  logic [SLOTS-1:0][ROWS-1:0][WINDOW_ENTRIES-1:0] window_write,

  output logic [WINDOW_ENTRIES-1:0][ROWS-1:0][SAMPLE_BITS-1:0] window
);

  for (genvar s = 0; s < ROWS; s++) begin : g_row

    // copy enables, one per entry pair of the row
    // The reset sets them so that the entry gates stay open while it lasts.
    logic [INPUT_ENTRIES/2-1:0] copy_q;

    always_ff @(posedge clk) begin
      if (!rst_n[s]) begin
        copy_q <= '1;
      end else begin
        copy_q <= {(INPUT_ENTRIES / 2){sq_start}};
      end
    end

    for (genvar e = 0; e < WINDOW_ENTRIES; e++) begin : g_entry
      logic [SLOTS-1:0] write;
      logic enable;
      logic [SAMPLE_BITS-1:0] result_data;
      logic [SAMPLE_BITS-1:0] data;
      logic entry_clk;
      logic [SAMPLE_BITS-1:0] value_q;

      for (genvar j = 0; j < SLOTS; j++) begin : g_slot
        assign write[j] = window_write[j][s][e];
      end

      always_comb begin
        result_data = '0;
        for (int j = 0; j < SLOTS; j++) begin
          result_data |= result[j][s] & {SAMPLE_BITS{write[j]}};
        end
      end

      // The copy opens the gate and takes the staging whenever no lane writes.
      if (e < INPUT_ENTRIES) begin : g_input
        assign enable = copy_q[e / 2] | (|write);
        assign data = (|write) ? result_data : staging[s][e];
      end else begin : g_hidden
        assign enable = ~rst_n[s] | (|write);
        assign data = result_data;
      end

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= data;
      end

      assign window[e][s] = value_q;
    end
  end

endmodule
