// Ring node unit testbench

`timescale 1ns/1ps

module ring_node_tb;
  import dpd_pkg::*;

  localparam int RESPOND_PHASE = 4;
  localparam int COMPUTE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;

  // run settings
  real clk_period;
  real ring_period;
  int unsigned seed;
  int unsigned random_state;
  int errors;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned range);
    return next_random() % range;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $realtime, text);
    if (errors > 20) begin
      $fatal(1, "ring_node_tb: too many errors");
    end
  endtask

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    clk_period = 0.941;
    ring_period = 8.0;
    seed = 1;
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    if (random_state == 0) begin
      random_state = 1;
    end
  end

  initial begin
    #(0.013 * (seed % 37));
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(0.171 * (seed % 23));
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // resets as the top builds them
  logic rst_port_n = 1'b0;
  logic ring_rst_port_n = 1'b0;
  logic compute_sync_rst_n;
  logic tree_first_rst_n;
  logic dut_rst_n;
  logic dut_ring_rst_n;

  reset_sync u_compute_reset (
    .clk        (clk),
    .rst_n      (rst_port_n),
    .sync_rst_n (compute_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    tree_first_rst_n <= compute_sync_rst_n;
    dut_rst_n <= tree_first_rst_n;
  end

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_port_n),
    .sync_rst_n (dut_ring_rst_n)
  );

  // design
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic cfg_req_valid;
  logic cfg_req_write;
  logic [15:0] cfg_req_address;
  logic [31:0] cfg_req_data;
  logic cfg_rsp_valid;
  logic [1:0] cfg_rsp_status;
  logic [31:0] cfg_rsp_data;

  ring_node dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (dut_ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst_n           (dut_rst_n),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_address (cfg_req_address),
    .cfg_req_data    (cfg_req_data),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_status  (cfg_rsp_status),
    .cfg_rsp_data    (cfg_rsp_data)
  );

  // registers of the node, for the reset skew model
  localparam int NODE_REGISTER_WIDTH = 256;

`include "ring_node_registers.svh"

  // request records
  typedef struct {
    logic        write;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
    realtime     arrival;
    bit          accessed;
    bit          answered;
    logic [1:0]  answer_status;
    logic [31:0] answer_data;
    bit          overlap;
    bit          deep;
  } request_t;

  request_t held;
  bit holding;
  request_t lost;
  bit lost_open;

  // compute reset history
  realtime compute_release_time = -1.0e9;
  realtime error_window;

  // A request up to 4 ring cycles after the compute release may still be
  // refused. With a compute clock slower than the nominal one, its own
  // release latency (RESET_RELEASE cycles) adds to that.
  initial begin
    #0.5;
    error_window = RING_RESET_RELEASE * ring_period;
    if (error_window < (RING_RESET_RELEASE - 1) * ring_period + RESET_RELEASE * clk_period) begin
      error_window = (RING_RESET_RELEASE - 1) * ring_period + RESET_RELEASE * clk_period;
    end
  end
  realtime compute_assert_time = 0.0;
  bit compute_in_reset = 1'b1;

  always @(rst_port_n) begin
    if (!rst_port_n) begin
      compute_assert_time = $realtime;
      compute_in_reset = 1'b1;
      if (holding) begin
        held.overlap = 1'b1;
      end
    end else begin
      compute_release_time = $realtime;
      compute_in_reset = 1'b0;
    end
  end

  // configuration bus responder
  logic [31:0] registers [logic [15:0]];
  bit cfg_pending;
  int cfg_countdown;
  bit cfg_for_held;
  logic cfg_hold_write;
  logic [15:0] cfg_hold_address;
  logic [31:0] cfg_hold_data;
  int cfg_accesses;

  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    realtime     time_seen;
  } access_t;

  bit cfg_logging = 1'b0;
  access_t cfg_log [$];

  function automatic logic [31:0] register_value(input logic [15:0] address);
    if (registers.exists(address)) begin
      return registers[address];
    end
    return {address ^ 16'h5A5A, ~address};
  endfunction

  function automatic logic [1:0] register_status(input logic [15:0] address);
    if (address[15:12] == 4'hF) begin
      return STATUS_ERROR;
    end
    if (address[15:12] == 4'hE) begin
      return STATUS_BUSY;
    end
    return STATUS_OK;
  endfunction

  bit compute_started = 1'b0;
  logic previous_dut_rst_n;

  always @(posedge clk) begin
    previous_dut_rst_n <= dut_rst_n;
    if (!compute_started) begin
      compute_started = dut_rst_n === 1'b0;
      cfg_rsp_valid <= 1'b0;
    end else if (!dut_rst_n) begin
      if ($isunknown(cfg_req_valid) && previous_dut_rst_n === 1'b0) begin
        fail("cfg_req_valid unknown in reset");
      end
      if (cfg_req_valid === 1'b1 && previous_dut_rst_n === 1'b0) begin
        fail("cfg_req_valid launched while the compute side is in reset");
      end
      cfg_pending = 1'b0;
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_status <= 2'd0;
      cfg_rsp_data <= 32'd0;
      registers.delete();
    end else begin
      cfg_rsp_valid <= 1'b0;
      if ($isunknown(cfg_req_valid)) begin
        fail("cfg_req_valid unknown");
      end
      if (cfg_pending) begin
        if (cfg_req_write !== cfg_hold_write || cfg_req_address !== cfg_hold_address || cfg_req_data !== cfg_hold_data) begin
          fail("request fields changed before the response");
        end
      end
      if (cfg_req_valid === 1'b1) begin
        cfg_accesses++;
        if (cfg_logging) begin
          cfg_log.push_back('{write: cfg_req_write, address: cfg_req_address, data: cfg_req_data,
                              time_seen: $realtime});
        end
        if (cfg_pending) begin
          fail("second request strobe before the response");
        end
        cfg_for_held = 1'b0;
        if (holding && !held.accessed && held.write == cfg_req_write && held.address == cfg_req_address
            && (held.write ? held.data == cfg_req_data : 1'b1)) begin
          held.accessed = 1'b1;
          cfg_for_held = 1'b1;
        end else if (lost_open && lost.write == cfg_req_write && lost.address == cfg_req_address) begin
          lost_open = 1'b0;
        end else begin
          fail($sformatf("access to 0x%04h matches no request held by the node", cfg_req_address));
        end
        cfg_pending = 1'b1;
        cfg_countdown = 1 + pick(16);
        cfg_hold_write = cfg_req_write;
        cfg_hold_address = cfg_req_address;
        cfg_hold_data = cfg_req_data;
      end else if (cfg_pending) begin
        cfg_countdown--;
      end
      if (cfg_pending && cfg_countdown == 1) begin
        logic [1:0] status;
        logic [31:0] value;
        status = register_status(cfg_hold_address);
        value = 32'd0;
        if (status == STATUS_OK && cfg_hold_write) begin
          registers[cfg_hold_address] = cfg_hold_data;
        end else if (status == STATUS_OK) begin
          value = register_value(cfg_hold_address);
        end
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_status <= status;
        cfg_rsp_data <= value;
        if (cfg_for_held && holding) begin
          held.answered = 1'b1;
          held.answer_status = status;
          held.answer_data = value;
        end
        cfg_pending = 1'b0;
      end
    end
  end

  // ring driver
  logic [32:0] slots [$];
  int traffic_load;
  bit quiet_idle = 1'b0;

  function automatic logic [31:0] random_other_flit();
    logic [31:0] flit;
    flit = next_random();
    if (flit[31:28] == NODE_ID && !flit[27]) begin
      flit[27] = pick(2) == 0;
      if (!flit[27]) begin
        flit[31:28] = 4'h3;
      end
    end
    return flit;
  endfunction

  always @(negedge ring_clk) begin
    if (slots.size() > 0) begin
      logic [32:0] slot;
      slot = slots.pop_front();
      ring_in_valid <= slot[32];
      ring_in_data <= slot[31:0];
    end else if (traffic_load > 0 && pick(100) < traffic_load) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= random_other_flit();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= quiet_idle ? 32'd0 : next_random();
    end
  end

  // reference model and checks, one ring cycle at a time
  longint ring_cycle;
  longint live_from = 64'h7FFF_FFFF_FFFF_FFFF;
  bit release_pending = 1'b0;
  logic [31:0] expected [longint];
  bit previous_valid;
  bit previous_header;
  logic [31:0] previous_data;
  int previous_fate;
  longint header_due = -1;
  longint data_due = -1;
  logic [31:0] due_header;
  bit checking = 1'b0;

  int count_forwarded;
  int count_taken;
  int count_busy;
  int count_lone;
  int count_responses;
  int count_errors;
  int count_data;
  int count_waits;

  localparam int FATE_FORWARD = 0;
  localparam int FATE_DROP = 1;
  localparam int FATE_BUSY = 2;
  localparam int FATE_TAKE = 3;

  function automatic logic [31:0] make_header(input logic [3:0] node, input logic response, input logic write,
                                              input logic [1:0] status, input logic [7:0] tag,
                                              input logic [15:0] address);
    return {node, response, write, status, tag, address};
  endfunction

  task automatic check_reply_header(input logic [31:0] flit);
    logic [1:0] status;
    status = flit[25:24];
    if (flit[31:28] != NODE_ID || !flit[27] || flit[26] != held.write || flit[23:16] != held.tag
        || flit[15:0] != held.address) begin
      fail($sformatf("reply header %08h does not match the held request (tag %02h)", flit, held.tag));
      return;
    end
    if (held.deep) begin
      if (status != STATUS_ERROR) begin
        fail($sformatf("request during compute reset answered with status %0d", status));
      end
    end else if (held.overlap) begin
      if (status != STATUS_ERROR && !(held.answered && status == held.answer_status)) begin
        fail($sformatf("request cut by a compute reset answered with status %0d", status));
      end
    end else if (!held.answered) begin
      fail($sformatf("reply to tag %02h without a completed access", held.tag));
    end else if (status != held.answer_status) begin
      fail($sformatf("reply status %0d, expected %0d", status, held.answer_status));
    end
  endtask

  task automatic check_reply_data(input logic [31:0] flit);
    logic [31:0] want;
    want = 32'd0;
    if (due_header[25:24] == STATUS_OK && !held.write) begin
      want = held.answer_data;
    end
    if (flit != want) begin
      fail($sformatf("reply data %08h, expected %08h (tag %02h)", flit, want, held.tag));
    end
    if (due_header[25:24] == STATUS_ERROR) begin
      count_errors++;
    end else if (due_header[25:24] == STATUS_OK && !held.write) begin
      count_data++;
    end
  endtask

  always @(posedge ring_clk) begin
    bit live_in;
    bit ready;

    ring_cycle++;

    if (!ring_rst_port_n) begin
      if (ring_out_valid !== 1'b0 && checking) begin
        fail("ring_out_valid high during ring reset");
      end
      expected.delete();
      header_due = -1;
      data_due = -1;
      if (holding) begin
        lost = held;
        lost_open = !held.accessed;
      end
      holding = 1'b0;
      previous_valid = 1'b0;
      release_pending = 1'b1;
      live_from = 64'h7FFF_FFFF_FFFF_FFFF;
    end else begin
      if (release_pending) begin
        live_from = ring_cycle + RING_RESET_RELEASE;
        release_pending = 1'b0;
      end

      // check this cycle's output
      if (checking && $isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end
      if (expected.exists(ring_cycle)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== expected[ring_cycle]) begin
          fail($sformatf("cycle %0d: expected flit %08h, got valid %b data %08h", ring_cycle,
                         expected[ring_cycle], ring_out_valid, ring_out_data));
        end
        expected.delete(ring_cycle);
      end else if (header_due == ring_cycle) begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("cycle %0d: reply header missing", ring_cycle));
        end else begin
          check_reply_header(ring_out_data);
          due_header = ring_out_data;
        end
      end else if (data_due == ring_cycle) begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("cycle %0d: reply data missing", ring_cycle));
        end else begin
          check_reply_data(ring_out_data);
        end
        count_responses++;
        holding = 1'b0;
        lost_open = 1'b0;
        header_due = -1;
        data_due = -1;
      end else if (ring_out_valid !== 1'b0 && checking) begin
        fail($sformatf("cycle %0d: unexpected flit %08h", ring_cycle, ring_out_data));
      end

      // decide the previous flit's fate
      live_in = ring_in_valid === 1'b1 && ring_cycle >= live_from;
      if (previous_valid) begin
        if (previous_header) begin
          if (previous_data[31:28] != NODE_ID || previous_data[27]) begin
            previous_fate = FATE_FORWARD;
          end else if (!live_in) begin
            previous_fate = FATE_DROP;
            count_lone++;
          end else if (holding) begin
            previous_fate = FATE_BUSY;
            count_busy++;
          end else begin
            previous_fate = FATE_TAKE;
            count_taken++;
            holding = 1'b1;
            held = '{write: previous_data[26], tag: previous_data[23:16], address: previous_data[15:0],
                     data: 32'd0, arrival: $realtime - ring_period, accessed: 1'b0, answered: 1'b0,
                     answer_status: 2'd0, answer_data: 32'd0, overlap: 1'b0, deep: 1'b0};
            held.overlap = compute_in_reset || !dut_rst_n
                           || held.arrival < compute_release_time + error_window;
            held.deep = compute_in_reset
                        && compute_assert_time < held.arrival - 3.0 * ring_period - 4.0 * clk_period;
            lost_open = 1'b0;
          end
          if (previous_fate == FATE_FORWARD) begin
            expected[ring_cycle + 1] = previous_data;
            count_forwarded++;
          end else if (previous_fate == FATE_BUSY) begin
            expected[ring_cycle + 1] = {previous_data[31:28], 1'b1, previous_data[26], STATUS_BUSY,
                                        previous_data[23:0]};
          end
        end else begin
          if (previous_fate == FATE_FORWARD) begin
            expected[ring_cycle + 1] = previous_data;
            count_forwarded++;
          end else if (previous_fate == FATE_BUSY) begin
            expected[ring_cycle + 1] = 32'd0;
          end else if (previous_fate == FATE_TAKE) begin
            held.data = previous_data;
          end
        end
      end

      // A reply goes out in the first pair of cycles that carry nothing.
      // The node counts a header arriving now as traffic, because it
      // cannot yet know whether the header is alone.
      ready = int'(dut.phase) == RESPOND_PHASE;
      if (ready && header_due < 0) begin
        if (!expected.exists(ring_cycle + 1) && !live_in) begin
          header_due = ring_cycle + 1;
          data_due = ring_cycle + 2;
        end else begin
          count_waits++;
        end
      end

      previous_header = live_in && !(previous_valid && previous_header);
      previous_valid = live_in;
      previous_data = ring_in_data;
    end
  end

  // still in reset at a reply
  always @(posedge ring_clk) begin
    if (holding && held.deep && !compute_in_reset && header_due < 0) begin
      held.deep = 1'b0;
    end
  end

  // stimulus tasks
  int unsigned next_tag;

  task automatic push_flit(input logic [31:0] flit);
    slots.push_back({1'b1, flit});
  endtask

  task automatic push_idle(input int count);
    repeat (count) begin
      slots.push_back({1'b0, quiet_idle ? 32'd0 : next_random()});
    end
  endtask

  task automatic push_request(input logic write, input logic [15:0] address, input logic [31:0] data);
    push_flit(make_header(NODE_ID, 1'b0, write, 2'd0, 8'(next_tag), address));
    push_flit(data);
    next_tag++;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((slots.size() > 0 || holding || expected.size() > 0) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("node did not go quiet");
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // Keep reset edges a few picoseconds off every clock edge, so that no
  // race decides which edge sees them.
  realtime last_clk_edge;
  realtime previous_clk_edge;
  realtime last_ring_edge;

  always @(posedge clk) begin
    previous_clk_edge = last_clk_edge;
    last_clk_edge = $realtime;
  end
  always @(posedge ring_clk) last_ring_edge = $realtime;

  function automatic bit near_edge(input realtime last, input real period);
    realtime now;
    now = $realtime;
    return (now - last < 0.003 && last - now < 0.003)
           || (now - (last + period) < 0.003 && (last + period) - now < 0.003);
  endfunction

  task automatic step_off_edges();
    while (near_edge(last_clk_edge, clk_period) || near_edge(last_ring_edge, ring_period)) begin
      #0.004;
    end
  endtask

  task automatic pulse_compute_reset(input int cycles);
    step_off_edges();
    rst_port_n = 1'b0;
    #(cycles * clk_period);
    step_off_edges();
    rst_port_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    step_off_edges();
    ring_rst_port_n = 1'b0;
    #(cycles * ring_period);
    step_off_edges();
    ring_rst_port_n = 1'b1;
  endtask

  // Release the ring reset half a cycle before edge k, so that the next
  // slots land in cycles k+1, k+2 and on.
  task automatic ring_reset_aligned();
    @(negedge ring_clk);
    #0.01;
    ring_rst_port_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    #0.01;
    ring_rst_port_n = 1'b1;
  endtask

  task automatic wait_header_sent();
    while (slots.size() > 0) begin
      @(negedge ring_clk);
    end
  endtask

  // phases
  task automatic phase_forwarding();
    $display("%0t phase: forwarding and parsing", $realtime);
    for (int i = 0; i < 300; i++) begin
      int choice;
      choice = pick(6);
      unique case (choice)
        0: begin
          push_flit(random_other_flit());
          push_flit(next_random());
        end
        1: begin
          push_flit(make_header(4'(pick(16)), 1'b1, 1'(pick(2)), 2'(pick(3)), 8'(pick(256)), 16'(pick(65536))));
          push_flit(next_random());
        end
        2: begin
          push_flit(random_other_flit());
          push_idle(1);
        end
        3: begin
          push_idle(1 + pick(3));
        end
        default: begin
          push_flit(next_random());
        end
      endcase
    end
    drain(2000);
  endtask

  task automatic phase_requests();
    $display("%0t phase: single requests", $realtime);
    for (int i = 0; i < 12; i++) begin
      push_request(1'b1, 16'(16'h0100 + i), next_random());
      drain(400);
      push_request(1'b0, 16'(16'h0100 + i), next_random());
      drain(400);
    end
    push_request(1'b0, 16'hE010, 32'd0);
    drain(400);
    push_request(1'b1, 16'hF020, 32'h1234_5678);
    drain(400);
    push_request(1'b0, 16'hF020, 32'd0);
    drain(400);
  endtask

  task automatic phase_busy();
    $display("%0t phase: back-to-back requests and busy in place", $realtime);
    for (int i = 0; i < 8; i++) begin
      push_request(1'b0, 16'(16'h0200 + i), 32'd0);
      push_request(1'b1, 16'(16'h0300 + i), next_random());
      push_idle(pick(4));
      push_request(1'b0, 16'(16'h0400 + i), 32'd0);
      drain(600);
    end
  endtask

  task automatic phase_lone_header();
    $display("%0t phase: lone headers", $realtime);
    for (int i = 0; i < 6; i++) begin
      push_flit(make_header(NODE_ID, 1'b0, 1'b0, 2'd0, 8'(next_tag), 16'h0100));
      next_tag++;
      push_idle(1 + pick(3));
      push_flit(make_header(4'h2, 1'b0, 1'b1, 2'd0, 8'h11, 16'h0042));
      push_idle(2);
      push_request(1'b0, 16'h0101, 32'd0);
      drain(400);
    end
  endtask

  task automatic phase_insertion_under_load();
    $display("%0t phase: reply insertion under load", $realtime);
    for (int i = 0; i < 6; i++) begin
      push_request(1'b0, 16'(16'h0100 + i), 32'd0);
      // only single free cycles, so the reply must wait
      for (int j = 0; j < 40 + 7 * i; j++) begin
        push_flit(random_other_flit());
        push_flit(next_random());
        push_idle(1);
      end
      push_idle(2 + pick(2));
      for (int j = 0; j < 10; j++) begin
        push_flit(random_other_flit());
        push_flit(next_random());
      end
      drain(800);
    end
    // a busy request arriving during the wait
    push_request(1'b0, 16'h0105, 32'd0);
    for (int j = 0; j < 20; j++) begin
      push_flit(random_other_flit());
      push_idle(1);
    end
    push_request(1'b1, 16'h0106, 32'h0000_BEEF);
    drain(800);
  endtask

  task automatic phase_ring_release();
    $display("%0t phase: first cycles after a ring reset", $realtime);
    for (int start = 0; start < 6; start++) begin
      ring_reset_aligned();
      push_idle(start);
      push_request(1'b0, 16'h0107, 32'd0);
      push_idle(1);
      push_request(1'b0, 16'h0108, 32'd0);
      drain(600);
    end
    // the data flit of a dropped header starts a packet of its own
    ring_reset_aligned();
    push_idle(2);
    push_flit(make_header(NODE_ID, 1'b0, 1'b0, 2'd0, 8'h77, 16'h0109));
    push_flit(make_header(NODE_ID, 1'b0, 1'b0, 2'd0, 8'h78, 16'h010A));
    push_flit(32'h0000_0000);
    drain(600);
  endtask

  task automatic transfer_with_reset(input int kind, input int offset);
    push_request(1'b1, 16'h0120, next_random());
    drain(600);
    push_request(1'b0, 16'h0120, 32'd0);
    wait_header_sent();
    #(offset * clk_period + 0.001 * pick(900));
    if (kind == 0) begin
      pulse_compute_reset(COMPUTE_RESET_CYCLES);
    end else if (kind == 1) begin
      pulse_ring_reset(RING_RESET_CYCLES);
    end else begin
      fork
        pulse_compute_reset(COMPUTE_RESET_CYCLES);
        begin
          #(0.001 * pick(4000));
          pulse_ring_reset(RING_RESET_CYCLES);
        end
      join
    end
    // access right after the release
    push_request(1'b0, 16'h0121, 32'd0);
    drain(1000);
    repeat (RING_RESET_RELEASE) @(posedge ring_clk);
    push_request(1'b1, 16'h0122, 32'(offset));
    drain(600);
    push_request(1'b0, 16'h0122, 32'd0);
    drain(600);
  endtask

  task automatic phase_resets();
    int span;
    span = int'(14.0 * ring_period / clk_period) + 20;
    $display("%0t phase: compute reset over %0d offsets", $realtime, span);
    for (int offset = 0; offset < span; offset++) begin
      transfer_with_reset(0, offset);
    end
    $display("%0t phase: ring reset over %0d offsets", $realtime, span);
    for (int offset = 0; offset < span; offset++) begin
      transfer_with_reset(1, offset);
    end
    $display("%0t phase: both resets over %0d offsets", $realtime, span);
    for (int offset = 0; offset < span; offset++) begin
      transfer_with_reset(2, offset);
    end
  endtask

  task automatic phase_deep_reset();
    $display("%0t phase: requests while the compute domain is in reset", $realtime);
    fork
      pulse_compute_reset(int'(60.0 * ring_period / clk_period) + COMPUTE_RESET_CYCLES);
      begin
        repeat (6) @(posedge ring_clk);
        for (int i = 0; i < 5; i++) begin
          push_request(1'b0, 16'h0130, 32'd0);
          drain(200);
        end
      end
    join
    // requests each ring cycle after the release
    for (int delay = 0; delay < 8; delay++) begin
      pulse_compute_reset(COMPUTE_RESET_CYCLES);
      @(negedge ring_clk);
      push_idle(delay);
      push_request(1'b0, 16'h0131, 32'd0);
      drain(400);
    end
  endtask

  task automatic phase_random();
    $display("%0t phase: random traffic, requests and resets", $realtime);
    traffic_load = 30;
    for (int i = 0; i < 150; i++) begin
      int choice;
      choice = pick(10);
      unique case (choice)
        0: push_request(1'(pick(2)), 16'(next_random()), next_random());
        1: fork
             pulse_compute_reset(COMPUTE_RESET_CYCLES + pick(20));
           join_none
        2: fork
             pulse_ring_reset(RING_RESET_CYCLES + pick(3));
           join_none
        default: push_request(1'(pick(2)), 16'(pick(8)), next_random());
      endcase
      repeat (1 + pick(40)) @(posedge ring_clk);
    end
    traffic_load = 0;
    #(200 * clk_period);
    drain(3000);
  endtask

  // Model routed skew on the node's reset. At the first ring_clk edge after
  // the asynchronous assertion, only registers that read the synchronizer
  // output directly react. Each of them may still see the reset high at that
  // edge, so a chosen subset keeps its value for one edge and takes the reset
  // at the next. Registers behind a reset register react together one edge
  // later and need no model.
  localparam int SKEW_RANDOM_SUBSETS = 4;
  localparam int SKEW_RESET_CYCLES = 6;

  bit skew_watch = 1'b0;
  realtime skew_asserted;
  int skew_flits;
  logic [31:0] skew_first_flit;

  always @(posedge ring_clk) begin
    if (skew_watch && ring_out_valid === 1'b1) begin
      if (skew_flits == 0) begin
        skew_first_flit = ring_out_data;
      end
      skew_flits++;
    end
  end

  // The clock generators round each half period to 1 ps, so the edges are
  // extrapolated with the measured period.
  function automatic bit clk_edge_near(input realtime moment);
    real period;
    real offset;
    period = last_clk_edge - previous_clk_edge;
    offset = moment - last_clk_edge;
    offset = offset - period * $floor(offset / period);
    return offset < 0.003 || period - offset < 0.003;
  endfunction

  function automatic string register_list(input bit [NODE_REGISTERS-1:0] chosen);
    string text;
    text = "";
    for (int i = 0; i < NODE_REGISTERS; i++) begin
      if (chosen[i] && text != "") begin
        text = {text, " "};
      end
      if (chosen[i]) begin
        text = {text, node_register_name(i)};
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  // assert the ring reset 20 ps before a ring_clk edge, keep the chosen
  // reacting registers for that edge, release after six cycles
  task automatic skewed_ring_reset(input int iteration, inout int reacting_count, output string kept_text);
    logic [NODE_REGISTER_WIDTH-1:0] snapshot [NODE_REGISTERS];
    bit [NODE_REGISTERS-1:0] reacting;
    bit [NODE_REGISTERS-1:0] kept;
    int order [$];
    realtime target;
    realtime asserted;

    // pick an edge with no clk edge within 3 ps, so that the kept values
    // are in place before the compute side samples them
    @(negedge ring_clk);
    target = last_ring_edge + ring_period;
    while (clk_edge_near(target)) begin
      @(negedge ring_clk);
      target = last_ring_edge + ring_period;
    end
    #(target - 0.020 - $realtime);

    // assert, then take the values just before the edge, after any register
    // with an asynchronous reset has reacted
    asserted = $realtime;
    skew_asserted = asserted;
    ring_rst_port_n = 1'b0;
    skew_watch = 1'b1;
    #0.001;
    for (int i = 0; i < NODE_REGISTERS; i++) begin
      snapshot[i] = node_register_value(i);
    end
    @(posedge ring_clk);
    #0.001;

    // registers that took the reset at this edge
    reacting = '0;
    for (int i = 0; i < NODE_REGISTERS; i++) begin
      if (node_register_value(i) !== snapshot[i]) begin
        reacting[i] = 1'b1;
        order.push_back(i);
      end
    end
    if (reacting_count < 0) begin
      reacting_count = order.size();
    end

    // one register alone, then all but one, then random subsets
    kept = '0;
    if (iteration < order.size()) begin
      kept[order[iteration]] = 1'b1;
    end else if (iteration < 2 * order.size()) begin
      kept = reacting;
      kept[order[iteration - order.size()]] = 1'b0;
    end else begin
      foreach (order[i]) begin
        kept[order[i]] = pick(2) == 1;
      end
    end
    kept_text = register_list(kept);
    $display("%0t reset %0d: reacting at the first edge: %s; kept for one edge: %s", $realtime, iteration,
             register_list(reacting), kept_text);

    // put the old value back, and the next edge resets it
    for (int i = 0; i < NODE_REGISTERS; i++) begin
      if (kept[i]) begin
        node_register_deposit(i, snapshot[i]);
      end
    end

    #(asserted + SKEW_RESET_CYCLES * ring_period - $realtime);
    step_off_edges();
    ring_rst_port_n = 1'b1;
  endtask

  task automatic phase_reset_skew();
    int reacting_count;
    int iteration;
    logic [15:0] addresses [3];
    logic [31:0] values [3];

    $display("%0t phase: ring reset with skew after three writes", $realtime);
    for (int i = 0; i < NODE_REGISTERS; i++) begin
      if (node_register_bits(i) > NODE_REGISTER_WIDTH) begin
        fail($sformatf("register %s has %0d bits, more than the model's %0d", node_register_name(i),
                       node_register_bits(i), NODE_REGISTER_WIDTH));
      end
    end
    addresses = '{16'h0008, 16'h0009, 16'h000A};
    values = '{32'h0000_0160, 32'h1111_1111, 32'h2222_2222};
    quiet_idle = 1'b1;
    reacting_count = -1;
    iteration = 0;
    while (reacting_count < 0 || iteration < 2 * reacting_count + SKEW_RANDOM_SUBSETS) begin
      string kept_text;
      int busy_before;

      // WEIGHT_ADDR, WEIGHT_LOW and WEIGHT_HIGH, each answered before the next
      cfg_log.delete();
      cfg_logging = 1'b1;
      busy_before = count_busy;
      for (int i = 0; i < 3; i++) begin
        int answered;
        int waited;
        answered = count_responses;
        push_request(1'b1, addresses[i], values[i]);
        waited = 0;
        while (count_responses == answered && waited < 600) begin
          @(posedge ring_clk);
          waited++;
        end
        if (count_responses == answered) begin
          fail($sformatf("no reply to the write of 0x%04h", addresses[i]));
        end
        drain(600);
      end
      if (count_busy != busy_before) begin
        fail($sformatf("reset %0d: %0d of the writes answered busy", iteration, count_busy - busy_before));
      end
      repeat (20) @(posedge ring_clk);

      skew_flits = 0;
      skewed_ring_reset(iteration, reacting_count, kept_text);
      repeat (RING_RESET_RELEASE + 80) @(posedge ring_clk);
      skew_watch = 1'b0;
      cfg_logging = 1'b0;

      // each write once, and nothing after the reset
      foreach (cfg_log[i]) begin
        string kind;
        string when;
        if (i < 3 && cfg_log[i].write === 1'b1 && cfg_log[i].address === addresses[i]
            && cfg_log[i].data === values[i]) begin
          continue;
        end
        kind = "read";
        if (cfg_log[i].write) begin
          kind = "write";
        end
        when = "";
        if (cfg_log[i].time_seen > skew_asserted) begin
          when = " after the ring reset";
        end
        fail($sformatf("reset %0d (kept for one edge: %s): configuration bus access %0d is a %s of 0x%04h data %08h%s",
                       iteration, kept_text, i + 1, kind, cfg_log[i].address, cfg_log[i].data, when));
      end
      if (cfg_log.size() != 3) begin
        fail($sformatf("reset %0d (kept for one edge: %s): %0d configuration bus accesses for 3 writes", iteration,
                       kept_text, cfg_log.size()));
      end
      if (skew_flits != 0) begin
        fail($sformatf("reset %0d (kept for one edge: %s): %0d flits sent after the ring reset with no request outstanding, the first %08h",
                       iteration, kept_text, skew_flits, skew_first_flit));
      end
      iteration++;
    end
    quiet_idle = 1'b0;
    $display("%0t %0d skewed ring resets, %0d registers reacting at the first edge", $realtime, iteration,
             reacting_count);
  endtask

  // main sequence
  initial begin
    traffic_load = 0;
    next_tag = 0;
    #1;
    $display("ring_node_tb: clk %0.3f ns, ring_clk %0.3f ns, seed %0d", clk_period, ring_period, seed);
    fork
      pulse_compute_reset(COMPUTE_RESET_CYCLES);
      pulse_ring_reset(RING_RESET_CYCLES);
    join
    repeat (8) @(posedge ring_clk);
    checking = 1'b1;

    if ($test$plusargs("reset_skew")) begin
      phase_reset_skew();
      if (count_taken == 0 || count_responses == 0) begin
        fail("no write was completed");
      end
    end else begin
      phase_forwarding();
      phase_requests();
      phase_busy();
      phase_lone_header();
      phase_insertion_under_load();
      phase_ring_release();
      phase_deep_reset();
      phase_resets();
      phase_random();
      if (count_taken == 0 || count_busy == 0 || count_lone == 0 || count_errors == 0 || count_data == 0) begin
        fail("a scenario was not reached");
      end
    end

    $display("forwarded %0d, taken %0d, busy %0d, lone %0d, replies %0d (data %0d, error %0d), waits %0d, accesses %0d",
             count_forwarded, count_taken, count_busy, count_lone, count_responses, count_data, count_errors,
             count_waits, cfg_accesses);
    if (errors > 0) begin
      $fatal(1, "ring_node_tb: FAIL with %0d errors", errors);
    end
    $display("ring_node_tb: PASS");
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $fatal(1, "ring_node_tb: watchdog");
  end

endmodule
