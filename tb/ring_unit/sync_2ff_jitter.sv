// Two-flop synchronizer with random resolution

// Stands in for rtl/sync_2ff.sv in the unit benches. A change of d is taken
// one cycle late at random, as a metastable first stage may resolve to the
// old value, so that two signals launched at one edge can arrive a cycle
// apart in either order.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic late;

  always_ff @(posedge clk) begin
    if (d !== first_stage && !late && $urandom_range(1) == 1) begin
      late <= 1'b1;
    end else begin
      first_stage <= d;
      late <= 1'b0;
    end
    q <= first_stage;
  end

endmodule
