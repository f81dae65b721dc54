// -----------------------------------------------------------------------------
// gab_return_merge.sv : drained word merge and commit notice registers
// -----------------------------------------------------------------------------
module gab_return_merge
  import gab_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [SLICES-1:0]                  slice_ret_valid,
  input  logic [SLICES-1:0][WORD_BITS-1:0]   slice_ret_data,
  input  logic [SLICES-1:0]                  slice_cmt_valid,
  input  logic [SLICES-1:0][SLICE_BITS-1:0]  slice_cmt_addr,
  output logic                               ret_valid,
  output logic [1:0]                         ret_slice,
  output logic [WORD_BITS-1:0]               ret_data,
  output logic [SLICES-1:0]                  cmt_valid,
  output logic [SLICES-1:0][SLICE_BITS-1:0]  cmt_addr
);

  logic                 rst_n_prev;
  logic                 return_clock;
  logic [WORD_BITS-1:0] merged_data;
  logic [1:0]           merged_slice;

  // ---------------------------------------------------------------------------
  // Return merge
  // ---------------------------------------------------------------------------
  // The slices register the reset once more, so in the first cycle after ours
  // their outputs still hold operations from before the reset. Those are
  // dropped here.
  always_ff @(posedge clk) begin
    rst_n_prev <= rst_n;
  end

  always_comb begin
    merged_data  = '0;
    merged_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      merged_data  = merged_data | ({WORD_BITS{slice_ret_valid[slice]}} & slice_ret_data[slice]);
      merged_slice = merged_slice | ({2{slice_ret_valid[slice]}} & 2'(slice));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= rst_n_prev && |slice_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_slice <= merged_slice;
  end

  gab_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (|slice_ret_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (return_clock)
  );

  always_ff @(posedge return_clock) begin
    ret_data <= merged_data;
  end

  // ---------------------------------------------------------------------------
  // Commit notices
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_valid <= '0;
    end else begin
      cmt_valid <= slice_cmt_valid & {SLICES{rst_n_prev}};
    end
  end

  always_ff @(posedge clk) begin
    cmt_addr <= slice_cmt_addr;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The tile grants one drain per cycle and the slice latency is fixed.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_return_per_cycle : assert ((slice_ret_valid & (slice_ret_valid - 1'b1)) == '0);
    end
  end

endmodule
