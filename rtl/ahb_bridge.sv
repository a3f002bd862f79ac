// =============================================================================
// ahb_bridge.sv  AHB-Lite slave with handshake to the compute clock
// =============================================================================

module ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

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

  output logic        xfer_req,
  output logic [9:0]  xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  // ---------------------------------------------------------------------------
  // Compute-domain state on hclk
  // ---------------------------------------------------------------------------

  logic compute_reset_n;
  logic compute_ready;
  logic ack_sync;

  reset_synchronizer u_compute_reset_sync (
    .clk       (hclk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (compute_reset_n)
  );

  // The synchronizer output falls asynchronously, so it is sampled once
  // before any decision uses it. The flop has no reset because it must keep
  // following the compute reset while hresetn is low.
  always_ff @(posedge hclk) begin
    compute_ready <= compute_reset_n;
  end

  synchronizer u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Transfer decode
  // ---------------------------------------------------------------------------

  logic accept;
  logic transfer_valid;
  logic pending;
  logic start;
  logic done;
  logic fail;
  logic gated_clk;

  // SEQ and NONSEQ are treated alike
  assign accept         = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_valid = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & compute_ready;

  // A following access raises req only after the previous ack has fallen.
  // An acknowledged access ends OKAY even if the compute side reset since.
  assign start = pending & ~ack_sync & compute_ready;
  assign done  = xfer_req & ack_sync;
  assign fail  = (pending | xfer_req) & ~compute_ready;

  // Kept running through the whole data phase, since hsel may already be low
  clock_gate u_gate (
    .clk         (hclk),
    .enable      (ahb_hsel | pending | xfer_req | ahb_hresp),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge hresetn) begin
    if (!hresetn) begin
      pending       <= 1'b0;
      xfer_req      <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (accept) begin
      pending       <= transfer_valid;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= ~transfer_valid;
    end else if (start) begin
      pending       <= 1'b0;
      xfer_req      <= 1'b1;
    end else if (done) begin
      xfer_req      <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (fail) begin
      pending       <= 1'b0;
      xfer_req      <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (ahb_hresp && !ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hresp     <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing registers
  // ---------------------------------------------------------------------------

  // hresetn gates the address capture directly. Reset drops req at once, and
  // the compute side may still perform that access for a few clk cycles, so
  // a transfer the bus presents during reset must not overwrite the address.
  always_ff @(posedge gated_clk) begin
    if (accept && hresetn) begin
      xfer_addr  <= ahb_haddr[11:2];
      xfer_write <= ahb_hwrite;
    end
  end

  // Write data is held by the master until the stalled data phase ends
  always_ff @(posedge gated_clk) begin
    if (start && xfer_write) begin
      xfer_wdata <= ahb_hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (done && !xfer_write) begin
      ahb_hrdata <= xfer_rdata;
    end
  end

endmodule
