// Capture word SECDED (39,32)

// Hsiao code: bits 31:0 are data and bits 38:32 the check bits. Each data
// bit sits in exactly three checks, so every single error has an odd
// syndrome of weight one or three and every double error an even one.
// Data bit i takes the i-th weight-three column in ascending order, with
// 7'h07, 7'h38 and 7'h49 left out to even the checks out:
//
//   check 0 (bit 32): 0 1 3 4 6 9 10 12 15 18 19 23 27
//   check 1 (bit 33): 0 2 3 5 7 9 11 13 16 18 20 21 24 28
//   check 2 (bit 34): 1 2 4 5 8 10 11 14 17 19 20 22 25 29
//   check 3 (bit 35): 0 1 2 6 7 8 12 13 14 21 22 26 30
//   check 4 (bit 36): 3 4 5 6 7 8 15 16 17 23 24 25 26 31
//   check 5 (bit 37): 9 10 11 12 13 14 15 16 17 27 28 29 30 31
//   check 6 (bit 38): 18 19 20 21 22 23 24 25 26 27 28 29 30 31
//
// The encoder is this module with the check bits of the input held at zero,
// so that the syndrome is the code.
module capture_secded (
  input  logic [38:0] word,
  output logic [6:0]  syndrome,
  output logic [31:0] corrected_data,
  output logic        single_error,
  output logic        uncorrectable
);

  localparam logic [31:0] COVER [7] = '{
    32'h088C_965B,
    32'h1135_2AAD,
    32'h225A_4D36,
    32'h4460_71C7,
    32'h8783_81F8,
    32'hF803_FE00,
    32'hFFFC_0000
  };

  logic [6:0] column [32];
  logic [31:0] flip;
  logic check_hit;

  // form the syndrome
  always_comb begin
    for (int c = 0; c < 7; c++) begin
      syndrome[c] = ^(word[31:0] & COVER[c]) ^ word[32 + c];
    end
  end

  // match the syndrome to one data column
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int c = 0; c < 7; c++) begin
        column[i][c] = COVER[c][i];
      end
      flip[i] = syndrome == column[i];
    end
  end

  // flag a single error in the check bits
  assign check_hit = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);

  assign corrected_data = word[31:0] ^ flip;
  assign single_error = check_hit || (flip != 32'd0);
  assign uncorrectable = (syndrome != 7'd0) && !single_error;

endmodule
