// Moretonbay-DPD top-level testbench

`timescale 1ns/1ps

module dpd_tb;

  import dpd_tb_pkg::*;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] in_valid = '0;
  logic [255:0] in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [7:0] out_valid;
  logic [255:0] out_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [4:0] scan_out;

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

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.941;
  real ring_period_ns = 8.0;
  real ring_phase_ns = 1.3;
  bit trace = 0;
  bit keep_carried = 0;

  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    trace = $test$plusargs("trace");
    keep_carried = $test$plusargs("keep_carried");
  endfunction

  // clocks
  initial begin : clock_generator
    real high_ns;
    read_options();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : ring_clock_generator
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // error accounting
  int errors = 0;
  int reported = 0;
  int output_checks = 0;
  int ring_checks = 0;
  int register_checks = 0;

  function automatic void fail(string message);
    errors++;
    if (reported < 60) $display("ERROR %0.1f ns: %s", $realtime, message);
    if (reported == 60) $display("ERROR further messages suppressed");
    reported++;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------------------
  // register model

  logic [31:0] model_layer [SETS][LAYERS];
  logic [31:0] model_taps_own [SETS];
  logic [31:0] model_taps_neighbour [SETS];
  logic [63:0] model_weight [ANTENNAS][SETS][WORDS];
  bit model_weight_known [ANTENNAS][SETS][WORDS];
  int model_selected = 0;
  logic [10:0] model_weight_addr = '0;
  logic [31:0] model_weight_low = '0;
  logic [31:0] model_capture_inject = '0;
  logic [11:0] model_capture_addr = '0;
  int model_framing = 0;
  int model_overruns = 0;
  int model_history = 0;
  int model_ecc_corrected = 0;
  int model_ecc_failed = 0;

  // posted word and set use
  bit buffer_maybe_full = 0;
  int buffer_set = -1;
  longint buffer_post_cycle = 0;
  int previous_set = -1;
  longint previous_until = 0;

  // capture state seen from the bench
  bit capture_armed = 0;
  bit capture_done = 0;
  int capture_antenna = 0;

  // set switch windows
  int switch_id = -1;
  bit switch_open = 0;
  int switch_old = 0;
  int switch_new = 0;
  longint switch_close = 0;
  bit switch_resolved [int];
  bit switch_accepted [int];
  bit switch_new_seen [int];

  function automatic void clear_register_model();
    for (int s = 0; s < SETS; s++) begin
      for (int l = 0; l < LAYERS; l++) model_layer[s][l] = '0;
      model_taps_own[s] = '0;
      model_taps_neighbour[s] = '0;
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int w = 0; w < WORDS; w++) model_weight_known[a][s][w] = 0;
      end
    end
    model_selected = 0;
    model_weight_addr = '0;
    model_weight_low = '0;
    model_capture_inject = '0;
    model_capture_addr = '0;
    model_framing = 0;
    model_overruns = 0;
    model_history = 0;
    model_ecc_corrected = 0;
    model_ecc_failed = 0;
    buffer_maybe_full = 0;
    buffer_set = -1;
    previous_set = -1;
    capture_armed = 0;
    capture_done = 0;
    if (switch_open) begin
      switch_resolved[switch_id] = 1;
      switch_accepted[switch_id] = 0;
    end
    switch_open = 0;
  endfunction

  function automatic logic [4*32-1:0] packed_layers(int set);
    logic [4*32-1:0] layers;
    for (int l = 0; l < LAYERS; l++) layers[32*l +: 32] = model_layer[set][l];
    return layers;
  endfunction

  // ---------------------------------------------------------------------------
  // sample side: taking groups and expected outputs

  typedef struct {
    int group;
    longint taken;
    logic [255:0] expect_old;
    logic [255:0] expect_new;
    bit two;
    int set_old;
    int set_new;
    int switch_ref;
    bit optional;
    bit known;
    bit file_only;
  } expect_t;

  expect_t expected [longint];
  longint cycle = 0;
  bit compute_in_reset = 1;
  longint compute_release_edge = -1;
  longint compute_assert_edge = -1;
  realtime compute_release_time = 0;
  longint last_taken = -1000;
  logic [255:0] history [$];
  longint history_cycle [$];
  logic [255:0] group_output [$];
  int group_set [int];
  longint missed [$];
  int max_latency = 0;
  int outputs_seen = 0;
  int outputs_lost = 0;
  int groups_taken = 0;

  // throughput window
  longint window_start = -1;
  longint window_end = -1;
  longint window_first = -1;
  longint window_last = -1;
  int window_count = 0;

  // vector comparison
  bit vector_active = 0;
  string vector_case = "";
  logic [255:0] vector_expect [$];
  int vector_index = 0;
  int vector_mismatches = 0;

  function automatic logic [31:0] sample_at(int antenna, int group);
    if (antenna < 0 || antenna >= ANTENNAS || group < 0) return '0;
    return history[group][32*antenna +: 32];
  endfunction

  function automatic logic [FEATURES*16-1:0] features_of(int antenna, int group, int set);
    logic [FEATURES*16-1:0] features;
    for (int k = 0; k < 6; k++) begin
      int delay;
      int source;
      logic [31:0] sample;
      if (k < 4) begin
        delay = int'(model_taps_own[set][8*k +: 8]);
        source = antenna;
      end else begin
        delay = int'(model_taps_neighbour[set][8*(k-4) +: 8]);
        source = (k == 4) ? antenna - 1 : antenna + 1;
      end
      sample = sample_at(source, group - delay);
      features[32*k +: 16] = sample[31:16];
      features[32*k+16 +: 16] = sample[15:0];
    end
    return features;
  endfunction

  // Window entries 12 to 15 of each tile and row, and the features that each
  // row holds for a block in which it has no group. The bench knows the row of
  // a group only while a run places its groups in blocks of declared sizes.
  logic [63:0] carried [ANTENNAS][4];
  logic [3:0] carried_known [ANTENNAS][4];
  logic [FEATURES*16-1:0] held [ANTENNAS][4];
  bit held_known [4];
  int placed_sizes [$];
  int placed_size = 0;
  int placed_row = 0;
  int carried_nonzero_reads = 0;
  int carried_zero_reads = 0;

  function automatic void clear_held();
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < ANTENNAS; a++) held[a][s] = '0;
      held_known[s] = 1;
    end
  endfunction

  function automatic void clear_rows();
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int s = 0; s < 4; s++) begin
        carried[a][s] = '0;
        carried_known[a][s] = '1;
      end
    end
    clear_held();
  endfunction

  // values of entries 12 to 15 that every row of a tile shares
  function automatic void shared_carried(int a, output logic [63:0] value, output logic [3:0] known);
    value = carried[a][0];
    known = carried_known[a][0];
    for (int s = 1; s < 4; s++) begin
      for (int e = 0; e < 4; e++) begin
        if (!carried_known[a][s][e] || carried[a][s][16*e +: 16] != value[16*e +: 16]) known[e] = 0;
      end
    end
  endfunction

  // A group that the bench cannot place may change entries 12 to 15 of any row.
  function automatic void forget_carried(int set);
    logic [3:0] entries;
    entries = hidden_writes(packed_layers(set));
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int s = 0; s < 4; s++) carried_known[a][s] &= ~entries;
    end
  endfunction

  // every antenna of one group on one set, in a known row or (row -1) in any;
  // a known row takes the results into the carried entries
  function automatic logic [255:0] group_expect(int group, int set, int row, output bit known, output bit carried_ok);
    logic [255:0] result;
    logic [4*32-1:0] layers;
    int words;
    bit has_output;
    bit read_any;
    bit read_nonzero;
    known = 1;
    carried_ok = 1;
    result = '0;
    layers = packed_layers(set);
    words = table_words(layers);
    if (!table_valid(layers)) words = 0;
    if (row >= 0) begin
      for (int a = 0; a < ANTENNAS; a++) held[a][row] = features_of(a, group, set);
      held_known[row] = 1;
    end else begin
      for (int s = 0; s < 4; s++) held_known[s] = 0;
    end
    if (words == 0) return '0;
    has_output = layers[32*(table_layers(layers)-1)+20];
    read_any = 0;
    read_nonzero = 0;
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [WORDS*64-1:0] weights;
      logic [63:0] hidden;
      logic [3:0] hidden_known;
      logic [63:0] after;
      logic [3:0] after_known;
      logic [31:0] value;
      bit undefined;
      bit carried_read;
      bit weights_known;
      weights = '0;
      weights_known = 1;
      for (int w = 0; w < words; w++) begin
        if (!model_weight_known[a][set][w]) weights_known = 0;
        weights[64*w +: 64] = model_weight[a][set][w];
      end

      // Without an output layer the output is zero whatever the bank holds.
      if (!weights_known) begin
        if (has_output) known = 0;
        if (row >= 0) carried_known[a][row] &= ~hidden_writes(layers);
        continue;
      end
      if (row >= 0) begin
        hidden = carried[a][row];
        hidden_known = carried_known[a][row];
      end else begin
        shared_carried(a, hidden, hidden_known);
      end
      value = run_program(layers, weights, features_of(a, group, set), hidden, hidden_known, after, after_known,
                          undefined, carried_read);
      if (has_output) result[32*a +: 32] = value;
      if (undefined) carried_ok = 0;
      if (carried_read) read_any = 1;
      if (carried_read && hidden != '0) read_nonzero = 1;
      if (row >= 0) begin
        carried[a][row] = after;
        carried_known[a][row] = after_known;
      end
    end
    if (read_nonzero) carried_nonzero_reads++;
    else if (read_any) carried_zero_reads++;
    return result;
  endfunction

  // Rows without a group run the block's program on the features they hold.
  function automatic void run_idle_rows(int set, int first_row);
    logic [4*32-1:0] layers;
    int words;
    layers = packed_layers(set);
    words = table_words(layers);
    if (!table_valid(layers) || words == 0) return;
    for (int s = first_row; s < 4; s++) begin
      if (!held_known[s]) fail($sformatf("bench: row %0d runs without a group on features the bench cannot place", s));
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [WORDS*64-1:0] weights;
      bit weights_known;
      weights = '0;
      weights_known = 1;
      for (int w = 0; w < words; w++) begin
        if (!model_weight_known[a][set][w]) weights_known = 0;
        weights[64*w +: 64] = model_weight[a][set][w];
      end
      if (!weights_known) begin
        for (int s = first_row; s < 4; s++) carried_known[a][s] &= ~hidden_writes(layers);
        continue;
      end
      for (int s = first_row; s < 4; s++) begin
        logic [63:0] after;
        logic [3:0] after_known;
        bit undefined;
        bit carried_read;
        void'(run_program(layers, weights, held[a][s], carried[a][s], carried_known[a][s], after, after_known,
                          undefined, carried_read));
        if (undefined) fail($sformatf("bench: row %0d of tile %0d runs without a group on entries it cannot know", s, a));
        carried[a][s] = after;
        carried_known[a][s] = after_known;
      end
    end
  endfunction

  function automatic void take_group(longint t);
    expect_t record;
    bit known_old;
    bit known_new;
    bit carried_old;
    bit carried_new;
    int group;
    int row;
    group = history.size();
    history.push_back(in_data);
    history_cycle.push_back(t);
    group_output.push_back('0);
    groups_taken++;
    if (model_history < HISTORY_LIMIT) model_history++;
    if (switch_open && switch_resolved.exists(switch_id) && switch_resolved[switch_id] && t > switch_close) switch_open = 0;
    record.group = group;
    record.taken = t;
    record.optional = 0;
    record.switch_ref = -1;
    record.two = 0;
    record.file_only = 0;

    // row of the group when the run places its blocks
    row = -1;
    if (placed_size == 0 && placed_sizes.size() > 0) begin
      placed_size = placed_sizes.pop_front();
      placed_row = 0;
    end
    if (placed_size > 0) begin
      row = placed_row;
      if (switch_open) fail($sformatf("bench: placed group %0d taken while a set switch is open", group));
    end

    if (switch_open) begin
      record.expect_old = group_expect(group, switch_old, row, known_old, carried_old);
      record.expect_new = group_expect(group, switch_new, row, known_new, carried_new);
      record.set_old = switch_old;
      record.set_new = switch_new;
      record.two = 1;
      record.switch_ref = switch_id;
      record.known = known_old && known_new;
      carried_old = carried_old && carried_new;
    end else begin
      record.expect_old = group_expect(group, model_selected, row, known_old, carried_old);
      record.expect_new = record.expect_old;
      record.set_old = model_selected;
      record.set_new = model_selected;
      record.known = known_old;
    end
    if (!record.known) fail($sformatf("bench: group %0d uses a weight word that was never loaded", group));

    // The vector files give what the bench cannot, for groups it does not place.
    if (!carried_old) begin
      if (vector_active && row < 0) record.file_only = 1;
      else fail($sformatf("bench: group %0d reads window entries 12 to 15 that the bench cannot place in a row", group));
    end
    if (row < 0) begin
      forget_carried(record.set_old);
      forget_carried(record.set_new);
    end else begin
      placed_row++;
      if (placed_row == placed_size) begin
        run_idle_rows(model_selected, placed_size);
        placed_size = 0;
      end
    end
    expected[t + LATENCY] = record;
    last_taken = t;
  endfunction

  function automatic void on_compute_assert(longint r);
    longint keys [$];
    foreach (expected[key]) keys.push_back(key);
    foreach (keys[i]) begin
      if (keys[i] > r + RESET_TAKE) begin
        expected.delete(keys[i]);
      end else if (keys[i] > r) begin
        expected[keys[i]].optional = 1;
      end
    end
    missed.delete();
    clear_register_model();
    if (keep_carried) clear_held();
    else clear_rows();
    placed_sizes.delete();
    placed_size = 0;
    history.delete();
    history_cycle.delete();
    group_output.delete();
    group_set.delete();
    last_taken = -1000;
    compute_assert_edge = r;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!compute_in_reset) on_compute_assert(cycle);
      compute_in_reset = 1;
    end else begin
      if (compute_in_reset) begin
        compute_in_reset = 0;
        compute_release_edge = cycle;
        compute_release_time = $realtime;
        last_taken = -1000;
      end
      if (cycle >= compute_release_edge + RESET_TAKE) begin
        if (&in_valid) begin
          if (cycle - last_taken >= SPACING) take_group(cycle);
          else if (model_overruns < 65535) model_overruns++;
        end else if (|in_valid) begin
          if (model_framing < 65535) model_framing++;
        end
      end
    end
  end

  // output checks
  function automatic void report_mismatch(longint c, expect_t record);
    for (int a = 0; a < ANTENNAS; a++) begin
      if (out_data[32*a +: 32] !== record.expect_old[32*a +: 32] &&
          (!record.two || out_data[32*a +: 32] !== record.expect_new[32*a +: 32])) begin
        if (record.two) begin
          fail($sformatf("output mismatch cycle %0d group %0d antenna %0d: expected %08h (old set) or %08h (new set), got %08h",
                         c, record.group, a, record.expect_old[32*a +: 32], record.expect_new[32*a +: 32], out_data[32*a +: 32]));
        end else begin
          fail($sformatf("output mismatch cycle %0d group %0d antenna %0d: expected %08h, got %08h",
                         c, record.group, a, record.expect_old[32*a +: 32], out_data[32*a +: 32]));
        end
      end
    end
  endfunction

  function automatic void count_output(longint c, int latency);
    outputs_seen++;
    if (latency > max_latency) max_latency = latency;
    if (window_start >= 0 && c >= window_start && c <= window_end) begin
      if (window_first < 0) window_first = c;
      window_last = c;
      window_count++;
    end
  endfunction

  function automatic void check_vector(longint c);
    logic [255:0] reference;
    if (!vector_active) return;
    if (vector_expect.size() == 0) begin
      fail($sformatf("vectors %s: output at cycle %0d after the last expected line", vector_case, c));
      return;
    end
    reference = vector_expect.pop_front();
    for (int a = 0; a < ANTENNAS; a++) begin
      if (out_data[32*a +: 32] !== reference[32*a +: 32]) begin
        vector_mismatches++;
        fail($sformatf("vectors %s line %0d antenna %0d cycle %0d: file %08h, got %08h",
                       vector_case, vector_index, a, c, reference[32*a +: 32], out_data[32*a +: 32]));
      end
    end
    vector_index++;
  endfunction

  function automatic void check_output(longint c);
    if ($isunknown(out_valid) || $isunknown(out_data)) begin
      fail($sformatf("out_valid or out_data unknown in cycle %0d: %b", c, out_valid));
      return;
    end
    if (expected.exists(c)) begin
      expect_t record;
      record = expected[c];
      expected.delete(c);
      output_checks++;
      if (out_valid == 8'hFF) begin
        bit match_old;
        bit match_new;
        match_old = (out_data == record.expect_old) || record.file_only;
        match_new = record.two && (out_data == record.expect_new) && !record.file_only;
        if (record.two && switch_resolved.exists(record.switch_ref) && switch_resolved[record.switch_ref] &&
            !switch_accepted[record.switch_ref]) match_new = 0;
        if (!match_old && !match_new) begin
          report_mismatch(c, record);
        end else if (record.two && match_new && !match_old) begin
          switch_new_seen[record.switch_ref] = 1;
        end else if (record.two && match_old && !match_new && switch_new_seen.exists(record.switch_ref)) begin
          fail($sformatf("group %0d in cycle %0d used the old set after an earlier group used the new one", record.group, c));
        end
        if (record.group < group_output.size() && record.taken == history_cycle[record.group]) begin
          group_output[record.group] = out_data;
          if (match_old != match_new) group_set[record.group] = match_old ? record.set_old : record.set_new;
        end
        count_output(c, int'(c - record.taken));
        check_vector(c);
      end else if (record.optional && out_valid == 8'h00 && out_data == '0) begin
        outputs_lost++;
      end else begin
        fail($sformatf("cycle %0d group %0d (taken in cycle %0d): out_valid %b, expected all eight high",
                       c, record.group, record.taken, out_valid));
        if (out_valid == 8'h00) missed.push_back(record.taken);
      end
    end else if (out_valid != 8'h00 || out_data != '0) begin
      if (out_valid != 8'h00 && missed.size() > 0) begin
        longint taken;
        taken = missed.pop_front();
        count_output(c, int'(c - taken));
        fail($sformatf("output in cycle %0d with no group due: latency %0d if it belongs to the oldest missing group",
                       c, c - taken));
      end else begin
        fail($sformatf("output in cycle %0d with no group due: out_valid %b out_data %064h", c, out_valid, out_data));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (compute_release_edge >= 0) check_output(cycle + 1);
  end

  // ---------------------------------------------------------------------------
  // sample stimulus

  task automatic drive(logic [7:0] valid, logic [255:0] data);
    @(negedge clk);
    in_valid <= valid;
    in_data <= data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(8'h00, random_group());
  endtask

  task automatic send_group();
    drive(8'hFF, random_group());
  endtask

  // count groups with a fixed spacing in cycles
  task automatic stream(int count, int spacing);
    for (int n = 0; n < count; n++) begin
      send_group();
      idle(spacing - 1);
    end
  endtask

  // line rate of 122.88 MSps at 1062.5 MHz, 8.6466 cycles a group
  task automatic stream_line_rate(int count);
    real position;
    int last;
    position = 0.0;
    last = 0;
    for (int n = 0; n < count; n++) begin
      int next;
      send_group();
      position += 1062.5 / 122.88;
      next = int'($floor(position));
      idle(next - last - 1);
      last = next;
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain_outputs();
    wait_cycles(LATENCY + 12);
  endtask

  // ---------------------------------------------------------------------------
  // register ring: stimulus, forwarding prediction, responses

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    longint arrival;
    bit taken;
    bit done;
    bit in_place;
    bit lost;
    longint lost_deadline;
    bit dropped;
    logic [1:0] status;
    logic [31:0] read_data;
    longint answer_cycle;
  } request_t;

  localparam byte RING_EXACT = 1;
  localparam byte RING_OPTIONAL = 2;

  logic [32:0] ring_queue [$];
  longint ring_hold_until = 0;
  longint ring_cycle = 0;
  bit ring_in_reset = 1;
  longint ring_release_edge = -1;
  longint ring_assert_edge = -1;
  byte ring_expect_kind [longint];
  logic [31:0] ring_expect_data [longint];
  int ring_expect_tag [longint];
  int maybe_in_place [longint];
  request_t requests [int];
  int next_tag = 0;
  bit parse_have_header = 0;
  logic [31:0] parse_header;
  longint parse_header_cycle;
  bit node_holding = 0;
  int node_held_tag = -1;
  longint node_release_cycle = -100;
  bit response_wait_data = 0;
  logic [31:0] response_header;
  longint last_response_cycle = -100;
  bit ring_lock = 0;
  longint last_flit_cycle = -1;
  int silent_requests = 0;
  int forwarded_flits = 0;
  int responses_seen = 0;
  int busy_in_place_seen = 0;

  function automatic logic [31:0] request_header(bit write, int tag, logic [15:0] addr);
    return {NODE, 1'b0, write, 2'b00, 8'(tag), addr};
  endfunction

  function automatic logic [31:0] busy_header(logic [31:0] header);
    return {NODE, 1'b1, header[26], ST_BUSY, header[23:16], header[15:0]};
  endfunction

  function automatic void expect_ring(longint m, byte kind, logic [31:0] data, int tag);
    if (ring_expect_kind.exists(m) && ring_expect_kind[m] == RING_EXACT) begin
      fail($sformatf("bench: two flits predicted for ring cycle %0d", m));
    end
    ring_expect_kind[m] = kind;
    ring_expect_data[m] = data;
    ring_expect_tag[m] = tag;
  endfunction

  function automatic void resolve_packet(longint k, logic [31:0] header, logic [31:0] data);
    int tag;
    if (header[31:28] != NODE || header[27]) begin
      expect_ring(k + 2, RING_EXACT, header, -1);
      expect_ring(k + 3, RING_EXACT, data, -1);
      return;
    end
    tag = int'(header[23:16]);
    if (!requests.exists(tag)) begin
      fail($sformatf("bench: request with unknown tag %0d", tag));
      return;
    end
    requests[tag].arrival = k;
    if (node_holding) begin
      requests[tag].in_place = 1;
      expect_ring(k + 2, RING_EXACT, busy_header(header), -1);
      expect_ring(k + 3, RING_EXACT, 32'h0, tag);
    end else if (node_release_cycle >= k - 2) begin
      maybe_in_place[k + 2] = tag;
    end else begin
      requests[tag].taken = 1;
      node_holding = 1;
      node_held_tag = tag;
    end
  endfunction

  // A lone header to this node is dropped; one to another node is forwarded.
  function automatic void resolve_lone(longint k, logic [31:0] header);
    if (header[31:28] == NODE && !header[27]) begin
      int tag;
      tag = int'(header[23:16]);
      if (requests.exists(tag)) requests[tag].dropped = 1;
    end else begin
      expect_ring(k + 2, RING_EXACT, header, -1);
    end
  endfunction

  function automatic void on_ring_assert(longint r);
    longint keys [$];
    foreach (ring_expect_kind[key]) keys.push_back(key);
    foreach (keys[i]) begin
      if (keys[i] > r + 2) begin
        ring_expect_kind.delete(keys[i]);
      end else if (keys[i] > r) begin
        ring_expect_kind[keys[i]] = RING_OPTIONAL;
      end
    end
    keys.delete();
    foreach (maybe_in_place[key]) keys.push_back(key);
    foreach (keys[i]) maybe_in_place.delete(keys[i]);
    foreach (requests[tag]) begin
      if (!requests[tag].done && !requests[tag].dropped) begin
        requests[tag].lost = 1;
        requests[tag].lost_deadline = r + 2;
      end
    end
    node_holding = 0;
    parse_have_header = 0;
    ring_assert_edge = r;
  endfunction

  function automatic void ring_parse(longint m);
    if (m < ring_release_edge + RING_RESET_TAKE) begin
      if (ring_in_valid) expect_ring(m + 2, RING_OPTIONAL, ring_in_data, -1);
      if (ring_in_valid && ring_in_data[31:28] == NODE && !ring_in_data[27] && requests.exists(int'(ring_in_data[23:16])))
        requests[int'(ring_in_data[23:16])].dropped = 1;
      parse_have_header = 0;
      return;
    end
    if (parse_have_header) begin
      if (ring_in_valid) resolve_packet(parse_header_cycle, parse_header, ring_in_data);
      else resolve_lone(parse_header_cycle, parse_header);
      parse_have_header = 0;
    end else if (ring_in_valid) begin
      parse_have_header = 1;
      parse_header = ring_in_data;
      parse_header_cycle = m;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (!ring_in_reset) on_ring_assert(ring_cycle);
      ring_in_reset = 1;
      parse_have_header = 0;
    end else begin
      if (ring_in_reset) begin
        ring_in_reset = 0;
        ring_release_edge = ring_cycle;
      end
      ring_parse(ring_cycle);
    end
  end

  function automatic void complete_response(longint m, logic [31:0] header, logic [31:0] data);
    int tag;
    tag = int'(header[23:16]);
    responses_seen++;
    last_response_cycle = m;
    if (header[25:24] != ST_OK && data != 32'h0) begin
      fail($sformatf("ring cycle %0d: response tag %0d with status %0d carries data %08h", m, tag, header[25:24], data));
    end
    requests[tag].done = 1;
    requests[tag].status = header[25:24];
    requests[tag].read_data = data;
    requests[tag].answer_cycle = m;
  endfunction

  function automatic void accept_response_header(longint m, logic [31:0] data);
    int tag;
    tag = int'(data[23:16]);
    if (data[31:28] != NODE || !data[27] || !requests.exists(tag)) begin
      fail($sformatf("ring cycle %0d: flit %08h is neither a forwarded flit nor a response of this node", m, data));
      return;
    end
    if (requests[tag].done || requests[tag].dropped || requests[tag].in_place) begin
      fail($sformatf("ring cycle %0d: second response for tag %0d (%08h)", m, tag, data));
      return;
    end
    if (requests[tag].lost && m > requests[tag].lost_deadline) begin
      fail($sformatf("ring cycle %0d: response for tag %0d after the ring reset that lost it", m, tag));
    end
    if (data[15:0] != requests[tag].addr || data[26] != requests[tag].write || data[25:24] == 2'd3) begin
      fail($sformatf("ring cycle %0d: response header %08h does not match request %s %04h",
                     m, data, requests[tag].write ? "write" : "read", requests[tag].addr));
    end
    if (node_holding && node_held_tag == tag) begin
      node_holding = 0;
      node_release_cycle = m;
    end
    response_wait_data = 1;
    response_header = data;
  endfunction

  function automatic void check_ring_output(longint m);
    logic valid;
    logic [31:0] data;
    byte kind;
    valid = ring_out_valid;
    data = ring_out_data;
    if ($isunknown(valid) || (valid && $isunknown(data))) begin
      fail($sformatf("ring_out unknown in ring cycle %0d", m));
      return;
    end
    if (maybe_in_place.exists(m)) begin
      int tag;
      tag = maybe_in_place[m];
      maybe_in_place.delete(m);
      if (valid && data == busy_header(request_header(requests[tag].write, tag, requests[tag].addr))) begin
        requests[tag].in_place = 1;
        expect_ring(m + 1, RING_EXACT, 32'h0, tag);
        ring_checks++;
        return;
      end
      requests[tag].taken = 1;
      node_holding = 1;
      node_held_tag = tag;
    end
    kind = ring_expect_kind.exists(m) ? ring_expect_kind[m] : byte'(0);
    if (kind == RING_EXACT) begin
      logic [31:0] flit;
      int tag;
      flit = ring_expect_data[m];
      tag = ring_expect_tag[m];
      ring_expect_kind.delete(m);
      ring_checks++;
      if (response_wait_data) begin
        fail($sformatf("ring cycle %0d: response header %08h not followed by its data flit", m, response_header));
        response_wait_data = 0;
      end
      if (!valid || data != flit) begin
        fail($sformatf("ring cycle %0d: expected flit %08h, got %s%08h", m, flit, valid ? "" : "no flit, data ", data));
      end
      if (tag >= 0) begin
        requests[tag].done = 1;
        requests[tag].status = ST_BUSY;
        requests[tag].read_data = 32'h0;
        requests[tag].answer_cycle = m;
        busy_in_place_seen++;
        last_response_cycle = m;
      end else begin
        forwarded_flits++;
      end
      return;
    end
    if (kind == RING_OPTIONAL) begin
      ring_expect_kind.delete(m);
      if (!valid) return;
      if (data == ring_expect_data[m] && !response_wait_data) return;
    end
    if (response_wait_data) begin
      response_wait_data = 0;
      if (!valid && ring_in_reset && m <= ring_assert_edge + 2) return;
      if (!valid) begin
        fail($sformatf("ring cycle %0d: response header %08h not followed by its data flit", m, response_header));
        return;
      end
      complete_response(m, response_header, data);
      return;
    end
    if (valid) begin
      if (!ring_in_reset || m <= ring_assert_edge + 2) accept_response_header(m, data);
      else fail($sformatf("ring cycle %0d: ring_out_valid high during the ring reset", m));
    end
  endfunction

  always @(negedge ring_clk) begin
    longint m;
    m = ring_cycle + 1;
    if (ring_release_edge >= 0) check_ring_output(m);
    if (m >= ring_hold_until && ring_queue.size() > 0) begin
      logic [32:0] flit;
      flit = ring_queue.pop_front();
      if (flit[32]) last_flit_cycle = m;
      ring_in_valid <= flit[32];
      ring_in_data <= flit[31:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom();
    end
  end

  function automatic int allocate_tag();
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (next_tag + i) % 256;
      if (!requests.exists(tag)) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    fail("bench: no free tag");
    return 0;
  endfunction

  function automatic int post_request(bit write, logic [15:0] addr, logic [31:0] data);
    int tag;
    request_t request;
    tag = allocate_tag();
    request = '{write: write, addr: addr, data: data, arrival: -1, taken: 0, done: 0, in_place: 0, lost: 0,
                lost_deadline: 0, dropped: 0, status: 2'd3, read_data: 32'h0, answer_cycle: -1};
    requests[tag] = request;
    ring_queue.push_back({1'b1, request_header(write, tag, addr)});
    ring_queue.push_back({1'b1, write ? data : $urandom()});
    return tag;
  endfunction

  task automatic wait_request(int tag, int timeout, output bit answered);
    answered = 0;
    for (int i = 0; i < timeout; i++) begin
      @(negedge ring_clk);
      if (requests[tag].done) begin
        answered = 1;
        return;
      end
      if (requests[tag].lost || requests[tag].dropped) return;
    end
  endtask

  // Look just after the falling edge, once the driver has run, so that the
  // header goes out in the next cycle and the node has been free for two.
  task automatic ring_acquire();
    forever begin
      @(negedge ring_clk);
      #(ring_period_ns / 8.0);
      if (!(ring_lock || node_holding || response_wait_data || ring_cycle < last_response_cycle ||
            ring_cycle + 1 < ring_release_edge + RING_RESET_TAKE || ring_in_reset)) break;
    end
    ring_lock = 1;
  endtask

  // one request and its response
  task automatic ring_transfer(bit write, logic [15:0] addr, logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] read_data, output bit answered);
    int tag;
    ring_acquire();
    tag = post_request(write, addr, data);
    if (trace) note($sformatf("request tag %0d %s %04h %08h", tag, write ? "write" : "read", addr, data));
    wait_request(tag, 400, answered);
    if (trace) note($sformatf("response tag %0d status %0d data %08h", tag, requests[tag].status, requests[tag].read_data));
    if (requests[tag].lost) begin
      repeat (4) @(negedge ring_clk);
      answered = requests[tag].done;
    end
    status = requests[tag].status;
    read_data = requests[tag].read_data;
    if (!answered && !requests[tag].lost) begin
      fail($sformatf("no response to %s of %04h (tag %0d)", write ? "write" : "read", addr, tag));
      silent_requests++;
      if (silent_requests >= 3) begin
        $display("BENCH FAIL: the ring node stopped answering");
        $error("ring node silent");
        $finish;
      end
    end else begin
      silent_requests = 0;
    end
    requests.delete(tag);
    ring_lock = 0;
  endtask

  // ---------------------------------------------------------------------------
  // expected answers

  function automatic int set_use(int set);
    if (set == model_selected) return 2;
    if (set == previous_set && cycle < previous_until) return 1;
    return 0;
  endfunction

  function automatic bit buffer_may_hold(int set);
    if (!buffer_maybe_full) return 0;
    if (set >= 0 && set != buffer_set) return 0;
    if (cycle - buffer_post_cycle > 200 && cycle - last_taken > 200) return 0;
    return 1;
  endfunction

  function automatic int use_mask(int set);
    int level;
    level = set_use(set);
    if (level == 2) return EXPECT_ERROR;
    if (level == 1) return EXPECT_ERROR | EXPECT_OK;
    return EXPECT_OK;
  endfunction

  function automatic void predict(bit write, logic [15:0] addr, logic [31:0] data,
                                  output int mask, output logic [31:0] value, output logic [31:0] known);
    mask = EXPECT_OK;
    value = '0;
    known = '0;
    if (compute_in_reset) begin
      mask = EXPECT_ERROR;
      return;
    end
    if (addr >= 16'h0100 && addr < 16'h0140) begin
      int set;
      int field;
      set = int'(addr[5:3]);
      field = int'(addr[2:0]);
      if (field < 4) begin
        if (!write) begin
          value = model_layer[set][field];
          known = '1;
        end else begin
          mask = (data[5:0] > 6'd32) ? EXPECT_ERROR : use_mask(set);
        end
      end else if (field == 4) begin
        if (!write) begin
          value = model_taps_own[set];
          known = '1;
        end else if (data[7:0] > 8'd200 || data[15:8] > 8'd200 || data[23:16] > 8'd200 || data[31:24] > 8'd200) begin
          mask = EXPECT_ERROR;
        end else begin
          mask = use_mask(set);
        end
      end else if (field == 5) begin
        if (!write) begin
          value = model_taps_neighbour[set];
          known = '1;
        end else if (data[7:0] > 8'd200 || data[15:8] > 8'd200) begin
          mask = EXPECT_ERROR;
        end else begin
          mask = use_mask(set);
        end
      end else begin
        mask = EXPECT_ERROR;
      end
    end else begin
      case (addr)
        REG_ID: begin
          if (write) mask = EXPECT_ERROR;
          value = BLOCK_ID;
          known = '1;
        end
        REG_CONTROL: begin
          if (write) begin
            int set;
            set = int'(data[2:0]);
            if (!table_valid(packed_layers(set))) mask = EXPECT_ERROR;
            else if (buffer_may_hold(set)) mask = EXPECT_OK | EXPECT_BUSY;
          end else begin
            value = 32'(model_selected);
            known = '1;
          end
        end
        REG_STATUS: begin
          if (write) mask = EXPECT_ERROR;
          known = 32'hFFFF_FFF8;
        end
        REG_FRAMING, REG_OVERRUNS, REG_MISSING, REG_ECC_CORRECTED, REG_ECC_FAILED: begin
          known = 32'hFFFF_0000;
        end
        REG_HISTORY: begin
          if (write) mask = EXPECT_ERROR;
          known = 32'hFFFF_FE00;
        end
        REG_WEIGHT_ADDR: begin
          value = 32'(model_weight_addr);
          known = '1;
        end
        REG_WEIGHT_LOW: begin
          value = model_weight_low;
          known = '1;
        end
        REG_WEIGHT_HIGH: begin
          if (write) begin
            mask = use_mask(int'(model_weight_addr[7:5]));
            if (buffer_may_hold(-1)) mask |= EXPECT_BUSY;
          end else begin
            mask = EXPECT_ERROR;
          end
        end
        REG_CAPTURE_CONTROL: begin
          if (write) begin
            if (capture_armed) mask = EXPECT_BUSY;
          end else begin
            value = {27'h0, capture_done, 3'(capture_antenna), capture_armed};
            known = 32'hFFFF_FFEE;
          end
        end
        REG_CAPTURE_INJECT: begin
          value = model_capture_inject;
          known = '1;
        end
        REG_CAPTURE_ADDR: begin
          value = 32'(model_capture_addr);
          known = '1;
        end
        REG_CAPTURE_DATA: begin
          if (write) mask = EXPECT_ERROR;
          else if (capture_armed) mask = EXPECT_BUSY;
          else mask = EXPECT_OK | EXPECT_ERROR;
        end
        default: mask = EXPECT_ERROR;
      endcase
    end
    if ($realtime < compute_release_time + (RING_RESET_TAKE + 2) * ring_period_ns) mask |= EXPECT_ERROR;
  endfunction

  // register effects of an ok answer
  function automatic void apply_write(logic [15:0] addr, logic [31:0] data);
    if (addr >= 16'h0100 && addr < 16'h0140) begin
      int set;
      int field;
      set = int'(addr[5:3]);
      field = int'(addr[2:0]);
      if (field < 4) model_layer[set][field] = data & 32'h001F_FFFF;
      if (field == 4) model_taps_own[set] = data;
      if (field == 5) model_taps_neighbour[set] = data & 32'h0000_FFFF;
      return;
    end
    case (addr)
      REG_FRAMING: model_framing = 0;
      REG_OVERRUNS: model_overruns = 0;
      REG_ECC_CORRECTED: model_ecc_corrected = 0;
      REG_ECC_FAILED: model_ecc_failed = 0;
      REG_WEIGHT_ADDR: model_weight_addr = data[10:0];
      REG_WEIGHT_LOW: model_weight_low = data;
      REG_WEIGHT_HIGH: begin
        int tile;
        int set;
        int word;
        tile = int'(model_weight_addr[10:8]);
        set = int'(model_weight_addr[7:5]);
        word = int'(model_weight_addr[4:0]);
        model_weight[tile][set][word] = {data, model_weight_low};
        model_weight_known[tile][set][word] = 1;
        model_weight_addr[4:0] = model_weight_addr[4:0] + 5'd1;
        buffer_maybe_full = 1;
        buffer_set = set;
        buffer_post_cycle = cycle;
      end
      REG_CAPTURE_CONTROL: begin
        capture_antenna = int'(data[3:1]);
        if (data[0]) begin
          capture_armed = 1;
          capture_done = 0;
        end
      end
      REG_CAPTURE_INJECT: model_capture_inject = data & 32'h0000_7F7F;
      REG_CAPTURE_ADDR: model_capture_addr = data[11:0];
      default: ;
    endcase
  endfunction

  function automatic string status_text(int mask);
    string text;
    text = "";
    if (mask & EXPECT_OK) text = {text, "ok "};
    if (mask & EXPECT_BUSY) text = {text, "busy "};
    if (mask & EXPECT_ERROR) text = {text, "error "};
    if (mask & EXPECT_NONE) text = {text, "none "};
    return text;
  endfunction

  // One register access with its expected answer (mask 0: from the model).
  // Busy answers are repeated when the mask allows busy and retry is set.
  task automatic serve_access(bit write, logic [15:0] addr, logic [31:0] data, int expect_mask, bit retry,
                              output logic [1:0] status, output logic [31:0] read_data);
    int mask;
    logic [31:0] value;
    logic [31:0] known;
    bit answered;
    int attempts;
    attempts = 0;
    forever begin
      predict(write, addr, data, mask, value, known);
      if (expect_mask != 0) mask = expect_mask & 7;
      if (expect_mask & ANY_DATA) known = '0;
      if (write && addr == REG_CONTROL && data[2:0] != 3'(model_selected) && (mask & EXPECT_OK)) begin
        switch_id++;
        switch_open = 1;
        switch_old = model_selected;
        switch_new = int'(data[2:0]);
        switch_close = 64'h7FFF_FFFF_FFFF;
      end
      ring_transfer(write, addr, data, status, read_data, answered);
      register_checks++;
      if (write && addr == REG_CONTROL && switch_open && switch_new == int'(data[2:0]) &&
          !(switch_resolved.exists(switch_id) && switch_resolved[switch_id])) begin
        switch_resolved[switch_id] = 1;
        switch_accepted[switch_id] = answered && status == ST_OK;
        switch_close = cycle + 60;
        if (!(answered && status == ST_OK)) switch_open = 0;
      end
      if (!answered) return;
      if (!(mask & (1 << status))) begin
        fail($sformatf("%s %04h data %08h: answered %s, expected %s", write ? "write" : "read", addr, data,
                       status_text(1 << status), status_text(mask)));
      end
      if (status == ST_OK) begin
        if (write) begin
          if (addr == REG_CONTROL && data[2:0] != 3'(model_selected)) begin
            previous_set = model_selected;
            previous_until = cycle + 100;
            model_selected = int'(data[2:0]);
          end
          apply_write(addr, data);
        end else begin
          if ((read_data & known) != (value & known)) begin
            fail($sformatf("read %04h: got %08h, expected %08h in bits %08h", addr, read_data, value, known));
          end
          if (addr == REG_STATUS && !read_data[0]) buffer_maybe_full = 0;
          if (addr == REG_CAPTURE_DATA) model_capture_addr[10:0] = model_capture_addr[10:0] + 11'd1;
        end
      end
      if (status == ST_ERROR && !write && addr == REG_CAPTURE_DATA) model_capture_addr[10:0] = model_capture_addr[10:0] + 11'd1;
      if (status != ST_BUSY || !retry || !(mask & EXPECT_BUSY)) return;
      attempts++;
      if (attempts > 2000) begin
        fail($sformatf("%04h still busy after %0d attempts", addr, attempts));
        return;
      end
      repeat (4) @(negedge ring_clk);
    end
  endtask

  // A single process serves every access, so that its body is built once.
  bit job_busy = 0;
  bit job_pending = 0;
  bit job_done = 0;
  bit job_write;
  logic [15:0] job_addr;
  logic [31:0] job_data;
  int job_mask;
  bit job_retry;
  logic [1:0] job_status;
  logic [31:0] job_read_data;

  initial begin : access_server
    forever begin
      wait (job_pending);
      serve_access(job_write, job_addr, job_data, job_mask, job_retry, job_status, job_read_data);
      job_pending = 0;
      job_done = 1;
    end
  end

  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, int expect_mask, bit retry,
                        output logic [1:0] status, output logic [31:0] read_data);
    while (job_busy) @(negedge ring_clk);
    job_busy = 1;
    job_write = write;
    job_addr = addr;
    job_data = data;
    job_mask = expect_mask;
    job_retry = retry;
    job_done = 0;
    job_pending = 1;
    wait (job_done);
    status = job_status;
    read_data = job_read_data;
    job_busy = 0;
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    access(1, addr, data, 0, 1, status, read_data);
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] data, int mask, output logic [1:0] status);
    logic [31:0] read_data;
    access(1, addr, data, mask, 0, status, read_data);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] read_data);
    logic [1:0] status;
    access(0, addr, 32'h0, 0, 1, status, read_data);
  endtask

  task automatic read_expect(logic [15:0] addr, int mask, output logic [1:0] status, output logic [31:0] read_data);
    access(0, addr, 32'h0, mask, 0, status, read_data);
  endtask

  task automatic check_read(logic [15:0] addr, logic [31:0] expect_value, string what);
    logic [31:0] value;
    logic [1:0] status;
    access(0, addr, 32'h0, EXPECT_OK, 0, status, value);
    if (status == ST_OK && value != expect_value) fail($sformatf("%s: read %08h, expected %08h", what, value, expect_value));
  endtask

  // ---------------------------------------------------------------------------
  // programs

  logic [31:0] image_layers [LAYERS];
  logic [31:0] image_taps_own;
  logic [31:0] image_taps_neighbour;
  logic [63:0] image_weights [ANTENNAS][WORDS];
  int image_words;
  int posts_busy = 0;

  function automatic int random_shift();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 55) return $urandom_range(11, 16);
    if (pick < 70) return $urandom_range(0, 10);
    if (pick < 90) return $urandom_range(17, 24);
    return $urandom_range(25, 31);
  endfunction

  function automatic int random_delay();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return 0;
    if (pick == 1) return MAX_DELAY;
    return $urandom_range(0, MAX_DELAY);
  endfunction

  function automatic logic [15:0] weight_entry(logic [7:0] code, int source, bit bias);
    return {code, 4'(source), 3'b000, bias};
  endfunction

  function automatic void clear_image();
    for (int l = 0; l < LAYERS; l++) image_layers[l] = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int w = 0; w < WORDS; w++) image_weights[a][w] = '0;
    end
    image_taps_own = {8'(random_delay()), 8'(random_delay()), 8'(random_delay()), 8'(random_delay())};
    image_taps_neighbour = {16'h0, 8'(random_delay()), 8'(random_delay())};
    image_words = 0;
  endfunction

  // Fill every word with random entries that read only defined window entries.
  function automatic void fill_random_weights();
    int defined_from [16];
    int word;
    logic [4*32-1:0] layers;
    for (int e = 0; e < 16; e++) defined_from[e] = (e < FEATURES) ? 0 : 1000;
    for (int l = 0; l < LAYERS; l++) layers[32*l +: 32] = image_layers[l];
    word = 0;
    for (int l = 0; l < table_layers(layers); l++) begin
      int terms;
      int rounds;
      int base;
      terms = int'(image_layers[l][5:0]);
      rounds = int'(image_layers[l][9:6]);
      base = int'(image_layers[l][13:10]);
      for (int r = 0; r < rounds; r++) begin
        for (int term = 0; term < terms; term++) begin
          int choices [$];
          for (int e = 0; e < 16; e++) if (defined_from[e] <= word) choices.push_back(e);
          for (int a = 0; a < ANTENNAS; a++) begin
            for (int j = 0; j < SLOTS; j++) begin
              image_weights[a][word][16*j +: 16] = weight_entry(random_weight(), choices[$urandom_range(0, choices.size() - 1)],
                                                                $urandom_range(0, 7) == 0);
            end
          end
          word++;
        end
        if (!image_layers[l][20]) begin
          for (int j = 0; j < SLOTS; j++) begin
            int entry;
            entry = (base + SLOTS * r + j) % 16;
            if (defined_from[entry] > word - 1 + RAW_DISTANCE) defined_from[entry] = word - 1 + RAW_DISTANCE;
          end
        end
      end
    end
    image_words = word;
  endfunction

  // Give every word of the tiles from the given one on the same low half,
  // read from a feature entry, so that each post after the first is a single
  // write. Runs that check set switching rather than arithmetic use it.
  function automatic void share_low_half(int first_antenna = 0);
    logic [31:0] low;
    low = {weight_entry({1'($urandom_range(0, 1)), 4'($urandom_range(1, 10)), 3'($urandom_range(0, 7))}, $urandom_range(0, FEATURES - 1), 0),
           weight_entry({1'($urandom_range(0, 1)), 4'($urandom_range(1, 10)), 3'($urandom_range(0, 7))}, $urandom_range(0, FEATURES - 1), 0)};
    for (int a = first_antenna; a < ANTENNAS; a++) begin
      for (int w = 0; w < image_words; w++) image_weights[a][w][31:0] = low;
    end
  endfunction

  // random valid table of at most the given length
  function automatic void make_random_program(int max_words);
    int count;
    int word;
    clear_image();
    count = $urandom_range(1, LAYERS);
    word = 0;
    for (int l = 0; l < count; l++) begin
      int terms;
      int rounds;
      bit out;
      int room;
      room = max_words - word;
      if (room < 1) break;
      out = (l == count - 1) && ($urandom_range(0, 4) != 0);
      if (!out && word > LAST_HIDDEN_WORD) out = 1;
      if (out) begin
        rounds = 1;
        terms = $urandom_range(1, room);
      end else begin
        int hidden_room;
        hidden_room = LAST_HIDDEN_WORD + 1 - word;
        if (hidden_room > room) hidden_room = room;
        rounds = $urandom_range(1, (hidden_room < 3) ? hidden_room : 3);
        terms = $urandom_range(1, hidden_room / rounds);
      end
      image_layers[l] = layer_word(terms, rounds, $urandom_range(0, 15), random_shift(), $urandom_range(0, 1), out);
      word += terms * rounds;
      if (out) break;
    end
    fill_random_weights();
  endfunction

  // 12-4-4-2 with biases and ReLU on the hidden layers, 29 words
  function automatic void make_deep_program();
    clear_image();
    image_layers[0] = layer_word(13, 1, 12, $urandom_range(12, 15), 1, 0);
    image_layers[1] = layer_word(8, 1, 8, $urandom_range(10, 13), 1, 0);
    image_layers[2] = layer_word(8, 1, 0, $urandom_range(10, 13), 0, 1);
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int j = 0; j < SLOTS; j++) begin
        for (int w = 0; w < 12; w++) image_weights[a][w][16*j +: 16] = weight_entry(random_weight(), w, 0);
        image_weights[a][12][16*j +: 16] = weight_entry(random_weight(), 0, 1);
        image_weights[a][13][16*j +: 16] = weight_entry(random_weight(), 0, 1);
        for (int w = 14; w < 17; w++) image_weights[a][w][16*j +: 16] = weight_entry(8'h00, 0, 0);
        for (int w = 17; w < 21; w++) image_weights[a][w][16*j +: 16] = weight_entry(random_weight(), 12 + w - 17, 0);
        image_weights[a][21][16*j +: 16] = weight_entry(random_weight(), 0, 1);
        for (int w = 22; w < 25; w++) image_weights[a][w][16*j +: 16] = weight_entry(8'h00, 0, 0);
        for (int w = 25; w < 29; w++) image_weights[a][w][16*j +: 16] = weight_entry(random_weight(), 8 + w - 25, 0);
      end
    end
    image_words = 29;
  endfunction

  // one output layer whose I and Q sum every tap, 6 words
  function automatic void make_probe_program();
    clear_image();
    image_taps_own = {8'(MAX_DELAY), 8'($urandom_range(100, 199)), 8'($urandom_range(1, 99)), 8'(0)};
    image_taps_neighbour = {16'h0, 8'($urandom_range(0, MAX_DELAY)), 8'(MAX_DELAY)};
    image_layers[0] = layer_word(6, 1, 0, $urandom_range(9, 12), 0, 1);
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int w = 0; w < 6; w++) begin
        image_weights[a][w][15:0] = weight_entry({1'($urandom_range(0, 1)), 4'($urandom_range(1, 10)), 3'($urandom_range(0, 7))}, 2 * w, 0);
        image_weights[a][w][31:16] = weight_entry({1'($urandom_range(0, 1)), 4'($urandom_range(1, 10)), 3'($urandom_range(0, 7))}, 2 * w + 1, 0);
        image_weights[a][w][47:32] = weight_entry(random_weight(), $urandom_range(0, 11), 0);
        image_weights[a][w][63:48] = weight_entry(random_weight(), $urandom_range(0, 11), 1);
      end
    end
    image_words = 6;
  endfunction

  // bias terms only: constant outputs
  function automatic void make_bias_program();
    clear_image();
    image_layers[0] = layer_word(2, 1, 0, $urandom_range(6, 12), 0, 1);
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int w = 0; w < 2; w++) begin
        for (int j = 0; j < SLOTS; j++) image_weights[a][w][16*j +: 16] = weight_entry(random_weight(), $urandom_range(12, 15), 1);
      end
    end
    image_words = 2;
  endfunction

  // Layer 0 reads entries 12 to 15 before it writes them, keeping a share of
  // each, and the output layer reads them before and after that write, 9 words.
  function automatic logic [7:0] code_of_exponents(int low, int high);
    return {1'($urandom_range(0, 1)), 4'($urandom_range(low, high)), 3'($urandom_range(0, 7))};
  endfunction

  function automatic void make_carry_program();
    clear_image();
    image_taps_own = {8'($urandom_range(0, 9)), 8'($urandom_range(0, 9)), 8'($urandom_range(0, 9)), 8'(0)};
    image_taps_neighbour = {16'h0, 8'($urandom_range(0, 9)), 8'($urandom_range(0, 9))};
    image_layers[0] = layer_word(3, 1, 12, 9, 0, 0);
    image_layers[1] = layer_word(6, 1, 0, 9, 0, 1);
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int j = 0; j < SLOTS; j++) begin
        image_weights[a][0][16*j +: 16] = weight_entry(code_of_exponents(5, 6), 12 + j, 0);
        image_weights[a][1][16*j +: 16] = weight_entry(code_of_exponents(4, 6), $urandom_range(0, FEATURES - 1), 0);
        image_weights[a][2][16*j +: 16] = weight_entry(code_of_exponents(3, 5), 0, 1);
        for (int w = 3; w < 9; w++) image_weights[a][w][16*j +: 16] = weight_entry(code_of_exponents(1, 3), 12 + (w - 3 + j) % 4, 0);
      end
    end
    image_words = 9;
  endfunction

  // one weight word: low half, then the posting high half
  task automatic post_weight(logic [63:0] word, bit strict);
    logic [1:0] status;
    logic [31:0] read_data;
    if (model_weight_low != word[31:0]) write_register(REG_WEIGHT_LOW, word[31:0]);
    forever begin
      int mask;
      mask = 0;
      if (strict) mask = EXPECT_OK;
      access(1, REG_WEIGHT_HIGH, word[63:32], mask, 0, status, read_data);
      if (status != ST_BUSY) return;
      posts_busy++;
      repeat (6) @(negedge ring_clk);
    end
  endtask

  task automatic load_weights(int set, bit strict);
    for (int a = 0; a < ANTENNAS; a++) begin
      write_register(REG_WEIGHT_ADDR, {21'h0, 3'(a), 3'(set), 5'd0});
      for (int w = 0; w < image_words; w++) post_weight(image_weights[a][w], strict);
    end
  endtask

  task automatic load_table(int set);
    for (int l = 0; l < LAYERS; l++) write_register(layer_address(set, l), image_layers[l]);
    write_register(taps_own_address(set), image_taps_own);
    write_register(taps_neighbour_address(set), image_taps_neighbour);
  endtask

  task automatic load_set(int set, bit strict);
    note($sformatf("loading set %0d: %0d words a tile", set, image_words));
    load_table(set);
    load_weights(set, strict);
  endtask

  task automatic select_set(int set);
    logic [1:0] status;
    logic [31:0] read_data;
    note($sformatf("selecting set %0d", set));
    access(1, REG_CONTROL, 32'(set), 0, 1, status, read_data);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic compute_reset(int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // wait until a group can be taken and a request gets an ordinary answer
  task automatic wait_ready();
    while (compute_in_reset || cycle < compute_release_edge + RESET_TAKE) @(negedge clk);
    while (ring_in_reset || ring_cycle < ring_release_edge + RING_RESET_TAKE) @(negedge ring_clk);
    while ($realtime < compute_release_time + (RING_RESET_TAKE + 2) * ring_period_ns) @(negedge clk);
  endtask

  // Drive groups in cycles k+5 and k+6 after the release edge k: only the second is taken.
  task automatic first_groups_after_reset();
    int taken_before;
    while (compute_in_reset) @(negedge clk);
    taken_before = groups_taken;
    @(negedge clk);
    while (cycle + 2 < compute_release_edge + RESET_TAKE - 1) drive(8'h00, random_group());
    send_group();
    send_group();
    drive(8'h00, random_group());
    if (groups_taken != taken_before + 1 || history_cycle.size() == 0 || history_cycle[0] != compute_release_edge + RESET_TAKE) begin
      fail("bench: first groups after reset not placed in cycles k+5 and k+6");
    end
  endtask

  // ---------------------------------------------------------------------------
  // checks at the end of a run

  task automatic check_counters(string what);
    logic [31:0] value;
    read_register(REG_FRAMING, value);
    if (value != 32'(model_framing)) fail($sformatf("%s: FRAMING_ERRORS %0d, expected %0d", what, value, model_framing));
    read_register(REG_OVERRUNS, value);
    if (value != 32'(model_overruns)) fail($sformatf("%s: OVERRUNS %0d, expected %0d", what, value, model_overruns));
    read_register(REG_MISSING, value);
    if (value != 32'h0) fail($sformatf("%s: MISSING_RESULTS %0d, expected 0", what, value));
    read_register(REG_HISTORY, value);
    if (value != 32'(model_history)) fail($sformatf("%s: HISTORY %0d, expected %0d", what, value, model_history));
  endtask

  task automatic finish_run();
    int outstanding;
    idle(1);
    drain_outputs();
    if (!compute_in_reset) check_counters("end of run");
    repeat (4) @(negedge ring_clk);
    outstanding = 0;
    foreach (expected[key]) if (!expected[key].optional) outstanding++;
    if (outstanding != 0) fail($sformatf("%0d expected outputs never came", outstanding));
    if (vector_expect.size() != 0) fail($sformatf("vectors %s: %0d lines never compared", vector_case, vector_expect.size()));
    $display("FIGURE latency_cycles %0d", max_latency);
    note($sformatf("%0d groups taken, %0d outputs checked, %0d outputs seen, %0d lost to resets",
                   groups_taken, output_checks, outputs_seen, outputs_lost));
    note($sformatf("%0d register accesses, %0d forwarded flits, %0d responses, %0d busy in place, %0d busy posts",
                   register_checks, forwarded_flits, responses_seen, busy_in_place_seen, posts_busy));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // power-up with both resets at their minimum lengths
  task automatic start_run();
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    wait_ready();
  endtask

  // ---------------------------------------------------------------------------
  // steps common to the runs

  bit traffic_stop = 0;
  bit reset_branch_done = 0;

  task automatic stream_until_stopped(int spacing);
    while (!traffic_stop) begin
      send_group();
      idle(spacing - 1);
    end
  endtask

  // Bursts of eight groups with long pauses keep samples flowing beside ring
  // traffic without keeping the tiles busy, which costs simulation time.
  task automatic bursts_until_stopped();
    while (!traffic_stop) begin
      stream(8, 9);
      for (int i = 0; i < 400 && !traffic_stop; i++) idle(1);
    end
  endtask

  // Blocks of the given sizes, each of groups 8 cycles apart and followed by a
  // pause in which it closes on its timeout and runs, so that the bench knows
  // the row of every group.
  localparam int BLOCK_PAUSE = 72;

  task automatic placed_blocks(int sizes [$]);
    foreach (sizes[i]) placed_sizes.push_back(sizes[i]);
    foreach (sizes[i]) begin
      stream(sizes[i], SPACING);
      idle(BLOCK_PAUSE);
    end
  endtask

  task automatic wait_groups(int count);
    while (groups_taken < count) @(negedge clk);
  endtask

  function automatic int register_request(bit write, logic [15:0] addr, logic [31:0] data);
    int tag;
    tag = allocate_tag();
    requests[tag] = '{write: write, addr: addr, data: data, arrival: -1, taken: 0, done: 0, in_place: 0, lost: 0,
                      lost_deadline: 0, dropped: 0, status: 2'd3, read_data: 32'h0, answer_cycle: -1};
    return tag;
  endfunction

  function automatic void push_flit(bit valid, logic [31:0] data);
    ring_queue.push_back({valid, data});
  endfunction

  // packets of other nodes, and responses of any node
  function automatic void push_foreign_packet();
    logic [31:0] header;
    header = $urandom();
    if (header[27]) begin
      if ($urandom_range(0, 3) == 0) header[31:28] = NODE;
    end else if (header[31:28] == NODE) begin
      header[31:28] = 4'h3;
    end
    push_flit(1'b1, header);
    push_flit(1'b1, $urandom());
  endfunction

  task automatic foreign_traffic(int cycles, int density);
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      if (ring_queue.size() < 2) begin
        if ($urandom_range(0, 99) < density) push_foreign_packet();
        else push_flit(1'b0, 32'h0);
      end
    end
  endtask

  task automatic wait_arrival(int tag);
    if (trace) note($sformatf("waiting for tag %0d to arrive, %0d flits queued", tag, ring_queue.size()));
    while (requests[tag].arrival < 0 && !requests[tag].dropped && !requests[tag].done) @(negedge clk);
    if (trace) note($sformatf("tag %0d arrived in ring cycle %0d", tag, requests[tag].arrival));
  endtask

  function automatic void expect_status(string what, logic [1:0] status, int mask);
    if (!(mask & (1 << status))) fail($sformatf("%s: answered %s, expected %s", what, status_text(1 << status), status_text(mask)));
  endfunction

  // ---------------------------------------------------------------------------
  // workload: full rate for throughput and power, weight writes posted meanwhile

  task automatic run_workload();
    real throughput;
    int status_reads;
    int busy_during_stream;
    start_run();
    make_deep_program();
    load_set(1, 0);
    select_set(1);
    make_random_program(8);
    load_table(2);
    note("full rate, 400 groups, with weight writes to set 2 posted meanwhile");
    window_start = cycle + LATENCY + 40 * SPACING;
    window_end = window_start + 320 * SPACING;
    status_reads = 0;
    busy_during_stream = 0;
    traffic_stop = 0;
    fork
      begin
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
        stream(400, SPACING);
        $display("FIGURE workload_end_ns %0d", longint'($realtime + LATENCY * period_ns));
        traffic_stop = 1;
      end
      begin
        write_register(REG_WEIGHT_ADDR, {21'h0, 3'd0, 3'd2, 5'd0});
        for (int w = 0; w < image_words && !traffic_stop; w++) begin
          logic [1:0] post_status;
          logic [1:0] read_status;
          logic [31:0] value;
          if (model_weight_low != image_weights[0][w][31:0]) write_register(REG_WEIGHT_LOW, image_weights[0][w][31:0]);
          forever begin
            access(1, REG_WEIGHT_HIGH, image_weights[0][w][63:32], EXPECT_OK | EXPECT_BUSY, 0, post_status, value);
            if (post_status != ST_BUSY || traffic_stop) break;
            busy_during_stream++;
            access(0, REG_STATUS, 32'h0, EXPECT_OK, 0, read_status, value);
            status_reads++;
          end
        end
      end
    join
    note($sformatf("%0d posts answered busy and %0d status reads answered during the full rate", busy_during_stream, status_reads));
    throughput = 0.0;
    if (window_count > 1) throughput = 1000.0 * (window_count - 1) / ((window_last - window_first) * period_ns);
    $display("FIGURE throughput_msps %0.2f", throughput);
    if (throughput < 132.8) fail($sformatf("throughput %0.2f MSps over %0d outputs, below 132.8", throughput, window_count));
    drain_outputs();
    note("the stream has stopped: the posted word must land");
    wait_cycles(40);
    begin
      logic [31:0] value;
      read_register(REG_STATUS, value);
      if (value[0]) fail("STATUS still shows the write buffer full after the stream stopped");
    end
    // The words of tile 0 answered ok during the stream are not posted again.
    note("set 2 completes, the tiles after tile 0 with one shared low half");
    share_low_half(1);
    for (int a = 0; a < ANTENNAS; a++) begin
      int first;
      first = 0;
      while (a == 0 && first < image_words && model_weight_known[0][2][first]) first++;
      if (first == image_words) continue;
      write_register(REG_WEIGHT_ADDR, {21'h0, 3'(a), 3'd2, 5'(first)});
      for (int w = first; w < image_words; w++) post_weight(image_weights[a][w], 1);
    end
    select_set(2);
    note("full rate on set 2, 120 groups");
    stream(120, SPACING);
  endtask

  // ---------------------------------------------------------------------------
  // linerate: TDD bursts at 122.88 MSps, a lone sample, 10-cycle spacing

  task automatic run_linerate();
    start_run();
    make_random_program(12);
    load_set(1, 0);
    select_set(1);
    make_random_program(6);
    fork
      begin
        note("burst of 300 groups at the line rate");
        stream_line_rate(300);
        idle(400);
        note("lone sample");
        send_group();
        idle(300);
        note("200 groups every 10 cycles");
        stream(200, 10);
        idle(150);
        note("burst of 300 groups at the line rate");
        stream_line_rate(300);
        idle(200);
        stream_line_rate(200);
      end
      begin
        note("set 2 loads at the line rate: every post must be answered ok");
        load_set(2, 1);
      end
    join
    select_set(2);
    stream_line_rate(100);
    idle(200);
    send_group();
  endtask

  // ---------------------------------------------------------------------------
  // vectors: the reference model's cases

  logic [47:0] vector_config [4096];
  logic [287:0] vector_input [4096];
  logic [255:0] vector_output [4096];

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic run_case(string name);
    string stem;
    int lines;
    int case_set;
    logic [4*32-1:0] case_layers;
    int used_words;
    int file_word;
    int skipped;
    stem = {"tests/cases/", name};
    if (!file_exists({stem, ".cfg.hex"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"})) begin
      fail($sformatf("vectors %s: case files missing under tests/cases", name));
      return;
    end
    for (int i = 0; i < 4096; i++) begin
      vector_config[i] = 48'hFFFF_0000_0000;
      vector_input[i] = {32'hFFFF, 256'h0};
      vector_output[i] = '0;
    end
    $readmemh({stem, ".cfg.hex"}, vector_config);
    $readmemh({stem, ".in.hex"}, vector_input);
    $readmemh({stem, ".out.hex"}, vector_output);
    compute_reset(RESET_CYCLES);
    wait_ready();
    lines = 0;
    while (lines < 4096 && vector_config[lines] != 48'hFFFF_0000_0000) lines++;
    note($sformatf("case %s: %0d ring writes", name, lines));

    // find the words that the selected table reads
    case_set = -1;
    for (int i = 0; i < lines; i++) if (vector_config[i][47:32] == REG_CONTROL) case_set = int'(vector_config[i][2:0]);
    case_layers = '0;
    for (int i = 0; i < lines; i++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (case_set >= 0 && vector_config[i][47:32] == layer_address(case_set, l)) case_layers[32*l +: 32] = vector_config[i][31:0];
      end
    end
    used_words = table_words(case_layers);

    // Skip bank words past the table and WEIGHT_LOW writes of the value already
    // held, because neither changes an output and the ring is slow.
    file_word = 0;
    skipped = 0;
    for (int i = 0; i < lines; i++) begin
      logic [1:0] status;
      logic [31:0] value;
      logic [15:0] addr;
      logic [31:0] data;
      addr = vector_config[i][47:32];
      data = vector_config[i][31:0];
      if (addr == REG_WEIGHT_ADDR) file_word = int'(data[4:0]);
      if (addr == REG_WEIGHT_LOW && file_word >= used_words) begin
        skipped++;
        continue;
      end
      if (addr == REG_WEIGHT_HIGH) begin
        file_word++;
        if (file_word > used_words) begin
          skipped++;
          continue;
        end
      end
      if (addr == REG_WEIGHT_LOW && data == model_weight_low) begin
        skipped++;
        continue;
      end
      access(1, addr, data, EXPECT_OK | EXPECT_BUSY, 1, status, value);
    end
    note($sformatf("case %s: %0d writes skipped, table of %0d words", name, skipped, used_words));
    lines = 0;
    while (lines < 4096 && vector_input[lines][287:256] != 32'hFFFF) lines++;
    note($sformatf("case %s: %0d groups", name, lines));
    vector_expect.delete();
    for (int i = 0; i < lines; i++) vector_expect.push_back(vector_output[i]);
    vector_case = name;
    vector_index = 0;
    vector_active = 1;
    for (int i = 0; i < lines; i++) begin
      idle(int'(vector_input[i][287:256]));
      drive(8'hFF, vector_input[i][255:0]);
    end
    idle(10);
    drain_outputs();
    vector_active = 0;
    if (vector_expect.size() != 0) fail($sformatf("vectors %s: %0d lines never compared", name, vector_expect.size()));
    vector_expect.delete();
    check_counters({"case ", name});
  endtask

  task automatic run_vectors();
    start_run();
    run_case("biased");
    run_case("corners");
    run_case("history");
    run_case("carried");
    note($sformatf("%0d lines compared against the files, %0d mismatches", output_checks, vector_mismatches));
  endtask

  // ---------------------------------------------------------------------------
  // sets: selection, refusals, switches in mid-traffic

  task automatic try_table(logic [31:0] layer0, logic [31:0] layer1, logic [31:0] layer2, logic [31:0] layer3, string what);
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] layers [LAYERS];
    layers = '{layer0, layer1, layer2, layer3};

    // write only the layers that change
    for (int l = 0; l < LAYERS; l++) begin
      if (model_layer[4][l] != layers[l]) write_register(layer_address(4, l), layers[l]);
    end
    note($sformatf("table on set 4: %s", what));
    access(1, REG_CONTROL, 32'd4, 0, 0, status, value);
    if (status == ST_OK) begin
      access(1, REG_CONTROL, 32'd0, 0, 0, status, value);
      wait_cycles(150);
    end
  endtask

  // Two groups 24 cycles apart, with the tiles idle, form one block, because
  // the block closes on its timeout only after its oldest group has waited 27
  // cycles. The switches land at many phases of the pairs, and both groups of
  // a pair must then use the same set.
  localparam int PAIR_GAP = 24;
  localparam int PAIR_PERIOD = 64;

  task automatic pairs_across_switches(int set_a, int set_b, int switches);
    int firsts [$];
    int compared;
    int changes;
    int last_set;
    note($sformatf("group pairs %0d cycles apart while CONTROL switches between sets %0d and %0d", PAIR_GAP, set_a, set_b));
    traffic_stop = 0;
    fork
      while (!traffic_stop) begin
        firsts.push_back(history.size());
        send_group();
        idle(PAIR_GAP - 1);
        send_group();
        idle(PAIR_PERIOD - PAIR_GAP - 1);
      end
      begin
        for (int i = 0; i < switches; i++) begin
          wait_cycles(PAIR_PERIOD + (i * 23) % PAIR_PERIOD);
          select_set((i % 2 == 0) ? set_a : set_b);
        end
        wait_cycles(2 * PAIR_PERIOD);
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    drain_outputs();

    // compare the sets that the two groups of each pair used
    compared = 0;
    changes = 0;
    last_set = -1;
    foreach (firsts[i]) begin
      int first;
      first = firsts[i];
      if (!group_set.exists(first) || !group_set.exists(first + 1)) continue;
      compared++;
      if (group_set[first] != group_set[first + 1]) begin
        fail($sformatf("groups %0d and %0d, taken %0d cycles apart into one block, used sets %0d and %0d",
                       first, first + 1, PAIR_GAP, group_set[first], group_set[first + 1]));
      end
      if (last_set >= 0 && group_set[first] != last_set) changes++;
      last_set = group_set[first + 1];
    end
    note($sformatf("%0d pairs compared, %0d set changes between pairs", compared, changes));
    if (changes == 0) fail("no pair saw a set change, so the pairs checked nothing");
  endtask

  task automatic run_sets();
    logic [1:0] status;
    logic [1:0] status_first;
    logic [1:0] status_second;
    logic [31:0] value;
    logic [31:0] buffer_before;
    logic [31:0] buffer_after;
    start_run();

    note("set 0 is selected after reset: its writes are refused");
    write_expect(layer_address(0, 0), layer_word(1, 1, 0, 0, 0, 1), EXPECT_ERROR, status);
    write_expect(taps_own_address(0), 32'h0102_0304, EXPECT_ERROR, status);
    write_expect(taps_neighbour_address(0), 32'h0000_0506, EXPECT_ERROR, status);
    write_register(REG_WEIGHT_ADDR, {21'h0, 3'd5, 3'd0, 5'd7});
    write_register(REG_WEIGHT_LOW, 32'h1234_5678);
    write_expect(REG_WEIGHT_HIGH, 32'h0ABC_DEF0, EXPECT_ERROR, status);
    check_read(REG_WEIGHT_ADDR, {21'h0, 3'd5, 3'd0, 5'd7}, "WEIGHT_ADDR after a refused post");

    note("empty set: zero outputs at L");
    stream(12, SPACING);

    note("layer and tap limits");
    write_expect(layer_address(4, 0), layer_word(33, 1, 0, 0, 0, 1), EXPECT_ERROR, status);
    check_read(layer_address(4, 0), 32'h0, "LAYER after a refused write");
    write_expect(layer_address(4, 0), layer_word(32, 1, 0, 0, 0, 1), EXPECT_OK, status);
    write_expect(taps_own_address(4), 32'h00C9_0000, EXPECT_ERROR, status);
    write_expect(taps_own_address(4), 32'hC900_0000, EXPECT_ERROR, status);
    write_expect(taps_neighbour_address(4), 32'h0000_00C9, EXPECT_ERROR, status);
    write_expect(taps_neighbour_address(4), 32'h0000_C900, EXPECT_ERROR, status);
    write_expect(taps_own_address(4), 32'hC8C8_C8C8, EXPECT_OK, status);
    write_expect(taps_neighbour_address(4), 32'h0000_C8C8, EXPECT_OK, status);

    try_table(layer_word(17, 1, 12, 8, 1, 0), layer_word(16, 1, 0, 8, 0, 1), 0, 0, "33 words, refused");
    try_table(layer_word(4, 1, 12, 8, 0, 1), layer_word(4, 1, 0, 8, 0, 1), 0, 0, "output flag on the first of two layers, refused");
    try_table(layer_word(4, 1, 12, 8, 1, 0), layer_word(2, 2, 0, 8, 0, 1), 0, 0, "output layer with two rounds, refused");
    try_table(layer_word(27, 1, 12, 8, 1, 0), layer_word(1, 1, 4, 8, 1, 0), layer_word(1, 1, 0, 8, 0, 1), 0,
              "hidden round ending at word 27, refused");
    try_table(layer_word(3, 1, 12, 8, 1, 0), layer_word(3, 1, 0, 8, 0, 1), layer_word(3, 1, 0, 8, 0, 1), 0,
              "two output layers, refused");
    try_table(layer_word(9, 3, 4, 8, 1, 0), layer_word(5, 1, 0, 8, 0, 1), 0, 0, "32 words, hidden round ending at word 26, accepted");
    try_table(layer_word(3, 1, 0, 8, 0, 1), 0, layer_word(5, 1, 0, 8, 0, 1), 0, "layer after the end of the table ignored, accepted");
    try_table(layer_word(6, 2, 12, 8, 0, 0), 0, 0, 0, "no output layer, accepted");

    note("long program on set 1, short on set 2, bias only on set 3, no output layer on set 5");
    clear_image();
    image_layers[0] = layer_word(9, 3, 4, random_shift(), 1, 0);
    image_layers[1] = layer_word(5, 1, $urandom_range(0, 15), random_shift(), 0, 1);
    fill_random_weights();
    share_low_half();
    load_set(1, 0);
    clear_image();
    image_layers[0] = layer_word(3, 1, 0, random_shift(), 1, 1);
    fill_random_weights();
    share_low_half();
    load_set(2, 0);
    make_bias_program();
    load_set(3, 0);

    // A set without an output layer gives zeros whatever its bank holds, so
    // only its table is written.
    clear_image();
    image_layers[0] = layer_word(1, 2, 12, random_shift(), 1, 0);
    note("table of set 5, with its bank words left as they are");
    load_table(5);
    select_set(1);
    make_random_program(4);
    share_low_half();

    fork
      begin
        stream_line_rate(500);
        traffic_stop = 1;
      end
      begin
        wait_groups(groups_taken + 30);
        note("short program after a long one");
        select_set(2);
        note("writes to the set just left may meet a block still using it");
        write_expect(layer_address(1, 0), model_layer[1][0], EXPECT_OK | EXPECT_ERROR, status);
        note("writes to the selected set are refused");
        write_expect(layer_address(2, 1), layer_word(1, 1, 0, 0, 0, 1), EXPECT_ERROR, status);
        write_expect(taps_own_address(2), 32'h0, EXPECT_ERROR, status);
        write_expect(taps_neighbour_address(2), 32'h0, EXPECT_ERROR, status);
        write_register(REG_WEIGHT_ADDR, {21'h0, 3'd3, 3'd2, 5'd0});
        write_expect(REG_WEIGHT_HIGH, 32'h0, EXPECT_ERROR, status);
        wait_groups(groups_taken + 30);
        note("long program after a short one");
        select_set(1);
        wait_groups(groups_taken + 30);
        note("bias operand only");
        select_set(3);
        wait_groups(groups_taken + 30);
        note("no output layer");
        select_set(5);
        wait_groups(groups_taken + 20);
        select_set(1);
        note("set 6 loads while set 1 runs");
        load_set(6, 0);
        select_set(6);
      end
    join
    traffic_stop = 0;
    drain_outputs();

    note("select a set while a word of it waits in the write buffer");
    make_random_program(3);
    share_low_half();
    load_set(7, 0);
    wait_cycles(60);
    fork
      begin
        stream_until_stopped(SPACING);
      end
      begin
        wait_groups(groups_taken + 12);
        read_register(REG_STATUS, value);
        write_register(REG_WEIGHT_ADDR, {21'h0, 3'd0, 3'd7, 5'd0});
        if (model_weight_low != image_weights[0][0][31:0]) write_register(REG_WEIGHT_LOW, image_weights[0][0][31:0]);
        access(1, REG_WEIGHT_HIGH, image_weights[0][0][63:32], EXPECT_OK, 0, status, value);
        read_expect(REG_STATUS, EXPECT_OK, status_first, buffer_before);
        access(1, REG_CONTROL, 32'd7, EXPECT_OK | EXPECT_BUSY, 0, status, value);
        read_expect(REG_STATUS, EXPECT_OK, status_second, buffer_after);
        if (buffer_before[0] && buffer_after[0]) begin
          expect_status("CONTROL with a word of set 7 in the buffer", status, EXPECT_BUSY);
          if (model_weight_low != image_weights[0][1][31:0]) write_register(REG_WEIGHT_LOW, image_weights[0][1][31:0]);
          access(1, REG_WEIGHT_HIGH, image_weights[0][1][63:32], EXPECT_OK | EXPECT_BUSY, 0, status, value);
          note($sformatf("post with the buffer full answered %s", status_text(1 << status)));
        end else begin
          fail("write buffer emptied at the full rate; the busy answer to CONTROL was not checked");
        end
        traffic_stop = 1;
      end
    join
    traffic_stop = 0;
    drain_outputs();
    read_register(REG_STATUS, value);
    if (value[0]) fail("write buffer still full after the stream stopped");
    write_register(REG_WEIGHT_ADDR, {21'h0, 3'd0, 3'd7, 5'd1});
    post_weight(image_weights[0][1], 1);
    select_set(7);
    stream(40, SPACING);

    pairs_across_switches(1, 3, 16);
  endtask

  // ---------------------------------------------------------------------------
  // capture: arm, 2,048 groups, injected errors, aligned readout

  longint inject_start [$];
  longint inject_end [$];
  logic [31:0] inject_value [$];

  task automatic set_inject(logic [31:0] value);
    inject_start.push_back(cycle);
    write_register(REG_CAPTURE_INJECT, value);
    inject_end.push_back(cycle);
    inject_value.push_back(value);
  endtask

  // errors of a word stored under an inject value: 0, 1 or 2
  function automatic int inject_errors(logic [31:0] value);
    int count;
    count = int'(value[6]) + int'(value[14]);
    if (value[6] && value[14] && value[5:0] == value[13:8]) count = 0;
    return count;
  endfunction

  // possible error counts for a word stored in cycles first to last
  function automatic int possible_errors(longint first, longint last);
    int mask;
    mask = 0;
    for (int j = 0; j < inject_value.size(); j++) begin
      longint from;
      longint to_cycle;
      from = (j == 0) ? -64'sd1 : inject_start[j];
      to_cycle = (j + 1 < inject_value.size()) ? inject_end[j + 1] : 64'h7FFF_FFFF_FFFF;
      if (last >= from && first <= to_cycle) mask |= 1 << inject_errors(inject_value[j]);
    end
    return mask;
  endfunction

  task automatic run_capture();
    int antenna;
    longint arm_start;
    longint arm_end;
    int first_group;
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] word;
    bit counters_exact;
    int capture_bases [10] = '{0, 300, 700, 900, 1200, 1400, 1650, 1800, 2000, 2044};
    start_run();
    make_random_program(6);
    share_low_half();
    load_set(1, 0);
    select_set(1);
    antenna = 5;
    inject_start.delete();
    inject_end.delete();
    inject_value.delete();
    set_inject(32'h0);
    fork
      begin
        stream(CAPTURE_WORDS + 60, SPACING);
      end
      begin
        wait_groups(16);
        note($sformatf("arming the capture of antenna %0d", antenna));
        arm_start = cycle;
        write_register(REG_CAPTURE_CONTROL, 32'(1 | (antenna << 1)));
        arm_end = cycle;
        read_register(REG_STATUS, value);
        if (value[2:1] != 2'b01) fail($sformatf("STATUS %08h while the capture runs, expected armed and not done", value));
        read_register(REG_CAPTURE_CONTROL, value);
        if (!value[0]) fail("CAPTURE_CONTROL does not read armed");
        note("busy answers while the capture runs");
        access(0, REG_CAPTURE_DATA, 32'h0, EXPECT_BUSY, 0, status, value);
        access(1, REG_CAPTURE_CONTROL, 32'(1 | (antenna << 1)), EXPECT_BUSY, 0, status, value);
        wait_groups(16 + 500);
        note("injecting a single error in data bit 7");
        set_inject(32'h0000_0047);
        wait_groups(16 + 1000);
        note("injecting a double error in bits 3 and 36");
        set_inject(32'h0000_6443);
        wait_groups(16 + 1500);
        note("injecting a single error in code bit 34");
        set_inject(32'h0000_0062);
        wait_groups(16 + 1850);
        set_inject(32'h0000_0000);
      end
    join
    drain_outputs();

    note("waiting for done");
    for (int i = 0; i < 20; i++) begin
      read_register(REG_STATUS, value);
      if (value[2]) break;
      wait_cycles(50);
    end
    if (value[2:1] != 2'b10) fail($sformatf("STATUS %08h after 2,048 groups, expected done and not armed", value));
    capture_armed = 0;
    capture_done = 1;
    read_register(REG_CAPTURE_CONTROL, value);
    if (value[4] != 1'b1 || value[0] != 1'b0 || value[3:1] != 3'(antenna)) fail($sformatf("CAPTURE_CONTROL %08h after the capture", value));

    note("aligning the readout on the first captured input");
    write_register(REG_CAPTURE_ADDR, 32'h0);
    access(0, REG_CAPTURE_DATA, 32'h0, EXPECT_OK, 0, status, word);
    first_group = -1;
    for (int n = 0; n < history.size(); n++) begin
      if (history_cycle[n] >= arm_start - SPACING && history_cycle[n] <= arm_end + SPACING && history[n][32*antenna +: 32] == word) begin
        first_group = n;
        break;
      end
    end
    if (first_group < 0) begin
      fail($sformatf("first captured input %08h matches no group taken while the arm write was under way", word));
      return;
    end
    if (first_group + CAPTURE_WORDS > history.size()) begin
      fail("capture readout: fewer groups than the capture holds");
      return;
    end
    note($sformatf("capture starts at group %0d", first_group));

    model_ecc_corrected = 0;
    model_ecc_failed = 0;
    write_register(REG_ECC_CORRECTED, 32'h0);
    write_register(REG_ECC_FAILED, 32'h0);
    for (int memory = 0; memory < 2; memory++) begin
      foreach (capture_bases[b]) begin
        int base;
        int modes [4];
        bit any_double;
        base = capture_bases[b];
        counters_exact = 1;
        any_double = 0;
        for (int i = 0; i < 4; i++) begin
          longint taken;
          longint offset;
          taken = history_cycle[first_group + base + i];
          offset = (memory == 0) ? 0 : LATENCY;
          modes[i] = possible_errors(taken + offset - 8, taken + offset + 24);
          if (modes[i] & 4) any_double = 1;
          if (modes[i] != 1 && modes[i] != 2 && modes[i] != 4) counters_exact = 0;
        end
        write_register(REG_CAPTURE_ADDR, 32'((memory << 11) | base));
        for (int i = 0; i < 4; i++) begin
          logic [31:0] reference;
          int group;
          int mask;
          group = first_group + base + i;
          reference = (memory == 0) ? history[group][32*antenna +: 32] : group_output[group][32*antenna +: 32];
          mask = 0;
          if (modes[i] & 3) mask |= EXPECT_OK;
          if (modes[i] & 4) mask |= EXPECT_ERROR;
          access(0, REG_CAPTURE_DATA, 32'h0, mask, 0, status, word);
          if (status == ST_OK && word != reference) begin
            fail($sformatf("capture %s memory address %0d (group %0d): read %08h, expected %08h",
                           memory == 0 ? "input" : "output", base + i, group, word, reference));
          end
          if (modes[i] == 2) model_ecc_corrected++;
          if (modes[i] == 4) model_ecc_failed++;
        end
        read_register(REG_ECC_CORRECTED, value);
        if (counters_exact && value != 32'(model_ecc_corrected)) fail($sformatf("ECC_CORRECTED %0d, expected %0d", value, model_ecc_corrected));
        model_ecc_corrected = int'(value);
        read_register(REG_ECC_FAILED, value);
        if (counters_exact && value != 32'(model_ecc_failed)) fail($sformatf("ECC_FAILED %0d, expected %0d", value, model_ecc_failed));
        model_ecc_failed = int'(value);
      end
    end
    note($sformatf("%0d corrected and %0d failed reads counted", model_ecc_corrected, model_ecc_failed));
    if (model_ecc_corrected == 0 || model_ecc_failed == 0) fail("the readout met no corrected or no failed word");

    note("address wrap from 2047 to 0");
    write_register(REG_CAPTURE_ADDR, 32'h0000_0FFF);
    access(0, REG_CAPTURE_DATA, 32'h0, EXPECT_OK, 0, status, word);
    if (word != group_output[first_group + 2047][32*antenna +: 32]) fail("output memory address 2047 misread");
    access(0, REG_CAPTURE_DATA, 32'h0, EXPECT_OK, 0, status, word);
    if (word != group_output[first_group][32*antenna +: 32]) fail("read after address 2047 did not wrap to 0");
    check_read(REG_CAPTURE_ADDR, 32'h0000_0801, "CAPTURE_ADDR after the wrap");

    note("counters clear on write");
    write_register(REG_ECC_CORRECTED, 32'h0);
    write_register(REG_ECC_FAILED, 32'h0);
    check_read(REG_ECC_CORRECTED, 32'h0, "ECC_CORRECTED after clearing");
    check_read(REG_ECC_FAILED, 32'h0, "ECC_FAILED after clearing");

    note("a write without the arm bit sets the antenna and keeps done");
    write_register(REG_CAPTURE_CONTROL, 32'(6 << 1));
    check_read(REG_CAPTURE_CONTROL, 32'h0000_001C, "CAPTURE_CONTROL after a write without arm");

    note("arming again clears done");
    write_register(REG_CAPTURE_CONTROL, 32'(1 | (2 << 1)));
    read_register(REG_STATUS, value);
    if (value[2:1] != 2'b01) fail($sformatf("STATUS %08h after arming again, expected armed and not done", value));
    stream(20, SPACING);
  endtask

  // ---------------------------------------------------------------------------
  // errors: framing errors and overruns

  task automatic run_errors();
    logic [31:0] value;
    start_run();
    make_probe_program();
    load_set(1, 0);
    select_set(1);
    note("ordinary groups");
    stream(30, SPACING);
    note("framing-error burst");
    for (int i = 0; i < 16; i++) begin
      logic [7:0] valid;
      valid = 8'($urandom_range(1, 254));
      drive(valid, random_group());
    end
    stream(10, SPACING);
    note("overrun burst: spacings of 1 to 7 cycles");
    for (int gap = 1; gap < SPACING; gap++) begin
      send_group();
      idle(gap - 1);
    end
    send_group();
    stream(10, SPACING);
    note("23 groups 7 cycles apart");
    stream(23, SPACING - 1);
    stream(10, SPACING);
    note("antenna 3 held low for 40 groups");
    for (int i = 0; i < 40; i++) begin
      drive(8'hF7, random_group());
      idle(SPACING - 1);
    end
    stream(10, SPACING);
    note("random mix of groups, framing errors and overruns");
    for (int i = 0; i < 2000; i++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 25) drive(8'hFF, random_group());
      else if (pick < 37) drive(8'($urandom_range(1, 254)), random_group());
      else drive(8'h00, random_group());
    end
    stream(20, SPACING);
    drain_outputs();
    note($sformatf("%0d framing errors and %0d overruns expected", model_framing, model_overruns));
    check_counters("after the bursts");
    note("clearing the counters");
    write_register(REG_FRAMING, 32'hFFFF_FFFF);
    write_register(REG_OVERRUNS, 32'h0);
    write_register(REG_MISSING, 32'h0);
    check_read(REG_FRAMING, 32'h0, "FRAMING_ERRORS after clearing");
    check_read(REG_OVERRUNS, 32'h0, "OVERRUNS after clearing");
    drive(8'h01, random_group());
    send_group();
    send_group();
    idle(20);
    check_read(REG_FRAMING, 32'h1, "FRAMING_ERRORS after one more");
    check_read(REG_OVERRUNS, 32'h1, "OVERRUNS after one more");
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // first request at ring cycle k+4 after the ring reset ends
  task automatic first_request_after_ring_reset();
    int tag;
    bit answered;
    while (ring_in_reset) @(negedge ring_clk);
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1;
    ring_hold_until = ring_release_edge + RING_RESET_TAKE;
    tag = register_request(0, REG_ID, 32'h0);
    push_flit(1'b1, request_header(0, tag, REG_ID));
    push_flit(1'b1, 32'h0);
    wait_request(tag, 400, answered);
    if (requests[tag].arrival != ring_release_edge + RING_RESET_TAKE) fail("bench: first request not in ring cycle k+4");
    if (!answered) fail("request in ring cycle k+4 after the ring reset was not taken");
    else if (requests[tag].status == ST_OK && requests[tag].read_data != BLOCK_ID) fail("ID misread after the ring reset");
    requests.delete(tag);
    ring_lock = 0;
  endtask

  // a request whose header comes in ring cycle k+3 is not taken
  task automatic early_request_after_ring_reset();
    int early;
    int second;
    while (ring_in_reset) @(negedge ring_clk);
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1;
    ring_hold_until = ring_release_edge + RING_RESET_TAKE - 1;
    early = register_request(0, REG_ID, 32'h0);
    second = register_request(0, REG_CONTROL, 32'h0);
    push_flit(1'b1, request_header(0, early, REG_ID));
    push_flit(1'b1, request_header(0, second, REG_CONTROL));
    push_flit(1'b0, 32'h0);
    repeat (40) @(negedge ring_clk);
    if (requests[early].done) fail("request in ring cycle k+3 after the ring reset was answered");
    if (requests[second].done) fail("lone header in ring cycle k+4 after the ring reset was answered");
    requests.delete(early);
    requests.delete(second);
    ring_lock = 0;
  endtask

  task automatic run_resets();
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] old_taps;
    logic [31:0] new_taps;
    int errors_seen;
    int data_seen;
    int round_trip;
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    note("power-up: both resets at their minimum lengths, first accesses at k+6 and k+4");
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n <= 1'b1;
      end
      first_groups_after_reset();
      first_request_after_ring_reset();
    join
    wait_ready();

    note("compute reset alone in mid-traffic, with foreign ring traffic");
    traffic_stop = 0;
    fork
      stream_until_stopped(SPACING);
      foreign_traffic(120, 60);
      begin
        wait_groups(groups_taken + 40);
        traffic_stop = 1;
        compute_reset(RESET_CYCLES);
        first_groups_after_reset();
      end
      begin
        while (!compute_in_reset) @(negedge clk);
        access(0, REG_ID, 32'h0, EXPECT_ERROR, 0, status, value);
      end
    join
    wait_ready();
    note("empty sets after the reset: zeros at L");
    stream(20, SPACING);

    note("long taps right after a reset read zero");
    make_probe_program();
    load_set(1, 0);
    select_set(1);
    stream(60, SPACING);

    note("ring reset alone in mid-transfer, samples flowing");
    old_taps = model_taps_own[3];
    new_taps = 32'h0A0B_0C0D;
    traffic_stop = 0;
    fork
      stream_until_stopped(9);
      begin
        int tag;
        wait_groups(groups_taken + 10);
        ring_acquire();
        tag = post_request(1, taps_own_address(3), new_taps);
        wait_arrival(tag);
        ring_lock = 0;
        ring_reset(RING_RESET_CYCLES);
        if (requests[tag].done && requests[tag].answer_cycle > ring_assert_edge + 2) fail("response after the ring reset");
        requests.delete(tag);
        first_request_after_ring_reset();
        access(0, taps_own_address(3), 32'h0, EXPECT_OK | ANY_DATA, 0, status, value);
        if (value != old_taps && value != new_taps) fail($sformatf("TAPS_OWN of set 3 reads %08h after a cut write", value));
        model_taps_own[3] = value;
        wait_groups(groups_taken + 20);
        traffic_stop = 1;
      end
    join
    drain_outputs();

    note("both resets together at their minimum lengths, in mid-traffic");
    traffic_stop = 0;
    fork
      stream_until_stopped(SPACING);
      begin
        wait_groups(groups_taken + 30);
        traffic_stop = 1;
        fork
          compute_reset(RESET_CYCLES);
          ring_reset(RING_RESET_CYCLES);
        join_none
        while (!compute_in_reset || !ring_in_reset) @(negedge clk);
      end
    join
    fork
      first_groups_after_reset();
      first_request_after_ring_reset();
    join
    wait_ready();

    note("ring reset alone: a header in ring cycle k+3 is not taken");
    ring_reset(RING_RESET_CYCLES);
    early_request_after_ring_reset();
    ring_hold_until = 0;
    check_read(REG_ID, BLOCK_ID, "ID after the ring reset");

    note("measuring a read from arrival to response");
    write_register(taps_own_address(2), 32'h1122_3344);
    begin
      int tag;
      longint start;
      bit answered;
      ring_acquire();
      tag = post_request(0, taps_own_address(2), 32'h0);
      wait_arrival(tag);
      start = cycle;
      wait_request(tag, 400, answered);
      round_trip = int'(cycle - start);
      requests.delete(tag);
      ring_lock = 0;
    end
    note($sformatf("read takes %0d clk cycles from arrival to response", round_trip));

    // Every reset clears the tap delays, so odd offsets read HISTORY instead,
    // which the group after each reset leaves at a known value without a write.
    note("compute reset asserted in each cycle of a read");
    errors_seen = 0;
    data_seen = 0;
    for (int offset = 0; offset <= round_trip + 2; offset++) begin
      int tag;
      bit answered;
      logic [15:0] read_address;
      logic [31:0] read_value;
      if (offset % 2 == 0) begin
        read_address = taps_own_address(2);
        read_value = 32'h1122_3344;
        write_register(read_address, read_value);
      end else begin
        read_address = REG_HISTORY;
        read_value = 32'(model_history);
      end
      ring_acquire();
      tag = post_request(0, read_address, 32'h0);
      wait_arrival(tag);
      wait_cycles(offset);
      reset_branch_done = 0;
      fork
        begin
          compute_reset(RESET_CYCLES);
          first_groups_after_reset();
          reset_branch_done = 1;
        end
      join_none
      wait_request(tag, 400, answered);
      if (!answered) begin
        fail($sformatf("read cut by a compute reset %0d cycles after arrival was never answered", offset));
      end else if (requests[tag].status == ST_OK) begin
        data_seen++;
        if (requests[tag].read_data != read_value) begin
          fail($sformatf("read cut by a compute reset %0d cycles after arrival returned %08h, expected %08h",
                         offset, requests[tag].read_data, read_value));
        end
        if (offset <= 1) fail($sformatf("read cut by a compute reset %0d cycles after arrival answered ok", offset));
      end else if (requests[tag].status == ST_ERROR) begin
        errors_seen++;
      end else begin
        fail($sformatf("read cut by a compute reset %0d cycles after arrival answered busy", offset));
      end
      requests.delete(tag);
      ring_lock = 0;
      while (!reset_branch_done) @(negedge clk);
      wait_ready();
    end
    note($sformatf("%0d reads answered with an error, %0d with their data", errors_seen, data_seen));

    note("ring reset asserted in each ring cycle of a write");
    for (int offset = 0; offset <= 10; offset++) begin
      int tag;
      bit answered;
      old_taps = model_taps_own[3];
      new_taps = 32'(offset + 1) * 32'h0101_0101;
      ring_acquire();
      tag = post_request(1, taps_own_address(3), new_taps);
      wait_arrival(tag);
      ring_lock = 0;
      repeat (offset) @(negedge ring_clk);
      answered = requests[tag].done;
      ring_reset(RING_RESET_CYCLES);
      if (requests[tag].done && requests[tag].answer_cycle > ring_assert_edge + 2) fail("response after the ring reset");
      answered = requests[tag].done;
      requests.delete(tag);
      first_request_after_ring_reset();
      access(0, taps_own_address(3), 32'h0, EXPECT_OK | ANY_DATA, 0, status, value);
      if (value != old_taps && value != new_taps) fail($sformatf("TAPS_OWN of set 3 reads %08h after a write cut at offset %0d", value, offset));
      if (answered && value != new_taps) fail($sformatf("write answered before the ring reset at offset %0d did not land", offset));
      model_taps_own[3] = value;
    end
    ring_hold_until = 0;

    // A capture read waits about ten clk cycles for its data, so a ring reset
    // in its first ring cycles reaches the compute side while it waits.
    note("ring reset asserted in each of the first ring cycles of a capture read");
    for (int offset = 0; offset < 4; offset++) begin
      int tag;
      ring_acquire();
      tag = post_request(0, REG_CAPTURE_DATA, 32'h0);
      wait_arrival(tag);
      ring_lock = 0;
      repeat (offset) @(negedge ring_clk);
      ring_reset(RING_RESET_CYCLES);
      if (requests[tag].done && requests[tag].answer_cycle > ring_assert_edge + 2) fail("response after the ring reset");
      requests.delete(tag);
      first_request_after_ring_reset();
    end
    ring_hold_until = 0;
    stream(20, SPACING);
    carried_entries();
  endtask

  // select a set and wait until no group can take the old one
  task automatic quiet_select(int set);
    select_set(set);
    wait_cycles(64);
  endtask

  // Entries 12 to 15 carry from block to block in every row, rows without a
  // group update theirs, and a compute reset in mid-traffic clears them.
  task automatic carried_entries();
    int nonzero_before;
    int zero_before;
    note("entries 12 to 15 carried across blocks of one to four groups and a set switch");
    make_bias_program();
    load_set(3, 0);
    make_carry_program();
    load_set(2, 0);
    quiet_select(2);
    nonzero_before = carried_nonzero_reads;
    placed_blocks('{4, 1, 4, 2, 4, 3, 4});
    quiet_select(3);
    placed_blocks('{4, 1});
    quiet_select(2);
    placed_blocks('{2, 4, 4});
    if (carried_nonzero_reads == nonzero_before) fail("no placed group read a nonzero carried entry");

    note("compute reset while blocks of four flow, then blocks that read entries 12 to 15 first");
    traffic_stop = 0;
    fork
      while (!traffic_stop) placed_blocks('{4});
      begin
        wait_groups(groups_taken + 10);
        fork
          compute_reset(RESET_CYCLES);
        join_none
        while (!compute_in_reset) @(negedge clk);
        wait_cycles(RESET_CYCLES / 2);
        traffic_stop = 1;
      end
    join
    while (compute_in_reset) @(negedge clk);
    placed_sizes.delete();
    placed_size = 0;
    wait_ready();
    load_set(2, 0);
    quiet_select(2);
    zero_before = carried_zero_reads;
    nonzero_before = carried_nonzero_reads;
    placed_blocks('{2, 4, 1, 4});
    if (carried_zero_reads == zero_before) fail("no group after the reset read a carried entry as zero");
    if (carried_nonzero_reads == nonzero_before) fail("no group after the reset read a carried entry left by an earlier block");
    note($sformatf("%0d groups read a nonzero carried entry, %0d read carried entries that were all zero",
                   carried_nonzero_reads, carried_zero_reads));
    drain_outputs();
  endtask

  // ---------------------------------------------------------------------------
  // ring: packets, refusals, forwarding under load

  task automatic run_ring();
    logic [1:0] status;
    logic [31:0] value;
    logic [15:0] unmapped [14] = '{16'h0007, 16'h000B, 16'h000C, 16'h000F, 16'h0016, 16'h001F, 16'h0020,
                                    16'h00FF, 16'h0106, 16'h0107, 16'h013E, 16'h0140, 16'h1000, 16'hFFFF};
    start_run();
    make_probe_program();
    load_set(1, 0);
    select_set(1);
    traffic_stop = 0;
    fork
      bursts_until_stopped();
      begin
        note("identifier and read-write registers");
        check_read(REG_ID, BLOCK_ID, "ID");
        check_read(REG_CONTROL, 32'h1, "CONTROL");
        for (int l = 0; l < LAYERS; l++) begin
          value = layer_word($urandom_range(0, 32), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 31),
                             $urandom_range(0, 1), $urandom_range(0, 1));
          write_register(layer_address(3, l), value);
          read_register(layer_address(3, l), value);
        end
        write_register(taps_own_address(3), {8'($urandom_range(0, 200)), 8'($urandom_range(0, 200)), 8'($urandom_range(0, 200)), 8'($urandom_range(0, 200))});
        read_register(taps_own_address(3), value);
        write_register(taps_neighbour_address(3), {16'h0, 8'($urandom_range(0, 200)), 8'($urandom_range(0, 200))});
        read_register(taps_neighbour_address(3), value);
        write_register(REG_WEIGHT_ADDR, 32'($urandom_range(0, 2047)));
        read_register(REG_WEIGHT_ADDR, value);
        write_register(REG_WEIGHT_LOW, $urandom());
        read_register(REG_WEIGHT_LOW, value);
        write_register(REG_CAPTURE_INJECT, {17'h0, 1'($urandom_range(0, 1)), 6'($urandom_range(0, 38)), 1'b0, 1'($urandom_range(0, 1)), 6'($urandom_range(0, 38))});
        read_register(REG_CAPTURE_INJECT, value);
        write_register(REG_CAPTURE_INJECT, 32'h0);
        write_register(REG_CAPTURE_ADDR, 32'($urandom_range(0, 4095)));
        read_register(REG_CAPTURE_ADDR, value);
        check_read(REG_MISSING, 32'h0, "MISSING_RESULTS");

        note("writes to read-only registers");
        write_expect(REG_ID, 32'h0, EXPECT_ERROR, status);
        write_expect(REG_STATUS, 32'h0, EXPECT_ERROR, status);
        write_expect(REG_HISTORY, 32'h0, EXPECT_ERROR, status);
        write_expect(REG_CAPTURE_DATA, 32'h0, EXPECT_ERROR, status);

        note("unmapped addresses");
        foreach (unmapped[i]) begin
          read_expect(unmapped[i], EXPECT_ERROR, status, value);
          write_expect(unmapped[i], 32'h0, EXPECT_ERROR, status);
        end

        note("back-to-back requests answered busy in place");
        begin
          int first;
          int second;
          int third;
          bit answered;
          ring_acquire();
          first = post_request(0, REG_ID, 32'h0);
          second = post_request(0, REG_CONTROL, 32'h0);
          third = post_request(1, taps_own_address(6), 32'h0);
          wait_request(first, 400, answered);
          wait_request(second, 400, answered);
          wait_request(third, 400, answered);
          if (requests[first].status != ST_OK || requests[first].read_data != BLOCK_ID) fail("first of three back-to-back requests");
          if (!requests[second].in_place || requests[second].status != ST_BUSY) fail("second back-to-back request not busy in place");
          if (!requests[third].in_place || requests[third].status != ST_BUSY) fail("third back-to-back request not busy in place");
          requests.delete(first);
          requests.delete(second);
          requests.delete(third);
          repeat (4) @(negedge ring_clk);
          first = post_request(0, REG_ID, 32'h0);
          push_flit(1'b0, 32'h0);
          second = post_request(0, REG_ID, 32'h0);
          wait_request(first, 400, answered);
          wait_request(second, 400, answered);
          if (requests[first].status != ST_OK) fail("request before a one-cycle gap");
          if (!requests[second].in_place || requests[second].status != ST_BUSY) fail("request after a one-cycle gap not busy in place");
          requests.delete(first);
          requests.delete(second);
          ring_lock = 0;
        end

        note("lone header");
        begin
          int tag;
          ring_acquire();
          tag = register_request(0, REG_ID, 32'h0);
          push_flit(1'b1, request_header(0, tag, REG_ID));
          push_flit(1'b0, 32'h0);
          repeat (40) @(negedge ring_clk);
          if (requests[tag].done) fail("lone header was answered");
          requests.delete(tag);
          ring_lock = 0;
          check_read(REG_ID, BLOCK_ID, "ID after a lone header");
        end

        note("forwarding at 80% load with requests between");
        fork
          foreign_traffic(400, 80);
          for (int i = 0; i < 8; i++) check_read(REG_ID, BLOCK_ID, "ID under load");
        join

        note("response waits for two free cycles");
        for (int pattern = 0; pattern < 2; pattern++) begin
          int tag;
          bit answered;
          longint last_flit;
          ring_acquire();
          tag = post_request(0, REG_ID, 32'h0);
          for (int i = 0; i < 30; i++) begin
            push_foreign_packet();
            if (pattern == 1) push_flit(1'b0, 32'h0);
          end
          wait_request(tag, 400, answered);
          last_flit = last_flit_cycle;
          if (!answered) fail("no response after the load");
          else if (requests[tag].answer_cycle != last_flit + 4) begin
            fail($sformatf("response data flit in ring cycle %0d, expected %0d (first two free cycles)", requests[tag].answer_cycle, last_flit + 4));
          end
          requests.delete(tag);
          ring_lock = 0;
        end

        note("compute reset during a read");
        begin
          int tag;
          bit answered;
          ring_acquire();
          tag = post_request(0, REG_CONTROL, 32'h0);
          wait_arrival(tag);
          fork
            compute_reset(8 * RESET_CYCLES);
          join_none
          wait_request(tag, 400, answered);
          if (!answered || requests[tag].status != ST_ERROR) fail("read cut by a compute reset not answered with an error");
          requests.delete(tag);
          ring_lock = 0;
          note("requests during a compute reset");
          access(0, REG_ID, 32'h0, 0, 0, status, value);
          access(1, taps_own_address(4), 32'h0, 0, 0, status, value);
          foreign_traffic(40, 70);
        end
        traffic_stop = 1;
      end
    join
    wait_ready();
    stream(20, SPACING);
  endtask


  // watchdog and run selection
  int watchdog_us = 400;

  initial begin : watchdog
    read_options();
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not finish within %0d us", test_name, watchdog_us));
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    read_options();
    void'($urandom(seed));
    clear_register_model();
    clear_rows();
    case (test_name)
      "workload": run_workload();
      "linerate": run_linerate();
      "vectors": run_vectors();
      "sets": run_sets();
      "capture": run_capture();
      "errors": run_errors();
      "resets": run_resets();
      "ring": run_ring();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
