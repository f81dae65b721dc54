// -----------------------------------------------------------------------------
// gab_axi_bridge.sv : core clock half of the register access bridge
// -----------------------------------------------------------------------------
module gab_axi_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        seen_toggle,
  output logic        busy,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,
  output logic        core_hold,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  logic [1:0] reset_history;
  logic       take;

  // ---------------------------------------------------------------------------
  // Core hold
  // ---------------------------------------------------------------------------
  // The hold lasts two cycles past the reset so that at least one axi_clk
  // edge sees even a one-cycle reset pulse. keep: see the crossbar's rst_n_prev,
  // which has the same input as reset_history[0].
  (* keep *) always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst_n};
    core_hold     <= !rst_n || !(&reset_history);
  end

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  assign take = !busy && req_toggle != seen_toggle && !core_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_toggle <= 1'b0;
      busy        <= 1'b0;
      reg_req     <= 1'b0;
    end else begin
      reg_req <= take;
      if (take) begin
        seen_toggle <= req_toggle;
        busy        <= 1'b1;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
    end
  end

  // Held until the next request
  always_ff @(posedge clk) begin
    if (take) begin
      reg_write <= req_write;
      reg_addr  <= req_addr;
      reg_wdata <= req_wdata;
      reg_wstrb <= req_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (busy && reg_ack) begin
      rsp_rdata <= reg_rdata;
      rsp_err   <= reg_err;
    end
  end

endmodule
