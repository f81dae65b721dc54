// -----------------------------------------------------------------------------
// gab_drain_walker.sv : bucket walk, drain requests and completion
// -----------------------------------------------------------------------------
module gab_drain_walker
  import gab_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  input  logic [BUCKETS-1:0]                 pending,
  output logic                               take_valid,
  output logic [BUCKETS-1:0]                 take_select,

  output logic                               port_request,
  output logic [BUCKETS-1:0]                 port_select,
  input  logic                               port_grant,
  input  logic [ADDR_BITS-1:0]               port_first,
  input  logic [ADDR_BITS-1:0]               port_last,
  input  logic [BATCH_BITS-1:0]              port_batches,
  input  logic [TARGET_BITS-1:0]             port_remaining,
  input  logic                               port_enabled,
  input  logic [BUCKETS-1:0][2:0]            increment,

  output logic                               apply_valid,
  output logic [TARGET_BITS-1:0]             apply_count,

  output logic [SLICES-1:0]                  drq_valid,
  input  logic [SLICES-1:0]                  drq_ready,
  output logic [SLICES-1:0][SLICE_BITS-1:0]  drq_addr,

  input  logic [SLICES-1:0]                  reserve_ready,
  output logic                               reserve_valid,
  output logic [1:0]                         reserve_slice,
  output logic [HEADER_BITS-1:0]             reserve_header,

  input  logic                               commit_advance,
  output logic                               done_valid,
  output logic [BUCKET_BITS-1:0]             done_bucket
);

  localparam int DESCRIPTORS     = 4;
  localparam int DESCRIPTOR_BITS = 2;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_ISSUE
  } walk_state_t;

  walk_state_t                                 state;

  logic [BUCKET_BITS-1:0]                      bucket_index;
  logic                                        load_go;
  logic [2:0]                                  taken_increment;
  logic [1:0]                                  subtract_step;
  logic [ADDR_BITS:0]                          span;
  logic [BATCH_BITS-1:0]                       span_batches;
  logic [TARGET_BITS-1:0]                      target;
  logic [TARGET_BITS-1:0]                      running;

  logic [ADDR_BITS-1:0]                        walk_address;
  logic [ADDR_BITS-1:0]                        walk_last;
  logic [1:0]                                  issue_slice;
  logic                                        issue;

  logic [BUCKET_BITS-1:0]                      descriptor_bucket [DESCRIPTORS];
  logic [ADDR_BITS-1:0]                        descriptor_first [DESCRIPTORS];
  logic [ADDR_BITS-1:0]                        descriptor_last [DESCRIPTORS];
  logic [DESCRIPTOR_BITS:0]                    push_pointer;
  logic [DESCRIPTOR_BITS:0]                    complete_pointer;
  logic                                        descriptor_full;

  logic                                        commit_seen;
  logic                                        complete_started;
  logic [ADDR_BITS-1:0]                        complete_next;
  logic [ADDR_BITS-1:0]                        complete_word;
  logic                                        complete_last;

  // ---------------------------------------------------------------------------
  // Bucket choice
  // ---------------------------------------------------------------------------
  assign descriptor_full = push_pointer == {~complete_pointer[DESCRIPTOR_BITS], complete_pointer[DESCRIPTOR_BITS-1:0]};
  assign take_valid      = state == WALK_IDLE && subtract_step == 2'd0 && !descriptor_full && pending != '0;
  assign take_select     = pending & (~pending + 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_select <= '0;
    end else if (take_valid) begin
      port_select <= take_select;
    end
  end

  always_comb begin
    bucket_index = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_index = bucket_index | (port_select[b] ? BUCKET_BITS'(b) : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Target subtraction
  // ---------------------------------------------------------------------------
  // The target is formed again from the bounds and the microbatch count. While
  // it is multiplied, a running copy of the bucket's remaining count follows
  // the notices applied to it. In the third cycle the running count plus the
  // target replaces the bucket's count, and the notices of that cycle still
  // apply to the loaded value.
  assign port_request = state == WALK_LOAD;
  assign load_go      = port_request && port_grant;

  gab_drain_select #(
    .WIDTH (3)
  ) u_increment_select (
    .select (port_select),
    .value  (increment),
    .result (taken_increment)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      subtract_step <= 2'd0;
      apply_valid   <= 1'b0;
    end else begin
      apply_valid <= subtract_step == 2'd2;
      if (load_go) begin
        subtract_step <= 2'd1;
      end else if (subtract_step == 2'd1) begin
        subtract_step <= 2'd2;
      end else begin
        subtract_step <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      span         <= {1'b0, port_last} - {1'b0, port_first} + 1'b1;
      span_batches <= port_batches;
      running      <= port_remaining - TARGET_BITS'(taken_increment);
    end else begin
      target  <= TARGET_BITS'(span) * TARGET_BITS'(span_batches);
      running <= running - TARGET_BITS'(taken_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (subtract_step == 2'd2) begin
      apply_count <= running - TARGET_BITS'(taken_increment) + target;
    end
  end

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------
  assign issue_slice   = walk_address[1:0];
  assign issue         = state == WALK_ISSUE && !drq_valid[issue_slice] && reserve_ready[issue_slice];
  assign reserve_valid  = issue;
  assign reserve_slice  = issue_slice;
  assign reserve_header = {bucket_index, walk_address};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WALK_IDLE;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (take_valid) begin
            state <= WALK_LOAD;
          end
        end
        WALK_LOAD: begin
          if (load_go) begin
            state <= WALK_ISSUE;
          end
        end
        default: begin
          if (issue && walk_address == walk_last) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      walk_address <= port_first;
      walk_last    <= port_last;
    end else if (issue) begin
      walk_address <= walk_address + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain request registers
  // ---------------------------------------------------------------------------
  // A request register is refilled only after it has emptied. The top's drain
  // request register takes one word in two cycles per slice, so waiting for the
  // empty register costs no rate and keeps drq_ready off the issue path.
  for (genvar s = 0; s < SLICES; s++) begin : g_request
    always_ff @(posedge clk) begin
      if (reset) begin
        drq_valid[s] <= 1'b0;
      end else if (issue && issue_slice == 2'(s)) begin
        drq_valid[s] <= 1'b1;
      end else if (drq_ready[s]) begin
        drq_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        drq_addr[s] <= '0;
      end else if (issue && issue_slice == 2'(s)) begin
        drq_addr[s] <= walk_address[ADDR_BITS-1:2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  // Each walked bucket leaves one descriptor until its returns have reached
  // the staging buffer. Flits carry their headers in the staging buffer, so
  // the walk waits for no flit to leave.
  always_ff @(posedge clk) begin
    if (load_go) begin
      descriptor_bucket[push_pointer[DESCRIPTOR_BITS-1:0]] <= bucket_index;
      descriptor_first[push_pointer[DESCRIPTOR_BITS-1:0]]  <= port_first;
      descriptor_last[push_pointer[DESCRIPTOR_BITS-1:0]]   <= port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_pointer <= '0;
    end else begin
      push_pointer <= push_pointer + {{DESCRIPTOR_BITS{1'b0}}, load_go};
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  // The staging buffer commits entries in order, one per cycle. A bucket stops
  // draining once the entry of its last word is committed, which means every
  // return of the bucket and of the buckets before it has been written.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_seen <= 1'b0;
    end else begin
      commit_seen <= commit_advance;
    end
  end

  assign complete_word = complete_started ? complete_next : descriptor_first[complete_pointer[DESCRIPTOR_BITS-1:0]];
  assign complete_last = complete_word == descriptor_last[complete_pointer[DESCRIPTOR_BITS-1:0]];
  assign done_valid    = commit_seen && complete_last;
  assign done_bucket   = descriptor_bucket[complete_pointer[DESCRIPTOR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_pointer <= '0;
      complete_started <= 1'b0;
    end else if (commit_seen) begin
      if (complete_last) begin
        complete_pointer <= complete_pointer + 1'b1;
        complete_started <= 1'b0;
      end else begin
        complete_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_seen) begin
      complete_next <= complete_word + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  take_at_target: assert property (@(posedge clk) disable iff (reset)
    !(load_go && port_enabled) || port_remaining[TARGET_BITS-1] || port_remaining == '0);

  completion_has_descriptor: assert property (@(posedge clk) disable iff (reset)
    !commit_seen || complete_pointer != push_pointer);

  issue_after_load: assert property (@(posedge clk) disable iff (reset)
    !issue || push_pointer != complete_pointer);

endmodule
