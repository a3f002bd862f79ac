// =============================================================================
// lazurite.sv  Contrast pulse-sequence extractor, top level
// =============================================================================

module lazurite #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        bf_valid,
  output logic        bf_ready,
  input  logic [63:0] bf_data,
  input  logic [1:0]  bf_line,
  input  logic [1:0]  bf_pulse,

  output logic        up_valid,
  input  logic        up_ready,
  output logic [63:0] up_data,
  output logic [1:0]  up_line,
  output logic        up_last,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Compute-domain reset
  // ---------------------------------------------------------------------------

  logic rst_sync_n;

  reset_synchronizer u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Sequence state
  // ---------------------------------------------------------------------------

  logic [1:0]  seq_pulse;
  logic [3:0]  seq_lines_done;
  logic        seq_cal;
  logic        seq_cal_pending;
  logic        seq_active;
  logic [1:0]  seq_code_shift;

  logic        take_valid;
  logic [1:0]  take_line;
  logic        take_last;
  logic        take_start;

  logic        cfg_cal_start;
  logic        cfg_abort;
  logic [1:0]  cfg_code_p1;
  logic [1:0]  cfg_code_p2;

  sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .take_valid      (take_valid),
    .take_line       (take_line),
    .take_last       (take_last),
    .take_start      (take_start),
    .cfg_cal_start   (cfg_cal_start),
    .cfg_abort       (cfg_abort),
    .cfg_code_p1     (cfg_code_p1),
    .cfg_code_p2     (cfg_code_p2),
    .seq_pulse       (seq_pulse),
    .seq_lines_done  (seq_lines_done),
    .seq_cal         (seq_cal),
    .seq_cal_pending (seq_cal_pending),
    .seq_active      (seq_active),
    .seq_code_shift  (seq_code_shift)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_line;
  logic [1:0]  in_pulse;
  logic [7:0]  in_beat;
  logic        in_cal;
  logic        in_last;
  logic        tag_error;
  logic        up_accept;

  ingress #(.LANES(LANES)) u_ingress (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .bf_valid        (bf_valid),
    .bf_ready        (bf_ready),
    .bf_data         (bf_data),
    .bf_line         (bf_line),
    .bf_pulse        (bf_pulse),
    .seq_pulse       (seq_pulse),
    .seq_lines_done  (seq_lines_done),
    .seq_cal         (seq_cal),
    .seq_cal_pending (seq_cal_pending),
    .seq_active      (seq_active),
    .cfg_abort       (cfg_abort),
    .up_accept       (up_accept),
    .take_valid      (take_valid),
    .take_line       (take_line),
    .take_last       (take_last),
    .take_start      (take_start),
    .tag_error       (tag_error),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_line         (in_line),
    .in_pulse        (in_pulse),
    .in_beat         (in_beat),
    .in_cal          (in_cal),
    .in_last         (in_last)
  );

  // ---------------------------------------------------------------------------
  // Line buffer and operand stage
  // ---------------------------------------------------------------------------

  logic                  op_valid;
  logic                  op_phase;
  logic [1:0]            op_pulse;
  logic [1:0]            op_line;
  logic [7:0]            op_beat;
  logic                  op_cal;
  logic                  op_last;
  logic [LANES*32-1:0]   lane_r1;
  logic [LANES*32-1:0]   lane_r2;
  logic [LANES*32-1:0]   lane_r3;
  logic [LANES*32-1:0]   motion_r1;
  logic [LANES*32-1:0]   motion_r2;

  line_buffer #(.LANES(LANES)) u_line_buffer (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_line   (in_line),
    .in_pulse  (in_pulse),
    .in_beat   (in_beat),
    .in_cal    (in_cal),
    .in_last   (in_last),
    .op_valid  (op_valid),
    .op_phase  (op_phase),
    .op_pulse  (op_pulse),
    .op_line   (op_line),
    .op_beat   (op_beat),
    .op_cal    (op_cal),
    .op_last   (op_last),
    .lane_r1   (lane_r1),
    .lane_r2   (lane_r2),
    .lane_r3   (lane_r3),
    .motion_r1 (motion_r1),
    .motion_r2 (motion_r2)
  );

  // ---------------------------------------------------------------------------
  // Motion estimate, coefficient rotation and storage
  // ---------------------------------------------------------------------------

  logic        corr_valid;
  logic [39:0] corr_i;
  logic [39:0] corr_q;
  logic [1:0]  corr_line;
  logic [3:0]  corr_segment;

  motion_estimator #(.LANES(LANES)) u_motion_estimator (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_phase       (op_phase),
    .op_pulse       (op_pulse),
    .op_line        (op_line),
    .op_beat        (op_beat),
    .op_cal         (op_cal),
    .motion_r1      (motion_r1),
    .motion_r2      (motion_r2),
    .seq_code_shift (seq_code_shift),
    .corr_valid     (corr_valid),
    .corr_i         (corr_i),
    .corr_q         (corr_q),
    .corr_line      (corr_line),
    .corr_segment   (corr_segment)
  );

  logic [191:0] weights;
  logic         coef_wr_valid;
  logic [5:0]   coef_wr_addr;
  logic [63:0]  coef_wr_data;

  cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .corr_valid    (corr_valid),
    .corr_i        (corr_i),
    .corr_q        (corr_q),
    .corr_line     (corr_line),
    .corr_segment  (corr_segment),
    .weights       (weights),
    .coef_wr_valid (coef_wr_valid),
    .coef_wr_addr  (coef_wr_addr),
    .coef_wr_data  (coef_wr_data)
  );

  logic [63:0] coef;

  coefficient_memory u_coefficient_memory (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_pulse      (in_pulse),
    .in_cal        (in_cal),
    .in_line       (in_line),
    .in_beat       (in_beat),
    .coef_wr_valid (coef_wr_valid),
    .coef_wr_addr  (coef_wr_addr),
    .coef_wr_data  (coef_wr_data),
    .coef          (coef)
  );

  // ---------------------------------------------------------------------------
  // Combiner lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]      out_valid;
  logic [LANES*16-1:0]   out_i;
  logic [LANES*16-1:0]   out_q;
  logic [LANES-1:0]      out_phase;
  logic [LANES*2-1:0]    out_line;
  logic [LANES-1:0]      out_last;

  logic [LANES-1:0]      lane_cal_valid;
  logic [LANES-1:0]      lane_cal_set;
  logic [LANES*2-1:0]    lane_cal_line;
  logic [LANES-1:0]      lane_cal_first;
  logic [LANES-1:0]      lane_cal_last;
  logic [LANES*132-1:0]  lane_cal_terms;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    combiner_lane #(.LANES(LANES), .LANE_INDEX(lane)) u_combiner_lane (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_en    (scan_en),
      .op_valid   (op_valid),
      .op_phase   (op_phase),
      .op_pulse   (op_pulse),
      .op_line    (op_line),
      .op_beat    (op_beat),
      .op_cal     (op_cal),
      .op_last    (op_last),
      .r1         (lane_r1[lane*32 +: 32]),
      .r2         (lane_r2[lane*32 +: 32]),
      .r3         (lane_r3[lane*32 +: 32]),
      .coef       (coef),
      .out_valid  (out_valid[lane]),
      .out_i      (out_i[lane*16 +: 16]),
      .out_q      (out_q[lane*16 +: 16]),
      .out_phase  (out_phase[lane]),
      .out_line   (out_line[lane*2 +: 2]),
      .out_last   (out_last[lane]),
      .cal_valid  (lane_cal_valid[lane]),
      .cal_set    (lane_cal_set[lane]),
      .cal_line   (lane_cal_line[lane*2 +: 2]),
      .cal_first  (lane_cal_first[lane]),
      .cal_last   (lane_cal_last[lane]),
      .cal_terms  (lane_cal_terms[lane*132 +: 132])
    );
  end

  // ---------------------------------------------------------------------------
  // Calibration product sets to the solver
  // ---------------------------------------------------------------------------

  // Set A carries |r1|^2, |r3|^2 and conj(r1)*r3, set B the two terms with r2
  logic [1:0]   cal_valid;
  logic [263:0] cal_terms;
  logic [1:0]   cal_line;
  logic         cal_first;
  logic         cal_last;

  if (LANES == 2) begin : g_cal_two
    assign cal_valid = {lane_cal_valid[1], lane_cal_valid[0]};
    assign cal_terms = lane_cal_terms;
  end else begin : g_cal_one
    assign cal_valid = {lane_cal_valid[0] & lane_cal_set[0], lane_cal_valid[0] & ~lane_cal_set[0]};
    assign cal_terms = {lane_cal_terms[131:0], lane_cal_terms[131:0]};
  end

  assign cal_line  = lane_cal_line[1:0];
  assign cal_first = lane_cal_first[0];
  assign cal_last  = lane_cal_last[LANES-1];

  // ---------------------------------------------------------------------------
  // Solver
  // ---------------------------------------------------------------------------

  logic       solve_done;
  logic [1:0] solve_line;
  logic [3:0] singular;

  solver u_solver (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .cal_valid  (cal_valid),
    .cal_terms  (cal_terms),
    .cal_line   (cal_line),
    .cal_first  (cal_first),
    .cal_last   (cal_last),
    .weights    (weights),
    .solve_done (solve_done),
    .solve_line (solve_line),
    .singular   (singular)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  egress #(.LANES(LANES)) u_egress (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_phase (out_phase),
    .out_line  (out_line),
    .out_last  (out_last),
    .up_valid  (up_valid),
    .up_ready  (up_ready),
    .up_data   (up_data),
    .up_line   (up_line),
    .up_last   (up_last),
    .up_accept (up_accept)
  );

  // ---------------------------------------------------------------------------
  // Register file and AHB-Lite bridge
  // ---------------------------------------------------------------------------

  logic        xfer_req;
  logic [9:0]  xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  register_file #(.LANES(LANES)) u_register_file (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .xfer_req        (xfer_req),
    .xfer_addr       (xfer_addr),
    .xfer_write      (xfer_write),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .seq_pulse       (seq_pulse),
    .seq_lines_done  (seq_lines_done),
    .seq_active      (seq_active),
    .seq_cal         (seq_cal),
    .seq_cal_pending (seq_cal_pending),
    .tag_error       (tag_error),
    .weights         (weights),
    .solve_done      (solve_done),
    .solve_line      (solve_line),
    .singular        (singular),
    .cfg_cal_start   (cfg_cal_start),
    .cfg_abort       (cfg_abort),
    .cfg_code_p1     (cfg_code_p1),
    .cfg_code_p2     (cfg_code_p2)
  );

  ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .xfer_req      (xfer_req),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata)
  );

endmodule
