// Toggle receiver with reset flag

// A reset on the sending side clears its toggle, which looks like an event
// here. The sender launches its reset flag at the same edge as it clears the
// toggle, and the two synchronizers can deliver them one cycle apart in either
// order. Each toggle therefore waits two more cycles behind the synchronizer,
// and flag_window covers the flag over those same three cycles, so a cleared
// toggle always meets the flag and the owner discards it (consume while
// flag_window is high). The flag must stay high for at least three cycles of
// this clock so that the delayed toggle has settled before the window closes.
module ring_toggle_sync (
  input  logic clk,
  input  logic toggle,
  input  logic flag,
  input  logic consume,
  output logic toggle_event,
  output logic flag_window
);

  logic toggle_sync;
  logic flag_sync;
  logic [1:0] toggle_delay;
  logic [1:0] flag_delay;
  logic toggle_seen;

  sync_2ff u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  sync_2ff u_flag_sync (
    .clk (clk),
    .d   (flag),
    .q   (flag_sync)
  );

  // hold each change two more cycles
  always_ff @(posedge clk) begin
    toggle_delay <= {toggle_delay[0], toggle_sync};
    flag_delay <= {flag_delay[0], flag_sync};
  end

  // record the toggle the owner has taken
  always_ff @(posedge clk) begin
    if (consume) begin
      toggle_seen <= toggle_delay[1];
    end
  end

  assign toggle_event = toggle_delay[1] != toggle_seen;
  assign flag_window = flag_sync || flag_delay[0] || flag_delay[1];

endmodule
