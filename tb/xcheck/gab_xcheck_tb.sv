// -----------------------------------------------------------------------------
// gab_xcheck_tb.sv : four-state check of tile control outputs
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module gab_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real CORE_PERIOD_NS  = 1.25;
  localparam int  RESET_EDGES     = 16;
  // Outputs are judged from cycle F + 4, where F is the first edge that
  // samples the resets low. The drain output's reset passes two registers and
  // the AXI readys fall in the cycle after the first AXI edge at or after
  // F + 2, so cycle F + 4 is the first in which every control output is given.
  localparam int  JUDGE_EDGE      = 4;
  localparam int  OPEN_CYCLES     = 131;
  localparam int  AXI_TIMEOUT     = 200;
  localparam int  PORT_TIMEOUT    = 200;
  localparam int  FLIT_TIMEOUT    = 200;
  localparam int  IDLE_EDGES      = 32;
  localparam real WATCHDOG_NS     = 4000.0;

  localparam logic [11:0] BATCHES_0  = 12'h004;
  localparam logic [11:0] CTRL_0     = 12'h008;
  localparam logic [11:0] ENABLED_LO = 12'h408;
  localparam logic [31:0] FP32_ONE   = 32'h3f80_0000;

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------
  logic         acc0_valid;
  logic         acc0_ready;
  logic [9:0]   acc0_addr;
  logic [255:0] acc0_data;
  logic         acc1_valid;
  logic         acc1_ready;
  logic [9:0]   acc1_addr;
  logic [255:0] acc1_data;
  logic         acc2_valid;
  logic         acc2_ready;
  logic [9:0]   acc2_addr;
  logic [255:0] acc2_data;
  logic         acc3_valid;
  logic         acc3_ready;
  logic [9:0]   acc3_addr;
  logic [255:0] acc3_data;
  logic         drn_valid;
  logic         drn_ready;
  logic [15:0]  drn_header;
  logic [255:0] drn_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  gab_tile dut (
    .acc0_valid    (acc0_valid),
    .acc0_ready    (acc0_ready),
    .acc0_addr     (acc0_addr),
    .acc0_data     (acc0_data),
    .acc1_valid    (acc1_valid),
    .acc1_ready    (acc1_ready),
    .acc1_addr     (acc1_addr),
    .acc1_data     (acc1_data),
    .acc2_valid    (acc2_valid),
    .acc2_ready    (acc2_ready),
    .acc2_addr     (acc2_addr),
    .acc2_data     (acc2_data),
    .acc3_valid    (acc3_valid),
    .acc3_ready    (acc3_ready),
    .acc3_addr     (acc3_addr),
    .acc3_data     (acc3_data),
    .drn_valid     (drn_valid),
    .drn_ready     (drn_ready),
    .drn_header    (drn_header),
    .drn_data      (drn_data),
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
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Both clocks change in one statement group, so every axi_clk rising edge
  // falls on a core_clk rising edge.
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      axi_clk  = !axi_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  int    core_edge;
  int    release_edge;
  int    open_cycle;
  int    samples;
  int    flits;
  bit    judging;
  bit    failed;
  string phase;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("XCHECK FAIL: %s (phase %s, core edge %0d, time %0t)", reason, phase, core_edge, $time);
      $finish;
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog, the run did not reach its end");
  end

  // ---------------------------------------------------------------------------
  // Control output check
  // ---------------------------------------------------------------------------
  // The run goes on after an unknown output and reports each output once per
  // phase, so a failure shows how long it lasts.
  localparam int CHECKED = 16;

  int    unknown_samples;
  string reported_phase [CHECKED];

  task automatic check_known(input logic [255:0] value, input int index, input string name, input string where);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (reported_phase[index] != phase) begin
        reported_phase[index] = phase;
        $display("XCHECK FAIL: %s unknown at the %s cycle %0d, phase %s, time %0t",
                 name, where, core_edge + 1, phase, $time);
      end
    end
  endtask

  task automatic check_sample(input string where);
    check_known(acc0_ready, 0, "acc0_ready", where);
    check_known(acc1_ready, 1, "acc1_ready", where);
    check_known(acc2_ready, 2, "acc2_ready", where);
    check_known(acc3_ready, 3, "acc3_ready", where);
    check_known(drn_valid, 4, "drn_valid", where);
    check_known(s_axi_awready, 5, "s_axi_awready", where);
    check_known(s_axi_wready, 6, "s_axi_wready", where);
    check_known(s_axi_bvalid, 7, "s_axi_bvalid", where);
    check_known(s_axi_bresp, 8, "s_axi_bresp", where);
    check_known(s_axi_arready, 9, "s_axi_arready", where);
    check_known(s_axi_rvalid, 10, "s_axi_rvalid", where);
    check_known(s_axi_rresp, 11, "s_axi_rresp", where);
    check_known(scan_out, 12, "scan_out", where);

    // Data outputs only while their valid is high
    if (drn_valid === 1'b1) begin
      check_known(drn_header, 13, "drn_header", where);
      check_known(drn_data, 14, "drn_data", where);
    end
    if (s_axi_rvalid === 1'b1) begin
      check_known(s_axi_rdata, 15, "s_axi_rdata", where);
    end

    samples++;
  endtask

  // A sample at the rising edge sees the values that the edge captures, and
  // one at the falling edge sees them in the middle of the cycle.
  always @(posedge core_clk) begin
    if (judging) begin
      check_sample("rising edge ending");
    end
  end

  always @(negedge core_clk) begin
    if (judging) begin
      check_sample("falling edge in");
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate open time
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (open_cycle == 0 && release_edge != 0 && acc0_ready === 1'b1) begin
      open_cycle = core_edge + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite accesses
  // ---------------------------------------------------------------------------
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int waited;

    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hf;
    s_axi_bready  <= 1'b1;
    aw_done  = 1'b0;
    w_done   = 1'b0;
    waited   = 0;
    response = 2'bxx;

    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h was never accepted", address));
        return;
      end
    end

    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h got no response", address));
        return;
      end
    end
    response = s_axi_bresp;
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    s_axi_rready  <= 1'b1;
    waited   = 0;
    data     = 'x;
    response = 2'bxx;

    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h was never accepted", address));
        return;
      end
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h got no response", address));
        return;
      end
    end while (s_axi_rvalid !== 1'b1);
    data     = s_axi_rdata;
    response = s_axi_rresp;
    s_axi_rready <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Accumulate beat and flit
  // ---------------------------------------------------------------------------
  task automatic send_beat(input logic [9:0] address, input logic [255:0] data);
    int waited;

    @(posedge core_clk);
    acc0_valid <= 1'b1;
    acc0_addr  <= address;
    acc0_data  <= data;
    waited = 0;

    do begin
      @(posedge core_clk);
      waited++;
      if (waited > PORT_TIMEOUT) begin
        fail("accumulate port 0 never took the beat");
        return;
      end
    end while (acc0_ready !== 1'b1);
    acc0_valid <= 1'b0;
    acc0_addr  <= '0;
    acc0_data  <= '0;
  endtask

  // The receiver holds its ready low until the flit has been offered for a
  // few cycles, so the output also stays known under backpressure.
  task automatic take_flit(input logic [15:0] header, input logic [255:0] data);
    int waited;

    waited = 0;
    while (drn_valid !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > FLIT_TIMEOUT) begin
        fail("no flit after the bucket reached its target");
        return;
      end
    end
    repeat (4) @(posedge core_clk);
    drn_ready <= 1'b1;
    @(posedge core_clk);
    drn_ready <= 1'b0;
    if (drn_header !== header || drn_data !== data) begin
      fail($sformatf("flit header 0x%04h data 0x%064h, expected 0x%04h 0x%064h", drn_header, drn_data, header, data));
    end
    flits++;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [1:0]  response;
    logic [31:0] read_data;

    core_edge       = 0;
    release_edge    = 0;
    open_cycle      = 0;
    samples         = 0;
    unknown_samples = 0;
    flits           = 0;
    judging         = 1'b0;
    failed          = 1'b0;
    phase           = "reset";

    // Idle inputs
    core_rst_n    = 1'b0;
    axi_rst_n     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    acc0_valid    = 1'b0;
    acc0_addr     = '0;
    acc0_data     = '0;
    acc1_valid    = 1'b0;
    acc1_addr     = '0;
    acc1_data     = '0;
    acc2_valid    = 1'b0;
    acc2_addr     = '0;
    acc2_data     = '0;
    acc3_valid    = 1'b0;
    acc3_addr     = '0;
    acc3_data     = '0;
    drn_ready     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;

    // Both resets together
    wait (core_edge == JUDGE_EDGE);
    judging = 1'b1;
    wait (core_edge == RESET_EDGES - 1);
    @(posedge axi_clk);
    core_rst_n <= 1'b1;
    axi_rst_n  <= 1'b1;
    @(posedge core_clk);
    release_edge = core_edge + 1;
    phase = "clear";

    // Bucket 0 holds word 0 with one microbatch
    axi_write(BATCHES_0, 32'd1, response);
    if (response !== 2'b00) begin
      fail($sformatf("BATCHES write response %b", response));
    end
    axi_write(CTRL_0, 32'd1, response);
    if (response !== 2'b00) begin
      fail($sformatf("CTRL write response %b", response));
    end
    axi_read(ENABLED_LO, read_data, response);
    if (response !== 2'b00 || read_data !== 32'h1) begin
      fail($sformatf("ENABLED_LO read 0x%08h response %b", read_data, response));
    end

    // One beat fills the bucket
    phase = "traffic";
    send_beat(10'd0, {8{FP32_ONE}});
    take_flit(16'h0000, {8{FP32_ONE}});

    // Idle after traffic
    phase = "idle";
    repeat (IDLE_EDGES) @(posedge core_clk);
    judging = 1'b0;

    $display("XCHECK outputs     acc0_ready acc1_ready acc2_ready acc3_ready drn_valid");
    $display("XCHECK outputs     s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[1:0]");
    $display("XCHECK outputs     s_axi_arready s_axi_rvalid s_axi_rresp[1:0] scan_out[23:0]");
    $display("XCHECK data        drn_header drn_data while drn_valid, s_axi_rdata while s_axi_rvalid");
    $display("XCHECK samples     %0d", samples);
    $display("XCHECK released    core edge %0d", release_edge);
    $display("XCHECK open        cycle %0d, release edge + %0d", open_cycle, open_cycle - release_edge);
    $display("XCHECK flits       %0d", flits);
    $display("XCHECK unknown     %0d samples with an unknown output", unknown_samples);
    if (unknown_samples != 0) begin
      fail("control outputs were unknown");
    end
    if (open_cycle == 0) begin
      fail("accumulate ports never opened");
    end
    if (samples < 2 * (RESET_EDGES - JUDGE_EDGE + OPEN_CYCLES)) begin
      fail($sformatf("only %0d samples, fewer than the reset and clear periods hold", samples));
    end
    if (flits != 1) begin
      fail("the flit was not taken");
    end
    if (!failed) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
