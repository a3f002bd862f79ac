// =============================================================================
// coefficient_memory.sv  Rotated coefficient store per line and segment
// =============================================================================

module coefficient_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_pulse,
  input  logic        in_cal,
  input  logic [1:0]  in_line,
  input  logic [7:0]  in_beat,

  input  logic        coef_wr_valid,
  input  logic [5:0]  coef_wr_addr,
  input  logic [63:0] coef_wr_data,

  output logic [63:0] coef
);

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic read_request;
  logic read_issued;
  logic write_pending;
  logic unit_enable;
  logic unit_clk;

  // First beat of a pulse-3 imaging segment
  assign read_request = in_valid & (in_pulse == 2'd3) & ~in_cal & (in_beat[3:0] == 4'd0);

  assign unit_enable = read_request | read_issued | coef_wr_valid | write_pending;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  // A write waits while a read holds the macro. Reads come at most once per
  // 16 cycles, so the buffer is empty long before the next write arrives.
  logic        write_now;
  logic        buffer_clk;
  logic [5:0]  buffer_address;
  logic [63:0] buffer_data;

  assign write_now = write_pending & ~read_request;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_issued   <= 1'b0;
    end else begin
      write_pending <= coef_wr_valid | (write_pending & ~write_now);
      read_issued   <= read_request;
    end
  end

  clock_gate u_buffer_gate (
    .clk         (unit_clk),
    .enable      (coef_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (coef_wr_valid) begin
      buffer_address <= coef_wr_addr;
      buffer_data    <= coef_wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [5:0]  macro_address;
  logic [63:0] macro_data;

  assign macro_address = read_request ? {in_line, in_beat[7:4]} : buffer_address;

  sram_64x64 u_coef (
    .clk        (unit_clk),
    .enable     (read_request | write_pending),
    .write      (write_now),
    .read       (read_request),
    .address    (macro_address),
    .write_data (buffer_data),
    .read_data  (macro_data)
  );

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (unit_clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    coef <= macro_data;
  end

endmodule
