// Top-level development testbench

`timescale 1ns/1ps

module top_tb;

  import dpd_pkg::*;
  import top_unit_pkg::*;

  localparam realtime CLK_PERIOD = 0.941ns;
  localparam realtime RING_PERIOD = 8ns;
  localparam int MAX_GROUPS = 16384;
  localparam int RESET_CYCLES = 48;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [ANTENNAS-1:0] in_valid = '0;
  logic [ANTENNAS*32-1:0] in_data = '0;
  logic [ANTENNAS-1:0] out_valid;
  logic [ANTENNAS*32-1:0] out_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  // The ring clock runs faster in one phase, so that a request reaches the
  // register file while the blocks of a deselected set still run.
  realtime ring_period = RING_PERIOD;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(ring_period / 2) ring_clk = !ring_clk;

  dpd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // shadow of the configuration
  logic [20:0] layer_shadow [SETS][LAYERS];
  logic [7:0] delay_shadow [SETS][TAPS];
  logic [63:0] weight_shadow [SETS][ANTENNAS][BLOCK_WORDS];

  // model of the inputs
  longint cycle = 0;
  longint release_edge = -1;
  longint last_taken = -1000;
  bit in_reset = 1'b1;
  int group_count = 0;
  int framing_count = 0;
  int overrun_count = 0;
  logic [ANTENNAS*32-1:0] history [MAX_GROUPS];
  longint take_cycle [MAX_GROUPS];

  typedef struct {
    longint due;
    int group;
  } expected_t;
  logic [ANTENNAS*32-1:0] expected_data [MAX_GROUPS];
  bit computed [MAX_GROUPS];
  expected_t expected [$];
  int outputs_checked = 0;
  int missing_group = -1;
  int missing_seen = 0;
  int missing_expected = 0;

  // reference output of one antenna for one group
  function automatic logic [31:0] reference(input int set, input int antenna, input int group);
    int window [16];
    longint accumulator [SLOTS];
    int pending_entry [$];
    int pending_value [$];
    int pending_visible [$];
    int word;
    int result_i;
    int result_q;
    bit active;
    for (int e = 0; e < 16; e++) begin
      window[e] = 0;
    end
    for (int k = 0; k < TAPS; k++) begin
      int source;
      int back;
      logic [31:0] sample;
      source = k < 4 ? antenna : (k == 4 ? antenna - 1 : antenna + 1);
      back = group - int'(delay_shadow[set][k]);
      sample = '0;
      if (back >= 0 && source >= 0 && source < ANTENNAS) begin
        sample = history[back][source*32 +: 32];
      end
      window[2*k] = $signed(sample[31:16]);
      window[2*k+1] = $signed(sample[15:0]);
    end
    word = 0;
    result_i = 0;
    result_q = 0;
    active = 1'b1;
    for (int l = 0; l < LAYERS; l++) begin
      int terms;
      int rounds;
      terms = layer_shadow[set][l][5:0];
      rounds = layer_shadow[set][l][9:6];
      active = active && terms != 0 && rounds != 0;
      if (active) begin
        for (int r = 0; r < rounds; r++) begin
          for (int i = 0; i < terms; i++) begin
            for (int p = pending_entry.size() - 1; p >= 0; p--) begin
              if (pending_visible[p] <= word) begin
                window[pending_entry[p]] = pending_value[p];
                pending_entry.delete(p);
                pending_value.delete(p);
                pending_visible.delete(p);
              end
            end
            for (int j = 0; j < SLOTS; j++) begin
              logic [15:0] entry;
              int operand;
              longint term;
              entry = weight_shadow[set][antenna][word][16*j +: 16];
              operand = entry[0] ? int'(BIAS_OPERAND) : window[entry[7:4]];
              term = term_of(entry[15:8], operand);
              accumulator[j] = i == 0 ? term : accumulator[j] + term;
              if (i == terms - 1) begin
                int y;
                y = finish_of(accumulator[j], layer_shadow[set][l][18:14], layer_shadow[set][l][19]);
                if (layer_shadow[set][l][20]) begin
                  if (j == 0) result_i = y;
                  if (j == 1) result_q = y;
                end else begin
                  pending_entry.push_back((layer_shadow[set][l][13:10] + 4 * r + j) % 16);
                  pending_value.push_back(y);
                  pending_visible.push_back(word + RAW_DISTANCE);
                end
              end
            end
            word++;
          end
        end
      end
    end
    return {16'(result_i), 16'(result_q)};
  endfunction

  // The set that a group's block copies is the one selected at the check
  // of the registered pins, one cycle after the pin cycle; a selection is
  // seen from the ring only, so no bench can tell the two apart.
  bit set_pending = 1'b0;
  longint set_edge;

  // input acceptance, per the sample input rules
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = cycle + 1;
    end
    if (rst_n && !in_reset && cycle + 1 >= release_edge + RESET_RELEASE) begin
      if (&in_valid) begin
        if (cycle + 1 - last_taken >= GROUP_SPACING) begin
          expected_t item;
          last_taken = cycle + 1;
          history[group_count] = in_data;
          take_cycle[group_count] = cycle + 1;
          set_pending = 1'b1;
          set_edge = cycle + 1;
          item.due = cycle + 1 + LATENCY;
          item.group = group_count;
          computed[group_count] = 1'b0;
          expected.push_back(item);
          group_count++;
        end else begin
          overrun_count++;
        end
      end else if (|in_valid) begin
        framing_count++;
      end
    end
  end

  // output check, every cycle
  always @(posedge clk) begin
    if (rst_n && !in_reset) begin
      if (out_valid !== '0 && out_valid !== '1) begin
        fail($sformatf("cycle %0d: out_valid %b", cycle + 1, out_valid));
      end else if (out_valid === '1) begin
        if (expected.size() == 0) begin
          fail($sformatf("cycle %0d: output without a group", cycle + 1));
        end else begin
          expected_t item;
          item = expected.pop_front();
          if (item.due != cycle + 1) begin
            fail($sformatf("group %0d: output in cycle %0d, due %0d", item.group, cycle + 1, item.due));
          end
          if (!computed[item.group]) begin
            fail($sformatf("group %0d: output without a block", item.group));
          end
          for (int a = 0; a < ANTENNAS; a++) begin
            if (item.group == missing_group) begin
              if (out_data[a*32 +: 32] === '0) begin
                missing_seen++;
              end else begin
                fail($sformatf("group %0d antenna %0d: got %h for a missing result", item.group, a, out_data[a*32 +: 32]));
              end
            end else if (out_data[a*32 +: 32] !== expected_data[item.group][a*32 +: 32]) begin
              fail($sformatf("group %0d antenna %0d: got %h, expected %h", item.group, a,
                             out_data[a*32 +: 32], expected_data[item.group][a*32 +: 32]));
            end
          end
          outputs_checked++;
        end
      end else begin
        if (out_data !== '0) begin
          fail($sformatf("cycle %0d: out_data not zero without valid", cycle + 1));
        end
        if (expected.size() != 0 && expected[0].due <= cycle + 1) begin
          fail($sformatf("group %0d: no output in cycle %0d", expected[0].group, cycle + 1));
          void'(expected.pop_front());
        end
      end
    end
  end

  // block starts: the wait of each group, the set snapshot and the sets in use
  int block_group = 0;
  longint worst_first_word = 0;
  longint worst_release_slack = 1000;
  int take_set [MAX_GROUPS];
  longint running_until [SETS];
  int refused_in_use = 0;

  // Block starts in a window of a steady stream, and of them those with a
  // group taken in the start cycle or waiting outside the closed block. The
  // take cycle of a group is the cycle after its pin cycle.
  longint phase_from = -1;
  longint phase_until = -1;
  int phase_starts = 0;
  int phase_takes = 0;
  int phase_waiting = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      block_group = 0;
      for (int s = 0; s < SETS; s++) running_until[s] = -1;
    end else begin
      // sets in use: at least the oldest waiting group's, at most every waiting group's
      logic [SETS-1:0] lower;
      logic [SETS-1:0] upper;
      logic [SETS-1:0] in_use_now;
      int known;
      if (set_pending && set_edge < cycle + 1) begin
        take_set[group_count - 1] = dut.u_register_file.selected;
        set_pending = 1'b0;
      end
      known = set_pending ? group_count - 1 : group_count;
      lower = SETS'(1) << dut.u_register_file.selected;
      upper = lower;
      if (block_group < known) begin
        lower[take_set[block_group]] = 1'b1;
      end
      for (int n = block_group; n < known; n++) begin
        upper[take_set[n]] = 1'b1;
      end
      for (int s = 0; s < SETS; s++) begin
        if (running_until[s] >= cycle + 4) lower[s] = 1'b1;
        if (running_until[s] >= cycle) upper[s] = 1'b1;
      end
      in_use_now = dut.u_register_file.in_use;
      if ((in_use_now & lower) != lower || (in_use_now & ~upper) != '0) begin
        fail($sformatf("cycle %0d: sets in use %b, expected from %b to %b", cycle + 1, in_use_now, lower, upper));
      end
      if (dut.u_sequencer.block_start) begin
        if (int'(dut.u_sequencer.block_set) != take_set[block_group]) begin
          fail($sformatf("block of group %0d copied set %0d, selected %0d at its first group",
                         block_group, dut.u_sequencer.block_set, take_set[block_group]));
        end
        running_until[dut.u_sequencer.block_set] = cycle + 1 + BLOCK_WORDS;
        // the block uses the set that was selected when its first group was taken
        for (int s = 0; s < int'(dut.u_sequencer.block_rows); s++) begin
          for (int a = 0; a < ANTENNAS; a++) begin
            expected_data[block_group + s][a*32 +: 32] = reference(take_set[block_group], a, block_group + s);
          end
          computed[block_group + s] = 1'b1;
        end
        for (int s = 0; s < int'(dut.u_sequencer.block_rows); s++) begin
          longint first_word;
          longint slack;
          first_word = cycle + 1 + 3 - take_cycle[block_group + s];
          // row s is in the output FIFO 44 + s cycles after the start decision
          slack = take_cycle[block_group + s] + LATENCY - 1 - (cycle + 1 + 44 + s);
          if (first_word > worst_first_word) worst_first_word = first_word;
          if (slack < worst_release_slack) worst_release_slack = slack;
        end
        if (cycle + 1 >= phase_from && cycle + 1 <= phase_until) begin
          int next_group;
          next_group = block_group + int'(dut.u_sequencer.block_rows);
          phase_starts++;
          if (next_group < group_count && take_cycle[next_group] + 1 == cycle + 1) begin
            phase_takes++;
          end else if (next_group < group_count && take_cycle[next_group] + 1 < cycle + 1) begin
            phase_waiting++;
          end
        end
        block_group += int'(dut.u_sequencer.block_rows);
      end
    end
  end

  // output FIFO of antenna 0: largest fill, and no row dropped for want of room
  int fifo_most = 0;

  always @(posedge clk) begin
    int fill;
    fill = $countones(dut.u_output_stage.g_antenna[0].u_fifo.filled);
    if (fill > fifo_most) fifo_most = fill;
    if (rst_n && dut.u_output_stage.g_antenna[0].u_fifo.push &&
        dut.u_output_stage.g_antenna[0].u_fifo.write_here == '0) begin
      fail($sformatf("cycle %0d: output FIFO full, row dropped", cycle + 1));
    end
  end

  // posted words: landings and the longest wait in the write buffer
  int words_landed = 0;
  int word_wait = 0;
  int longest_word_wait = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_wait = 0;
    end else if (dut.u_weight_fetch.word_waiting) begin
      word_wait++;
      if (word_wait > longest_word_wait) longest_word_wait = word_wait;
    end else if (word_wait > 0) begin
      words_landed++;
      word_wait = 0;
    end
  end

  // ring requests
  int tag = 0;

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [7:0] this_tag;
    bit got_header;
    int waited;
    this_tag = 8'(tag);
    tag++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {4'hD, 1'b0, write, 2'b00, this_tag, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    got_header = 1'b0;
    waited = 0;
    status = 2'd3;
    read_data = '0;
    forever begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
        break;
      end
      if (got_header && ring_out_valid) begin
        read_data = ring_out_data;
        break;
      end
      if (ring_out_valid && ring_out_data[27] && ring_out_data[23:16] == this_tag) begin
        got_header = 1'b1;
        status = ring_out_data[25:24];
      end
    end
  endtask

  task automatic expect_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [1:0] want_status, input string what);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(write, address, data, status, read_data);
    if (status !== want_status) begin
      fail($sformatf("%s: status %0d, expected %0d", what, status, want_status));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(1'b0, address, '0, status, read_data);
    if (status !== STATUS_OK || read_data !== want) begin
      fail($sformatf("%s: read %h status %0d, expected %h", what, read_data, status, want));
    end
  endtask

  // random network within the table rules, reading only defined entries
  task automatic make_program(input int set, input int hidden_layers, input int terms_hidden,
                              input int rounds_hidden, input int terms_out);
    int word;
    bit [15:0] defined_at [32];
    int base;
    bit [15:0] defined;
    for (int l = 0; l < LAYERS; l++) begin
      layer_shadow[set][l] = '0;
    end
    defined = 16'h0FFF;
    word = 0;
    base = 12;
    for (int l = 0; l <= hidden_layers; l++) begin
      bit output_layer;
      int terms;
      int rounds;
      output_layer = l == hidden_layers;
      terms = output_layer ? terms_out : terms_hidden;
      rounds = output_layer ? 1 : rounds_hidden;
      layer_shadow[set][l] = {output_layer, $urandom_range(1, 0) == 1 && !output_layer,
                              5'($urandom_range(28, 16)),
                              4'(base), 4'(rounds), 6'(terms)};
      for (int r = 0; r < rounds; r++) begin
        for (int i = 0; i < terms; i++) begin
          for (int a = 0; a < ANTENNAS; a++) begin
            for (int j = 0; j < SLOTS; j++) begin
              logic [7:0] code;
              logic [3:0] source;
              bit bias;
              int pick;
              code = 8'($urandom_range(255, 0));
              if ($urandom_range(9, 0) == 0) code = 8'h7F;
              if ($urandom_range(9, 0) == 0) code = 8'h80 | 8'($urandom_range(7, 0));
              bias = $urandom_range(7, 0) == 0;
              do begin
                pick = $urandom_range(15, 0);
              end while (!defined[pick]);
              source = 4'(pick);
              weight_shadow[set][a][word][16*j +: 16] = {code, source, 3'b000, bias};
            end
          end
          word++;
          // results of a round become readable five words after its last word
          if (word >= RAW_DISTANCE) begin
            defined = defined | defined_at[word - RAW_DISTANCE];
          end
          defined_at[word - 1] = '0;
          if (i == terms - 1 && !output_layer) begin
            for (int j = 0; j < SLOTS; j++) begin
              defined_at[word - 1][(base + 4 * r + j) % 16] = 1'b1;
            end
          end
        end
      end
      base = (base + 4 * rounds) % 16;
    end
    for (int w = word; w < BLOCK_WORDS; w++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        weight_shadow[set][a][w] = {$urandom(), $urandom()};
      end
    end
    $display("program for set %0d: %0d words", set, word);
  endtask

  task automatic load_set(input int set, input int words);
    logic [1:0] status;
    logic [31:0] read_data;
    for (int l = 0; l < LAYERS; l++) begin
      expect_access(1'b1, 16'(16'h0100 + 8 * set + l), 32'(layer_shadow[set][l]), STATUS_OK, "layer write");
    end
    expect_access(1'b1, 16'(16'h0104 + 8 * set),
                  {delay_shadow[set][3], delay_shadow[set][2], delay_shadow[set][1], delay_shadow[set][0]},
                  STATUS_OK, "own taps write");
    expect_access(1'b1, 16'(16'h0105 + 8 * set), {16'd0, delay_shadow[set][5], delay_shadow[set][4]},
                  STATUS_OK, "neighbour taps write");
    for (int a = 0; a < ANTENNAS; a++) begin
      expect_access(1'b1, 16'h0008, 32'({3'(a), 3'(set), 5'd0}), STATUS_OK, "weight address");
      for (int w = 0; w < words; w++) begin
        expect_access(1'b1, 16'h0009, weight_shadow[set][a][w][31:0], STATUS_OK, "weight low");
        do begin
          ring_access(1'b1, 16'h000A, weight_shadow[set][a][w][63:32], status, read_data);
        end while (status == STATUS_BUSY);
        if (status != STATUS_OK) begin
          fail($sformatf("weight post set %0d tile %0d word %0d: status %0d", set, a, w, status));
        end
      end
    end
    $display("set %0d loaded", set);
  endtask

  // input drive, one cycle at a time at the falling edge
  task automatic drive(input logic [ANTENNAS-1:0] valid);
    @(negedge clk);
    in_valid = valid;
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [15:0] sample_i;
      logic [15:0] sample_q;
      sample_i = 16'($urandom());
      sample_q = 16'($urandom());
      if ($urandom_range(15, 0) == 0) sample_i = 16'h8000;
      if ($urandom_range(15, 0) == 0) sample_q = 16'h7FFF;
      in_data[a*32 +: 32] = valid[a] ? {sample_i, sample_q} : 32'($urandom());
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive('0);
  endtask

  task automatic groups(input int count, input int spacing_low, input int spacing_high);
    repeat (count) begin
      int spacing;
      drive('1);
      spacing = $urandom_range(spacing_high, spacing_low);
      if (spacing > 1) idle(spacing - 1);
    end
  endtask

  task automatic compute_reset(input int length);
    @(posedge clk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b0;
    expected.delete();
    release_compute_reset(length);
  endtask

  // hold rst_n low for the rest of its length, then forget the lost state
  task automatic release_compute_reset(input int length);
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    group_count = 0;
    last_taken = -1000;
    for (int s = 0; s < SETS; s++) begin
      for (int l = 0; l < LAYERS; l++) layer_shadow[s][l] = '0;
      for (int k = 0; k < TAPS; k++) delay_shadow[s][k] = '0;
    end
    framing_count = 0;
    overrun_count = 0;
  endtask

  task automatic check_counters(input string when);
    expect_read(16'h0003, 32'(framing_count), {when, ": FRAMING_ERRORS"});
    expect_read(16'h0004, 32'(overrun_count), {when, ": OVERRUNS"});
    expect_read(16'h0005, 32'(missing_expected), {when, ": MISSING_RESULTS"});
    expect_read(16'h0006, 32'(group_count > 256 ? 256 : group_count), {when, ": HISTORY"});
  endtask

  // scan chains 0 to 3 pass through four tiles each, chain 4 is tied off
  task automatic check_scan_wiring();
    scan_in = 5'b10110;
    #1;
    if (dut.g_tile[0].u_tile.scan_in !== 2'b10 || dut.g_tile[4].u_tile.scan_in !== 2'b01 ||
        dut.g_tile[1].u_tile.scan_in !== dut.g_tile[0].u_tile.scan_out ||
        dut.g_tile[5].u_tile.scan_in !== dut.g_tile[4].u_tile.scan_out ||
        scan_out[1:0] !== dut.g_tile[3].u_tile.scan_out || scan_out[3:2] !== dut.g_tile[7].u_tile.scan_out ||
        scan_out[4] !== 1'b0) begin
      fail("scan chain wiring");
    end
    scan_in = '0;
  endtask

  // every legal spacing, random mixes and bursts, against the fixed latency
  task automatic run_rates();
    make_program(1, 2, 4, 2, 8);
    delay_shadow[1] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd0, 8'd0};
    load_set(1, 24);
    expect_access(1'b1, 16'h0001, 32'd1, STATUS_OK, "select set 1");
    for (int spacing = 8; spacing <= 40; spacing++) begin
      $display("spacing %0d", spacing);
      groups(40, spacing, spacing);
    end
    $display("random mixes");
    groups(300, 8, 9);
    groups(300, 8, 12);
    groups(200, 8, 20);
    groups(100, 8, 60);
    $display("bursts");
    repeat (40) begin
      groups($urandom_range(8, 1), 8, 8);
      idle($urandom_range(60, 0));
    end
    idle(150);
    check_counters("end of rates");
  endtask

  // table words of one set, non-zero and valid as a table
  function automatic logic [20:0] table_layer(input int set, input int layer);
    return {layer == LAYERS - 1, 1'((set + layer) % 2), 5'((5 * set + 7 * layer + 3) % 32),
            4'((4 * set + layer) % 16), 4'd1, 6'(1 + (set + layer) % 6)};
  endfunction

  function automatic logic [31:0] table_own(input int set);
    return {8'(22 + 25 * set), 8'(15 + 25 * set), 8'(8 + 25 * set), 8'(1 + 25 * set)};
  endfunction

  function automatic logic [31:0] table_neighbour(input int set);
    return {16'd0, 8'(10 + set), 8'(200 - 3 * set)};
  endfunction

  task automatic write_tables(input int set);
    for (int l = 0; l < LAYERS; l++) begin
      expect_access(1'b1, 16'(16'h0100 + 8 * set + l), 32'(table_layer(set, l)), STATUS_OK,
                    $sformatf("set %0d LAYER %0d write", set, l));
    end
    expect_access(1'b1, 16'(16'h0104 + 8 * set), table_own(set), STATUS_OK,
                  $sformatf("set %0d TAPS_OWN write", set));
    expect_access(1'b1, 16'(16'h0105 + 8 * set), table_neighbour(set), STATUS_OK,
                  $sformatf("set %0d TAPS_NEIGHBOUR write", set));
  endtask

  task automatic read_tables(input int set, input bit cleared, input string when);
    for (int l = 0; l < LAYERS; l++) begin
      expect_read(16'(16'h0100 + 8 * set + l), cleared ? 32'd0 : 32'(table_layer(set, l)),
                  $sformatf("set %0d LAYER %0d %s", set, l, when));
    end
    expect_read(16'(16'h0104 + 8 * set), cleared ? 32'd0 : table_own(set),
                $sformatf("set %0d TAPS_OWN %s", set, when));
    expect_read(16'(16'h0105 + 8 * set), cleared ? 32'd0 : table_neighbour(set),
                $sformatf("set %0d TAPS_NEIGHBOUR %s", set, when));
  endtask

  // every table word of every set cleared by one compute reset of the minimum length
  task automatic run_tables();

    // fill sets 1 to 7, then set 0 once set 1 is selected
    $display("tables written");
    for (int s = 1; s < SETS; s++) begin
      write_tables(s);
    end
    expect_access(1'b1, 16'h0001, 32'd1, STATUS_OK, "select set 1");
    repeat (100) @(posedge clk);
    write_tables(0);
    for (int s = 0; s < SETS; s++) begin
      read_tables(s, 1'b0, "read back");
    end

    // hold rst_n low for the minimum length
    $display("compute reset of %0d cycles", RESET_CYCLES);
    compute_reset(RESET_CYCLES);

    // Wait out the 4 ring_clk cycles after the release in which a request can
    // still be answered with an error.
    repeat (8) @(posedge ring_clk);
    expect_read(16'h0001, 32'd0, "CONTROL after a compute reset");

    // Read set 3 first, so that its words are reported before an error limit
    // ends the run.
    $display("tables after the reset");
    read_tables(3, 1'b1, "after a compute reset");
    for (int s = 0; s < SETS; s++) begin
      if (s != 3) read_tables(s, 1'b1, "after a compute reset");
    end

    // empty sets give zero outputs at L
    $display("empty sets after the reset");
    idle(8);
    groups(8, 8, 12);
    idle(120);
    check_counters("after the tables reset");

  endtask

  // Output registers through a compute reset asserted just before a release.
  // With routed skew, a register that reads the compute synchronizer's
  // output directly can take the reset at the first edge after the assertion
  // or one edge later. At that edge every output bit that shows the reset
  // could instead take its value without the reset, so a random subset of
  // them is given that value for one edge. Registers behind a reset
  // register show nothing at that edge and are left alone.
  localparam int OUTPUT_RESET_ITERATIONS = 12;
  localparam int RESET_WATCH_CYCLES = 10;

  longint watch_from = -1;
  longint watch_until = -1;
  int watch_checked = 0;
  int watch_partial = 0;
  bit watch_reported;
  logic [ANTENNAS-1:0] skew_valid;
  logic [ANTENNAS*32-1:0] skew_data;

  // Each antenna shows its whole sample with its valid or nothing, and all
  // eight agree. Only the first wrong cycle of each reset is reported, and
  // the others are counted.
  always @(posedge clk) begin
    if (cycle + 1 >= watch_from && cycle + 1 <= watch_until) begin
      int group;
      string partial;
      string bare;
      group = -1;
      for (int n = 0; n < group_count; n++) begin
        if (take_cycle[n] + LATENCY == cycle + 1) group = n;
      end
      partial = "";
      bare = "";
      for (int a = 0; a < ANTENNAS; a++) begin
        if (out_valid[a] === 1'b1) begin
          if (group < 0 || out_data[a*32 +: 32] !== expected_data[group][a*32 +: 32]) begin
            partial = $sformatf("%s %0d", partial, a);
          end
        end else if (out_data[a*32 +: 32] !== '0) begin
          bare = $sformatf("%s %0d", bare, a);
        end
      end
      if ((out_valid !== '0 && out_valid !== '1) || partial != "" || bare != "") begin
        watch_partial++;
        if (!watch_reported) begin
          string message;
          message = $sformatf("cycle %0d near a compute reset: out_valid %b", cycle + 1, out_valid);
          if (out_valid !== '0 && out_valid !== '1) begin
            message = {message, ", not all eight or none"};
          end
          if (partial != "") begin
            message = {message, ", valid without its whole sample on antennas", partial};
          end
          if (bare != "") begin
            message = {message, ", data without a valid on antennas", bare};
          end
          watch_reported = 1'b1;
          fail(message);
        end
      end
      watch_checked++;
    end
  end

  // Assert rst_n the given lead before edge first_edge, then model the skew
  // at that edge. The output registers' values without the reset are known
  // from the bench: the release of the group due in the next cycle, or zero.
  task automatic reset_before_release(input int iteration, input longint first_edge, input real lead);
    realtime period;
    realtime rise;
    int due_group;
    logic [ANTENNAS-1:0] normal_valid;
    logic [ANTENNAS*32-1:0] normal_data;
    logic [ANTENNAS-1:0] reset_valid;
    logic [ANTENNAS*32-1:0] reset_data;
    logic [ANTENNAS-1:0] valid_showing;
    logic [ANTENNAS*32-1:0] data_showing;
    logic [ANTENNAS-1:0] before_valid;
    logic [ANTENNAS*32-1:0] before_data;
    logic [ANTENNAS-1:0] async_valid;
    logic [ANTENNAS*32-1:0] async_data;
    int mode;
    int kept;
    string edge_text;

    // wait for the edge before, then assert the lead before the next
    // The clock generator rounds its half period to 1 ps, so the period is
    // measured.
    period = CLK_PERIOD;
    rise = -1.0;
    do begin
      @(posedge clk);
      if (rise >= 0.0) period = $realtime - rise;
      rise = $realtime;
    end while (cycle + 1 < first_edge - 1);
    if (cycle + 1 != first_edge - 1) begin
      fail($sformatf("reset %0d: edge %0d has passed", iteration, first_edge - 1));
    end
    #(period - lead);
    before_valid = dut.u_output_stage.out_valid;
    before_data = dut.u_output_stage.out_data;
    rst_n = 1'b0;
    expected.delete();
    watch_from = first_edge;
    watch_until = first_edge + RESET_WATCH_CYCLES;
    watch_reported = 1'b0;

    // bits that an asynchronous reset changed at once are left out
    #0.001;
    async_valid = before_valid ^ dut.u_output_stage.out_valid;
    async_data = before_data ^ dut.u_output_stage.out_data;
    @(posedge clk);
    #0.001;

    // output bits that show the reset at the first edge
    due_group = -1;
    for (int n = 0; n < group_count; n++) begin
      if (take_cycle[n] + LATENCY == first_edge + 1) due_group = n;
    end
    normal_valid = due_group >= 0 ? '1 : '0;
    normal_data = due_group >= 0 ? expected_data[due_group] : '0;
    reset_valid = dut.u_output_stage.out_valid;
    reset_data = dut.u_output_stage.out_data;
    valid_showing = (reset_valid ^ normal_valid) & ~async_valid;
    data_showing = (reset_data ^ normal_data) & ~async_data;

    // keep random bits, or all valids with random data bits, or all data bits with random valids
    mode = iteration % 3;
    skew_valid = reset_valid;
    skew_data = reset_data;
    kept = 0;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (valid_showing[a] && (mode == 1 || $urandom_range(1, 0) == 1)) begin
        skew_valid[a] = normal_valid[a];
        kept++;
      end
    end
    for (int i = 0; i < ANTENNAS * 32; i++) begin
      if (data_showing[i] && (mode == 2 || $urandom_range(1, 0) == 1)) begin
        skew_data[i] = normal_data[i];
        kept++;
      end
    end
    edge_text = "launches no release";
    if (due_group >= 0) begin
      edge_text = $sformatf("launches the release of group %0d", due_group);
    end
    $display("reset %0d: asserted %0.3f ns before edge %0d, which %s; %0d valid and %0d data bits show the reset, %0d kept for one edge",
             iteration, lead, first_edge, edge_text, $countones(valid_showing), $countones(data_showing), kept);

    // put the kept bits back, and the next edge that clocks them resets them
    if (kept > 0) begin
      dut.u_output_stage.out_valid = skew_valid;
      dut.u_output_stage.out_data = skew_data;
    end

    release_compute_reset(RESET_CYCLES);
  endtask

  // set 1 back after a compute reset, from saved tables
  task automatic restore_set(input logic [20:0] layers [LAYERS], input logic [7:0] delays [TAPS]);
    repeat (8) @(posedge ring_clk);
    for (int l = 0; l < LAYERS; l++) begin
      layer_shadow[1][l] = layers[l];
      expect_access(1'b1, 16'(16'h0108 + l), 32'(layers[l]), STATUS_OK, "set 1 layer after a reset");
    end
    for (int k = 0; k < TAPS; k++) begin
      delay_shadow[1][k] = delays[k];
    end
    expect_access(1'b1, 16'h010C, {delays[3], delays[2], delays[1], delays[0]}, STATUS_OK,
                  "set 1 own taps after a reset");
    expect_access(1'b1, 16'h010D, {16'd0, delays[5], delays[4]}, STATUS_OK, "set 1 neighbour taps after a reset");
    expect_access(1'b1, 16'h0001, 32'd1, STATUS_OK, "select set 1 after a reset");
  endtask

  task automatic run_output_reset();
    logic [20:0] layers [LAYERS];
    logic [7:0] delays [TAPS];

    make_program(1, 1, 4, 1, 5);
    delay_shadow[1] = '{8'd0, 8'd1, 8'd2, 8'd5, 8'd0, 8'd1};
    load_set(1, 9);
    for (int l = 0; l < LAYERS; l++) layers[l] = layer_shadow[1][l];
    for (int k = 0; k < TAPS; k++) delays[k] = delay_shadow[1][k];
    expect_access(1'b1, 16'h0001, 32'd1, STATUS_OK, "select set 1");

    // most resets just before a release edge, some an edge earlier or later
    for (int iteration = 0; iteration < OUTPUT_RESET_ITERATIONS; iteration++) begin
      int count;
      int target;
      int offset;
      real lead;
      real leads [5];
      leads = '{0.005, 0.020, 0.100, 0.300, 0.600};
      count = $urandom_range(5, 2);
      target = group_count + $urandom_range(count - 1, 0);
      offset = iteration % 6 == 4 ? -1 : (iteration % 6 == 5 ? 1 : 0);
      lead = leads[$urandom_range(4, 0)];
      groups(count, 8, 14);
      reset_before_release(iteration, take_cycle[target] + LATENCY - 1 + offset, lead);
      restore_set(layers, delays);
    end
    groups(10, 8, 12);
    idle(150);
    check_counters("after the resets near releases");
    $display("%0d cycles checked near resets, %0d with a partial output", watch_checked, watch_partial);
  endtask

  // Posted weight word while a stream runs at a steady rate. The word must
  // land within a bounded time, after which its set can be selected in the
  // stream and later blocks use it.
  localparam int POST_LANDING_CYCLES = 400;
  localparam int FIRST_WORD_BUDGET = 44;
  localparam int ANY_PHASE = 0;
  localparam int TAKE_AT_START = 1;
  localparam int WAIT_AT_START = 2;

  bit stream_stop;

  // take a group after each first gap, then groups at the steady spacing until stopped
  task automatic stream(input int first_gaps [$], input int spacing [3]);
    int i;
    drive('1);
    foreach (first_gaps[k]) begin
      idle(first_gaps[k] - 1);
      drive('1);
    end
    i = 0;
    forever begin
      idle(spacing[i % 3] - 1);
      if (stream_stop) break;
      drive('1);
      i++;
    end
  endtask

  // Count the groups on a set whose output on one antenna differs from the
  // output with the old values of words 0 onwards. A case whose words show
  // in no output would pass without having checked them.
  function automatic int groups_changed(input int set, input int antenna, input int first_group,
                                        input logic [63:0] old_words [$]);
    logic [63:0] new_words [$];
    int changed;
    foreach (old_words[w]) begin
      new_words.push_back(weight_shadow[set][antenna][w]);
      weight_shadow[set][antenna][w] = old_words[w];
    end
    changed = 0;
    for (int n = first_group; n < group_count; n++) begin
      if (computed[n] && take_set[n] == set &&
          reference(set, antenna, n) !== expected_data[n][antenna*32 +: 32]) begin
        changed++;
      end
    end
    foreach (new_words[w]) begin
      weight_shadow[set][antenna][w] = new_words[w];
    end
    return changed;
  endfunction

  // Choose a new value for a word of a set on one antenna among a few
  // candidates, the one that changes the antenna's output for most of the
  // latest groups. A weight change that the shifts round away could land or
  // not without any output showing it.
  localparam int SCORE_GROUPS = 40;

  function automatic logic [63:0] showing_word(input int set, input int antenna, input int w,
                                               input logic [7:0] flip);
    logic [63:0] current;
    logic [63:0] best;
    logic [31:0] baseline [SCORE_GROUPS];
    int best_changed;
    int first;
    current = weight_shadow[set][antenna][w];
    first = group_count > SCORE_GROUPS ? group_count - SCORE_GROUPS : 0;
    for (int n = first; n < group_count; n++) begin
      baseline[n - first] = reference(set, antenna, n);
    end
    best = current ^ {4{flip, 8'h00}};
    best_changed = -1;

    // flipped codes, the largest weights on the bias operand, the largest on the own operands
    for (int c = 0; c < 5; c++) begin
      logic [63:0] candidate;
      int changed;
      for (int j = 0; j < 4; j++) begin
        logic [15:0] entry;
        entry = current[16*j +: 16];
        case (c)
          0: entry[15:8] = entry[15:8] ^ flip;
          1: entry = {8'h7F, entry[7:4], 4'b0001};
          2: entry = {8'hFF, entry[7:4], 4'b0001};
          3: entry[15:8] = 8'h7F;
          default: entry[15:8] = 8'hFF;
        endcase
        candidate[16*j +: 16] = entry;
      end
      if (candidate != current) begin
        weight_shadow[set][antenna][w] = candidate;
        changed = 0;
        for (int n = first; n < group_count; n++) begin
          if (reference(set, antenna, n) !== baseline[n - first]) changed++;
        end
        weight_shadow[set][antenna][w] = current;
        if (changed > best_changed) begin
          best = candidate;
          best_changed = changed;
        end
      end
    end
    return best;
  endfunction

  task automatic posted_word_in_stream(input string rate, input int first_gaps [$], input int spacing [3],
                                       input int post_after, input int phase, input logic [7:0] flip);
    logic [63:0] word;
    logic [63:0] old_word [$];
    logic [1:0] status;
    logic [31:0] read_data;
    longint posted;
    longint selected;
    bit landed;
    bit switched;
    int first_group;
    int set2_groups;
    int changed;

    $display("posted word at %s", rate);
    old_word = {weight_shadow[2][0][0]};
    landed = 1'b0;
    switched = 1'b0;
    first_group = group_count;
    longest_word_wait = 0;
    phase_from = cycle + post_after / 2;
    phase_until = cycle + post_after;
    phase_starts = 0;
    phase_takes = 0;
    phase_waiting = 0;
    stream_stop = 1'b0;
    fork
      stream(first_gaps, spacing);
      begin
        repeat (post_after) @(posedge clk);

        // check the phase of the blocks to the groups before the post
        if (phase != ANY_PHASE) begin
          $display("%s: %0d block starts before the post, %0d with a group taken in the start cycle, %0d with a group waiting outside the block",
                   rate, phase_starts, phase_takes, phase_waiting);
          if (phase_starts == 0 || (phase == TAKE_AT_START ? phase_takes : phase_waiting) != phase_starts) begin
            fail($sformatf("%s: the stream is not at the phase of the case", rate));
          end
        end

        word = showing_word(2, 0, 0, flip);
        expect_access(1'b1, 16'h0008, 32'h0000_0040, STATUS_OK, {rate, ": WEIGHT_ADDR tile 0 set 2 word 0"});
        expect_access(1'b1, 16'h0009, word[31:0], STATUS_OK, {rate, ": WEIGHT_LOW"});
        ring_access(1'b1, 16'h000A, word[63:32], status, read_data);
        posted = cycle;
        if (status != STATUS_OK) begin
          fail($sformatf("%s: WEIGHT_HIGH post answered with status %0d", rate, status));
        end else begin
          weight_shadow[2][0][0] = word;

          // every STATUS read sent within the bound counts
          while (!landed && cycle - posted <= POST_LANDING_CYCLES) begin
            ring_access(1'b0, 16'h0002, '0, status, read_data);
            if (status == STATUS_OK && !read_data[0]) begin
              landed = 1'b1;
            end
          end
          if (!landed) begin
            fail($sformatf("%s: time-out, STATUS bit 0 still high %0d cycles after the post's response, the posted word did not land within %0d cycles",
                           rate, cycle - posted, POST_LANDING_CYCLES));
          end else begin
            $display("%s: STATUS bit 0 low %0d cycles after the post's response, the word waited %0d cycles in the write buffer",
                     rate, cycle - posted, longest_word_wait);
            expect_access(1'b1, 16'h0001, 32'd2, STATUS_OK, {rate, ": select set 2 in the stream"});
            switched = 1'b1;
            selected = cycle;
            repeat (6 * spacing[0] + 100) @(posedge clk);
          end
        end

        // the address advanced past the posted word, and its low half reads back
        expect_read(16'h0008, 32'h0000_0041, {rate, ": WEIGHT_ADDR after the post"});
        expect_read(16'h0009, word[31:0], {rate, ": WEIGHT_LOW after the post"});
        stream_stop = 1'b1;
      end
    join
    idle(150);

    // groups after the selection used set 2, and antenna 0 shows the word
    set2_groups = 0;
    for (int n = first_group; n < group_count; n++) begin
      if (switched && take_cycle[n] > selected && take_set[n] == 2) set2_groups++;
    end
    if (switched && set2_groups == 0) begin
      fail($sformatf("%s: no group used set 2 after its selection", rate));
    end
    if (switched) begin
      changed = groups_changed(2, 0, first_group, old_word);
      $display("%s: %0d groups, %0d of them on set 2 after the selection, %0d with antenna 0 changed by the word",
               rate, group_count - first_group, set2_groups, changed);
      if (changed == 0) begin
        fail($sformatf("%s: no output of antenna 0 shows the posted word", rate));
      end
    end
    if (worst_first_word > FIRST_WORD_BUDGET) begin
      fail($sformatf("%s: worst_first_word_cycles %0d, over the budget of %0d", rate, worst_first_word,
                     FIRST_WORD_BUDGET));
    end

    // back to set 1, and wait until set 2 is out of use
    expect_access(1'b1, 16'h0001, 32'd1, STATUS_OK, {rate, ": select set 1 after the stream"});
    idle(150);
  endtask

  // set 1 runs, set 2 takes the posted words, both 12-5-2 networks of 32 words
  task automatic load_posted_sets();
    int hidden_words;
    make_program(1, 1, 13, 2, 6);
    delay_shadow[1] = '{8'd0, 8'd1, 8'd2, 8'd4, 8'd0, 8'd1};
    load_set(1, BLOCK_WORDS);
    make_program(2, 1, 13, 2, 6);
    delay_shadow[2] = '{8'd0, 8'd2, 8'd3, 8'd7, 8'd1, 8'd0};

    // Set both shifts of set 2 to 20, and let its first output word read
    // hidden neurons 0 and 1 into I and Q. Otherwise a change of a word of
    // the first hidden round can round away in every output, or reach none.
    layer_shadow[2][0][18:14] = 5'd20;
    layer_shadow[2][1][18:14] = 5'd20;
    hidden_words = layer_shadow[2][0][5:0] * layer_shadow[2][0][9:6];
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int j = 0; j < 2; j++) begin
        weight_shadow[2][a][hidden_words][16*j +: 16] = {8'h64, 4'(12 + j), 4'b0000};
      end
    end
    load_set(2, BLOCK_WORDS);
    expect_access(1'b1, 16'h0001, 32'd1, STATUS_OK, "select set 1");
    idle(20);
  endtask

  task automatic run_posted_weight();
    int no_gaps [$];
    load_posted_sets();

    // Each post changes word 0 of tile 0, so antenna 0's outputs show whether
    // the word landed.
    posted_word_in_stream("one group every 16 cycles", no_gaps, '{16, 16, 16}, 150, ANY_PHASE, 8'h35);
    posted_word_in_stream("one group every 32 cycles", no_gaps, '{32, 32, 32}, 150, ANY_PHASE, 8'h46);
    posted_word_in_stream("groups 11, 11, 10 cycles apart", no_gaps, '{11, 11, 10}, 150, ANY_PHASE, 8'h57);
    check_counters("after the posted words");
  endtask

  // A lone word at phases of each steady rate in which a group is taken in
  // every block start cycle, or in which one waits outside every closed
  // block. The first gaps after the first group set the phase.
  localparam int PHASE_POST_AFTER = 600;

  task automatic run_posted_phases();
    load_posted_sets();

    // one group every 16 cycles
    posted_word_in_stream("one group every 16 cycles after a gap of 12", {12}, '{16, 16, 16},
                          PHASE_POST_AFTER, TAKE_AT_START, 8'h35);
    posted_word_in_stream("one group every 16 cycles after a gap of 27", {27}, '{16, 16, 16},
                          PHASE_POST_AFTER, WAIT_AT_START, 8'h46);
    posted_word_in_stream("one group every 16 cycles after gaps of 29 and 28", {29, 28}, '{16, 16, 16},
                          PHASE_POST_AFTER, WAIT_AT_START, 8'h57);

    // one group every 32 cycles
    posted_word_in_stream("one group every 32 cycles after gaps of 14 and 14", {14, 14}, '{32, 32, 32},
                          PHASE_POST_AFTER, TAKE_AT_START, 8'h68);
    posted_word_in_stream("one group every 32 cycles after a gap of 27", {27}, '{32, 32, 32},
                          PHASE_POST_AFTER, WAIT_AT_START, 8'h29);
    posted_word_in_stream("one group every 32 cycles after gaps of 18, 11 and 28", {18, 11, 28}, '{32, 32, 32},
                          PHASE_POST_AFTER, WAIT_AT_START, 8'h3A);

    // groups 11, 11 and 10 cycles apart
    posted_word_in_stream("groups 11, 11, 10 cycles apart after a gap of 17", {17}, '{11, 11, 10},
                          PHASE_POST_AFTER, TAKE_AT_START, 8'h4B);
    posted_word_in_stream("groups 11, 11, 10 cycles apart after a gap of 27", {27}, '{11, 11, 10},
                          PHASE_POST_AFTER, WAIT_AT_START, 8'h5C);
    posted_word_in_stream("groups 11, 11, 10 cycles apart after gaps of 30 and 27", {30, 27}, '{11, 11, 10},
                          PHASE_POST_AFTER, WAIT_AT_START, 8'h6D);
    check_counters("after the posted words at each phase");
  endtask

  // Two words a tile posted back to back while a steady stream runs. Each
  // must be taken and land in the stream, so that the whole set can be
  // selected in it.
  localparam int SET_WORDS = 2;
  localparam int SET_POST_AFTER = 300;
  localparam int SET_LANDING_CYCLES = ANTENNAS * SET_WORDS * POST_LANDING_CYCLES;

  task automatic posted_set_in_stream(input string rate, input int spacing [3], input logic [7:0] flip);
    logic [63:0] old_words [ANTENNAS][$];
    logic [63:0] new_words [ANTENNAS][SET_WORDS];
    logic [1:0] status;
    logic [31:0] read_data;
    longint began;
    longint selected;
    int accepted;
    int busy;
    bit stopped;
    bit landed;
    bit switched;
    int first_group;
    int set2_groups;
    int fewest_changed;
    int no_gaps [$];

    $display("posted set at %s", rate);
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int w = 0; w < SET_WORDS; w++) old_words[a].push_back(weight_shadow[2][a][w]);
    end
    accepted = 0;
    busy = 0;
    stopped = 1'b0;
    landed = 1'b0;
    switched = 1'b0;
    first_group = group_count;
    words_landed = 0;
    longest_word_wait = 0;
    stream_stop = 1'b0;
    fork
      stream(no_gaps, spacing);
      begin
        repeat (SET_POST_AFTER) @(posedge clk);
        began = cycle;

        // choose word 1 with word 0 already changed
        for (int a = 0; a < ANTENNAS; a++) begin
          for (int w = 0; w < SET_WORDS; w++) begin
            new_words[a][w] = showing_word(2, a, w, flip ^ 8'(SET_WORDS * a + w));
            weight_shadow[2][a][w] = new_words[a][w];
          end
          for (int w = 0; w < SET_WORDS; w++) weight_shadow[2][a][w] = old_words[a][w];
        end

        // post words 0 and 1 of set 2 to each tile, sending WEIGHT_HIGH again while it is busy
        for (int a = 0; a < ANTENNAS && !stopped; a++) begin
          expect_access(1'b1, 16'h0008, 32'({3'(a), 3'd2, 5'd0}), STATUS_OK,
                        $sformatf("%s: WEIGHT_ADDR tile %0d set 2 word 0", rate, a));
          for (int w = 0; w < SET_WORDS && !stopped; w++) begin
            logic [63:0] word;
            word = new_words[a][w];
            expect_access(1'b1, 16'h0009, word[31:0], STATUS_OK, $sformatf("%s: WEIGHT_LOW tile %0d", rate, a));
            do begin
              ring_access(1'b1, 16'h000A, word[63:32], status, read_data);
              if (status == STATUS_BUSY) busy++;
            end while (status == STATUS_BUSY && cycle - began <= SET_LANDING_CYCLES);
            if (status == STATUS_OK) begin
              weight_shadow[2][a][w] = word;
              accepted++;
            end else begin
              stopped = 1'b1;
              if (status != STATUS_BUSY) begin
                fail($sformatf("%s: WEIGHT_HIGH post to tile %0d word %0d answered with status %0d", rate, a, w,
                               status));
              end
            end
          end
        end

        // the last word lands while the stream runs
        while (!stopped && !landed && cycle - began <= SET_LANDING_CYCLES) begin
          ring_access(1'b0, 16'h0002, '0, status, read_data);
          if (status == STATUS_OK && !read_data[0]) begin
            landed = 1'b1;
          end
        end
        if (!landed) begin
          fail($sformatf("%s: time-out, %0d of %0d words taken and %0d landed %0d cycles after the first WEIGHT_ADDR write, %0d posts answered busy",
                         rate, accepted, ANTENNAS * SET_WORDS, words_landed, cycle - began, busy));
        end else begin
          $display("%s: %0d words taken and %0d landed, STATUS bit 0 low %0d cycles after the first WEIGHT_ADDR write, %0d posts answered busy, the longest wait in the write buffer %0d cycles",
                   rate, accepted, words_landed, cycle - began, busy, longest_word_wait);
          if (words_landed != ANTENNAS * SET_WORDS) begin
            fail($sformatf("%s: %0d words left the write buffer, expected %0d", rate, words_landed,
                           ANTENNAS * SET_WORDS));
          end
          expect_access(1'b1, 16'h0001, 32'd2, STATUS_OK, {rate, ": select set 2 in the stream"});
          switched = 1'b1;
          selected = cycle;
          repeat (6 * spacing[0] + 100) @(posedge clk);
          expect_read(16'h0008, 32'h0000_0742, {rate, ": WEIGHT_ADDR after the last post"});
        end
        stream_stop = 1'b1;
      end
    join
    idle(150);

    // groups after the selection used set 2, and every antenna shows its words
    if (switched) begin
      set2_groups = 0;
      for (int n = first_group; n < group_count; n++) begin
        if (take_cycle[n] > selected && take_set[n] == 2) set2_groups++;
      end
      if (set2_groups == 0) begin
        fail($sformatf("%s: no group used set 2 after its selection", rate));
      end
      fewest_changed = group_count;
      for (int a = 0; a < ANTENNAS; a++) begin
        int changed;
        changed = groups_changed(2, a, first_group, old_words[a]);
        if (changed < fewest_changed) fewest_changed = changed;
        if (changed == 0) begin
          fail($sformatf("%s: no output of antenna %0d shows the posted words", rate, a));
        end
      end
      $display("%s: %0d groups, %0d of them on set 2 after the selection, at least %0d with each antenna changed by the words",
               rate, group_count - first_group, set2_groups, fewest_changed);
    end
    if (worst_first_word > FIRST_WORD_BUDGET) begin
      fail($sformatf("%s: worst_first_word_cycles %0d, over the budget of %0d", rate, worst_first_word,
                     FIRST_WORD_BUDGET));
    end

    // back to set 1, and wait until set 2 is out of use
    expect_access(1'b1, 16'h0001, 32'd1, STATUS_OK, {rate, ": select set 1 after the stream"});
    idle(150);
  endtask

  task automatic run_posted_set();
    load_posted_sets();
    posted_set_in_stream("one group every 16 cycles", '{16, 16, 16}, 8'h35);
    posted_set_in_stream("one group every 32 cycles", '{32, 32, 32}, 8'h46);
    posted_set_in_stream("groups 11, 11, 10 cycles apart", '{11, 11, 10}, 8'h57);
    check_counters("after the posted sets");
  endtask

  // registers, traffic, posted weights, set switches and resets
  task automatic run_main();

    check_scan_wiring();

    // identification and plain refusals
    $display("registers");
    expect_read(16'h0000, DEVICE_ID, "ID");
    expect_read(16'h0001, 32'd0, "CONTROL after reset");
    expect_access(1'b1, 16'h0000, 32'd1, STATUS_ERROR, "write to ID");
    expect_access(1'b0, 16'h000A, 32'd0, STATUS_ERROR, "read of WEIGHT_HIGH");
    expect_access(1'b0, 16'h0007, 32'd0, STATUS_ERROR, "unmapped 0x0007");
    expect_access(1'b0, 16'h0106, 32'd0, STATUS_ERROR, "unmapped 0x0106");
    expect_access(1'b0, 16'h0200, 32'd0, STATUS_ERROR, "unmapped 0x0200");
    expect_access(1'b1, 16'h0100, 32'd1 | (32'd1 << 6), STATUS_ERROR, "layer write to the selected set");
    expect_access(1'b1, 16'h0108, 32'd33 | (32'd1 << 6), STATUS_ERROR, "layer write with T = 33");
    expect_access(1'b1, 16'h010C, 32'd201, STATUS_ERROR, "tap delay 201");
    expect_access(1'b1, 16'h010D, 32'd201 << 8, STATUS_ERROR, "neighbour delay 201");
    expect_access(1'b1, 16'h010C, 32'hC8C8C8C8, STATUS_OK, "tap delays 200");
    expect_read(16'h010C, 32'hC8C8C8C8, "tap delays read back");

    // empty set 0: zero outputs at L, with history zero taps
    $display("empty set");
    groups(6, 8, 12);
    idle(120);

    // invalid tables refused at selection
    layer_shadow[2][0] = {1'b1, 1'b0, 5'd9, 4'd0, 4'd2, 6'd4};
    expect_access(1'b1, 16'h0110, 32'(layer_shadow[2][0]), STATUS_OK, "output layer with two rounds");
    expect_access(1'b1, 16'h0001, 32'd2, STATUS_ERROR, "select a table with R = 2 output");
    layer_shadow[2][0] = {1'b0, 1'b0, 5'd9, 4'd12, 4'd7, 6'd4};
    expect_access(1'b1, 16'h0110, 32'(layer_shadow[2][0]), STATUS_OK, "hidden layer of 28 words");
    expect_access(1'b1, 16'h0001, 32'd2, STATUS_ERROR, "select a hidden round ending at word 27");
    layer_shadow[2][0] = {1'b1, 1'b0, 5'd9, 4'd12, 4'd1, 6'd30};
    layer_shadow[2][1] = {1'b1, 1'b0, 5'd9, 4'd12, 4'd1, 6'd3};
    expect_access(1'b1, 16'h0110, 32'(layer_shadow[2][0]), STATUS_OK, "output layer of 30");
    expect_access(1'b1, 16'h0111, 32'(layer_shadow[2][1]), STATUS_OK, "second output layer");
    expect_access(1'b1, 16'h0001, 32'd2, STATUS_ERROR, "select 33 words with two output layers");

    // set 1: a biased network with taps up to 200
    $display("load set 1");
    make_program(1, 2, 5, 2, 6);
    delay_shadow[1] = '{8'd0, 8'd1, 8'd3, 8'd200, 8'd0, 8'd2};
    load_set(1, BLOCK_WORDS);
    expect_read(16'h0109, 32'(layer_shadow[1][1]), "LAYER read back");
    expect_read(16'h010D, {16'd0, delay_shadow[1][5], delay_shadow[1][4]}, "TAPS_NEIGHBOUR read back");
    expect_access(1'b1, 16'h0001, 32'd1, STATUS_OK, "select set 1");
    expect_access(1'b1, 16'h0104 + 8, 32'd0, STATUS_ERROR, "tap write to the selected set");

    // traffic at several rates
    $display("traffic");
    groups(1, 40, 40);
    groups(40, 10, 10);
    groups(80, 8, 8);
    groups(60, 8, 12);
    idle(60);
    groups(30, 31, 31);
    groups(30, 16, 16);
    groups(40, 8, 60);
    idle(150);
    check_counters("after traffic");

    // framing errors and overruns keep later samples aligned
    $display("errors");
    repeat (20) begin
      drive('1);
      idle($urandom_range(6, 1));
      drive(8'(1) << $urandom_range(7, 0));
      drive('1);
      idle(8);
    end
    idle(150);
    check_counters("after errors");
    expect_access(1'b1, 16'h0003, 32'd0, STATUS_OK, "clear FRAMING_ERRORS");
    expect_access(1'b1, 16'h0004, 32'd0, STATUS_OK, "clear OVERRUNS");
    framing_count = 0;
    overrun_count = 0;
    check_counters("after clear");

    // A row that enters the FIFOs under a wrong tag stands for a result that
    // is not there at release: one zero sample per antenna, counted, and the
    // later samples stay aligned.
    $display("missing result");
    fork
      groups(30, 8, 10);
      begin
        logic [3:0] wrong_tag;
        repeat (100) @(posedge clk);
        // the last row of a block, so that no row follows while the forced
        // value may still stand
        @(negedge clk iff dut.u_output_stage.result_valid[0] && !dut.rs_valid[0]);
        wrong_tag = dut.u_output_stage.row_tag + 4'd8;
        foreach (expected[i]) begin
          if (missing_group < 0 && expected[i].group % 16 == int'(dut.u_output_stage.row_tag)) begin
            missing_group = expected[i].group;
          end
        end
        force dut.u_output_stage.row_tag = wrong_tag;
        @(negedge clk);
        release dut.u_output_stage.row_tag;
      end
    join
    idle(150);
    if (missing_seen != ANTENNAS) begin
      fail($sformatf("%0d zero samples for the mistagged row, expected %0d", missing_seen, ANTENNAS));
    end
    missing_expected = ANTENNAS;
    missing_group = -1;
    check_counters("after a missing result");
    expect_access(1'b1, 16'h0005, 32'd0, STATUS_OK, "clear MISSING_RESULTS");
    missing_expected = 0;

    // posted weights at the full rate wait for a free bank cycle
    $display("posted weights");
    make_program(3, 1, 6, 2, 8);
    delay_shadow[3] = '{8'd4, 8'd0, 8'd2, 8'd1, 8'd7, 8'd5};
    for (int l = 0; l < LAYERS; l++) begin
      expect_access(1'b1, 16'(16'h0118 + l), 32'(layer_shadow[3][l]), STATUS_OK, "set 3 layer");
    end
    fork
      groups(250, 8, 8);
      begin
        logic [1:0] status;
        logic [31:0] read_data;
        repeat (100) @(posedge clk);
        expect_access(1'b1, 16'h0008, 32'({3'd5, 3'd3, 5'd0}), STATUS_OK, "weight address, set 3");
        expect_access(1'b1, 16'h0009, weight_shadow[3][5][0][31:0], STATUS_OK, "weight low");
        expect_access(1'b1, 16'h000A, weight_shadow[3][5][0][63:32], STATUS_OK, "post during the full rate");
        expect_read(16'h0002, 32'd1, "STATUS with a waiting word");
        expect_access(1'b1, 16'h000A, 32'd0, STATUS_BUSY, "second post during the full rate");
        expect_access(1'b1, 16'h0001, 32'd3, STATUS_BUSY, "select set 3 with its word waiting");
        expect_access(1'b1, 16'h0108, 32'd0, STATUS_ERROR, "layer write to the selected set 1");
      end
    join
    idle(150);
    expect_read(16'h0002, 32'd0, "STATUS after the stream");
    load_set(3, BLOCK_WORDS);

    // set switch in a gap
    $display("set switch");
    expect_access(1'b1, 16'h0001, 32'd3, STATUS_OK, "select set 3");
    groups(50, 8, 14);
    idle(150);
    expect_access(1'b1, 16'h0108, 32'(layer_shadow[1][0]), STATUS_OK, "write to set 1 once out of use");

    // set switch in traffic: the old set stays in use while its blocks last
    $display("set switch in traffic");
    fork
      groups(90, 31, 31);
      begin
        logic [1:0] status;
        logic [31:0] read_data;
        int old_set;
        int new_set;
        repeat (150) @(posedge clk);
        ring_period = 1.3ns;
        old_set = 3;
        new_set = 1;
        repeat (8) begin
          expect_access(1'b1, 16'h0001, 32'(new_set), STATUS_OK, "select in traffic");
          ring_access(1'b1, 16'(16'h0104 + 8 * old_set),
                      {delay_shadow[old_set][3], delay_shadow[old_set][2], delay_shadow[old_set][1], delay_shadow[old_set][0]},
                      status, read_data);
          $display("tap write to set %0d just after its deselection: status %0d", old_set, status);
          if (status == STATUS_ERROR) begin
            refused_in_use++;
          end
          repeat (100) @(posedge clk);
          expect_access(1'b1, 16'(16'h0104 + 8 * old_set),
                        {delay_shadow[old_set][3], delay_shadow[old_set][2], delay_shadow[old_set][1], delay_shadow[old_set][0]},
                        STATUS_OK, "tap write 100 cycles after the deselection");
          old_set = new_set;
          new_set = new_set == 1 ? 3 : 1;
        end
        ring_period = RING_PERIOD;
      end
    join
    idle(150);

    // compute reset in mid-traffic
    $display("compute reset in traffic");
    fork
      groups(30, 8, 9);
      begin
        repeat (120) @(posedge clk);
        compute_reset(48);
      end
    join
    idle(150);
    check_counters("after compute reset");

    // first groups after a reset: cycle k+5 is ignored, k+6 is taken
    $display("first cycle after reset");
    compute_reset(48);
    idle(4);
    drive('1);
    drive('1);

    idle(10);
    groups(20, 8, 12);
    idle(150);
    check_counters("after second compute reset");
    expect_read(16'h0109, 32'd0, "LAYER after a compute reset");
    expect_read(16'h010C, 32'd0, "TAPS_OWN after a compute reset");
    expect_read(16'h0001, 32'd0, "CONTROL after a compute reset");

    // long delays right after the reset read zero
    $display("history after reset");
    make_program(4, 1, 4, 1, 5);
    delay_shadow[4] = '{8'd0, 8'd200, 8'd100, 8'd3, 8'd150, 8'd199};
    load_set(4, 12);
    expect_access(1'b1, 16'h0001, 32'd4, STATUS_OK, "select set 4");
    groups(250, 8, 10);
    idle(150);
    check_counters("end");

  endtask

  initial begin
    for (int s = 0; s < SETS; s++) begin
      for (int l = 0; l < LAYERS; l++) layer_shadow[s][l] = '0;
      for (int k = 0; k < TAPS; k++) delay_shadow[s][k] = '0;
    end

    // reset both domains
    $display("reset");
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    if ($test$plusargs("rates")) begin
      run_rates();
    end else if ($test$plusargs("tables")) begin
      run_tables();
    end else if ($test$plusargs("output_reset")) begin
      run_output_reset();
    end else if ($test$plusargs("posted_weight")) begin
      run_posted_weight();
    end else if ($test$plusargs("posted_phases")) begin
      run_posted_phases();
    end else if ($test$plusargs("posted_set")) begin
      run_posted_set();
    end else begin
      run_main();
    end

    $display("FIGURE worst_first_word_cycles %0d", worst_first_word);
    $display("FIGURE worst_release_slack_cycles %0d", worst_release_slack);
    $display("FIGURE most_fifo_entries %0d", fifo_most);
    $display("%0d outputs checked, %0d writes refused for a set in use by blocks", outputs_checked, refused_in_use);
    if (errors == 0 && outputs_checked > 0) begin
      $display("TOP UNIT PASS");
    end else begin
      $display("TOP UNIT FAIL: %0d errors", errors);
      $fatal(1, "top_tb failed");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $fatal(1, "watchdog");
  end

endmodule
