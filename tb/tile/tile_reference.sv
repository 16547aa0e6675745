// Lane arithmetic reference

package tile_reference;

  localparam int BIAS_VALUE = 16384;
  localparam longint RESULT_MAX = 32767;
  localparam longint RESULT_MIN = -32768;

  // weight entry fields
  function automatic int unsigned entry_weight(input logic [15:0] entry);
    return int'(entry[15:8]);
  endfunction

  function automatic int unsigned entry_source(input logic [15:0] entry);
    return int'(entry[7:4]);
  endfunction

  function automatic bit entry_bias(input logic [15:0] entry);
    return entry[0];
  endfunction

  // E4M3 value as significand x 2^(E-10); NaN codes decode like any other
  function automatic int weight_significand(input int unsigned code);
    int unsigned exponent;
    int unsigned mantissa;
    exponent = (code >> 3) & 15;
    mantissa = code & 7;
    return (exponent != 0 ? 8 : 0) + int'(mantissa);
  endfunction

  function automatic int weight_exponent(input int unsigned code);
    int unsigned exponent;
    exponent = (code >> 3) & 15;
    return exponent == 0 ? 1 : int'(exponent);
  endfunction

  // one term in units of 2^-9: operand x sig x 2^(E-1), with the weight's sign
  function automatic longint term(input int operand, input int unsigned code);
    longint magnitude;
    magnitude = longint'(operand) * longint'(weight_significand(code));
    magnitude = magnitude * (longint'(1) << (weight_exponent(code) - 1));
    return code[7] ? -magnitude : magnitude;
  endfunction

  // round half to even of acc / 2^shift
  function automatic longint round_half_even(input longint acc, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return acc;
    end
    quotient = acc >>> shift;
    remainder = acc - (quotient <<< shift);
    half = longint'(1) << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic bit is_tie(input longint acc, input int shift);
    longint quotient;
    if (shift == 0) begin
      return 1'b0;
    end
    quotient = acc >>> shift;
    return (acc - (quotient <<< shift)) == (longint'(1) << (shift - 1));
  endfunction

  function automatic int saturate(input longint value);
    if (value > RESULT_MAX) begin
      return int'(RESULT_MAX);
    end
    if (value < RESULT_MIN) begin
      return int'(RESULT_MIN);
    end
    return int'(value);
  endfunction

  // round output y
  function automatic int round_output(input longint acc, input int shift, input bit relu);
    int value;
    value = saturate(round_half_even(acc, shift));
    if (relu && value < 0) begin
      value = 0;
    end
    return value;
  endfunction

endpackage
