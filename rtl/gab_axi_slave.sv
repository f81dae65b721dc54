// -----------------------------------------------------------------------------
// gab_axi_slave.sv : AXI4-Lite slave and axi_clk half of the bridge
// -----------------------------------------------------------------------------
module gab_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_hold,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        seen_toggle,
  input  logic        busy,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic bvalid;
  logic rvalid;
  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic handed;
  logic abort;
  logic core_held;
  logic write_open;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic access_complete;
  logic access_started;
  logic read_turn;
  logic bridge_idle;
  logic handover;
  logic refuse;
  logic answer;
  logic respond;
  logic respond_error;

  // ---------------------------------------------------------------------------
  // Channel readys
  // ---------------------------------------------------------------------------
  // One access at a time, writes first. The read's turn is taken at the edge
  // where a read waits with no write valid, so that the readys depend on
  // registered state alone and a read is accepted one edge later.
  assign write_open    = rst_n && !core_held && !ar_taken && !handed && !bvalid && !rvalid;
  assign s_axi_awready = write_open && !aw_taken && !read_turn;
  assign s_axi_wready  = write_open && !w_taken && !read_turn;
  assign s_axi_arready = write_open && !aw_taken && !w_taken && read_turn;

  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire  = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------
  // A core reset refuses every access that has a channel taken, even one taken
  // on this edge, because the core may have dropped or never seen it.
  assign access_complete = (aw_taken && w_taken) || ar_taken;
  assign access_started  = aw_taken || w_taken || ar_taken || aw_fire || w_fire || ar_fire;
  assign bridge_idle     = seen_toggle == req_toggle && !busy;
  assign handover        = rst_n && access_complete && !abort && !core_hold && bridge_idle;
  assign refuse          = rst_n && access_complete && (abort || core_hold);
  assign answer          = rst_n && handed && (core_hold || bridge_idle);
  assign respond         = refuse || answer;
  assign respond_error   = refuse || core_hold || rsp_err;

  // The readys take the hold through an axi_clk register, because the core
  // register can change in the middle of an axi_clk cycle.
  always_ff @(posedge clk) begin
    core_held <= core_hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
    end else begin
      read_turn <= s_axi_arvalid && !ar_fire && !s_axi_awvalid && !s_axi_wvalid && !aw_taken && !w_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_taken <= 1'b0;
      w_taken  <= 1'b0;
      ar_taken <= 1'b0;
      handed   <= 1'b0;
      abort    <= 1'b0;
    end else begin
      if (handover || refuse) begin
        aw_taken <= 1'b0;
        w_taken  <= 1'b0;
        ar_taken <= 1'b0;
      end else begin
        aw_taken <= aw_taken || aw_fire;
        w_taken  <= w_taken || w_fire;
        ar_taken <= ar_taken || ar_fire;
      end
      if (handover) begin
        handed <= 1'b1;
      end else if (answer) begin
        handed <= 1'b0;
      end
      if (refuse) begin
        abort <= 1'b0;
      end else if (core_hold && access_started) begin
        abort <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request to the core
  // ---------------------------------------------------------------------------
  // An axi_clk reset leaves the toggle alone, so that a request already handed
  // over is performed and the next one waits until the core has caught up.
  always_ff @(posedge clk) begin
    if (core_hold) begin
      req_toggle <= 1'b0;
    end else if (handover) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      req_write <= 1'b1;
      req_addr  <= s_axi_awaddr[11:2];
    end else if (ar_fire) begin
      req_write <= 1'b0;
      req_addr  <= s_axi_araddr[11:2];
    end
    if (w_fire) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  // Response valids are low from the first cycle of an axi_clk reset, like
  // the readys, although their registers clear one edge later.
  assign s_axi_bvalid = bvalid && rst_n;
  assign s_axi_rvalid = rvalid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid      <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      rvalid      <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (respond && req_write) begin
        bvalid      <= 1'b1;
        s_axi_bresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (respond && !req_write) begin
        rvalid      <= 1'b1;
        s_axi_rresp <= respond_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond && !req_write) begin
      s_axi_rdata <= respond_error ? 32'd0 : rsp_rdata;
    end
  end

endmodule
