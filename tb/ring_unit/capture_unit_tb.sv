// Capture unit testbench

`timescale 1ns/1ps

module capture_unit_tb;
  import dpd_pkg::*;

  localparam int GROUP_BITS = ANTENNAS * 2 * SAMPLE_BITS;
  localparam int DEPTH = 2048;
  localparam int COMPUTE_RESET_CYCLES = 48;
  localparam logic [15:0] CAPTURE_CONTROL = 16'h0010;
  localparam logic [15:0] CAPTURE_INJECT = 16'h0011;
  localparam logic [15:0] CAPTURE_ADDR = 16'h0012;
  localparam logic [15:0] CAPTURE_DATA = 16'h0013;
  localparam logic [15:0] ECC_CORRECTED = 16'h0014;
  localparam logic [15:0] ECC_FAILED = 16'h0015;

  // run settings
  real clk_period;
  int unsigned seed;
  int unsigned random_state;
  int errors;
  bit saturate;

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
      $fatal(1, "capture_unit_tb: too many errors");
    end
  endtask

  logic clk = 1'b0;

  initial begin
    clk_period = 0.941;
    seed = 1;
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    saturate = $test$plusargs("saturate");
    random_state = seed * 32'h9E37_79B9 + 32'h7654_3211;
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

  // reset as the top builds it
  logic rst_port_n = 1'b0;
  logic sync_rst_n;
  logic tree_rst_n;
  logic dut_rst_n;

  reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_port_n),
    .sync_rst_n (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    tree_rst_n <= sync_rst_n;
    dut_rst_n <= tree_rst_n;
  end

  // design
  logic scan_en = 1'b0;
  logic taken_valid = 1'b0;
  logic [GROUP_BITS-1:0] taken_data = '0;
  logic released_valid = 1'b0;
  logic [GROUP_BITS-1:0] released_data = '0;
  logic cap_req_valid = 1'b0;
  logic cap_req_write = 1'b0;
  logic [15:0] cap_req_address = 16'd0;
  logic [31:0] cap_req_data = 32'd0;
  logic cap_rsp_valid;
  logic [1:0] cap_rsp_status;
  logic [31:0] cap_rsp_data;

  capture_unit dut (
    .clk             (clk),
    .rst_n           (dut_rst_n),
    .scan_en         (scan_en),
    .taken_valid     (taken_valid),
    .taken_data      (taken_data),
    .released_valid  (released_valid),
    .released_data   (released_data),
    .cap_req_valid   (cap_req_valid),
    .cap_req_write   (cap_req_write),
    .cap_req_address (cap_req_address),
    .cap_req_data    (cap_req_data),
    .cap_rsp_valid   (cap_rsp_valid),
    .cap_rsp_status  (cap_rsp_status),
    .cap_rsp_data    (cap_rsp_data)
  );

  // group traffic: a group is released a fixed number of cycles after it is taken
  longint cycle;
  int release_lag;
  int spacing_min;
  int spacing_spread;
  bit traffic_on;
  int gap;
  longint group_count;
  longint taken_cycle [longint];
  logic [GROUP_BITS-1:0] group_input [longint];
  logic [GROUP_BITS-1:0] group_output [longint];
  longint release_queue [$];

  function automatic logic [GROUP_BITS-1:0] random_group();
    logic [GROUP_BITS-1:0] value;
    for (int i = 0; i < GROUP_BITS / 32; i++) begin
      value[32*i +: 32] = next_random();
    end
    return value;
  endfunction

  always @(posedge clk) begin
    cycle++;
    taken_valid <= 1'b0;
    released_valid <= 1'b0;
    taken_data <= random_group();
    released_data <= random_group();
    // The input stage may leave reset a cycle before this unit does.
    if (!tree_rst_n) begin
      release_queue.delete();
      gap = 0;
    end else begin
      if (release_queue.size() > 0 && taken_cycle[release_queue[0]] + release_lag <= cycle + 1) begin
        longint number;
        number = release_queue.pop_front();
        released_valid <= 1'b1;
        released_data <= group_output[number];
      end
      if (gap > 0) begin
        gap--;
      end else if (traffic_on) begin
        group_input[group_count] = random_group();
        group_output[group_count] = random_group();
        taken_cycle[group_count] = cycle + 1;
        taken_valid <= 1'b1;
        taken_data <= group_input[group_count];
        release_queue.push_back(group_count);
        group_count++;
        gap = spacing_min - 1 + pick(spacing_spread);
      end
    end
  end

  // capture bus master
  longint response_cycle;
  bit reset_expected;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    int waited;
    @(negedge clk);
    cap_req_valid = 1'b1;
    cap_req_write = write;
    cap_req_address = address;
    cap_req_data = data;
    @(negedge clk);
    cap_req_valid = 1'b0;
    waited = 1;
    while (cap_rsp_valid !== 1'b1 && waited <= 16) begin
      @(negedge clk);
      waited++;
    end
    if (cap_rsp_valid !== 1'b1) begin
      if (!reset_expected) begin
        fail($sformatf("no response to 0x%04h within 16 cycles", address));
      end
      status = 2'bxx;
      value = 32'hxxxx_xxxx;
    end else begin
      response_cycle = cycle + 1;
      status = cap_rsp_status;
      value = cap_rsp_data;
    end
    @(negedge clk);
    cap_req_write = 1'b0;
    cap_req_address = 16'hxxxx;
    cap_req_data = 32'hxxxx_xxxx;
  endtask

  task automatic expect_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                               input logic [1:0] want_status, input logic [31:0] want_value);
    logic [1:0] status;
    logic [31:0] value;
    access(write, address, data, status, value);
    if (status !== want_status || value !== want_value) begin
      fail($sformatf("%s 0x%04h: status %0d data %08h, expected %0d %08h", write ? "write" : "read",
                     address, status, value, want_status, want_value));
    end
  endtask

  // responses come only when asked, and never unknown after reset
  bit waiting_response;
  always @(posedge clk) begin
    if (dut_rst_n === 1'b1 && $isunknown(cap_rsp_valid)) begin
      fail("cap_rsp_valid unknown");
    end
  end

  // SECDED reference, built from the rule rather than the design's tables
  logic [6:0] column [32];

  initial begin
    int n;
    n = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value) == 3 && value != 7'h07 && value != 7'h38 && value != 7'h49) begin
        column[n] = 7'(value);
        n++;
      end
    end
  end

  function automatic logic [38:0] encode(input logic [31:0] data);
    logic [6:0] check;
    check = 7'd0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check ^= column[i];
      end
    end
    return {check, data};
  endfunction

  // gated clock activity
  int gated_edges;
  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // capture steps
  longint first_group;

  function automatic logic [31:0] sample_of(input logic [GROUP_BITS-1:0] group, input int antenna);
    return group[32*antenna +: 32];
  endfunction

  task automatic arm(input int antenna);
    expect_access(1'b1, CAPTURE_CONTROL, {28'd0, 3'(antenna), 1'b1}, STATUS_OK, 32'd0);
    // groups taken after the response edge are captured
    first_group = group_count;
    for (longint g = group_count - 1; g >= 0 && g >= group_count - 4; g--) begin
      if (taken_cycle[g] > response_cycle) begin
        first_group = g;
      end
    end
  endtask

  task automatic wait_done(input int antenna);
    logic [1:0] status;
    logic [31:0] value;
    int polls;
    polls = 0;
    expect_access(1'b1, CAPTURE_CONTROL, {28'd0, 3'(antenna), 1'b1}, STATUS_BUSY, 32'd0);
    expect_access(1'b0, CAPTURE_DATA, 32'd0, STATUS_BUSY, 32'd0);
    expect_access(1'b1, CAPTURE_CONTROL, 32'd0, STATUS_BUSY, 32'd0);
    do begin
      repeat (500) @(posedge clk);
      access(1'b0, CAPTURE_CONTROL, 32'd0, status, value);
      polls++;
      if (value[0] && value[4]) begin
        fail("armed and done together");
      end
    end while (value[0] && polls < 200);
    if (value !== {27'd0, 1'b1, 3'(antenna), 1'b0}) begin
      fail($sformatf("CAPTURE_CONTROL reads %08h after the capture", value));
    end
    if (group_count - first_group < DEPTH) begin
      fail("capture ended early");
    end
  endtask

  task automatic read_back(input int antenna, input logic [38:0] flips, input bit check_memory);
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] want;
    logic [38:0] stored;
    int flipped;
    int corrected_before;
    int failed_before;
    int corrected_now;
    int failed_now;
    flipped = $countones(flips);
    access(1'b0, ECC_CORRECTED, 32'd0, status, value);
    corrected_before = value;
    access(1'b0, ECC_FAILED, 32'd0, status, value);
    failed_before = value;
    for (int memory = 0; memory < 2; memory++) begin
      int start;
      start = pick(DEPTH);
      expect_access(1'b1, CAPTURE_ADDR, {20'd0, 1'(memory), 11'(start)}, STATUS_OK, 32'd0);
      for (int i = 0; i < DEPTH; i++) begin
        int address;
        address = (start + i) % DEPTH;
        if (memory == 0) begin
          want = sample_of(group_input[first_group + address], antenna);
        end else begin
          want = sample_of(group_output[first_group + address], antenna);
        end
        if (check_memory) begin
          stored = memory == 0 ? dut.u_input_memory.u_sram.u_ram.mem[address]
                               : dut.u_output_memory.u_sram.u_ram.mem[address];
          if (stored !== (encode(want) ^ flips)) begin
            fail($sformatf("memory %0d word %0d holds %010h, expected %010h", memory, address, stored,
                           encode(want) ^ flips));
          end
        end
        access(1'b0, CAPTURE_DATA, 32'd0, status, value);
        if (flipped >= 2) begin
          if (status !== STATUS_ERROR || value !== 32'd0) begin
            fail($sformatf("memory %0d word %0d: double error gave status %0d data %08h", memory, address,
                           status, value));
          end
        end else if (status !== STATUS_OK || value !== want) begin
          fail($sformatf("memory %0d word %0d: status %0d data %08h, expected %08h", memory, address,
                         status, value, want));
        end
      end
      expect_access(1'b0, CAPTURE_ADDR, 32'd0, STATUS_OK, {20'd0, 1'(memory), 11'(start)});
    end
    access(1'b0, ECC_CORRECTED, 32'd0, status, value);
    corrected_now = value;
    access(1'b0, ECC_FAILED, 32'd0, status, value);
    failed_now = value;
    if (corrected_now != corrected_before + (flipped == 1 ? 2 * DEPTH : 0)) begin
      fail($sformatf("ECC_CORRECTED went from %0d to %0d", corrected_before, corrected_now));
    end
    if (failed_now != failed_before + (flipped >= 2 ? 2 * DEPTH : 0)) begin
      fail($sformatf("ECC_FAILED went from %0d to %0d", failed_before, failed_now));
    end
  endtask

  task automatic capture_once(input int antenna, input logic [38:0] flips, input logic [15:0] inject);
    $display("%0t capture: antenna %0d, inject %04h", $realtime, antenna, inject);
    expect_access(1'b1, CAPTURE_INJECT, {16'd0, inject}, STATUS_OK, 32'd0);
    expect_access(1'b0, CAPTURE_INJECT, 32'd0, STATUS_OK, {16'd0, inject});
    repeat (pick(40)) @(posedge clk);
    arm(antenna);
    expect_access(1'b0, CAPTURE_CONTROL, 32'd0, STATUS_OK, {27'd0, 1'b0, 3'(antenna), 1'b1});
    wait_done(antenna);
    expect_access(1'b1, CAPTURE_INJECT, 32'd0, STATUS_OK, 32'd0);
    read_back(antenna, flips, 1'b1);
  endtask

  function automatic logic [38:0] flip_mask(input int bit_a, input bit flip_a, input int bit_b, input bit flip_b);
    logic [38:0] mask;
    mask = 39'd0;
    if (flip_a && bit_a < 39) begin
      mask[bit_a] ^= 1'b1;
    end
    if (flip_b && bit_b < 39) begin
      mask[bit_b] ^= 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [15:0] inject_word(input int bit_a, input bit flip_a, input int bit_b, input bit flip_b);
    return {1'b0, flip_b, 6'(bit_b), 1'b0, flip_a, 6'(bit_a)};
  endfunction

  task automatic pulse_reset(input int cycles);
    rst_port_n = 1'b0;
    #(cycles * clk_period + 0.1);
    rst_port_n = 1'b1;
  endtask

  // main sequence
  initial begin
    int bit_a;
    int bit_b;
    int edges;
    logic [1:0] status;
    logic [31:0] value;

    release_lag = LATENCY + 3;
    spacing_min = GROUP_SPACING;
    spacing_spread = 1;
    traffic_on = 1'b1;
    #1;
    $display("capture_unit_tb: clk %0.3f ns, seed %0d", clk_period, seed);
    pulse_reset(COMPUTE_RESET_CYCLES);
    while (dut_rst_n !== 1'b1) @(posedge clk);

    $display("%0t phase: register map after reset", $realtime);
    expect_access(1'b0, CAPTURE_CONTROL, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, CAPTURE_INJECT, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, CAPTURE_ADDR, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, ECC_CORRECTED, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, ECC_FAILED, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b1, CAPTURE_DATA, 32'd5, STATUS_ERROR, 32'd0);
    for (int address = 16'h0016; address < 16'h0020; address++) begin
      expect_access(1'b0, 16'(address), 32'd0, STATUS_ERROR, 32'd0);
      expect_access(1'b1, 16'(address), 32'd1, STATUS_ERROR, 32'd0);
    end
    expect_access(1'b1, CAPTURE_ADDR, 32'h0000_0ABC, STATUS_OK, 32'd0);
    expect_access(1'b0, CAPTURE_ADDR, 32'd0, STATUS_OK, 32'h0000_0ABC);
    expect_access(1'b1, CAPTURE_INJECT, 32'h0000_4A45, STATUS_OK, 32'd0);
    expect_access(1'b0, CAPTURE_INJECT, 32'd0, STATUS_OK, 32'h0000_4A45);
    expect_access(1'b1, CAPTURE_CONTROL, 32'h0000_000C, STATUS_OK, 32'd0);
    expect_access(1'b0, CAPTURE_CONTROL, 32'd0, STATUS_OK, 32'h0000_000C);

    $display("%0t phase: clock gate closed while idle", $realtime);
    repeat (10) @(posedge clk);
    edges = gated_edges;
    repeat (100) @(posedge clk);
    if (gated_edges != edges) begin
      fail($sformatf("gated clock ran %0d edges while idle", gated_edges - edges));
    end

    $display("%0t phase: captures at full rate", $realtime);
    capture_once(pick(8), 39'd0, 16'h0000);
    bit_a = pick(32);
    capture_once(pick(8), flip_mask(bit_a, 1, 0, 0), inject_word(bit_a, 1, 0, 0));
    bit_b = 32 + pick(7);
    capture_once(pick(8), flip_mask(0, 0, bit_b, 1), inject_word(0, 0, bit_b, 1));
    bit_a = pick(39);
    bit_b = (bit_a + 1 + pick(38)) % 39;
    capture_once(pick(8), flip_mask(bit_a, 1, bit_b, 1), inject_word(bit_a, 1, bit_b, 1));
    capture_once(pick(8), flip_mask(bit_a, 1, bit_a, 1), inject_word(bit_a, 1, bit_a, 1));
    capture_once(pick(8), flip_mask(45, 1, 0, 0), inject_word(45, 1, 0, 0));

    $display("%0t phase: counters clear on write", $realtime);
    expect_access(1'b1, ECC_CORRECTED, 32'hFFFF_FFFF, STATUS_OK, 32'd0);
    expect_access(1'b1, ECC_FAILED, 32'd7, STATUS_OK, 32'd0);
    expect_access(1'b0, ECC_CORRECTED, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, ECC_FAILED, 32'd0, STATUS_OK, 32'd0);

    $display("%0t phase: capture at uneven spacing", $realtime);
    spacing_min = GROUP_SPACING;
    spacing_spread = 30;
    release_lag = LATENCY + 11;
    repeat (200) @(posedge clk);
    capture_once(pick(8), 39'd0, 16'h0000);
    spacing_spread = 1;

    $display("%0t phase: reset during a capture", $realtime);
    expect_access(1'b1, CAPTURE_INJECT, 32'h0000_0041, STATUS_OK, 32'd0);
    expect_access(1'b1, CAPTURE_ADDR, 32'h0000_0812, STATUS_OK, 32'd0);
    arm(3);
    repeat (1000 + pick(3000)) @(posedge clk);
    pulse_reset(COMPUTE_RESET_CYCLES);
    while (dut_rst_n !== 1'b1) @(posedge clk);
    expect_access(1'b0, CAPTURE_CONTROL, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, CAPTURE_INJECT, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, CAPTURE_ADDR, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, ECC_CORRECTED, 32'd0, STATUS_OK, 32'd0);
    expect_access(1'b0, ECC_FAILED, 32'd0, STATUS_OK, 32'd0);

    $display("%0t phase: arm in the first cycles after a reset", $realtime);
    arm(5);
    expect_access(1'b0, CAPTURE_CONTROL, 32'd0, STATUS_OK, {27'd0, 1'b0, 3'd5, 1'b1});
    wait_done(5);
    read_back(5, 39'd0, 1'b1);

    $display("%0t phase: reset during a readout", $realtime);
    expect_access(1'b1, CAPTURE_ADDR, 32'd0, STATUS_OK, 32'd0);
    reset_expected = 1'b1;
    fork
      begin
        repeat (50) begin
          access(1'b0, CAPTURE_DATA, 32'd0, status, value);
        end
      end
      begin
        repeat (100 + pick(100)) @(posedge clk);
        edges = gated_edges;
        pulse_reset(COMPUTE_RESET_CYCLES);
        if (gated_edges - edges < COMPUTE_RESET_CYCLES - 2) begin
          fail($sformatf("gated clock ran only %0d edges in reset", gated_edges - edges));
        end
      end
    join
    reset_expected = 1'b0;
    while (dut_rst_n !== 1'b1) @(posedge clk);
    expect_access(1'b0, ECC_FAILED, 32'd0, STATUS_OK, 32'd0);
    capture_once(pick(8), 39'd0, 16'h0000);

    if (saturate) begin
      $display("%0t phase: counters saturate", $realtime);
      expect_access(1'b1, CAPTURE_INJECT, 32'h0000_4241, STATUS_OK, 32'd0);
      arm(0);
      wait_done(0);
      expect_access(1'b1, CAPTURE_INJECT, 32'd0, STATUS_OK, 32'd0);
      for (int i = 0; i < 65540; i++) begin
        access(1'b0, CAPTURE_DATA, 32'd0, status, value);
      end
      expect_access(1'b0, ECC_FAILED, 32'd0, STATUS_OK, 32'h0000_FFFF);
      expect_access(1'b0, ECC_CORRECTED, 32'd0, STATUS_OK, 32'd0);
      expect_access(1'b1, CAPTURE_INJECT, 32'h0000_0045, STATUS_OK, 32'd0);
      arm(2);
      wait_done(2);
      expect_access(1'b1, CAPTURE_INJECT, 32'd0, STATUS_OK, 32'd0);
      for (int i = 0; i < 65540; i++) begin
        access(1'b0, CAPTURE_DATA, 32'd0, status, value);
      end
      expect_access(1'b0, ECC_CORRECTED, 32'd0, STATUS_OK, 32'h0000_FFFF);
      expect_access(1'b0, ECC_FAILED, 32'd0, STATUS_OK, 32'h0000_FFFF);
    end

    if (errors > 0) begin
      $fatal(1, "capture_unit_tb: FAIL with %0d errors", errors);
    end
    $display("capture_unit_tb: PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $fatal(1, "capture_unit_tb: watchdog");
  end

endmodule
