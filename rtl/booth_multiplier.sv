// =============================================================================
// booth_multiplier.sv  Radix-4 Booth product in carry-save form
// =============================================================================

module booth_multiplier #(
  parameter int WIDTH = 34
) (
  input  logic [15:0]      multiplicand,
  input  logic [15:0]      multiplier,
  input  logic             subtract,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int DIGITS = 8;
  localparam int ROWS   = DIGITS + 1;

  // Each row keeps its 17 bits plus an inverted sign bit, and the -2^17 of
  // every row is gathered into one constant, so no row is sign-extended
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (17 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  typedef struct packed {
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                           logic [WIDTH-1:0] c);
    carry_save_t result;
    result.sum   = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Booth digits and partial products
  // ---------------------------------------------------------------------------

  logic [16:0]       multiplier_padded;
  logic [16:0]       double_multiplicand;
  logic [16:0]       single_multiplicand;
  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0]  row [ROWS];

  assign multiplier_padded   = {multiplier, 1'b0};
  assign single_multiplicand = {multiplicand[15], multiplicand};
  assign double_multiplicand = {multiplicand, 1'b0};

  // A subtracted product flips the sign of every digit, which stays exact
  // for -32768 where negating an operand would not
  always_comb begin
    row[DIGITS] = SIGN_CONSTANT;

    for (int j = 0; j < DIGITS; j++) begin
      logic [2:0]  triplet;
      logic        one;
      logic        two;
      logic [16:0] magnitude;
      logic [16:0] partial;

      triplet     = multiplier_padded[2 * j +: 3];
      one         = triplet[1] ^ triplet[0];
      two         = (triplet == 3'b100) | (triplet == 3'b011);
      negative[j] = triplet[2] ^ subtract;

      magnitude = ({17{one}} & single_multiplicand) | ({17{two}} & double_multiplicand);
      partial   = magnitude ^ {17{negative[j]}};

      row[j] = WIDTH'({~partial[16], partial}) << (2 * j);
    end

    // The +1 of each negated row goes into the free low columns of the next
    for (int j = 0; j < DIGITS - 1; j++) begin
      row[j + 1][2 * j] = negative[j];
    end
    row[DIGITS][2 * (DIGITS - 1)] = negative[DIGITS - 1];
  end

  // ---------------------------------------------------------------------------
  // Compression, nine rows to two
  // ---------------------------------------------------------------------------

  carry_save_t level1 [3];
  carry_save_t level2 [2];
  carry_save_t level3;
  carry_save_t level4;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1[k] = compress(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
    end

    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3    = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level4    = compress(level3.sum, level3.carry, level2[1].carry);
  end

  assign sum   = level4.sum;
  assign carry = level4.carry;

endmodule
