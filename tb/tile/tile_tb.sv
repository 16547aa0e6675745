// Tile unit testbench

module tile_tb;
  import dpd_pkg::*;
  import tile_reference::*;

  localparam int MAX_CYCLES = 80000;
  localparam int WORDS = BLOCK_WORDS;
  localparam int FEED_WINDOW = 30;
  localparam int MAX_PENDING = WORDS * SLOTS;

  // stimulus and expected outputs by cycle
  typedef struct packed {
    logic rst_n;
    logic fd_valid;
    logic [ROWS*TAPS-1:0] fd_slot;
    logic [95:0] fd_iq;
    logic [63:0] wt_data;
    logic sq_start;
    logic [ROWS-1:0] sq_rows;
    logic sq_first;
    logic sq_last;
    logic [4:0] sq_shift;
    logic sq_relu;
    logic sq_out;
    logic [3:0] sq_dest;
  } stimulus_t;

  typedef struct packed {
    logic check;
    logic valid;
    logic [31:0] iq;
  } expected_t;

  stimulus_t stimulus [MAX_CYCLES];
  expected_t expected [MAX_CYCLES];
  int last_cycle;

  // device under test
  logic clk = 1'b1;
  stimulus_t drive;
  logic rs_valid;
  logic [31:0] rs_iq;
  logic [TILE_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  dpd_tile dut (
    .clk      (clk),
    .rst_n    (drive.rst_n),
    .fd_valid (drive.fd_valid),
    .fd_slot  (drive.fd_slot),
    .fd_iq    (drive.fd_iq),
    .wt_data  (drive.wt_data),
    .sq_start (drive.sq_start),
    .sq_rows  (drive.sq_rows),
    .sq_first (drive.sq_first),
    .sq_last  (drive.sq_last),
    .sq_shift (drive.sq_shift),
    .sq_relu  (drive.sq_relu),
    .sq_out   (drive.sq_out),
    .sq_dest  (drive.sq_dest),
    .rs_valid (rs_valid),
    .rs_iq    (rs_iq),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (scan_out)
  );

  // coverage of the cases the bench must reach
  int cover_blocks;
  int cover_back_to_back;
  int cover_disabled_rows;
  int cover_empty;
  int cover_short;
  int cover_early_output;
  int cover_late_hidden;
  int cover_late_output_then_early;
  int cover_nan;
  int cover_subnormal;
  int cover_bias;
  int cover_tie;
  int cover_saturate_high;
  int cover_saturate_low;
  int cover_relu;
  int cover_round_to_limit;
  int cover_raw4;
  int cover_raw5;
  int cover_resets;
  int cover_reset_in_block;

  // staging as the tile should hold it
  int stage_value [ROWS][TAPS];
  bit stage_defined [ROWS][TAPS];

  // program of the current block
  logic [63:0] program_word [WORDS];
  bit program_used [WORDS];
  bit program_first [WORDS];
  bit program_last [WORDS];
  int program_shift [WORDS];
  bit program_relu [WORDS];
  bit program_out [WORDS];
  int program_dest [WORDS];
  int program_output_end;
  int program_hidden_end;

  // random values with the edge cases weighted in
  function automatic logic [15:0] random_sample();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 6) begin
      return 16'h7fff;
    end
    if (pick < 12) begin
      return 16'h8000;
    end
    if (pick < 20) begin
      return 16'($urandom_range(0, 15)) - 16'd8;
    end
    return 16'($urandom());
  endfunction

  function automatic logic [7:0] random_weight();
    int pick;
    logic sign;
    sign = 1'($urandom());
    pick = $urandom_range(0, 99);
    if (pick < 10) begin
      return {sign, 7'h7f};
    end
    if (pick < 30) begin
      return {sign, 4'd0, 3'($urandom())};
    end
    if (pick < 40) begin
      return {sign, 4'($urandom_range(12, 15)), 3'($urandom())};
    end
    if (pick < 45) begin
      return {sign, 7'd0};
    end
    return 8'($urandom());
  endfunction

  function automatic int random_shift();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 25) begin
      return $urandom_range(0, 6);
    end
    if (pick < 80) begin
      return $urandom_range(7, 20);
    end
    return $urandom_range(21, 31);
  endfunction

  // program generator
  // Sources are drawn among the entries that hold a defined value at the
  // word, with results of the rounds that ended 4 and 5 words earlier
  // preferred, so that both sides of the read-after-write distance are hit.
  int write_end [WINDOW_ENTRIES];
  int visible_from [WINDOW_ENTRIES];

  function automatic bit entry_defined(input int entry, input int word);
    return entry < INPUT_ENTRIES || visible_from[entry] <= word;
  endfunction

  function automatic int pick_source(input int word);
    int candidates [WINDOW_ENTRIES];
    int count;
    int recent [WINDOW_ENTRIES];
    int recent_count;
    count = 0;
    recent_count = 0;
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      if (entry_defined(e, word)) begin
        candidates[count] = e;
        count++;
        if (word - write_end[e] == 4 || word - write_end[e] == 5) begin
          recent[recent_count] = e;
          recent_count++;
        end
      end
    end
    if (recent_count > 0 && $urandom_range(0, 99) < 40) begin
      return recent[$urandom_range(0, recent_count - 1)];
    end
    return candidates[$urandom_range(0, count - 1)];
  endfunction

  function automatic logic [15:0] make_entry(input int word);
    logic [7:0] weight;
    logic bias;
    int source;
    weight = random_weight();
    bias = ($urandom_range(0, 99) < 10);
    source = bias ? $urandom_range(0, WINDOW_ENTRIES - 1) : pick_source(word);
    if (!bias) begin
      if (word - write_end[source] == 4) begin
        cover_raw4++;
      end
      if (word - write_end[source] == 5) begin
        cover_raw5++;
      end
    end
    if (weight[6:0] == 7'h7f) begin
      cover_nan++;
    end
    if (weight[6:3] == 4'd0 && weight[2:0] != 3'd0) begin
      cover_subnormal++;
    end
    if (bias) begin
      cover_bias++;
    end
    return {weight, 4'(source), 3'd0, bias};
  endfunction

  function automatic void add_layer(input int start, input int terms, input int rounds, input bit output_layer);
    int base;
    int shift;
    bit relu;
    base = $urandom_range(0, WINDOW_ENTRIES - 1);
    shift = random_shift();
    relu = 1'($urandom());
    for (int r = 0; r < rounds; r++) begin
      int last_word;
      last_word = start + r * terms + terms - 1;
      for (int t = 0; t < terms; t++) begin
        int w;
        w = start + r * terms + t;
        program_used[w] = 1'b1;
        program_first[w] = (t == 0);
        program_last[w] = (t == terms - 1);
        program_shift[w] = shift;
        program_relu[w] = relu;
        program_out[w] = output_layer;
        program_dest[w] = (base + 4 * r) % WINDOW_ENTRIES;
        for (int j = 0; j < 4; j++) begin
          program_word[w][16 * j +: 16] = (j < SLOTS) ? make_entry(w) : 16'($urandom());
        end
      end
      if (output_layer) begin
        program_output_end = last_word;
      end else begin
        program_hidden_end = last_word;
        for (int j = 0; j < SLOTS; j++) begin
          int entry;
          entry = (base + 4 * r + j) % WINDOW_ENTRIES;
          write_end[entry] = last_word;
          if (visible_from[entry] > last_word + RAW_DISTANCE) begin
            visible_from[entry] = last_word + RAW_DISTANCE;
          end
        end
      end
    end
  endfunction

  // Four bias terms sum to 65535 x 2^14, which is 32767.5 at shift 15 and
  // rounds up past the limit. Slot 1 subtracts one unit of 2^14.
  function automatic void add_limit_round();
    logic [7:0] weights [4];
    int shift;
    weights = '{8'h6f, 8'h4f, 8'h2f, 8'h0f};
    shift = 15;
    for (int t = 0; t < 4; t++) begin
      program_used[t] = 1'b1;
      program_first[t] = (t == 0);
      program_last[t] = (t == 3);
      program_shift[t] = shift;
      program_relu[t] = 1'b0;
      program_out[t] = 1'b1;
      program_dest[t] = 0;
      for (int j = 0; j < 4; j++) begin
        logic [7:0] weight;
        weight = (j == 1 && t == 3) ? 8'h0e : weights[t];
        program_word[t][16 * j +: 16] = {weight, 4'($urandom()), 3'd0, 1'b1};
      end
    end
    program_output_end = 3;
  endfunction

  function automatic void make_program();
    int mode;
    int words;
    int layers;
    for (int w = 0; w < WORDS; w++) begin
      program_word[w] = {$urandom(), $urandom()};
      program_used[w] = 1'b0;
      program_first[w] = 1'b0;
      program_last[w] = 1'b0;
      program_shift[w] = $urandom_range(0, 31);
      program_relu[w] = 1'($urandom());
      program_out[w] = 1'($urandom());
      program_dest[w] = $urandom_range(0, WINDOW_ENTRIES - 1);
    end
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      write_end[e] = -100;
      visible_from[e] = 1000;
    end
    program_output_end = -1;
    program_hidden_end = -1;
    mode = $urandom_range(0, 99);
    if (mode < 5) begin
      cover_empty++;
      return;
    end
    if (mode < 15) begin
      add_layer(0, $urandom_range(1, 4), 1, 1'b1);
      cover_short++;
      return;
    end
    if (mode < 30) begin
      add_layer(0, 9, 3, 1'b0);
      add_layer(27, 5, 1, 1'b1);
      return;
    end
    if (mode < 34) begin
      add_limit_round();
      return;
    end
    words = 0;
    layers = $urandom_range(1, 4);
    for (int l = 0; l < layers; l++) begin
      int remaining;
      int budget;
      int terms;
      int rounds;
      bit output_layer;
      remaining = WORDS - words;
      budget = 27 - words;
      output_layer = (l == layers - 1) ? ($urandom_range(0, 99) < 85) : 1'b0;
      if (!output_layer && budget <= 0) begin
        output_layer = 1'b1;
      end
      if (remaining <= 0) begin
        break;
      end
      if (output_layer) begin
        terms = $urandom_range(1, (remaining < 10) ? remaining : 10);
        rounds = 1;
      end else begin
        terms = $urandom_range(1, (budget < 8) ? budget : 8);
        rounds = $urandom_range(1, (budget / terms < 4) ? budget / terms : 4);
      end
      add_layer(words, terms, rounds, output_layer);
      words += terms * rounds;
      if (output_layer) begin
        break;
      end
    end
  endfunction

  // row result by the output function, with the exact read-after-write distance
  function automatic void evaluate_row(input int row, output logic [31:0] iq);
    int value [WINDOW_ENTRIES];
    bit defined [WINDOW_ENTRIES];
    int pending_word [MAX_PENDING];
    int pending_entry [MAX_PENDING];
    int pending_value [MAX_PENDING];
    int pending_count;
    int applied;
    longint acc [SLOTS];
    int result_i;
    int result_q;
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      defined[e] = 1'b0;
      value[e] = 0;
    end
    for (int k = 0; k < TAPS; k++) begin
      value[2 * k] = int'($signed(16'(stage_value[row][k] >>> 16)));
      value[2 * k + 1] = int'($signed(16'(stage_value[row][k])));
      defined[2 * k] = 1'b1;
      defined[2 * k + 1] = 1'b1;
    end
    for (int j = 0; j < SLOTS; j++) begin
      acc[j] = 0;
    end
    pending_count = 0;
    applied = 0;
    result_i = 0;
    result_q = 0;
    for (int w = 0; w < WORDS; w++) begin
      while (applied < pending_count && pending_word[applied] <= w) begin
        value[pending_entry[applied]] = pending_value[applied];
        defined[pending_entry[applied]] = 1'b1;
        applied++;
      end
      if (!program_used[w]) begin
        continue;
      end
      for (int j = 0; j < SLOTS; j++) begin
        logic [15:0] entry;
        int operand;
        entry = program_word[w][16 * j +: 16];
        if (entry_bias(entry)) begin
          operand = BIAS_VALUE;
        end else begin
          if (!defined[entry_source(entry)]) begin
            $fatal(1, "tile_tb: program reads undefined entry %0d at word %0d", entry_source(entry), w);
          end
          operand = value[entry_source(entry)];
        end
        acc[j] = (program_first[w] ? 0 : acc[j]) + term(operand, entry_weight(entry));
      end
      if (program_last[w]) begin
        for (int j = 0; j < SLOTS; j++) begin
          longint rounded;
          int y;
          rounded = round_half_even(acc[j], program_shift[w]);
          y = round_output(acc[j], program_shift[w], program_relu[w]);
          if (is_tie(acc[j], program_shift[w])) begin
            cover_tie++;
          end
          if (rounded > RESULT_MAX) begin
            cover_saturate_high++;
          end
          if (rounded < RESULT_MIN) begin
            cover_saturate_low++;
          end
          if (program_relu[w] && rounded < 0) begin
            cover_relu++;
          end
          if (rounded == RESULT_MAX + 1 && (acc[j] >>> program_shift[w]) == RESULT_MAX) begin
            cover_round_to_limit++;
          end
          if (program_out[w]) begin
            if (j == 0) begin
              result_i = y;
            end
            if (j == 1) begin
              result_q = y;
            end
          end else begin
            pending_word[pending_count] = w + RAW_DISTANCE;
            pending_entry[pending_count] = (program_dest[w] + j) % WINDOW_ENTRIES;
            pending_value[pending_count] = y;
            pending_count++;
          end
        end
      end
    end
    iq = {16'(result_i), 16'(result_q)};
  endfunction

  // scenario building
  function automatic void idle_cycle(input int c);
    stimulus[c].rst_n = 1'b1;
    stimulus[c].fd_valid = 1'b0;
    stimulus[c].fd_slot = (ROWS * TAPS)'({$urandom(), $urandom()});
    stimulus[c].fd_iq = {$urandom(), $urandom(), $urandom()};
    stimulus[c].wt_data = {$urandom(), $urandom()};
    stimulus[c].sq_start = 1'b0;
    stimulus[c].sq_rows = ROWS'($urandom());
    stimulus[c].sq_first = 1'b0;
    stimulus[c].sq_last = 1'b0;
    stimulus[c].sq_shift = 5'($urandom());
    stimulus[c].sq_relu = 1'($urandom());
    stimulus[c].sq_out = 1'($urandom());
    stimulus[c].sq_dest = 4'($urandom());
  endfunction

  function automatic void garbage_cycle(input int c);
    stimulus[c].fd_valid = 1'($urandom());
    stimulus[c].fd_slot = (ROWS * TAPS)'({$urandom(), $urandom()});
    stimulus[c].fd_iq = {$urandom(), $urandom(), $urandom()};
    stimulus[c].wt_data = {$urandom(), $urandom()};
    stimulus[c].sq_start = 1'($urandom());
    stimulus[c].sq_rows = ROWS'($urandom());
    stimulus[c].sq_first = 1'($urandom());
    stimulus[c].sq_last = 1'($urandom());
    stimulus[c].sq_shift = 5'($urandom());
    stimulus[c].sq_relu = 1'($urandom());
    stimulus[c].sq_out = 1'($urandom());
    stimulus[c].sq_dest = 4'($urandom());
  endfunction

  // Reset from cycle first for length cycles. Inputs are random until the
  // tile takes transfers again, two cycles after the release; rows already
  // due may still leave in the two cycles after the assertion.
  function automatic int apply_reset(input int first, input int length);
    int release_cycle;
    release_cycle = first + length;
    for (int c = first; c < release_cycle; c++) begin
      stimulus[c].rst_n = 1'b0;
    end
    for (int c = first; c < release_cycle + 2; c++) begin
      garbage_cycle(c);
    end
    for (int c = release_cycle + 2; c < first + 64; c++) begin
      idle_cycle(c);
    end
    for (int c = first + 1; c < first + 64; c++) begin
      expected[c].check = (c > first + 2);
      expected[c].valid = 1'b0;
      expected[c].iq = '0;
    end
    for (int s = 0; s < ROWS; s++) begin
      for (int k = 0; k < TAPS; k++) begin
        stage_defined[s][k] = 1'b0;
      end
    end
    cover_resets++;
    return release_cycle + 2;
  endfunction

  // feed transfers in cycles first to last that leave every tap of the
  // enabled rows defined, and refresh others at random
  function automatic void add_feeds(input int first, input int last, input logic [ROWS-1:0] rows);
    bit needed [ROWS][TAPS];
    int needed_count;
    needed_count = 0;
    for (int s = 0; s < ROWS; s++) begin
      for (int k = 0; k < TAPS; k++) begin
        needed[s][k] = (rows[s] && !stage_defined[s][k]) || ($urandom_range(0, 99) < 40);
        if (needed[s][k]) begin
          needed_count++;
        end
      end
    end
    for (int c = first; c <= last; c++) begin
      logic [ROWS*TAPS-1:0] slots;
      logic [95:0] data;
      int cycles_left;
      cycles_left = last - c + 1;
      slots = '0;
      for (int s = 0; s < ROWS; s++) begin
        for (int k = 0; k < TAPS; k++) begin
          if (needed[s][k] && (cycles_left <= needed_count || $urandom_range(0, 99) < 15)) begin
            slots[s * TAPS + k] = 1'b1;
            needed[s][k] = 1'b0;
            needed_count--;
          end
        end
      end
      if (slots == '0 && $urandom_range(0, 99) < 70) begin
        continue;
      end
      data = {random_sample(), random_sample(), random_sample(), random_sample(),
              random_sample(), random_sample()};
      stimulus[c].fd_valid = (slots != '0) || ($urandom_range(0, 99) < 50);
      stimulus[c].fd_slot = slots;
      stimulus[c].fd_iq = data;
      if (stimulus[c].fd_valid) begin
        for (int s = 0; s < ROWS; s++) begin
          for (int k = 0; k < TAPS; k++) begin
            if (slots[s * TAPS + k]) begin
              stage_value[s][k] = (k < 4) ? data[31:0] : (k == 4) ? data[63:32] : data[95:64];
              stage_defined[s][k] = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  bit verbose;

  function automatic void add_block(input int start, input logic [ROWS-1:0] rows);
    logic [31:0] iq;
    if (verbose) begin
      $display("tile_tb: block at %0d rows %b output end %0d hidden end %0d", start, rows,
               program_output_end, program_hidden_end);
      for (int w = 0; w < WORDS; w++) begin
        if (program_used[w]) begin
          $display("  word %2d %h first %b last %b shift %0d relu %b out %b dest %0d", w, program_word[w],
                   program_first[w], program_last[w], program_shift[w], program_relu[w], program_out[w],
                   program_dest[w]);
        end
      end
    end
    stimulus[start].sq_start = 1'b1;
    stimulus[start].sq_rows = rows;
    for (int w = 0; w < WORDS; w++) begin
      int c;
      c = start + 1 + w;
      stimulus[c].wt_data = program_word[w];
      stimulus[c].sq_first = program_first[w];
      stimulus[c].sq_last = program_last[w];
      stimulus[c].sq_shift = 5'(program_shift[w]);
      stimulus[c].sq_relu = program_relu[w];
      stimulus[c].sq_out = program_out[w];
      stimulus[c].sq_dest = 4'(program_dest[w]);
    end
    for (int s = 0; s < ROWS; s++) begin
      int c;
      c = start + RESULT_OFFSET + s;
      expected[c].check = 1'b1;
      expected[c].valid = rows[s];
      expected[c].iq = '0;
      if (rows[s]) begin
        evaluate_row(s, iq);
        expected[c].iq = (program_output_end >= 0) ? iq : '0;
      end
    end
    if (program_output_end >= 0 && program_output_end <= 1) begin
      cover_early_output++;
    end
    if (program_hidden_end == 26) begin
      cover_late_hidden++;
    end
    if (rows != '1) begin
      cover_disabled_rows++;
    end
    cover_blocks++;
  endfunction

  task automatic build_scenario(input int blocks, input int reset_percent);
    int feed_from;
    int previous_start;
    int previous_output_end;
    int start;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      idle_cycle(c);
      expected[c].check = 1'b1;
      expected[c].valid = 1'b0;
      expected[c].iq = '0;
    end
    expected[1].check = 1'b0;

    // one-cycle reset from the start state
    feed_from = apply_reset(1, 1);
    previous_start = -100;
    previous_output_end = -1;

    for (int n = 0; n < blocks; n++) begin
      logic [ROWS-1:0] rows;
      int gap;
      gap = ($urandom_range(0, 99) < 60) ? 0 : $urandom_range(1, 20);
      start = previous_start + WORDS + gap;
      if (start < feed_from + FEED_WINDOW) begin
        start = feed_from + FEED_WINDOW + $urandom_range(0, 5);
      end
      if (start + 64 >= MAX_CYCLES) begin
        break;
      end
      make_program();
      if (start == previous_start + WORDS) begin
        cover_back_to_back++;
        if (previous_output_end == WORDS - 1 && program_output_end >= 0 && program_output_end <= 1) begin
          cover_late_output_then_early++;
        end
      end
      rows = ($urandom_range(0, 99) < 70) ? '1 : ROWS'($urandom());
      add_feeds(feed_from, start - 1, rows);
      add_block(start, rows);
      previous_start = start;
      previous_output_end = program_output_end;
      feed_from = start;

      if ($urandom_range(0, 99) < reset_percent) begin
        int first;
        int length;
        first = start + $urandom_range(1, RESULT_OFFSET + ROWS + 4);
        length = ($urandom_range(0, 99) < 60) ? 1 : $urandom_range(2, 20);
        if (first <= start + WORDS) begin
          cover_reset_in_block++;
        end
        feed_from = apply_reset(first, length);
        previous_start = -100;
      end
    end
    last_cycle = start + 2 * RESULT_OFFSET;
  endtask

  // run and compare
  int checks;
  int failures;

  initial begin
    int seed;
    int blocks;
    int reset_percent;
    int cover_missing;
    int cover_list [20];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 400;
    end
    if (!$value$plusargs("reset_percent=%d", reset_percent)) begin
      reset_percent = 8;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("tile_tb: SLOTS %0d, seed %0d, building %0d blocks", SLOTS, seed, blocks);
    build_scenario(blocks, reset_percent);
    $display("tile_tb: %0d blocks in %0d cycles, %0d resets", cover_blocks, last_cycle, cover_resets);

    checks = 0;
    failures = 0;
    drive = stimulus[1];
    for (int c = 1; c <= last_cycle; c++) begin
      @(negedge clk);
      if (expected[c].check) begin
        checks++;
        if (rs_valid !== expected[c].valid || rs_iq !== expected[c].iq) begin
          failures++;
          if (failures <= 20) begin
            $display("tile_tb: ERROR cycle %0d: rs_valid %b rs_iq %h, expected %b %h",
                   c, rs_valid, rs_iq, expected[c].valid, expected[c].iq);
          end
        end
      end
      drive = stimulus[c];
      if (c % 5000 == 0) begin
        $display("tile_tb: cycle %0d, %0d checks, %0d failures", c, checks, failures);
      end
    end

    $display("tile_tb: coverage blocks %0d back-to-back %0d disabled-rows %0d empty %0d short %0d",
             cover_blocks, cover_back_to_back, cover_disabled_rows, cover_empty, cover_short);
    $display("tile_tb: coverage early-output %0d late-hidden %0d late-then-early %0d",
             cover_early_output, cover_late_hidden, cover_late_output_then_early);
    $display("tile_tb: coverage nan %0d subnormal %0d bias %0d tie %0d sat-high %0d sat-low %0d relu %0d",
             cover_nan, cover_subnormal, cover_bias, cover_tie, cover_saturate_high,
             cover_saturate_low, cover_relu);
    $display("tile_tb: coverage raw4 %0d raw5 %0d resets %0d reset-in-block %0d round-to-limit %0d",
             cover_raw4, cover_raw5, cover_resets, cover_reset_in_block, cover_round_to_limit);

    cover_list = '{cover_blocks, cover_back_to_back, cover_disabled_rows, cover_empty, cover_short,
                   cover_early_output, cover_late_hidden, cover_late_output_then_early, cover_nan,
                   cover_subnormal, cover_bias, cover_tie, cover_saturate_high, cover_saturate_low,
                   cover_relu, cover_raw4, cover_raw5, cover_resets, cover_reset_in_block,
                   cover_round_to_limit};
    cover_missing = 0;
    foreach (cover_list[i]) begin
      if (cover_list[i] == 0) begin
        cover_missing++;
      end
    end
    if (cover_missing > 0) begin
      $error("tile_tb: %0d coverage points not reached", cover_missing);
      failures++;
    end
    $display("tile_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $fatal(1, "tile_tb: FAIL");
    end
    $finish;
  end

endmodule
