// =============================================================================
// sequencer.sv  Pulse sequence and calibration mode state
// =============================================================================

module sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       take_valid,
  input  logic [1:0] take_line,
  input  logic       take_last,
  input  logic       take_start,

  input  logic       cfg_cal_start,
  input  logic       cfg_abort,
  input  logic [1:0] cfg_code_p1,
  input  logic [1:0] cfg_code_p2,

  output logic [1:0] seq_pulse,
  output logic [3:0] seq_lines_done,
  output logic       seq_cal,
  output logic       seq_cal_pending,
  output logic       seq_active,
  output logic [1:0] seq_code_shift
);

  // ---------------------------------------------------------------------------
  // Line and pulse completion
  // ---------------------------------------------------------------------------

  logic       line_end;
  logic [3:0] lines_done_next;
  logic       pulse_end;

  assign line_end        = take_valid & take_last;
  assign lines_done_next = seq_lines_done | (4'(line_end) << take_line);
  assign pulse_end       = line_end & (&lines_done_next);

  // ---------------------------------------------------------------------------
  // Sequence state
  // ---------------------------------------------------------------------------

  // An abort wins over a beat taken in the same cycle, as if the beat came first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_pulse      <= 2'd1;
      seq_lines_done <= 4'd0;
      seq_active     <= 1'b0;
      seq_cal        <= 1'b0;
    end else if (cfg_abort) begin
      seq_pulse      <= 2'd1;
      seq_lines_done <= 4'd0;
      seq_active     <= 1'b0;
      seq_cal        <= 1'b0;
    end else begin
      if (pulse_end) begin
        seq_lines_done <= 4'd0;
        seq_pulse      <= (seq_pulse == 2'd3) ? 2'd1 : seq_pulse + 2'd1;
      end else begin
        seq_lines_done <= lines_done_next;
      end

      if (take_start) begin
        seq_active <= 1'b1;
        seq_cal    <= seq_cal_pending;
      end else if (pulse_end && seq_pulse == 2'd3) begin
        seq_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Calibration request
  // ---------------------------------------------------------------------------

  // A request arriving with a sequence start stays pending for the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_cal_pending <= 1'b0;
    end else begin
      seq_cal_pending <= cfg_cal_start | (seq_cal_pending & ~take_start);
    end
  end

  // ---------------------------------------------------------------------------
  // Pulse code difference
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_code_shift <= 2'd0;
    end else if (take_start) begin
      seq_code_shift <= cfg_code_p2 - cfg_code_p1;
    end
  end

endmodule
