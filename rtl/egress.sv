// =============================================================================
// egress.sv  Output beat packing, skid buffer and uplink
// =============================================================================

module egress #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    out_valid,
  input  logic [LANES*16-1:0] out_i,
  input  logic [LANES*16-1:0] out_q,
  input  logic [LANES-1:0]    out_phase,
  input  logic [LANES*2-1:0]  out_line,
  input  logic [LANES-1:0]    out_last,

  output logic                up_valid,
  input  logic                up_ready,
  output logic [63:0]         up_data,
  output logic [1:0]          up_line,
  output logic                up_last,
  output logic                up_accept
);

  localparam int OUT_DEPTH  = 7 + LANES;
  localparam int SKID_DEPTH = OUT_DEPTH - 1;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  line;
    logic        last;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Egress clock
  // ---------------------------------------------------------------------------

  logic skid_empty;
  logic egress_busy;
  logic egress_clk;

  assign egress_busy = (|out_valid) | up_valid | ~skid_empty;

  clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_busy),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // ---------------------------------------------------------------------------
  // Beat packing
  // ---------------------------------------------------------------------------

  logic  beat_valid;
  beat_t beat;

  if (LANES == 2) begin : g_pack_two
    assign beat_valid = out_valid[0];
    assign beat.data  = {out_q[31:16], out_i[31:16], out_q[15:0], out_i[15:0]};
    assign beat.line  = out_line[1:0];
    assign beat.last  = out_last[0];
  end else begin : g_pack_one
    logic [31:0] early_sample;

    always_ff @(posedge egress_clk) begin
      if (out_valid[0] & ~out_phase[0]) begin
        early_sample <= {out_q, out_i};
      end
    end

    assign beat_valid = out_valid[0] & out_phase[0];
    assign beat.data  = {out_q, out_i, early_sample};
    assign beat.line  = out_line;
    assign beat.last  = out_last[0];
  end

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------

  logic [2:0] skid_head;
  logic [2:0] skid_tail;
  logic [3:0] skid_count;
  logic       output_free;
  logic       load_skid;
  logic       load_beat;
  logic       skid_push;

  // A beat bypasses the skid buffer only when the buffer is empty, so order holds
  assign up_accept   = up_valid & up_ready;
  assign output_free = ~up_valid | up_ready;
  assign skid_empty  = (skid_count == 4'd0);
  assign load_skid   = output_free & ~skid_empty;
  assign load_beat   = output_free & skid_empty & beat_valid;
  assign skid_push   = beat_valid & ~load_beat;

  function automatic logic [2:0] advance(logic [2:0] pointer);
    return (pointer == 3'(SKID_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge egress_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid   <= 1'b0;
      skid_head  <= 3'd0;
      skid_tail  <= 3'd0;
      skid_count <= 4'd0;
    end else begin
      if (output_free) begin
        up_valid <= ~skid_empty | beat_valid;
      end
      if (load_skid) begin
        skid_head <= advance(skid_head);
      end
      if (skid_push) begin
        skid_tail <= advance(skid_tail);
      end
      skid_count <= skid_count + 4'(skid_push) - 4'(load_skid);
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic  skid_clk;
  beat_t skid_entry [SKID_DEPTH];

  clock_gate u_skid_gate (
    .clk         (egress_clk),
    .enable      (skid_push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    for (int k = 0; k < SKID_DEPTH; k++) begin
      if (skid_push && (skid_tail == 3'(k))) begin
        skid_entry[k] <= beat;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Uplink registers
  // ---------------------------------------------------------------------------

  beat_t up_beat;

  // Reset, so that up_line and up_last are known with up_valid low
  always_ff @(posedge egress_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_beat <= '0;
    end else if (load_skid) begin
      up_beat <= skid_entry[skid_head];
    end else if (load_beat) begin
      up_beat <= beat;
    end
  end

  assign up_data = up_beat.data;
  assign up_line = up_beat.line;
  assign up_last = up_beat.last;

endmodule
