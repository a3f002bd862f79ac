// =============================================================================
// cordic.sv  Weight rotation by the segment motion phase
// =============================================================================

module cordic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         corr_valid,
  input  logic [39:0]  corr_i,
  input  logic [39:0]  corr_q,
  input  logic [1:0]   corr_line,
  input  logic [3:0]   corr_segment,
  input  logic [191:0] weights,

  output logic         coef_wr_valid,
  output logic [5:0]   coef_wr_addr,
  output logic [63:0]  coef_wr_data
);

  localparam int          ITERATIONS = 14;
  localparam logic [3:0]  LAST_INDEX = 4'(ITERATIONS - 1);

  // Rounding 2^16 plus the +1 of the three subtracted terms of the gain
  localparam logic [35:0] GAIN_CONSTANT = 36'd65539;

  typedef struct packed {
    logic [35:0] sum;
    logic [35:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(logic [35:0] a, logic [35:0] b, logic [35:0] c);
    carry_save_t result;
    result.sum   = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // (value * 39797 + 2^16) >> 17, saturated to 16 bits. The constant is
  // 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, summed in carry-save form.
  function automatic logic [15:0] apply_gain(logic signed [19:0] value);
    logic signed [35:0] wide;
    carry_save_t        level1_high;
    carry_save_t        level1_low;
    carry_save_t        level2_high;
    carry_save_t        level2_low;
    carry_save_t        level3;
    carry_save_t        level4;
    logic signed [18:0] scaled;

    wide        = 36'(value);
    level1_high = compress(wide <<< 15, wide <<< 13, ~(wide <<< 10));
    level1_low  = compress(~(wide <<< 7), ~(wide <<< 4), wide <<< 2);
    level2_high = compress(level1_high.sum, level1_high.carry, level1_low.sum);
    level2_low  = compress(level1_low.carry, wide, GAIN_CONSTANT);
    level3      = compress(level2_high.sum, level2_high.carry, level2_low.sum);
    level4      = compress(level3.sum, level3.carry, level2_low.carry);
    scaled      = 19'((level4.sum + level4.carry) >> 17);

    if (scaled[18:15] == {4{scaled[18]}}) begin
      apply_gain = scaled[15:0];
    end else begin
      apply_gain = {scaled[18], {15{~scaled[18]}}};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic capture_valid;
  logic loop_busy;
  logic gain_first;
  logic gain_second;
  logic gain_third;
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = corr_valid | capture_valid | loop_busy | gain_first | gain_second
                     | gain_third | coef_wr_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // Segments arrive at least 16 cycles apart. The loop is loaded one cycle
  // after capture and busy for 14 more, so it is always free for the next.
  logic [3:0] index;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      loop_busy     <= 1'b0;
      index         <= 4'd0;
      gain_first    <= 1'b0;
      gain_second   <= 1'b0;
      gain_third    <= 1'b0;
      coef_wr_valid <= 1'b0;
    end else begin
      capture_valid <= corr_valid;

      if (capture_valid) begin
        loop_busy <= 1'b1;
      end else if (index == LAST_INDEX) begin
        loop_busy <= 1'b0;
      end

      if (capture_valid) begin
        index <= 4'd0;
      end else if (loop_busy) begin
        index <= index + 4'd1;
      end

      gain_first    <= loop_busy & (index == LAST_INDEX);
      gain_second   <= gain_first;
      gain_third    <= gain_second;
      coef_wr_valid <= gain_third;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture, zero test and quadrant step
  // ---------------------------------------------------------------------------

  logic signed [39:0] x_in;
  logic signed [39:0] y_in;
  logic [39:0]        x_negated;
  logic [39:0]        y_negated;
  logic [39:0]        magnitude;
  logic [5:0]         length;
  logic               left_upper;
  logic               left_lower;
  logic [47:0]        line_weights;
  logic signed [12:0] c1_real_in;
  logic signed [12:0] c1_imag_in;
  logic signed [12:0] c3_real_in;
  logic signed [12:0] c3_imag_in;

  assign x_in       = corr_i;
  assign y_in       = corr_q;
  assign x_negated  = -x_in;
  assign y_negated  = -y_in;
  assign left_upper = x_in[39] & ~y_in[39];
  assign left_lower = x_in[39] & y_in[39];

  // Bits needed for max(|x|, |y|), taken from the OR of both magnitudes
  assign magnitude = (x_in[39] ? x_negated : x_in) | (y_in[39] ? y_negated : y_in);

  always_comb begin
    length = 6'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  assign line_weights = weights[48 * corr_line +: 48];
  assign c1_real_in   = 13'(signed'(line_weights[11:0]));
  assign c1_imag_in   = 13'(signed'(line_weights[23:12]));
  assign c3_real_in   = 13'(signed'(line_weights[35:24]));
  assign c3_imag_in   = 13'(signed'(line_weights[47:36]));

  logic               capture_clk;
  logic signed [39:0] capture_x;
  logic signed [39:0] capture_y;
  logic [5:0]         capture_length;
  logic               capture_zero;
  logic signed [12:0] capture_c1_real;
  logic signed [12:0] capture_c1_imag;
  logic signed [12:0] capture_c3_real;
  logic signed [12:0] capture_c3_imag;
  logic [1:0]         capture_line;
  logic [3:0]         capture_segment;

  clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (corr_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // A vector in the left half plane turns by 90 deg into the right half, c3
  // turns with it and c1 the other way
  always_ff @(posedge capture_clk) begin
    if (left_upper) begin
      capture_x       <= y_in;
      capture_y       <= x_negated;
      capture_c1_real <= -c1_imag_in;
      capture_c1_imag <= c1_real_in;
      capture_c3_real <= c3_imag_in;
      capture_c3_imag <= -c3_real_in;
    end else if (left_lower) begin
      capture_x       <= y_negated;
      capture_y       <= x_in;
      capture_c1_real <= c1_imag_in;
      capture_c1_imag <= -c1_real_in;
      capture_c3_real <= -c3_imag_in;
      capture_c3_imag <= c3_real_in;
    end else begin
      capture_x       <= x_in;
      capture_y       <= y_in;
      capture_c1_real <= c1_real_in;
      capture_c1_imag <= c1_imag_in;
      capture_c3_real <= c3_real_in;
      capture_c3_imag <= c3_imag_in;
    end

    capture_length  <= length;
    capture_zero    <= (x_in == 40'sd0) & (y_in == 40'sd0);
    capture_line    <= corr_line;
    capture_segment <= corr_segment;
  end

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  // Shifting {v, 16'b0} right by the bit length leaves 16 magnitude bits in
  // either direction, with floor rounding for long vectors
  logic signed [19:0] x_normalized;
  logic signed [19:0] y_normalized;

  assign x_normalized = 20'(signed'({capture_x, 16'd0}) >>> capture_length);
  assign y_normalized = 20'(signed'({capture_y, 16'd0}) >>> capture_length);

  // ---------------------------------------------------------------------------
  // Iteration loop
  // ---------------------------------------------------------------------------

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] c1_real;
  logic signed [19:0] c1_imag;
  logic signed [19:0] c3_real;
  logic signed [19:0] c3_imag;
  logic               loop_zero;
  logic [1:0]         loop_line;
  logic [3:0]         loop_segment;

  // The vector turns towards the positive x axis, c3 with it and c1 the
  // other way
  logic               y_negative;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [19:0] c1_real_next;
  logic signed [19:0] c1_imag_next;
  logic signed [19:0] c3_real_next;
  logic signed [19:0] c3_imag_next;

  assign y_negative   = y[19];
  assign x_next       = y_negative ? x - (y >>> index) : x + (y >>> index);
  assign y_next       = y_negative ? y + (x >>> index) : y - (x >>> index);
  assign c1_real_next = y_negative ? c1_real + (c1_imag >>> index) : c1_real - (c1_imag >>> index);
  assign c1_imag_next = y_negative ? c1_imag - (c1_real >>> index) : c1_imag + (c1_real >>> index);
  assign c3_real_next = y_negative ? c3_real - (c3_imag >>> index) : c3_real + (c3_imag >>> index);
  assign c3_imag_next = y_negative ? c3_imag + (c3_real >>> index) : c3_imag - (c3_real >>> index);

  logic vector_clk;
  logic weight_clk;

  clock_gate u_vector_gate (
    .clk         (unit_clk),
    .enable      (capture_valid | loop_busy),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (capture_valid) begin
      x <= x_normalized;
      y <= y_normalized;
    end else begin
      x <= x_next;
      y <= y_next;
    end
  end

  // A zero correlation keeps the weights, and the gain stage reads them
  // after the loop, so they turn only while the loop runs on a real vector
  logic rotate;

  assign rotate = loop_busy & ~loop_zero;

  clock_gate u_weight_gate (
    .clk         (unit_clk),
    .enable      (capture_valid | rotate),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (capture_valid) begin
      c1_real <= 20'(capture_c1_real) <<< 4;
      c1_imag <= 20'(capture_c1_imag) <<< 4;
      c3_real <= 20'(capture_c3_real) <<< 4;
      c3_imag <= 20'(capture_c3_imag) <<< 4;
    end else if (rotate) begin
      c1_real <= c1_real_next;
      c1_imag <= c1_imag_next;
      c3_real <= c3_real_next;
      c3_imag <= c3_imag_next;
    end
  end

  logic tag_clk;

  clock_gate u_tag_gate (
    .clk         (unit_clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (capture_valid) begin
      loop_zero    <= capture_zero;
      loop_line    <= capture_line;
      loop_segment <= capture_segment;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain correction
  // ---------------------------------------------------------------------------

  // The gain operands are registered before the multipliers: c1 at the
  // edge after the loop and c3 one edge later. The next load can come at the
  // second edge at the earliest, and that edge still samples the old values.
  logic               operand_clk;
  logic signed [19:0] gain_real;
  logic signed [19:0] gain_imag;
  logic               gain_zero;
  logic [15:0]        result_real;
  logic [15:0]        result_imag;

  clock_gate u_operand_gate (
    .clk         (unit_clk),
    .enable      (gain_first | gain_second),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    gain_real <= gain_second ? c3_real : c1_real;
    gain_imag <= gain_second ? c3_imag : c1_imag;
    gain_zero <= loop_zero;
  end

  // A zero correlation passes the weights as c << 3, which is exact
  assign result_real = gain_zero ? gain_real[16:1] : apply_gain(gain_real);
  assign result_imag = gain_zero ? gain_imag[16:1] : apply_gain(gain_imag);

  logic        low_clk;
  logic        high_clk;
  logic [31:0] c1_word;
  logic [31:0] c3_word;

  clock_gate u_low_gate (
    .clk         (unit_clk),
    .enable      (gain_second),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (unit_clk),
    .enable      (gain_third),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // The c1 half and the address are held through the c3 edge
  always_ff @(posedge low_clk) begin
    if (gain_second) begin
      c1_word      <= {result_imag, result_real};
      coef_wr_addr <= {loop_line, loop_segment};
    end
  end

  always_ff @(posedge high_clk) begin
    c3_word <= {result_imag, result_real};
  end

  assign coef_wr_data = {c3_word, c1_word};

endmodule
