// =============================================================================
// solver_multiplier.sv  Seven-digit radix-4 Booth multiplier, carry-save output
// =============================================================================

module solver_multiplier (
  input  logic [14:0] recode,
  input  logic [24:0] multiplicand,
  input  logic        negate,
  output logic [39:0] product_sum,
  output logic [39:0] product_carry
);

  localparam int DIGITS = 7;

  function automatic logic [39:0] majority(
    input logic [39:0] first,
    input logic [39:0] second,
    input logic [39:0] third
  );
    majority = (first & second) | (first & third) | (second & third);
  endfunction

  // ---------------------------------------------------------------------------
  // Booth digits and partial products
  // ---------------------------------------------------------------------------

  // Negating every digit gives the negated product exactly
  logic [DIGITS-1:0] digit_negative;
  logic [25:0]       partial [DIGITS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [25:0] magnitude;

    assign triplet               = recode[2*digit +: 3];
    assign one                   = triplet[1] ^ triplet[0];
    assign two                   = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign digit_negative[digit] = triplet[2] ^ negate;

    always_comb begin
      magnitude = 26'd0;
      if (one) begin
        magnitude = {multiplicand[24], multiplicand};
      end
      if (two) begin
        magnitude = {multiplicand, 1'b0};
      end
    end

    assign partial[digit] = magnitude ^ {26{digit_negative[digit]}};
  end

  // ---------------------------------------------------------------------------
  // Rows with sign-extension constants
  // ---------------------------------------------------------------------------

  // Each partial product keeps an inverted sign bit with constant ones above
  // it, so no row is sign-extended. The increment of a negated digit goes into
  // the next row two places below its start, the last one into a row of its own.
  logic [39:0] rows [8];

  assign rows[0] = {12'd0, ~partial[0][25], partial[0][25], partial[0][25], partial[0][24:0]};

  for (genvar digit = 1; digit < DIGITS - 1; digit++) begin : g_row
    assign rows[digit] = 40'({1'b1, ~partial[digit][25], partial[digit][24:0], 1'b0, digit_negative[digit-1]}) << (2*digit - 2);
  end

  assign rows[6] = {2'b11, ~partial[6][25], partial[6][24:0], 1'b0, digit_negative[5], 10'd0};
  assign rows[7] = {27'd0, digit_negative[6], 12'd0};

  // ---------------------------------------------------------------------------
  // Carry-save tree, 8 rows to 2
  // ---------------------------------------------------------------------------

  logic [39:0] level_1 [6];
  logic [39:0] level_2 [4];
  logic [39:0] level_3 [3];

  for (genvar group = 0; group < 2; group++) begin : g_level_1
    assign level_1[2*group]     = rows[3*group] ^ rows[3*group + 1] ^ rows[3*group + 2];
    assign level_1[2*group + 1] = majority(rows[3*group], rows[3*group + 1], rows[3*group + 2]) << 1;
  end

  assign level_1[4] = rows[6];
  assign level_1[5] = rows[7];

  for (genvar group = 0; group < 2; group++) begin : g_level_2
    assign level_2[2*group]     = level_1[3*group] ^ level_1[3*group + 1] ^ level_1[3*group + 2];
    assign level_2[2*group + 1] = majority(level_1[3*group], level_1[3*group + 1], level_1[3*group + 2]) << 1;
  end

  assign level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
  assign level_3[1] = majority(level_2[0], level_2[1], level_2[2]) << 1;
  assign level_3[2] = level_2[3];

  assign product_sum   = level_3[0] ^ level_3[1] ^ level_3[2];
  assign product_carry = majority(level_3[0], level_3[1], level_3[2]) << 1;

endmodule
