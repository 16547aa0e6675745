// State dump of the top's own units

// With +state_dump=FILE every signal of dpd_top itself and of each unit
// outside the tiles goes into a value change dump. The tiles are left out,
// as both builds of the gate check share them.
module dpd_top_state_dump (
  input logic clk
);

  string path;
  longint edges;

  // start the dump at time zero
  initial begin
    path = "";
    if ($value$plusargs("state_dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, dpd_top);
      $dumpvars(0, dpd_top.u_reset_sync_compute, dpd_top.u_reset_sync_ring, dpd_top.u_reset_fanout_ring,
                dpd_top.u_reset_fanout_capture, dpd_top.u_input_stage, dpd_top.u_feeder, dpd_top.u_sequencer,
                dpd_top.u_weight_fetch, dpd_top.u_output_stage, dpd_top.u_register_file, dpd_top.u_ring_node,
                dpd_top.u_capture_unit);
    end
  end

  // count the clk edges
  always @(posedge clk) begin
    edges++;
  end

  // The count in the log tells a complete dump from one cut off.
  final begin
    if (path != "") begin
      $dumpflush;
      $display("state dump: %0d clk edges", edges);
    end
  end

endmodule

bind dpd_top dpd_top_state_dump u_state_dump (
  .clk (clk)
);
