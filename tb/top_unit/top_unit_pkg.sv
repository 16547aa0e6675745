// Top unit testbench arithmetic

package top_unit_pkg;

  // exact term of one weight entry, in units of 2^-9
  function automatic longint term_of(input logic [7:0] weight, input int operand);
    int exponent;
    int significand;
    longint value;
    exponent = weight[6:3];
    significand = (exponent != 0 ? 8 : 0) + weight[2:0];
    if (exponent == 0) begin
      exponent = 1;
    end
    value = longint'(operand) * significand;
    value = value <<< (exponent - 1);
    return weight[7] ? -value : value;
  endfunction

  // round half to even, saturate to 16 bits, optional ReLU
  function automatic int finish_of(input longint accumulator, input int shift, input bit relu);
    longint quotient;
    longint remainder;
    longint half;
    longint result;
    if (shift == 0) begin
      result = accumulator;
    end else begin
      quotient = accumulator >>> shift;
      remainder = accumulator - (quotient <<< shift);
      half = longint'(1) <<< (shift - 1);
      result = quotient;
      if (remainder > half || (remainder == half && quotient[0])) begin
        result = quotient + 1;
      end
    end
    if (result > 32767) begin
      result = 32767;
    end
    if (result < -32768) begin
      result = -32768;
    end
    if (relu && result < 0) begin
      result = 0;
    end
    return int'(result);
  endfunction

endpackage
