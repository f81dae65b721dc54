// -----------------------------------------------------------------------------
// gab_drain_regs.sv : bucket registers, access checks and bucket read port
// -----------------------------------------------------------------------------
module gab_drain_regs
  import gab_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [9:0]                           reg_addr,
  input  logic [31:0]                          reg_wdata,
  input  logic [3:0]                           reg_wstrb,
  output logic                                 reg_ack,
  output logic                                 reg_err,
  output logic [31:0]                          reg_rdata,

  input  logic [BUCKETS-1:0][TARGET_BITS-1:0]  remaining,
  input  logic [BUCKETS-1:0]                   pending,
  input  logic [BUCKETS-1:0]                   draining,
  input  logic [BUCKETS-1:0]                   overrun,

  input  logic                                 walker_request,
  input  logic [BUCKETS-1:0]                   walker_select,
  output logic                                 walker_grant,
  output logic [ADDR_BITS-1:0]                 port_first,
  output logic [ADDR_BITS-1:0]                 port_last,
  output logic [BATCH_BITS-1:0]                port_batches,
  output logic [TARGET_BITS-1:0]               port_remaining,
  output logic                                 port_enabled,

  output logic [BUCKETS-1:0][ADDR_BITS-1:0]    first,
  output logic [BUCKETS-1:0][ADDR_BITS-1:0]    last,
  output logic [BUCKETS-1:0]                   enabled,
  output logic [BUCKETS-1:0]                   clear,
  output logic [BUCKETS-1:0]                   overrun_clear,
  output logic                                 enable_valid,
  output logic [BUCKETS-1:0]                   enable_select,
  output logic [TARGET_BITS-1:0]               enable_count
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam int          RECORD_BITS     = 2 * ADDR_BITS + BATCH_BITS + TARGET_BITS + 4;
  localparam int          MULTIPLY_STEPS  = BATCH_BITS;

  localparam logic [1:0]  FIELD_BOUNDS    = 2'd0;
  localparam logic [1:0]  FIELD_BATCHES   = 2'd1;
  localparam logic [1:0]  FIELD_CONTROL   = 2'd2;

  localparam logic [9:0]  ADDR_OVERRUN_LO = 10'h100;
  localparam logic [9:0]  ADDR_OVERRUN_HI = 10'h101;
  localparam logic [9:0]  ADDR_ENABLED_LO = 10'h102;
  localparam logic [9:0]  ADDR_ENABLED_HI = 10'h103;
  localparam logic [9:0]  ADDR_ID         = 10'h104;
  localparam logic [31:0] ID_VALUE        = 32'h6A42_0001;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_SCAN,
    STATE_STATUS
  } state_t;

  state_t                                state;
  logic                                  access_cycle;

  logic                                  request_clk;
  logic                                  request_write;
  logic [9:0]                            request_addr;
  logic [31:0]                           request_wdata;
  logic [3:0]                            request_wstrb;

  logic                                  bucket_access;
  logic [BUCKET_BITS-1:0]                bucket_index;
  logic [1:0]                            field;
  logic                                  full_strobe;
  logic [BUCKETS-1:0]                    bucket_select;

  logic [BUCKET_BITS-1:0]                step_index;
  logic [BUCKETS-1:0]                    scan_select;
  logic                                  scan_last;
  logic                                  status_last;
  logic                                  register_owns_port;
  logic [BUCKETS-1:0]                    port_select;
  logic [BUCKETS-1:0][BATCH_BITS-1:0]    batches;
  logic [BUCKETS-1:0][RECORD_BITS-1:0]   record;
  logic [RECORD_BITS-1:0]                port_record;
  logic                                  port_overrun;
  logic                                  port_draining;
  logic                                  port_pending;

  logic                                  access_error;
  logic [31:0]                           access_rdata;
  logic                                  write_bounds;
  logic                                  write_batches;
  logic                                  start_enable;
  logic                                  start_status;
  logic                                  disable_bucket;
  logic                                  clear_overrun_low;
  logic                                  clear_overrun_high;

  logic [ADDR_BITS-1:0]                  candidate_first;
  logic [ADDR_BITS-1:0]                  candidate_last;
  logic                                  candidate_error;
  logic [ADDR_BITS:0]                    port_span;
  logic                                  overlap_found;
  logic                                  overlap_now;
  logic [TARGET_BITS-1:0]                multiplicand;
  logic [BATCH_BITS-1:0]                 multiplier;
  logic [TARGET_BITS-1:0]                product;
  logic                                  enable_error;
  logic                                  enable_finish;
  logic                                  enable_commit;

  logic                                  status_enabled;
  logic [2:0]                            status_flags;
  logic [TARGET_BITS-1:0]                status_remaining;
  logic [COUNT_BITS-1:0]                 status_counter;

  logic [ADDR_BITS-1:0]                  first_next;
  logic [ADDR_BITS-1:0]                  last_next;
  logic [BATCH_BITS-1:0]                 batches_next;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  gab_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_req || reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
    request_wstrb <= reg_wstrb;
  end

  assign bucket_access = request_addr[9:8] == 2'b00;
  assign bucket_index  = request_addr[7:2];
  assign field         = request_addr[1:0];
  assign full_strobe   = request_wstrb == 4'hF;
  assign bucket_select = {{(BUCKETS-1){1'b0}}, 1'b1} << bucket_index;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // Every access spends one cycle in ACCESS. An enable then scans the buckets
  // for 64 cycles, and a STATUS read forms the bucket's target in 9 cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (reg_req) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (start_enable) begin
            state <= STATE_SCAN;
          end else if (start_status) begin
            state <= STATE_STATUS;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_SCAN: begin
          if (scan_last) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (status_last) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign access_cycle = state == STATE_ACCESS;
  assign scan_last    = state == STATE_SCAN && step_index == BUCKET_BITS'(BUCKETS - 1);
  assign status_last  = state == STATE_STATUS && step_index == BUCKET_BITS'(MULTIPLY_STEPS);

  always_ff @(posedge clk) begin
    if (state == STATE_SCAN || state == STATE_STATUS) begin
      step_index <= step_index + 1'b1;
    end else begin
      step_index <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bucket read port
  // ---------------------------------------------------------------------------
  // Register accesses own the port ahead of the walker, so every access has a
  // fixed duration; the walker waits in its load step meanwhile.
  assign register_owns_port = access_cycle || state == STATE_SCAN;
  assign walker_grant       = walker_request && !register_owns_port;
  assign scan_select        = {{(BUCKETS-1){1'b0}}, 1'b1} << step_index;

  always_comb begin
    case (state)
      STATE_ACCESS: port_select = bucket_select;
      STATE_SCAN:   port_select = scan_select;
      default:      port_select = walker_select;
    endcase
  end

  for (genvar b = 0; b < BUCKETS; b++) begin : g_record
    assign record[b] = {first[b], last[b], batches[b], enabled[b], remaining[b], overrun[b], draining[b], pending[b]};
  end

  gab_drain_select #(
    .WIDTH (RECORD_BITS)
  ) u_select (
    .select (port_select),
    .value  (record),
    .result (port_record)
  );

  assign {port_first, port_last, port_batches, port_enabled, port_remaining, port_overrun, port_draining,
          port_pending} = port_record;

  assign port_span = {1'b0, port_last} - {1'b0, port_first} + 1'b1;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  always_comb begin
    access_error       = 1'b0;
    access_rdata       = '0;
    write_bounds       = 1'b0;
    write_batches      = 1'b0;
    start_enable       = 1'b0;
    start_status       = 1'b0;
    disable_bucket     = 1'b0;
    clear_overrun_low  = 1'b0;
    clear_overrun_high = 1'b0;

    if (access_cycle && request_write && !full_strobe) begin
      access_error = 1'b1;
    end else if (access_cycle && bucket_access) begin
      case (field)
        FIELD_BOUNDS: begin
          if (!request_write) begin
            access_rdata = {6'b0, port_last, 6'b0, port_first};
          end else if (port_enabled) begin
            access_error = 1'b1;
          end else begin
            write_bounds = 1'b1;
          end
        end
        FIELD_BATCHES: begin
          if (!request_write) begin
            access_rdata = {24'b0, port_batches};
          end else if (port_enabled) begin
            access_error = 1'b1;
          end else begin
            write_batches = 1'b1;
          end
        end
        FIELD_CONTROL: begin
          if (!request_write) begin
            access_rdata = {31'b0, port_enabled};
          end else if (!request_wdata[0]) begin
            disable_bucket = 1'b1;
          end else if (!port_enabled) begin
            start_enable = 1'b1;
          end
        end
        default: begin
          if (request_write) begin
            access_error = 1'b1;
          end else begin
            start_status = 1'b1;
          end
        end
      endcase
    end else if (access_cycle) begin
      case (request_addr)
        ADDR_OVERRUN_LO: begin
          access_rdata      = overrun[31:0];
          clear_overrun_low = request_write;
        end
        ADDR_OVERRUN_HI: begin
          access_rdata       = overrun[63:32];
          clear_overrun_high = request_write;
        end
        ADDR_ENABLED_LO: begin
          access_rdata = enabled[31:0];
          access_error = request_write;
        end
        ADDR_ENABLED_HI: begin
          access_rdata = enabled[63:32];
          access_error = request_write;
        end
        ADDR_ID: begin
          access_rdata = ID_VALUE;
          access_error = request_write;
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Target multiply
  // ---------------------------------------------------------------------------
  // Shift and add over the eight bits of the microbatch count. An enable uses
  // the product as the bucket's starting count, and a STATUS read takes the
  // counter as the product less the remaining count.
  always_ff @(posedge clk) begin
    if (start_enable || start_status) begin
      multiplicand <= TARGET_BITS'(port_span);
      multiplier   <= port_batches;
      product      <= '0;
    end else if (state == STATE_SCAN || state == STATE_STATUS) begin
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Enable check
  // ---------------------------------------------------------------------------
  // An enable scans every bucket for an enabled range that overlaps the
  // candidate, one bucket per cycle. A bucket that is still draining counts as
  // enabled, because its walk goes on clearing words after a disable.
  assign overlap_now   = (port_enabled || port_draining) && !(port_last < candidate_first) && !(candidate_last < port_first);
  assign enable_error  = candidate_error || overlap_found || overlap_now;
  assign enable_finish = scan_last;
  assign enable_commit = enable_finish && !enable_error;

  always_ff @(posedge clk) begin
    if (start_enable) begin
      candidate_first <= port_first;
      candidate_last  <= port_last;
      candidate_error <= port_batches == '0 || port_last < port_first;
      overlap_found   <= 1'b0;
    end else if (state == STATE_SCAN) begin
      overlap_found <= overlap_found || overlap_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start_status) begin
      status_enabled   <= port_enabled;
      status_flags     <= {port_pending, port_draining, port_overrun};
      status_remaining <= port_remaining;
    end
  end

  // A disabled bucket reads a zero counter; its count is loaded again when it
  // is enabled.
  assign status_counter = status_enabled ? COUNT_BITS'(product) - COUNT_BITS'(signed'(status_remaining)) : '0;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (access_cycle && !start_enable && !start_status) || enable_finish || status_last;
      if (access_cycle) begin
        reg_err <= access_error;
        if (request_write || access_error) begin
          reg_rdata <= '0;
        end else begin
          reg_rdata <= access_rdata;
        end
      end else if (enable_finish) begin
        reg_err   <= enable_error;
        reg_rdata <= '0;
      end else if (status_last) begin
        reg_err   <= 1'b0;
        reg_rdata <= {status_flags, 9'b0, status_counter};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bucket registers
  // ---------------------------------------------------------------------------
  assign first_next    = reset ? '0 : request_wdata[9:0];
  assign last_next     = reset ? '0 : request_wdata[25:16];
  assign batches_next  = reset ? '0 : request_wdata[7:0];
  assign clear         = disable_bucket ? bucket_select : '0;
  assign overrun_clear = {clear_overrun_high ? request_wdata : 32'b0, clear_overrun_low ? request_wdata : 32'b0};
  assign enable_valid  = enable_commit;
  assign enable_select = bucket_select;
  assign enable_count  = product;

  for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
    logic                  bounds_clk;
    logic                  batches_clk;
    logic [ADDR_BITS-1:0]  first_value;
    logic [ADDR_BITS-1:0]  last_value;
    logic [BATCH_BITS-1:0] batches_value;

    gab_clock_gate u_bounds_gate (
      .clk       (clk),
      .enable    ((write_bounds && bucket_select[b]) || reset),
      .scan_en   (scan_en),
      .gated_clk (bounds_clk)
    );

    gab_clock_gate u_batches_gate (
      .clk       (clk),
      .enable    ((write_batches && bucket_select[b]) || reset),
      .scan_en   (scan_en),
      .gated_clk (batches_clk)
    );

    always_ff @(posedge bounds_clk) begin
      first_value <= first_next;
      last_value  <= last_next;
    end

    always_ff @(posedge batches_clk) begin
      batches_value <= batches_next;
    end

    assign first[b]   = first_value;
    assign last[b]    = last_value;
    assign batches[b] = batches_value;

    always_ff @(posedge clk) begin
      if (reset) begin
        enabled[b] <= 1'b0;
      end else if (enable_commit && bucket_select[b]) begin
        enabled[b] <= 1'b1;
      end else if (clear[b]) begin
        enabled[b] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  request_while_idle: assert property (@(posedge clk) disable iff (reset)
    !reg_req || state == STATE_IDLE);

  enabled_target_nonzero: assert property (@(posedge clk) disable iff (reset)
    !enable_commit || product != '0);

endmodule
