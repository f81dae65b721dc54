// -----------------------------------------------------------------------------
// gab_drain.sv : drain engine partition
// -----------------------------------------------------------------------------
module gab_drain
  import gab_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]              scan_out,

  output logic                    drq0_valid,
  input  logic                    drq0_ready,
  output logic [SLICE_BITS-1:0]   drq0_addr,
  output logic                    drq1_valid,
  input  logic                    drq1_ready,
  output logic [SLICE_BITS-1:0]   drq1_addr,
  output logic                    drq2_valid,
  input  logic                    drq2_ready,
  output logic [SLICE_BITS-1:0]   drq2_addr,
  output logic                    drq3_valid,
  input  logic                    drq3_ready,
  output logic [SLICE_BITS-1:0]   drq3_addr,

  input  logic                    ret_valid,
  input  logic [1:0]              ret_slice,
  input  logic [WORD_BITS-1:0]    ret_data,

  input  logic                    cmt0_valid,
  input  logic [SLICE_BITS-1:0]   cmt0_addr,
  input  logic                    cmt1_valid,
  input  logic [SLICE_BITS-1:0]   cmt1_addr,
  input  logic                    cmt2_valid,
  input  logic [SLICE_BITS-1:0]   cmt2_addr,
  input  logic                    cmt3_valid,
  input  logic [SLICE_BITS-1:0]   cmt3_addr,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [9:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  input  logic [3:0]              reg_wstrb,
  output logic                    reg_ack,
  output logic                    reg_err,
  output logic [31:0]             reg_rdata,

  output logic                    drn_valid,
  input  logic                    drn_ready,
  output logic [HEADER_BITS-1:0]  drn_header,
  output logic [WORD_BITS-1:0]    drn_data
);

  logic                                  rst_n_q;
  logic                                  reset;

  logic [SLICES-1:0]                     commit_valid;
  logic [SLICES-1:0][SLICE_BITS-1:0]     commit_word;
  logic [SLICES-1:0]                     drq_valid;
  logic [SLICES-1:0]                     drq_ready;
  logic [SLICES-1:0][SLICE_BITS-1:0]     drq_addr;

  logic [BUCKETS-1:0][ADDR_BITS-1:0]     first;
  logic [BUCKETS-1:0][ADDR_BITS-1:0]     last;
  logic [BUCKETS-1:0]                    enabled;
  logic [BUCKETS-1:0]                    clear;
  logic [BUCKETS-1:0]                    overrun_clear;
  logic [BUCKETS-1:0][TARGET_BITS-1:0]   remaining;
  logic [BUCKETS-1:0][2:0]               increment;
  logic [BUCKETS-1:0]                    pending;
  logic [BUCKETS-1:0]                    draining;
  logic [BUCKETS-1:0]                    overrun;

  logic                                  walker_request;
  logic [BUCKETS-1:0]                    walker_select;
  logic                                  walker_grant;
  logic [ADDR_BITS-1:0]                  port_first;
  logic [ADDR_BITS-1:0]                  port_last;
  logic [BATCH_BITS-1:0]                 port_batches;
  logic [TARGET_BITS-1:0]                port_remaining;
  logic                                  port_enabled;
  logic                                  enable_valid;
  logic [BUCKETS-1:0]                    enable_select;
  logic [TARGET_BITS-1:0]                enable_count;

  logic                                  take_valid;
  logic [BUCKETS-1:0]                    take_select;
  logic                                  apply_valid;
  logic [TARGET_BITS-1:0]                apply_count;
  logic                                  done_valid;
  logic [BUCKET_BITS-1:0]                done_bucket;

  logic [SLICES-1:0]                     reserve_ready;
  logic                                  reserve_valid;
  logic [1:0]                            reserve_slice;
  logic                                  commit_advance;
  logic                                  read_request;
  logic                                  read_go;
  logic                                  read_bank;
  logic [1:0][WORD_BITS-1:0]             bank_data;

  logic [HEADER_BITS-1:0]                reserve_header;
  logic [HEADER_BITS-1:0]                read_header;

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // Scan chains are stitched after synthesis, which connects scan_in and
  // scan_out.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Port groups
  // ---------------------------------------------------------------------------
  assign commit_valid = {cmt3_valid, cmt2_valid, cmt1_valid, cmt0_valid};
  assign commit_word  = {cmt3_addr, cmt2_addr, cmt1_addr, cmt0_addr};
  assign drq_ready    = {drq3_ready, drq2_ready, drq1_ready, drq0_ready};

  assign drq0_valid   = drq_valid[0];
  assign drq1_valid   = drq_valid[1];
  assign drq2_valid   = drq_valid[2];
  assign drq3_valid   = drq_valid[3];
  assign drq0_addr    = drq_addr[0];
  assign drq1_addr    = drq_addr[1];
  assign drq2_addr    = drq_addr[2];
  assign drq3_addr    = drq_addr[3];

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  gab_drain_regs u_regs (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_wstrb      (reg_wstrb),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .remaining      (remaining),
    .pending        (pending),
    .draining       (draining),
    .overrun        (overrun),
    .walker_request (walker_request),
    .walker_select  (walker_select),
    .walker_grant   (walker_grant),
    .port_first     (port_first),
    .port_last      (port_last),
    .port_batches   (port_batches),
    .port_remaining (port_remaining),
    .port_enabled   (port_enabled),
    .first          (first),
    .last           (last),
    .enabled        (enabled),
    .clear          (clear),
    .overrun_clear  (overrun_clear),
    .enable_valid   (enable_valid),
    .enable_select  (enable_select),
    .enable_count   (enable_count)
  );

  gab_drain_scoreboard u_scoreboard (
    .clk            (clk),
    .reset          (reset),
    .commit_valid   (commit_valid),
    .commit_word    (commit_word),
    .first          (first),
    .last           (last),
    .enabled        (enabled),
    .clear          (clear),
    .overrun_clear  (overrun_clear),
    .enable_valid   (enable_valid),
    .enable_select  (enable_select),
    .enable_count   (enable_count),
    .take_valid     (take_valid),
    .take_select    (take_select),
    .apply_valid    (apply_valid),
    .apply_select   (walker_select),
    .apply_count    (apply_count),
    .done_valid     (done_valid),
    .done_bucket    (done_bucket),
    .remaining      (remaining),
    .increment      (increment),
    .pending        (pending),
    .draining       (draining),
    .overrun        (overrun)
  );

  gab_drain_walker u_walker (
    .clk            (clk),
    .reset          (reset),
    .pending        (pending),
    .take_valid     (take_valid),
    .take_select    (take_select),
    .port_request   (walker_request),
    .port_select    (walker_select),
    .port_grant     (walker_grant),
    .port_first     (port_first),
    .port_last      (port_last),
    .port_batches   (port_batches),
    .port_remaining (port_remaining),
    .port_enabled   (port_enabled),
    .increment      (increment),
    .apply_valid    (apply_valid),
    .apply_count    (apply_count),
    .drq_valid      (drq_valid),
    .drq_ready      (drq_ready),
    .drq_addr       (drq_addr),
    .reserve_ready  (reserve_ready),
    .reserve_valid  (reserve_valid),
    .reserve_slice  (reserve_slice),
    .reserve_header (reserve_header),
    .commit_advance (commit_advance),
    .done_valid     (done_valid),
    .done_bucket    (done_bucket)
  );

  gab_drain_staging u_staging (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid),
    .ret_slice      (ret_slice),
    .ret_data       (ret_data),
    .reserve_valid  (reserve_valid),
    .reserve_slice  (reserve_slice),
    .reserve_header (reserve_header),
    .reserve_ready  (reserve_ready),
    .read_request   (read_request),
    .read_go        (read_go),
    .read_bank      (read_bank),
    .read_header    (read_header),
    .bank_data      (bank_data),
    .commit_advance (commit_advance)
  );

  gab_drain_output u_output (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_request   (read_request),
    .read_go        (read_go),
    .read_bank      (read_bank),
    .bank_data      (bank_data),
    .read_header    (read_header),
    .drn_valid      (drn_valid),
    .drn_ready      (drn_ready),
    .drn_header     (drn_header),
    .drn_data       (drn_data)
  );

endmodule
