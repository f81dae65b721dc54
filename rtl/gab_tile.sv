// -----------------------------------------------------------------------------
// gab_tile.sv : gradient accumulation buffer tile top level
// -----------------------------------------------------------------------------
module gab_tile
  import gab_pkg::*;
(
  input  logic         acc0_valid,
  output logic         acc0_ready,
  input  logic [9:0]   acc0_addr,
  input  logic [255:0] acc0_data,
  input  logic         acc1_valid,
  output logic         acc1_ready,
  input  logic [9:0]   acc1_addr,
  input  logic [255:0] acc1_data,
  input  logic         acc2_valid,
  output logic         acc2_ready,
  input  logic [9:0]   acc2_addr,
  input  logic [255:0] acc2_data,
  input  logic         acc3_valid,
  output logic         acc3_ready,
  input  logic [9:0]   acc3_addr,
  input  logic [255:0] acc3_data,
  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [15:0]  drn_header,
  output logic [255:0] drn_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic                              core_reset_n;
  logic                              axi_reset_n;

  // Crossbar
  logic [PORTS-1:0]                  acc_valid;
  logic [PORTS-1:0]                  acc_ready;
  logic [PORTS-1:0][ADDR_BITS-1:0]   acc_addr;
  logic [PORTS-1:0][WORD_BITS-1:0]   acc_data;
  logic [SLICES-1:0]                 drq_valid;
  logic [SLICES-1:0]                 drq_ready;
  logic [SLICES-1:0][SLICE_BITS-1:0] drq_addr;
  logic [SLICES-1:0]                 slice_ready;
  logic [SLICES-1:0]                 slc_valid;
  logic [SLICES-1:0]                 slc_op;
  logic [SLICES-1:0][SLICE_BITS-1:0] slc_addr;
  logic [SLICES-1:0][WORD_BITS-1:0]  slc_data;

  // Returns and commits
  logic [SLICES-1:0]                 slice_ret_valid;
  logic [SLICES-1:0][WORD_BITS-1:0]  slice_ret_data;
  logic [SLICES-1:0]                 slice_cmt_valid;
  logic [SLICES-1:0][SLICE_BITS-1:0] slice_cmt_addr;
  logic                              ret_valid;
  logic [1:0]                        ret_slice;
  logic [WORD_BITS-1:0]              ret_data;
  logic [SLICES-1:0]                 cmt_valid;
  logic [SLICES-1:0][SLICE_BITS-1:0] cmt_addr;

  // Register access
  logic                              core_hold;
  logic                              req_toggle;
  logic                              req_write;
  logic [9:0]                        req_addr;
  logic [31:0]                       req_wdata;
  logic [3:0]                        req_wstrb;
  logic                              seen_toggle;
  logic                              busy;
  logic [31:0]                       rsp_rdata;
  logic                              rsp_err;
  logic                              reg_req;
  logic                              reg_write;
  logic [9:0]                        reg_addr;
  logic [31:0]                       reg_wdata;
  logic [3:0]                        reg_wstrb;
  logic                              reg_ack;
  logic                              reg_err;
  logic [31:0]                       reg_rdata;

  // ---------------------------------------------------------------------------
  // Reset registers
  // ---------------------------------------------------------------------------
  gab_reset_reg u_core_reset (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .reset_n    (core_reset_n)
  );

  gab_reset_reg u_axi_reset (
    .clk        (axi_clk),
    .reset_in_n (axi_rst_n),
    .reset_n    (axi_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Accumulate ports and crossbar
  // ---------------------------------------------------------------------------
  assign acc_valid = {acc3_valid, acc2_valid, acc1_valid, acc0_valid};
  assign acc_addr  = {acc3_addr, acc2_addr, acc1_addr, acc0_addr};
  assign acc_data  = {acc3_data, acc2_data, acc1_data, acc0_data};

  assign acc0_ready = acc_ready[0];
  assign acc1_ready = acc_ready[1];
  assign acc2_ready = acc_ready[2];
  assign acc3_ready = acc_ready[3];

  gab_xbar u_xbar (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .acc_valid   (acc_valid),
    .acc_ready   (acc_ready),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data),
    .drq_valid   (drq_valid),
    .drq_ready   (drq_ready),
    .drq_addr    (drq_addr),
    .slice_ready (slice_ready),
    .slc_valid   (slc_valid),
    .slc_op      (slc_op),
    .slc_addr    (slc_addr),
    .slc_data    (slc_data),
    .scan_en     (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Accumulation slices
  // ---------------------------------------------------------------------------
  gab_slice u_slice0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .in_valid  (slc_valid[0]),
    .in_op     (slc_op[0]),
    .in_addr   (slc_addr[0]),
    .in_data   (slc_data[0]),
    .ready     (slice_ready[0]),
    .ret_valid (slice_ret_valid[0]),
    .ret_data  (slice_ret_data[0]),
    .cmt_valid (slice_cmt_valid[0]),
    .cmt_addr  (slice_cmt_addr[0])
  );

  gab_slice u_slice1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .in_valid  (slc_valid[1]),
    .in_op     (slc_op[1]),
    .in_addr   (slc_addr[1]),
    .in_data   (slc_data[1]),
    .ready     (slice_ready[1]),
    .ret_valid (slice_ret_valid[1]),
    .ret_data  (slice_ret_data[1]),
    .cmt_valid (slice_cmt_valid[1]),
    .cmt_addr  (slice_cmt_addr[1])
  );

  gab_slice u_slice2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .in_valid  (slc_valid[2]),
    .in_op     (slc_op[2]),
    .in_addr   (slc_addr[2]),
    .in_data   (slc_data[2]),
    .ready     (slice_ready[2]),
    .ret_valid (slice_ret_valid[2]),
    .ret_data  (slice_ret_data[2]),
    .cmt_valid (slice_cmt_valid[2]),
    .cmt_addr  (slice_cmt_addr[2])
  );

  gab_slice u_slice3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20]),
    .in_valid  (slc_valid[3]),
    .in_op     (slc_op[3]),
    .in_addr   (slc_addr[3]),
    .in_data   (slc_data[3]),
    .ready     (slice_ready[3]),
    .ret_valid (slice_ret_valid[3]),
    .ret_data  (slice_ret_data[3]),
    .cmt_valid (slice_cmt_valid[3]),
    .cmt_addr  (slice_cmt_addr[3])
  );

  // ---------------------------------------------------------------------------
  // Return merge and commit registers
  // ---------------------------------------------------------------------------
  gab_return_merge u_merge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .slice_ret_valid (slice_ret_valid),
    .slice_ret_data  (slice_ret_data),
    .slice_cmt_valid (slice_cmt_valid),
    .slice_cmt_addr  (slice_cmt_addr),
    .ret_valid       (ret_valid),
    .ret_slice       (ret_slice),
    .ret_data        (ret_data),
    .cmt_valid       (cmt_valid),
    .cmt_addr        (cmt_addr)
  );

  // ---------------------------------------------------------------------------
  // Drain engine
  // ---------------------------------------------------------------------------
  gab_drain u_drain (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .drq0_valid (drq_valid[0]),
    .drq0_ready (drq_ready[0]),
    .drq0_addr  (drq_addr[0]),
    .drq1_valid (drq_valid[1]),
    .drq1_ready (drq_ready[1]),
    .drq1_addr  (drq_addr[1]),
    .drq2_valid (drq_valid[2]),
    .drq2_ready (drq_ready[2]),
    .drq2_addr  (drq_addr[2]),
    .drq3_valid (drq_valid[3]),
    .drq3_ready (drq_ready[3]),
    .drq3_addr  (drq_addr[3]),
    .ret_valid  (ret_valid),
    .ret_slice  (ret_slice),
    .ret_data   (ret_data),
    .cmt0_valid (cmt_valid[0]),
    .cmt0_addr  (cmt_addr[0]),
    .cmt1_valid (cmt_valid[1]),
    .cmt1_addr  (cmt_addr[1]),
    .cmt2_valid (cmt_valid[2]),
    .cmt2_addr  (cmt_addr[2]),
    .cmt3_valid (cmt_valid[3]),
    .cmt3_addr  (cmt_addr[3]),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_wstrb  (reg_wstrb),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .drn_valid  (drn_valid),
    .drn_ready  (drn_ready),
    .drn_header (drn_header),
    .drn_data   (drn_data)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave and bridge
  // ---------------------------------------------------------------------------
  gab_axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_reset_n),
    .core_hold     (core_hold),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .seen_toggle   (seen_toggle),
    .busy          (busy),
    .rsp_rdata     (rsp_rdata),
    .rsp_err       (rsp_err)
  );

  gab_axi_bridge u_axi_bridge (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .seen_toggle (seen_toggle),
    .busy        (busy),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err),
    .core_hold   (core_hold),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wstrb   (reg_wstrb),
    .reg_ack     (reg_ack),
    .reg_err     (reg_err),
    .reg_rdata   (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains 3 to 0 of the top's own flops are stitched after synthesis.
  assign scan_out[3:0] = '0;

endmodule
