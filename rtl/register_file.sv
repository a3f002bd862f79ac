// =============================================================================
// register_file.sv  Control and status registers on the compute clock
// =============================================================================

module register_file #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         xfer_req,
  input  logic [9:0]   xfer_addr,
  input  logic         xfer_write,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,

  input  logic [1:0]   seq_pulse,
  input  logic [3:0]   seq_lines_done,
  input  logic         seq_active,
  input  logic         seq_cal,
  input  logic         seq_cal_pending,
  input  logic         tag_error,
  input  logic [191:0] weights,
  input  logic         solve_done,
  input  logic [1:0]   solve_line,
  input  logic [3:0]   singular,

  output logic         cfg_cal_start,
  output logic         cfg_abort,
  output logic [1:0]   cfg_code_p1,
  output logic [1:0]   cfg_code_p2
);

  localparam logic [9:0]  ADDRESS_ID      = 10'h000;
  localparam logic [9:0]  ADDRESS_CTRL    = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS  = 10'h002;
  localparam logic [9:0]  ADDRESS_TAGERR  = 10'h003;
  localparam logic [9:0]  ADDRESS_CODE    = 10'h004;
  localparam logic [6:0]  ADDRESS_WEIGHTS = 7'h02;

  localparam logic [31:0] ID_VALUE        = {16'h4C43, 8'h01, 8'(LANES)};

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  // Free-running, so that a request wakes the register gate
  logic request_sync;

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (request_sync)
  );

  logic access;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (request_sync ^ xfer_ack) | access | cfg_cal_start | cfg_abort
                     | tag_error | solve_done;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Access is a flop so that a reset can only lower the load enable of
  // xfer_rdata, which the bridge may be capturing at that moment.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access   <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      access   <= request_sync & ~xfer_ack & ~access;
      xfer_ack <= request_sync & (xfer_ack | access);
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic write_ctrl;
  logic write_tagerr;
  logic write_code;
  logic write_cal_start;

  assign write_ctrl      = access & xfer_write & (xfer_addr == ADDRESS_CTRL);
  assign write_tagerr    = access & xfer_write & (xfer_addr == ADDRESS_TAGERR);
  assign write_code      = access & xfer_write & (xfer_addr == ADDRESS_CODE);
  assign write_cal_start = write_ctrl & xfer_wdata[0];

  // ---------------------------------------------------------------------------
  // Control pulses and codes
  // ---------------------------------------------------------------------------

  logic [3:0] code;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cal_start <= 1'b0;
      cfg_abort     <= 1'b0;
      code          <= 4'd0;
    end else begin
      cfg_cal_start <= write_cal_start;
      cfg_abort     <= write_ctrl & xfer_wdata[1];
      if (write_code) begin
        code <= xfer_wdata[3:0];
      end
    end
  end

  assign cfg_code_p1 = code[1:0];
  assign cfg_code_p2 = code[3:2];

  // ---------------------------------------------------------------------------
  // Dropped-beat counter
  // ---------------------------------------------------------------------------

  logic [15:0] tag_errors;

  // A drop in the cycle of the clearing write is kept
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_errors <= 16'd0;
    end else if (write_tagerr) begin
      tag_errors <= {15'd0, tag_error};
    end else if (tag_error && tag_errors != 16'hFFFF) begin
      tag_errors <= tag_errors + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lines solved since the last calibration request
  // ---------------------------------------------------------------------------

  logic [3:0] updated;
  logic [3:0] solved;

  assign solved = solve_done ? (4'b0001 << solve_line) : 4'b0000;

  // A line solved in the cycle of the clearing write is kept
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      updated <= 4'd0;
    end else if (write_cal_start) begin
      updated <= solved;
    end else begin
      updated <= updated | solved;
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic [47:0] line_weights;
  logic [11:0] weight_real;
  logic [11:0] weight_imag;
  logic [31:0] weight_word;
  logic [31:0] read_data;

  assign status = {15'd0, singular, updated, seq_cal_pending, seq_cal, seq_active,
                   seq_lines_done, seq_pulse};

  // Word bit 0 selects c3 over c1
  assign line_weights = weights[48 * xfer_addr[2:1] +: 48];
  assign weight_real  = xfer_addr[0] ? line_weights[35:24] : line_weights[11:0];
  assign weight_imag  = xfer_addr[0] ? line_weights[47:36] : line_weights[23:12];
  assign weight_word  = {{4{weight_imag[11]}}, weight_imag, {4{weight_real[11]}}, weight_real};

  always_comb begin
    case (xfer_addr)
      ADDRESS_ID:     read_data = ID_VALUE;
      ADDRESS_CTRL:   read_data = {31'd0, seq_cal_pending};
      ADDRESS_STATUS: read_data = status;
      ADDRESS_TAGERR: read_data = {16'd0, tag_errors};
      ADDRESS_CODE:   read_data = {28'd0, code};
      default:        read_data = (xfer_addr[9:3] == ADDRESS_WEIGHTS) ? weight_word : 32'd0;
    endcase
  end

  // Held for the bridge until the next read
  always_ff @(posedge gated_clk) begin
    if (access && !xfer_write) begin
      xfer_rdata <= read_data;
    end
  end

endmodule
