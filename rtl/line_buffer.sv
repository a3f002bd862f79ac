// =============================================================================
// line_buffer.sv  Pulse 1 and 2 line memories and operand stage
// =============================================================================

module line_buffer #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [63:0]         in_data,
  input  logic [1:0]          in_line,
  input  logic [1:0]          in_pulse,
  input  logic [7:0]          in_beat,
  input  logic                in_cal,
  input  logic                in_last,

  output logic                op_valid,
  output logic                op_phase,
  output logic [1:0]          op_pulse,
  output logic [1:0]          op_line,
  output logic [7:0]          op_beat,
  output logic                op_cal,
  output logic                op_last,
  output logic [LANES*32-1:0] lane_r1,
  output logic [LANES*32-1:0] lane_r2,
  output logic [LANES*32-1:0] lane_r3,
  output logic [LANES*32-1:0] motion_r1,
  output logic [LANES*32-1:0] motion_r2
);

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic delay_valid;
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = in_valid | delay_valid | op_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro control
  // ---------------------------------------------------------------------------

  // Banks 0 and 1 hold pulse 1, banks 2 and 3 pulse 2, line[1] picks the bank
  logic       write_pulse_one;
  logic       write_pulse_two;
  logic       read_pulse_one;
  logic       read_pulse_two;
  logic [3:0] bank_write;
  logic [3:0] bank_read;
  logic [3:0] bank_enable;
  logic [8:0] bank_address;

  assign write_pulse_one = in_valid & (in_pulse == 2'd1);
  assign write_pulse_two = in_valid & (in_pulse == 2'd2);
  assign read_pulse_one  = in_valid & ((in_pulse == 2'd3) | ((in_pulse == 2'd2) & ~in_cal));
  assign read_pulse_two  = in_valid & (in_pulse == 2'd3);

  assign bank_write   = {write_pulse_two & in_line[1], write_pulse_two & ~in_line[1],
                         write_pulse_one & in_line[1], write_pulse_one & ~in_line[1]};
  assign bank_read    = {read_pulse_two & in_line[1], read_pulse_two & ~in_line[1],
                         read_pulse_one & in_line[1], read_pulse_one & ~in_line[1]};
  assign bank_enable  = bank_write | bank_read;
  assign bank_address = {in_line[0], in_beat};

  // ---------------------------------------------------------------------------
  // Line memories
  // ---------------------------------------------------------------------------

  logic [63:0] macro_data [4];

  sram_512x64 u_buf0 (
    .clk        (unit_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address),
    .write_data (in_data),
    .read_data  (macro_data[0])
  );

  sram_512x64 u_buf1 (
    .clk        (unit_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address),
    .write_data (in_data),
    .read_data  (macro_data[1])
  );

  sram_512x64 u_buf2 (
    .clk        (unit_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .read       (bank_read[2]),
    .address    (bank_address),
    .write_data (in_data),
    .read_data  (macro_data[2])
  );

  sram_512x64 u_buf3 (
    .clk        (unit_clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .read       (bank_read[3]),
    .address    (bank_address),
    .write_data (in_data),
    .read_data  (macro_data[3])
  );

  // ---------------------------------------------------------------------------
  // Stream delay, first stage
  // ---------------------------------------------------------------------------

  logic [3:0]  read_issued;
  logic        delay_clk;
  logic [63:0] delay_data;
  logic [1:0]  delay_pulse;
  logic [1:0]  delay_line;
  logic [7:0]  delay_beat;
  logic        delay_cal;
  logic        delay_last;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      read_issued <= 4'd0;
    end else begin
      delay_valid <= in_valid;
      read_issued <= bank_read;
    end
  end

  clock_gate u_delay_gate (
    .clk         (unit_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data  <= in_data;
    delay_pulse <= in_pulse;
    delay_line  <= in_line;
    delay_beat  <= in_beat;
    delay_cal   <= in_cal;
    delay_last  <= in_last;
  end

  // ---------------------------------------------------------------------------
  // Read registers
  // ---------------------------------------------------------------------------

  // Read data arrives late in the cycle, so every macro has its own register
  // at its pins and the bank mux follows them
  logic [63:0] read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    logic        read_clk;
    logic [63:0] read_register;

    clock_gate u_read_gate (
      .clk         (unit_clk),
      .enable      (read_issued[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= macro_data[bank];
    end

    assign read_data[bank] = read_register;
  end

  // ---------------------------------------------------------------------------
  // Stream delay, second stage and operand tags
  // ---------------------------------------------------------------------------

  logic        operand_clk;
  logic        operand_load;
  logic [63:0] stream_data;

  clock_gate u_operand_gate (
    .clk         (unit_clk),
    .enable      (delay_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // At one lane the operands must hold through the second slot, so they load
  // only with a beat and stay correct even with the clock gate bypassed
  if (LANES == 1) begin : g_load_one
    assign operand_load = delay_valid;
  end else begin : g_load_two
    assign operand_load = 1'b1;
  end

  always_ff @(posedge operand_clk) begin
    if (operand_load) begin
      stream_data <= delay_data;
      op_pulse    <= delay_pulse;
      op_line     <= delay_line;
      op_beat     <= delay_beat;
      op_cal      <= delay_cal;
      op_last     <= delay_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample slots
  // ---------------------------------------------------------------------------

  // At one lane a beat takes two slots, the second one repeating the tags
  // already held in the operand registers. Calibration uses only the first
  // sample of a beat, in every lane and slot.
  logic             slot_valid;
  logic [1:0]       slot_pulse;
  logic             slot_line_high;
  logic             slot_cal;
  logic [LANES-1:0] sample_high;

  if (LANES == 1) begin : g_slot_one
    logic second_slot;

    assign second_slot    = op_valid & ~op_phase;
    assign slot_valid     = delay_valid | second_slot;
    assign slot_pulse     = second_slot ? op_pulse : delay_pulse;
    assign slot_line_high = second_slot ? op_line[1] : delay_line[1];
    assign slot_cal       = second_slot ? op_cal : delay_cal;
    assign sample_high    = second_slot & ~slot_cal;

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        op_phase <= 1'b0;
      end else begin
        op_phase <= second_slot;
      end
    end
  end else begin : g_slot_two
    assign slot_valid     = delay_valid;
    assign slot_pulse     = delay_pulse;
    assign slot_line_high = delay_line[1];
    assign slot_cal       = delay_cal;
    assign sample_high    = {~slot_cal, 1'b0};
    assign op_phase       = 1'b0;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= slot_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand selects
  // ---------------------------------------------------------------------------

  // The bank, sample and isolation selects are decoded one cycle early into
  // one-hot registers, so that the operand path from the read registers to
  // the multipliers is a single AND-OR level
  logic                  combine_next;
  logic                  motion_next;
  logic [LANES-1:0][3:0] combine_bank_next;
  logic [LANES-1:0][3:0] motion_bank_next;
  logic [LANES-1:0][1:0] combine_stream_next;
  logic [LANES-1:0][1:0] motion_stream_next;
  logic [LANES-1:0][3:0] combine_bank_select;
  logic [LANES-1:0][3:0] motion_bank_select;
  logic [LANES-1:0][1:0] combine_stream_select;
  logic [LANES-1:0][1:0] motion_stream_select;

  assign combine_next = slot_valid & (slot_pulse == 2'd3);
  assign motion_next  = slot_valid & (slot_pulse == 2'd2) & ~slot_cal;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign combine_bank_next[lane]   = {4{combine_next}} & (4'b0001 << {slot_line_high, sample_high[lane]});
    assign motion_bank_next[lane]    = {4{motion_next}} & (4'b0001 << {slot_line_high, sample_high[lane]});
    assign combine_stream_next[lane] = {2{combine_next}} & (2'b01 << sample_high[lane]);
    assign motion_stream_next[lane]  = {2{motion_next}} & (2'b01 << sample_high[lane]);
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_bank_select   <= '0;
      motion_bank_select    <= '0;
      combine_stream_select <= '0;
      motion_stream_select  <= '0;
    end else begin
      combine_bank_select   <= combine_bank_next;
      motion_bank_select    <= motion_bank_next;
      combine_stream_select <= combine_stream_next;
      motion_stream_select  <= motion_stream_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank mux and isolation
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] pick_bank(
    input logic [3:0]  select,
    input logic [63:0] low,
    input logic [63:0] high
  );
    pick_bank = ({32{select[0]}} & low[31:0])
              | ({32{select[1]}} & low[63:32])
              | ({32{select[2]}} & high[31:0])
              | ({32{select[3]}} & high[63:32]);
  endfunction

  function automatic logic [31:0] pick_sample(
    input logic [1:0]  select,
    input logic [63:0] beat
  );
    pick_sample = ({32{select[0]}} & beat[31:0])
                | ({32{select[1]}} & beat[63:32]);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    assign lane_r1[lane*32 +: 32]   = pick_bank(combine_bank_select[lane], read_data[0], read_data[1]);
    assign lane_r2[lane*32 +: 32]   = pick_bank(combine_bank_select[lane], read_data[2], read_data[3]);
    assign lane_r3[lane*32 +: 32]   = pick_sample(combine_stream_select[lane], stream_data);
    assign motion_r1[lane*32 +: 32] = pick_bank(motion_bank_select[lane], read_data[0], read_data[1]);
    assign motion_r2[lane*32 +: 32] = pick_sample(motion_stream_select[lane], stream_data);
  end

endmodule
