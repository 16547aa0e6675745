// Multiply-accumulate lane

module tile_lane
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [WINDOW_ENTRIES-1:0][SAMPLE_BITS-1:0] window_row,

  input  logic [WINDOW_ENTRIES-1:0] operand_select,
  input  logic operand_bias,
  input  logic weight_negative,
  input  logic [3:0] weight_fine,
  input  logic [3:0] weight_significand,
  input  logic [3:0] weight_coarse,

  input  logic round_first,
  input  logic [4:0] round_shift,
  input  logic round_last,
  input  logic round_relu,
  input  logic round_output,
  input  logic [3:0] round_dest,

  output logic [SAMPLE_BITS-1:0] result,
  output logic [WINDOW_ENTRIES-1:0] window_write,
  output logic result_write
);

  // word widths: 3 bits of fine alignment and one for the negation, a 4-bit
  // significand, and an exponent shift of up to 14
  localparam int OPERAND_BITS = SAMPLE_BITS + 3 + 1;
  localparam int PRODUCT_BITS = OPERAND_BITS + 3;
  localparam int TERM_BITS = SAMPLE_BITS + 4 + 14;
  localparam int TERM_SPLIT = TERM_BITS / 2;
  localparam int EXTENDED_BITS = ACC_BITS + 1;

  // operand select and weight fields
  localparam int SELECT_SPLIT = SAMPLE_BITS / 2;

  logic [WINDOW_ENTRIES-1:0] select_low_q;
  logic [WINDOW_ENTRIES-1:0] select_high_q;
  logic bias_q;
  logic negative_low_q;
  logic negative_high_q;
  logic [3:0] fine_low_q;
  logic [3:0] fine_high_q;

  always_ff @(posedge clk) begin
    select_low_q <= operand_select;
    select_high_q <= operand_select;
    bias_q <= operand_bias;
    negative_low_q <= weight_negative;
    negative_high_q <= weight_negative;
    fine_low_q <= weight_fine;
    fine_high_q <= weight_fine;
  end

  // stage A: window read, fine alignment, sign
  logic [SAMPLE_BITS-1:0] operand;
  logic [SAMPLE_BITS+2:0] operand_fine;
  logic [OPERAND_BITS-1:0] operand_wide;
  logic [OPERAND_BITS-1:0] operand_flipped;
  logic [OPERAND_BITS-1:0] operand_signed;

  always_comb begin
    operand = bias_q ? BIAS_OPERAND : '0;
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      operand[SELECT_SPLIT-1:0] |= window_row[e][SELECT_SPLIT-1:0] & {SELECT_SPLIT{select_low_q[e]}};
      operand[SAMPLE_BITS-1:SELECT_SPLIT] |= window_row[e][SAMPLE_BITS-1:SELECT_SPLIT]
                                           & {(SAMPLE_BITS - SELECT_SPLIT){select_high_q[e]}};
    end
  end

  always_comb begin
    for (int i = 0; i < SAMPLE_BITS + 3; i++) begin
      operand_fine[i] = 1'b0;
      for (int f = 0; f < 4; f++) begin
        if (i >= f) begin
          operand_fine[i] |= (i < SELECT_SPLIT ? fine_low_q[f] : fine_high_q[f])
                           & operand[(i - f < SAMPLE_BITS) ? i - f : SAMPLE_BITS - 1];
        end
      end
    end
    operand_wide = OPERAND_BITS'($signed(operand_fine));
    operand_flipped = {operand_wide[OPERAND_BITS-1:SELECT_SPLIT] ^ {(OPERAND_BITS - SELECT_SPLIT){negative_high_q}},
                       operand_wide[SELECT_SPLIT-1:0] ^ {SELECT_SPLIT{negative_low_q}}};
    operand_signed = operand_flipped + {{(OPERAND_BITS - 1){1'b0}}, negative_low_q};
  end

  logic [OPERAND_BITS-1:0] operand_q;
  logic [3:0] significand_low_q;
  logic [3:0] significand_high_q;
  logic [3:0] coarse_low_q;
  logic [3:0] coarse_high_q;

  always_ff @(posedge clk) begin
    operand_q <= operand_signed;
    significand_low_q <= weight_significand;
    significand_high_q <= weight_significand;
    coarse_low_q <= weight_coarse;
    coarse_high_q <= weight_coarse;
  end

  // stage B: product and coarse alignment
  // The two halves of the operand take their own copy of the significand.
  localparam int LOW_BITS = OPERAND_BITS / 2;

  logic signed [PRODUCT_BITS-1:0] operand_low;
  logic signed [PRODUCT_BITS-1:0] operand_high;
  logic signed [PRODUCT_BITS-1:0] significand_low;
  logic signed [PRODUCT_BITS-1:0] significand_high;
  logic signed [PRODUCT_BITS-1:0] product;
  logic [TERM_BITS-1:0] term;

  always_comb begin
    operand_low = PRODUCT_BITS'(operand_q[LOW_BITS-1:0]);
    operand_high = PRODUCT_BITS'($signed(operand_q[OPERAND_BITS-1:LOW_BITS]));
    significand_low = PRODUCT_BITS'(significand_low_q);
    significand_high = PRODUCT_BITS'(significand_high_q);
    product = operand_low * significand_low + ((operand_high * significand_high) <<< LOW_BITS);
  end

  always_comb begin
    for (int i = 0; i < TERM_BITS; i++) begin
      term[i] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (i >= 4 * c) begin
          term[i] |= (i < TERM_SPLIT ? coarse_low_q[c] : coarse_high_q[c])
                   & product[(i - 4 * c < PRODUCT_BITS) ? i - 4 * c : PRODUCT_BITS - 1];
        end
      end
    end
  end

  logic [TERM_BITS-1:0] term_q;
  logic [2:0] clear_q;

  always_ff @(posedge clk) begin
    term_q <= term;
    clear_q <= {3{round_first}};
  end

  // stage C: accumulate
  // Each of the three clear copies serves a third of the accumulator.
  localparam int ACC_THIRD = ACC_BITS / 3;

  logic [ACC_BITS-1:0] acc_q;
  logic [ACC_BITS-1:0] acc_kept;

  always_comb begin
    for (int i = 0; i < ACC_BITS; i++) begin
      acc_kept[i] = acc_q[i] & ~clear_q[(i < 2 * ACC_THIRD) ? i / ACC_THIRD : 2];
    end
  end

  logic [3:0] coarse_shift_low_q;
  logic [3:0] coarse_shift_high_q;
  logic [2:0] shift_low_q;
  logic [2:0] shift_middle_q;
  logic [2:0] shift_high_q;

  always_ff @(posedge clk) begin
    acc_q <= acc_kept + {{(ACC_BITS - TERM_BITS){term_q[TERM_BITS-1]}}, term_q};
    coarse_shift_low_q <= 4'b0001 << round_shift[4:3];
    coarse_shift_high_q <= 4'b0001 << round_shift[4:3];
    shift_low_q <= round_shift[2:0];
    shift_middle_q <= round_shift[2:0];
    shift_high_q <= round_shift[2:0];
  end

  // stage D: output shift with guard, sticky and range
  // The accumulator is taken with one zero below it, so bit 0 of the shifted
  // word is the guard bit. Bits that leave at the top must all equal the sign
  // for the result to fit in 16 bits.
  localparam int WIDTH_1 = SAMPLE_BITS + 1 + 7;
  localparam int WIDTH_2 = SAMPLE_BITS + 1 + 3;
  localparam int WIDTH_3 = SAMPLE_BITS + 1 + 1;
  localparam int WIDTH_4 = SAMPLE_BITS + 1;

  logic sign;
  logic [EXTENDED_BITS-1:0] extended;
  logic [WIDTH_1-1:0] level_1;
  logic [WIDTH_2-1:0] level_2;
  logic [WIDTH_3-1:0] level_3;
  logic [WIDTH_4-1:0] level_4;
  logic sticky;
  logic fits;

  assign sign = acc_q[ACC_BITS-1];
  assign extended = {acc_q, 1'b0};

  // The low, middle and high copies each serve a third of the bits.
  function automatic logic shift_copy(input int bit_index, input int level);
    if (bit_index < 6) begin
      return shift_low_q[level];
    end
    if (bit_index < 12) begin
      return shift_middle_q[level];
    end
    return shift_high_q[level];
  endfunction

  always_comb begin
    for (int i = 0; i < WIDTH_1; i++) begin
      level_1[i] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        level_1[i] |= (i < WIDTH_1 / 2 ? coarse_shift_low_q[c] : coarse_shift_high_q[c])
                    & ((i + 8 * c < EXTENDED_BITS) ? extended[i + 8 * c] : sign);
      end
    end
    for (int i = 0; i < WIDTH_2; i++) begin
      level_2[i] = shift_copy(i, 2) ? level_1[i + 4] : level_1[i];
    end
    for (int i = 0; i < WIDTH_3; i++) begin
      level_3[i] = shift_copy(i, 1) ? level_2[i + 2] : level_2[i];
    end
    for (int i = 0; i < WIDTH_4; i++) begin
      level_4[i] = shift_copy(i, 0) ? level_3[i + 1] : level_3[i];
    end
  end

  always_comb begin
    sticky = (coarse_shift_low_q[1] & |extended[7:0])
           | (coarse_shift_low_q[2] & |extended[15:0])
           | (coarse_shift_low_q[3] & |extended[23:0])
           | (shift_high_q[2] & |level_1[3:0])
           | (shift_high_q[1] & |level_2[1:0])
           | (shift_high_q[0] & level_3[0]);
  end

  // The dropped bits fit when they, the sign and the top result bit are all
  // ones or all zeros. Each level drops nothing when its shift is taken.
  logic [4:0] dropped_ones;
  logic [4:0] dropped_zeros;

  always_comb begin
    dropped_ones[0] = (coarse_shift_high_q[0] & (&extended[EXTENDED_BITS-1:WIDTH_1]))
                    | (coarse_shift_high_q[1] & (&extended[EXTENDED_BITS-1:WIDTH_1 + 8]))
                    | ((coarse_shift_high_q[2] | coarse_shift_high_q[3]) & extended[EXTENDED_BITS-1]);
    dropped_zeros[0] = (coarse_shift_high_q[0] & ~|extended[EXTENDED_BITS-1:WIDTH_1])
                     | (coarse_shift_high_q[1] & ~|extended[EXTENDED_BITS-1:WIDTH_1 + 8])
                     | ((coarse_shift_high_q[2] | coarse_shift_high_q[3]) & ~extended[EXTENDED_BITS-1]);
    dropped_ones[1] = shift_high_q[2] | (&level_1[WIDTH_1-1:WIDTH_2]);
    dropped_zeros[1] = shift_high_q[2] | ~|level_1[WIDTH_1-1:WIDTH_2];
    dropped_ones[2] = shift_high_q[1] | (&level_2[WIDTH_2-1:WIDTH_3]);
    dropped_zeros[2] = shift_high_q[1] | ~|level_2[WIDTH_2-1:WIDTH_3];
    dropped_ones[3] = shift_high_q[0] | level_3[WIDTH_3-1];
    dropped_zeros[3] = shift_high_q[0] | ~level_3[WIDTH_3-1];
    dropped_ones[4] = level_4[WIDTH_4-1];
    dropped_zeros[4] = ~level_4[WIDTH_4-1];
    fits = (&dropped_ones) | (&dropped_zeros);
  end

  // decide rounding, limit and ReLU on the shifted word
  // A negative word stays at or below zero after rounding, so ReLU can be
  // decided on the sign alone.
  logic [SAMPLE_BITS-1:0] quotient;
  logic round_up;
  logic overflow;

  always_comb begin
    quotient = level_4[WIDTH_4-1:1];
    round_up = level_4[0] & (sticky | quotient[0]);
    overflow = round_up & (quotient == {1'b0, {(SAMPLE_BITS - 1){1'b1}}});
  end

  logic [SAMPLE_BITS-1:0] quotient_q;
  logic round_up_q;
  logic limit_q;
  logic zero_q;
  logic sign_q;
  logic [3:0] dest_q;
  logic hidden_write_q;
  logic result_write_q;

  always_ff @(posedge clk) begin
    quotient_q <= quotient;
    round_up_q <= round_up;
    limit_q <= ~fits | overflow;
    zero_q <= round_relu & sign;
    sign_q <= sign;
    dest_q <= round_dest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hidden_write_q <= 1'b0;
      result_write_q <= 1'b0;
    end else begin
      hidden_write_q <= round_last & ~round_output;
      result_write_q <= round_last & round_output;
    end
  end

  // stage E: round half to even, saturate, ReLU
  always_comb begin
    if (zero_q) begin
      result = '0;
    end else if (limit_q) begin
      result = {sign_q, {(SAMPLE_BITS - 1){~sign_q}}};
    end else begin
      result = quotient_q + {{(SAMPLE_BITS - 1){1'b0}}, round_up_q};
    end
  end

  // window write strobes
  always_comb begin
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      window_write[e] = hidden_write_q & (dest_q == 4'(e));
    end
  end

  assign result_write = result_write_q;

endmodule
