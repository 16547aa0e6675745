// Testbench reference model

package dpd_tb_pkg;

  // interface constants
  localparam int ANTENNAS = 8;
  localparam int SLOTS = 4;
  localparam int WORDS = 32;
  localparam int SETS = 8;
  localparam int LAYERS = 4;
  localparam int FEATURES = 12;
  localparam int LATENCY = 94;
  localparam int SPACING = 8;
  localparam int RAW_DISTANCE = 5;
  localparam int LAST_HIDDEN_WORD = 26;
  localparam int MAX_DELAY = 200;
  localparam int HISTORY_LIMIT = 256;
  localparam int RESET_TAKE = 6;
  localparam int RING_RESET_TAKE = 4;
  localparam int RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CAPTURE_WORDS = 2048;
  localparam logic [3:0] NODE = 4'hD;
  localparam logic [31:0] BLOCK_ID = 32'h4450_4401;
  localparam int BIAS_OPERAND = 16384;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_FRAMING = 16'h0003;
  localparam logic [15:0] REG_OVERRUNS = 16'h0004;
  localparam logic [15:0] REG_MISSING = 16'h0005;
  localparam logic [15:0] REG_HISTORY = 16'h0006;
  localparam logic [15:0] REG_WEIGHT_ADDR = 16'h0008;
  localparam logic [15:0] REG_WEIGHT_LOW = 16'h0009;
  localparam logic [15:0] REG_WEIGHT_HIGH = 16'h000A;
  localparam logic [15:0] REG_CAPTURE_CONTROL = 16'h0010;
  localparam logic [15:0] REG_CAPTURE_INJECT = 16'h0011;
  localparam logic [15:0] REG_CAPTURE_ADDR = 16'h0012;
  localparam logic [15:0] REG_CAPTURE_DATA = 16'h0013;
  localparam logic [15:0] REG_ECC_CORRECTED = 16'h0014;
  localparam logic [15:0] REG_ECC_FAILED = 16'h0015;

  // response status and expectation masks
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_BUSY = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;
  localparam int EXPECT_OK = 1;
  localparam int EXPECT_BUSY = 2;
  localparam int EXPECT_ERROR = 4;
  localparam int EXPECT_NONE = 8;
  localparam int ANY_DATA = 16;

  function automatic logic [15:0] layer_address(int set, int layer);
    /*verilator no_inline_task*/
    return 16'h0100 + 16'(8 * set + layer);
  endfunction

  function automatic logic [15:0] taps_own_address(int set);
    /*verilator no_inline_task*/
    return 16'h0104 + 16'(8 * set);
  endfunction

  function automatic logic [15:0] taps_neighbour_address(int set);
    /*verilator no_inline_task*/
    return 16'h0105 + 16'(8 * set);
  endfunction

  // layer word fields
  function automatic logic [31:0] layer_word(int terms, int rounds, int base, int shift, bit relu, bit out);
    /*verilator no_inline_task*/
    logic [31:0] word;
    word = '0;
    word[5:0] = 6'(terms);
    word[9:6] = 4'(rounds);
    word[13:10] = 4'(base);
    word[18:14] = 5'(shift);
    word[19] = relu;
    word[20] = out;
    return word;
  endfunction

  // table length in layers
  function automatic int table_layers(logic [4*32-1:0] layers);
    /*verilator no_inline_task*/
    for (int l = 0; l < LAYERS; l++) begin
      if (layers[32*l +: 6] == 0 || layers[32*l+6 +: 4] == 0) return l;
    end
    return LAYERS;
  endfunction

  function automatic int table_words(logic [4*32-1:0] layers);
    /*verilator no_inline_task*/
    int total;
    total = 0;
    for (int l = 0; l < table_layers(layers); l++) begin
      total += int'(layers[32*l +: 6]) * int'(layers[32*l+6 +: 4]);
    end
    return total;
  endfunction

  // valid table rules of set selection
  function automatic bit table_valid(logic [4*32-1:0] layers);
    /*verilator no_inline_task*/
    int count;
    int word;
    count = table_layers(layers);
    if (table_words(layers) > WORDS) return 0;
    word = 0;
    for (int l = 0; l < count; l++) begin
      int terms;
      int rounds;
      bit out;
      terms = int'(layers[32*l +: 6]);
      rounds = int'(layers[32*l+6 +: 4]);
      out = layers[32*l+20];
      if (out && (l != count - 1 || rounds != 1)) return 0;
      if (!out && word + terms * rounds - 1 > LAST_HIDDEN_WORD) return 0;
      word += terms * rounds;
    end
    return 1;
  endfunction

  // E4M3 weight times operand, in units of 2^-9
  function automatic longint weight_term(logic [7:0] code, int operand);
    /*verilator no_inline_task*/
    int exponent;
    int significand;
    longint term;
    exponent = int'(code[6:3]);
    significand = (exponent != 0 ? 8 : 0) + int'(code[2:0]);
    if (exponent == 0) exponent = 1;
    term = longint'(operand) * longint'(significand);
    term = term <<< (exponent - 1);
    return code[7] ? -term : term;
  endfunction

  // round half to even, saturate, ReLU
  function automatic int round_result(longint acc, int shift, bit relu);
    /*verilator no_inline_task*/
    longint quotient;
    longint remainder;
    longint half;
    quotient = acc;
    if (shift > 0) begin
      quotient = acc >>> shift;
      remainder = acc - (quotient <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    end
    if (quotient > 32767) quotient = 32767;
    if (quotient < -32768) quotient = -32768;
    if (relu && quotient < 0) quotient = 0;
    return int'(quotient);
  endfunction

  // Walk one program word by word for one sample row. Results of a round ending
  // at word w become visible at word w+5; earlier reads see the old entry, which
  // for entries 12 to 15 is the value that the row carried into the block. A read
  // with a nonzero weight of an entry not marked known sets undefined.
  function automatic logic [31:0] run_program(logic [4*32-1:0] layers, logic [WORDS*64-1:0] weights,
                                              logic [FEATURES*16-1:0] features,
                                              logic [63:0] hidden, logic [3:0] hidden_known,
                                              output logic [63:0] hidden_after, output logic [3:0] after_known,
                                              output bit undefined, output bit carried_read);
    /*verilator no_inline_task*/
    int window [16];
    bit defined [16];
    bit written [16];
    int write_word [128];
    int write_entry [128];
    int write_value [128];
    int writes;
    int applied;
    int word;
    int count;
    int out_i;
    int out_q;
    undefined = 0;
    carried_read = 0;
    out_i = 0;
    out_q = 0;
    writes = 0;
    applied = 0;
    word = 0;
    for (int e = 0; e < 16; e++) begin
      if (e < FEATURES) begin
        window[e] = int'($signed(features[16*e +: 16]));
        defined[e] = 1;
      end else begin
        window[e] = int'($signed(hidden[16*(e-FEATURES) +: 16]));
        defined[e] = hidden_known[e-FEATURES];
      end
      written[e] = 0;
    end
    count = table_layers(layers);
    for (int l = 0; l < count; l++) begin
      int terms;
      int rounds;
      int base;
      int shift;
      bit relu;
      bit out;
      terms = int'(layers[32*l +: 6]);
      rounds = int'(layers[32*l+6 +: 4]);
      base = int'(layers[32*l+10 +: 4]);
      shift = int'(layers[32*l+14 +: 5]);
      relu = layers[32*l+19];
      out = layers[32*l+20];
      for (int r = 0; r < rounds; r++) begin
        longint acc [SLOTS];
        for (int j = 0; j < SLOTS; j++) acc[j] = 0;
        for (int term = 0; term < terms; term++) begin
          logic [63:0] entry_word;
          if (word >= WORDS) begin
            undefined = 1;
            return '0;
          end
          while (applied < writes && write_word[applied] <= word) begin
            window[write_entry[applied]] = write_value[applied];
            defined[write_entry[applied]] = 1;
            written[write_entry[applied]] = 1;
            applied++;
          end
          entry_word = weights[64*word +: 64];
          for (int j = 0; j < SLOTS; j++) begin
            logic [15:0] entry;
            int operand;
            entry = entry_word[16*j +: 16];
            if (entry[0]) begin
              operand = BIAS_OPERAND;
            end else begin
              operand = window[entry[7:4]];
              if (entry[14:8] != 0) begin
                if (!defined[entry[7:4]]) undefined = 1;
                if (entry[7:4] >= FEATURES && !written[entry[7:4]]) carried_read = 1;
              end
            end
            acc[j] += weight_term(entry[15:8], operand);
          end
          word++;
        end
        for (int j = 0; j < SLOTS; j++) begin
          int y;
          y = round_result(acc[j], shift, relu);
          if (out) begin
            if (j == 0) out_i = y;
            if (j == 1) out_q = y;
          end else begin
            write_word[writes] = word - 1 + RAW_DISTANCE;
            write_entry[writes] = (base + SLOTS * r + j) % 16;
            write_value[writes] = y;
            writes++;
          end
        end
      end
    end

    // every write of the block lands before the next block starts
    while (applied < writes) begin
      window[write_entry[applied]] = write_value[applied];
      defined[write_entry[applied]] = 1;
      applied++;
    end
    for (int e = FEATURES; e < 16; e++) begin
      hidden_after[16*(e-FEATURES) +: 16] = 16'(window[e]);
      after_known[e-FEATURES] = defined[e];
    end
    return {16'(out_i), 16'(out_q)};
  endfunction

  // entries 12 to 15 that a table's hidden layers write, whatever the weights
  function automatic logic [3:0] hidden_writes(logic [4*32-1:0] layers);
    /*verilator no_inline_task*/
    logic [3:0] entries;
    entries = '0;
    for (int l = 0; l < table_layers(layers); l++) begin
      if (layers[32*l+20]) continue;
      for (int r = 0; r < int'(layers[32*l+6 +: 4]); r++) begin
        for (int j = 0; j < SLOTS; j++) begin
          int entry;
          entry = (int'(layers[32*l+10 +: 4]) + SLOTS * r + j) % 16;
          if (entry >= FEATURES) entries[entry-FEATURES] = 1;
        end
      end
    end
    return entries;
  endfunction

  // random E4M3 code, weighted towards corners
  function automatic logic [7:0] random_weight();
    /*verilator no_inline_task*/
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 12) return 8'h00;
    if (pick < 16) return ($urandom_range(0, 1) != 0) ? 8'h7F : 8'hFF;
    if (pick < 26) return {1'($urandom_range(0, 1)), 4'h0, 3'($urandom_range(0, 7))};
    if (pick < 32) return {1'($urandom_range(0, 1)), 4'hF, 3'($urandom_range(0, 7))};
    return 8'($urandom_range(0, 255));
  endfunction

  // random 16-bit sample, weighted towards the range limits
  function automatic logic [15:0] random_sample();
    /*verilator no_inline_task*/
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 4) return 16'h8000;
    if (pick < 8) return 16'h7FFF;
    if (pick < 10) return 16'h0000;
    if (pick < 12) return 16'hFFFF;
    return 16'($urandom_range(0, 65535));
  endfunction

  function automatic logic [255:0] random_group();
    /*verilator no_inline_task*/
    logic [255:0] group;
    for (int h = 0; h < 16; h++) group[16*h +: 16] = random_sample();
    return group;
  endfunction

endpackage
