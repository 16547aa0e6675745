// Reset fan-out inside a unit

// Two kept levels below the unit's reset register: one group register for
// every 24 leaves, then the leaves. Units give each leaf at most 24 flops,
// which leaves room for the gates that synthesis adds beside the reset.
module dpd_top_reset_fanout #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] leaf_rst_n
);

  localparam int GROUPS = (LEAVES + 23) / 24;

  (* keep *) logic [GROUPS-1:0] group_rst_n;
  (* keep *) logic [LEAVES-1:0] leaf_q;

  always_ff @(posedge clk) begin
    group_rst_n <= {GROUPS{rst_n}};
  end

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    always_ff @(posedge clk) begin
      leaf_q[i] <= group_rst_n[i / 24];
    end
  end

  assign leaf_rst_n = leaf_q;

endmodule
