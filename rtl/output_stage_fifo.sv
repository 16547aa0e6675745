// Output stage result FIFO

// Entries shift towards the head on a pop, so the head is always entry 0
// and needs no read select.
module output_stage_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] write_here;

  assign nonempty = filled[0];
  assign head = entry[0];
  assign kept = pop ? filled >> 1 : filled;

  // write into the first free entry left after the pop
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_here[i] = push && !kept[i] && (i == 0 || kept[i > 0 ? i - 1 : 0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= kept | write_here;
    end
  end

  // gate the entries, which load only on a push or a pop
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_here[i]) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i < DEPTH - 1 ? i + 1 : i];
      end
    end
  end

endmodule
