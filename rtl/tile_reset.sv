// Tile reset tree

module tile_reset #(
  parameter int LEAVES = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic [LEAVES-1:0] leaf_rst_n
);

  // root register, then one register per leaf
  // The leaves are equal by design and must stay apart through synthesis,
  // because each one drives only its own group of registers.
  logic root_rst_n;

  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
  end

  for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
    (* keep *) logic leaf_q;

    always_ff @(posedge clk) begin
      leaf_q <= root_rst_n;
    end

    assign leaf_rst_n[l] = leaf_q;
  end

endmodule
