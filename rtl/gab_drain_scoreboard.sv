// -----------------------------------------------------------------------------
// gab_drain_scoreboard.sv : bucket counts, commit matching and overrun
// -----------------------------------------------------------------------------
module gab_drain_scoreboard
  import gab_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic [SLICES-1:0]                    commit_valid,
  input  logic [SLICES-1:0][SLICE_BITS-1:0]    commit_word,

  input  logic [BUCKETS-1:0][ADDR_BITS-1:0]    first,
  input  logic [BUCKETS-1:0][ADDR_BITS-1:0]    last,
  input  logic [BUCKETS-1:0]                   enabled,
  input  logic [BUCKETS-1:0]                   clear,
  input  logic [BUCKETS-1:0]                   overrun_clear,
  input  logic                                 enable_valid,
  input  logic [BUCKETS-1:0]                   enable_select,
  input  logic [TARGET_BITS-1:0]               enable_count,

  input  logic                                 take_valid,
  input  logic [BUCKETS-1:0]                   take_select,
  input  logic                                 apply_valid,
  input  logic [BUCKETS-1:0]                   apply_select,
  input  logic [TARGET_BITS-1:0]               apply_count,
  input  logic                                 done_valid,
  input  logic [BUCKET_BITS-1:0]               done_bucket,

  output logic [BUCKETS-1:0][TARGET_BITS-1:0]  remaining,
  output logic [BUCKETS-1:0][2:0]              increment,
  output logic [BUCKETS-1:0]                   pending,
  output logic [BUCKETS-1:0]                   draining,
  output logic [BUCKETS-1:0]                   overrun
);

  logic [SLICES-1:0]                 notice_valid;
  logic [SLICES-1:0][SLICE_BITS-1:0] notice_word;
  logic [BUCKETS-1:0][2:0]           increment_next;
  logic [TARGET_BITS-1:0]            load_count;

  // ---------------------------------------------------------------------------
  // Commit notices
  // ---------------------------------------------------------------------------
  // The notices are registered again here, because the range compares fan
  // each address out to 128 comparators.
  always_ff @(posedge clk) begin
    if (reset) begin
      notice_valid <= '0;
    end else begin
      notice_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    notice_word <= commit_word;
  end

  // ---------------------------------------------------------------------------
  // Range match
  // ---------------------------------------------------------------------------
  // The compares ripple from the low bit, which maps to one majority cell per
  // bit and keeps the 512 compares small.
  function automatic logic at_least(input logic [ADDR_BITS-1:0] value, input logic [ADDR_BITS-1:0] bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < ADDR_BITS; i++) begin
      result = (value[i] && !bound[i]) || (value[i] == bound[i] && result);
    end
    return result;
  endfunction

  for (genvar b = 0; b < BUCKETS; b++) begin : g_match
    logic [SLICES-1:0] hit;

    for (genvar n = 0; n < SLICES; n++) begin : g_notice
      logic [ADDR_BITS-1:0] word_address;

      assign word_address = {notice_word[n], 2'(n)};
      assign hit[n]       = notice_valid[n] && enabled[b] && at_least(word_address, first[b]) && at_least(last[b], word_address);
    end

    assign increment_next[b] = {2'b0, hit[0]} + {2'b0, hit[1]} + {2'b0, hit[2]} + {2'b0, hit[3]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment <= increment_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Remaining counts
  // ---------------------------------------------------------------------------
  // Each bucket keeps the notices still needed to reach its target, as a
  // signed count. The counter is the target less this count, a bucket is
  // pending at zero or below, and a notice that takes the count below zero is
  // an overrun. An enable loads the target. The walker's take loads the count
  // plus the target, and this cycle's notices still apply to the loaded value.
  assign load_count = apply_valid ? apply_count : enable_count;

  for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
    logic                   active;
    logic                   load;
    logic [TARGET_BITS-1:0] base;
    logic                   frozen;
    logic [2:0]             step;
    logic [3:0]             low;
    logic [TARGET_BITS-1:3] borrow;
    logic [TARGET_BITS-1:0] next;
    logic                   noticed;

    assign active = enabled[b] && !clear[b];
    assign load   = (apply_valid && apply_select[b]) || (enable_valid && enable_select[b]);
    assign base   = load ? load_count : remaining[b];

    // Counting stops once the count is 2^17 below zero, so it never wraps.
    assign frozen  = base[TARGET_BITS-1:TARGET_BITS-2] == 2'b10;
    assign step    = frozen ? 3'd0 : increment[b];
    assign noticed = increment[b] != '0;

    // A decrement of at most four: subtract in the low bits and ripple the
    // borrow through the rest, which is far smaller than a full adder.
    assign low = {1'b0, base[2:0]} - {1'b0, step};

    assign borrow[3] = low[3];
    for (genvar i = 4; i < TARGET_BITS; i++) begin : g_borrow
      assign borrow[i] = borrow[i-1] && !base[i-1];
    end

    assign next[2:0]             = low[2:0];
    assign next[TARGET_BITS-1:3] = base[TARGET_BITS-1:3] ^ borrow[TARGET_BITS-1:3];

    always_ff @(posedge clk) begin
      remaining[b] <= next;
    end

    assign pending[b] = enabled[b] && !draining[b] && (remaining[b][TARGET_BITS-1] || remaining[b] == '0);

    // Notices of one cycle count as if taken one at a time, so a group that
    // carries the count below zero is an overrun.
    always_ff @(posedge clk) begin
      if (reset) begin
        overrun[b] <= 1'b0;
      end else if (active && noticed && (draining[b] || next[TARGET_BITS-1])) begin
        overrun[b] <= 1'b1;
      end else if (overrun_clear[b]) begin
        overrun[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        draining[b] <= 1'b0;
      end else if (take_valid && take_select[b]) begin
        draining[b] <= 1'b1;
      end else if (done_valid && done_bucket == BUCKET_BITS'(b)) begin
        draining[b] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  take_only_pending: assert property (@(posedge clk) disable iff (reset)
    !take_valid || ((take_select & ~pending) == '0));

  apply_while_draining: assert property (@(posedge clk) disable iff (reset)
    !apply_valid || ((apply_select & ~draining) == '0));

  one_load_source: assert property (@(posedge clk) disable iff (reset)
    !(apply_valid && enable_valid));

  done_only_draining: assert property (@(posedge clk) disable iff (reset)
    !done_valid || draining[done_bucket]);

endmodule
