// Four-state reset bench of the top

`timescale 1ns/1ps

module four_state_tb;

  localparam int ANTENNAS = 8;
  localparam int LATENCY = 94;
  localparam logic [3:0] NODE = 4'hD;
  localparam int GROUPS = 12;

  real period_ns;
  int compute_reset_cycles;
  int ring_reset_cycles;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [ANTENNAS-1:0] in_valid = '0;
  logic [ANTENNAS*32-1:0] in_data = 'x;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = 'x;
  wire [ANTENNAS-1:0] out_valid;
  wire [ANTENNAS*32-1:0] out_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [4:0] scan_out;
  wire [ANTENNAS-1:0] rs_valid;

  bit compute_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown_out_valid = 0;
  int unknown_rs_valid = 0;
  int unknown_ring_out_valid = 0;
  int outputs_seen = 0;
  int responses_seen = 0;
  int requests_sent = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    forever #(period_ns / 2) clk = ~clk;
  end

  always #4 ring_clk = ~ring_clk;

  dpd_top dut (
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
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out)
  );

  // tile result valids, read at the tile ports
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_tile_valid
    assign rs_valid[a] = dut.g_tile[a].u_tile.rs_valid;
  end

  // hold each reset low for its length from the start, then release it
  // A length of 0 leaves that reset released from the start.
  initial begin
    if (!$value$plusargs("compute_reset_cycles=%d", compute_reset_cycles)) compute_reset_cycles = 48;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ring_reset_cycles = 4;
    $display("four-state: rst_n low for %0d clk cycles, ring_rst_n low for %0d ring_clk cycles, clk period %.3f ns",
             compute_reset_cycles, ring_reset_cycles, period_ns);
    rst_n = compute_reset_cycles == 0;
    ring_rst_n = ring_reset_cycles == 0;
    fork
      begin
        repeat (compute_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        compute_checked = 1'b1;
        $display("four-state: rst_n high from %.3f ns", $realtime);
      end
      begin
        repeat (ring_reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checked = 1'b1;
        $display("four-state: ring_rst_n high from %.3f ns", $realtime);
      end
    join
  end

  // check the control outputs in every cycle once their reset has acted
  always @(negedge clk) begin
    if (compute_checked) begin
      if ($isunknown(out_valid)) begin
        if (unknown_out_valid < 4) $display("UNKNOWN out_valid = %b at %.3f ns", out_valid, $realtime);
        unknown_out_valid++;
      end
      if ($isunknown(rs_valid)) begin
        if (unknown_rs_valid < 4) $display("UNKNOWN rs_valid of the tiles = %b at %.3f ns", rs_valid, $realtime);
        unknown_rs_valid++;
      end
      if (out_valid === '1) outputs_seen++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid)) begin
        if (unknown_ring_out_valid < 4) $display("UNKNOWN ring_out_valid at %.3f ns", $realtime);
        unknown_ring_out_valid++;
      end
      if (ring_out_valid === 1'b1 && ring_out_data[31:28] == NODE && ring_out_data[27]) responses_seen++;
    end
  end

  // send one packet on the ring
  task automatic ring_packet(logic [31:0] header, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // send a read or write request to this node
  task automatic ring_request(bit write, logic [7:0] tag, logic [15:0] address, logic [31:0] data);
    ring_packet({NODE, 1'b0, write, 2'b00, tag, address}, data);
    requests_sent++;
    repeat (6) @(negedge ring_clk);
  endtask

  // traffic after both resets: sample groups and ring requests side by side
  initial begin
    wait (compute_checked && ring_checked);
    fork
      begin
        repeat (10) @(negedge clk);
        for (int g = 0; g < GROUPS; g++) begin
          in_valid = '1;
          in_data = {ANTENNAS{$urandom()}};
          @(negedge clk);
          in_valid = '0;
          in_data = 'x;
          repeat (7) @(negedge clk);
        end
      end
      begin
        // A header is taken from the fourth ring_clk cycle after the release.
        repeat (6) @(negedge ring_clk);
        ring_request(1'b0, 8'd1, 16'h0000, 'x);
        ring_packet({4'h3, 1'b0, 1'b0, 2'b00, 8'd9, 16'h0001}, 32'h0);
        ring_request(1'b1, 8'd2, 16'h0001, 32'h0);
        ring_request(1'b0, 8'd3, 16'h0002, 'x);
      end
    join
    repeat (LATENCY + 40) @(negedge clk);
    repeat (4) @(negedge ring_clk);

    // report
    $display("four-state: out_valid unknown in %0d clk cycles", unknown_out_valid);
    $display("four-state: rs_valid unknown in %0d clk cycles", unknown_rs_valid);
    $display("four-state: ring_out_valid unknown in %0d ring_clk cycles", unknown_ring_out_valid);
    $display("four-state: %0d of %0d groups came out, %0d of %0d requests answered",
             outputs_seen, GROUPS, responses_seen, requests_sent);
    if (unknown_out_valid || unknown_rs_valid || unknown_ring_out_valid
        || outputs_seen != GROUPS || responses_seen != requests_sent) begin
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
