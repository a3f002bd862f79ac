// =============================================================================
// ingress.sv  Beamformer stream input, tag check and credit
// =============================================================================

module ingress #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bf_valid,
  output logic        bf_ready,
  input  logic [63:0] bf_data,
  input  logic [1:0]  bf_line,
  input  logic [1:0]  bf_pulse,

  input  logic [1:0]  seq_pulse,
  input  logic [3:0]  seq_lines_done,
  input  logic        seq_cal,
  input  logic        seq_cal_pending,
  input  logic        seq_active,
  input  logic        cfg_abort,
  input  logic        up_accept,

  output logic        take_valid,
  output logic [1:0]  take_line,
  output logic        take_last,
  output logic        take_start,
  output logic        tag_error,

  output logic        in_valid,
  output logic [63:0] in_data,
  output logic [1:0]  in_line,
  output logic [1:0]  in_pulse,
  output logic [7:0]  in_beat,
  output logic        in_cal,
  output logic        in_last
);

  localparam int OUT_DEPTH = 7 + LANES;

  // ---------------------------------------------------------------------------
  // Tag check
  // ---------------------------------------------------------------------------

  logic       line_active;
  logic [1:0] line_current;
  logic [7:0] beat_count;

  logic       accept;
  logic       line_match;
  logic       tags_match;
  logic       beat_last;

  assign accept     = bf_valid & bf_ready;
  assign line_match = line_active ? (bf_line == line_current) : ~seq_lines_done[bf_line];
  assign tags_match = (bf_pulse == seq_pulse) & line_match;
  assign beat_last  = &beat_count;

  assign take_valid = accept & tags_match;
  assign take_line  = bf_line;
  assign take_last  = take_valid & beat_last;
  assign take_start = take_valid & ~seq_active;

  // ---------------------------------------------------------------------------
  // Line in progress
  // ---------------------------------------------------------------------------

  // The beat counter is zero whenever no line is in progress, so it is the
  // index of the offered beat without a select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active  <= 1'b0;
      line_current <= 2'd0;
      beat_count   <= 8'd0;
    end else if (cfg_abort) begin
      line_active  <= 1'b0;
      beat_count   <= 8'd0;
    end else if (take_valid) begin
      line_active  <= ~beat_last;
      line_current <= bf_line;
      beat_count   <= beat_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop flag and input valid
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      tag_error <= accept & ~tags_match;
      in_valid  <= take_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data  <= bf_data;
    in_line  <= bf_line;
    in_pulse <= bf_pulse;
    in_beat  <= beat_count;
    in_last  <= beat_last;
    in_cal   <= take_start ? seq_cal_pending : seq_cal;
  end

  // ---------------------------------------------------------------------------
  // Output credit
  // ---------------------------------------------------------------------------

  logic       credit_take;
  logic [3:0] credit_count;
  logic [3:0] credit_next;

  assign credit_take = take_valid & (seq_pulse == 2'd3) & ~seq_cal;
  assign credit_next = credit_count + 4'(credit_take) - 4'(up_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 4'd0;
    end else begin
      credit_count <= credit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  logic last_line_open;
  logic pulse_end;
  logic pulse_three_next;
  logic credit_left;
  logic ready_next;

  // Expected pulse after this edge, as the sequencer will update it
  assign last_line_open   = (seq_lines_done == 4'b0111) | (seq_lines_done == 4'b1011)
                          | (seq_lines_done == 4'b1101) | (seq_lines_done == 4'b1110);
  assign pulse_end        = take_last & last_line_open;
  assign pulse_three_next = ~cfg_abort & ~seq_cal & ((seq_pulse == 2'd3) ? ~pulse_end : ((seq_pulse == 2'd2) & pulse_end));

  // Ready is decided a cycle ahead, so it leaves a credit for one more beat.
  // At full rate with two lanes 8 beats are counted (taken at E0, accepted by
  // the uplink at E8), so two lanes hold one beat more than one lane.
  assign credit_left = (credit_next < 4'(OUT_DEPTH)) | ~pulse_three_next;

  if (LANES == 1) begin : g_ready_one
    assign ready_next = credit_left & ~accept;
  end else begin : g_ready_two
    assign ready_next = credit_left;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_ready <= 1'b0;
    end else begin
      bf_ready <= ready_next;
    end
  end

endmodule
