// -----------------------------------------------------------------------------
// gab_tile_tb.sv : self-checking testbench of the tile top level
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module gab_tile_tb;
  import gab_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int RESET_EDGES     = 16;
  // A core reset passes the top's reset register and a partition's before it
  // reaches the drain output, so outputs are judged from the fourth edge on.
  localparam int RESET_ACT       = 4;
  // Cycles from the edge that first samples core_rst_n high to the edge that
  // first samples accq_ready high: top and slice reset registers, 128-row
  // memory clear and the registered open flag.
  localparam int OPEN_CYCLES     = 131;
  localparam int AXI_RESET_ACT   = 2;
  localparam int GRANT_BOUND     = 8;
  localparam int AXI_TIMEOUT     = 600;
  localparam int SEARCH_LIMIT    = 2000000;
  localparam int MAX_DEPTH       = 600;
  // A bucket is surely pending this many cycles after the beat that reached
  // its target was accepted: grant by cycle 8, commit notice and scoreboard.
  localparam int ORDER_MARGIN    = 24;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int COUNT_STOP      = 131072;

  localparam int GEN_OFF         = 0;
  localparam int GEN_WORKLOAD    = 1;
  localparam int GEN_RANDOM      = 2;
  localparam int GEN_SHARED      = 3;
  localparam int GEN_ODD_SLICES  = 4;
  localparam int GEN_FLOOD       = 5;

  localparam int DRN_HIGH        = 0;
  localparam int DRN_LOW         = 1;
  localparam int DRN_RANDOM      = 2;
  localparam int DRN_LATE        = 3;

  localparam logic [1:0] OKAY    = 2'b00;
  localparam logic [1:0] SLVERR  = 2'b10;
  localparam logic [1:0] NO_RESP = 2'b11;

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------
  logic         core_clk;
  logic         axi_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic [3:0]   acc_valid;
  logic [3:0]   acc_ready;
  logic [9:0]   acc_addr [PORTS];
  logic [255:0] acc_data [PORTS];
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
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  gab_tile dut (
    .acc0_valid    (acc_valid[0]),
    .acc0_ready    (acc_ready[0]),
    .acc0_addr     (acc_addr[0]),
    .acc0_data     (acc_data[0]),
    .acc1_valid    (acc_valid[1]),
    .acc1_ready    (acc_ready[1]),
    .acc1_addr     (acc_addr[1]),
    .acc1_data     (acc_data[1]),
    .acc2_valid    (acc_valid[2]),
    .acc2_ready    (acc_ready[2]),
    .acc2_addr     (acc_addr[2]),
    .acc2_data     (acc_data[2]),
    .acc3_valid    (acc_valid[3]),
    .acc3_ready    (acc_ready[3]),
    .acc3_addr     (acc_addr[3]),
    .acc3_data     (acc_data[3]),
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
  // Run state
  // ---------------------------------------------------------------------------
  string             test_name;
  int                seed;
  real               period_ns;
  bit                failed;
  bit                debug;
  longint unsigned   random_state;
  int unsigned       cycle;
  int unsigned       axi_cycle;

  // ---------------------------------------------------------------------------
  // Failure and random numbers
  // ---------------------------------------------------------------------------
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, core cycle %0d, time %0t)", reason, test_name, cycle, $time);
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % unsigned'(limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Assertion control
  // ---------------------------------------------------------------------------
  // A run may start from any register state, so the design's assertions are
  // off until the end of the first core reset.
  initial begin
    $assertoff(0, dut);
    @(posedge core_rst_n);
    $asserton(0, dut);
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Both clocks change in one statement group, so every axi_clk rising edge
  // falls on a core_clk rising edge, as the divider in the chip gives them.
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bucket shadow, from accepted register writes
  // ---------------------------------------------------------------------------
  int          bucket_first [BUCKETS];
  int          bucket_last [BUCKETS];
  int          bucket_batches [BUCKETS];
  bit          bucket_enabled [BUCKETS];
  int          bucket_target [BUCKETS];
  int          bucket_credit [BUCKETS];
  int unsigned bucket_credit_edge [BUCKETS];
  int unsigned bucket_run_end [BUCKETS];
  int          bucket_runs [BUCKETS];
  bit          bucket_ghost [BUCKETS];
  int          word_bucket [WORDS];

  // ---------------------------------------------------------------------------
  // Contribution checker
  // ---------------------------------------------------------------------------
  int          scale [WORDS][LANES];
  beat_t       outstanding [WORDS*PORTS][$];
  int          prefix [PORTS][0:MAX_DEPTH][LANES];
  bit          raw_mode;
  logic [9:0]  raw_word [$];
  logic [255:0] raw_data [$];
  bit          run_active;
  int          run_bucket;
  int          run_next;
  int          run_order [$];
  int unsigned beats_accepted;
  int unsigned beats_drained;
  int unsigned flits_seen;
  int unsigned flit_first_edge;
  int unsigned flit_last_edge;

  // ---------------------------------------------------------------------------
  // Port drivers
  // ---------------------------------------------------------------------------
  request_t    port_queue [PORTS][$];
  bit          offer_valid [PORTS];
  request_t    offer [PORTS];
  int          gen_mode;
  int          gen_percent;
  int          gen_low;
  int          gen_high;
  bit          check_grant_bound;
  int unsigned longest_grant_cycles;
  int unsigned offer_since [PORTS];
  int unsigned last_accept_edge [PORTS];
  int unsigned port_beats [PORTS];
  int unsigned trace_first_edge [PORTS];
  int unsigned second_accept_edge [PORTS];
  int unsigned last_trace_accept_edge [PORTS];
  int          slice_previous_word [SLICES];

  // ---------------------------------------------------------------------------
  // Drain receiver
  // ---------------------------------------------------------------------------
  int          drn_mode;
  int          drn_percent;
  bit          flit_held;
  logic [15:0] flit_held_header;
  logic [255:0] flit_held_data;
  bit          flits_forbidden;
  bit          drn_valid_before;
  int unsigned drn_rise_edge;

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------
  int unsigned core_low_edges;
  int unsigned core_high_edges;
  int unsigned reset_edges;
  bit          core_judge;
  bit          open_armed;
  bit [3:0]    open_accepted;
  int unsigned axi_low_edges;
  int unsigned axi_low_edges_before;
  bit          axi_judge;
  bit          axi_abort;
  int unsigned quiet_edges;
  int unsigned ar_transfer_high_edges;

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------
  int          workload_batches;
  int          workload_span;
  int          workload_active_limit;
  int          quota [WORDS];
  int          bucket_left [BUCKETS];
  int          active [$];
  int          waiting [$];
  bit          workload_closing;
  int unsigned window_start;
  int unsigned window_end;
  int unsigned window_beats;
  int unsigned window_flits;
  int unsigned window_idle;
  int unsigned window_stall;
  bit          beat_in_window [PORTS];
  int unsigned run_complete_edge;
  int          shared_counter;
  int          shared_slice;
  int          flood_base;
  int          flood_left;

  // ---------------------------------------------------------------------------
  // Port 0 stalls while it streams to one slice
  // ---------------------------------------------------------------------------
  bit          stall_watch;
  int unsigned stall_stretch;
  int unsigned stall_count;
  int unsigned stall_longest;

  // ---------------------------------------------------------------------------
  // Transfer log of the model traces
  // ---------------------------------------------------------------------------
  bit          accept_logging;
  int unsigned accept_log [PORTS][$];

  // ---------------------------------------------------------------------------
  // Checker functions
  // ---------------------------------------------------------------------------
  function automatic void clear_core_state();
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_first[b] = 0;
      bucket_last[b] = 0;
      bucket_batches[b] = 0;
      bucket_enabled[b] = 1'b0;
      bucket_target[b] = 0;
      bucket_credit[b] = 0;
      bucket_credit_edge[b] = 0;
      bucket_run_end[b] = 0;
      bucket_ghost[b] = 1'b0;
    end
    for (int w = 0; w < WORDS; w++) begin
      word_bucket[w] = -1;
      for (int q = 0; q < PORTS; q++) begin
        outstanding[w*PORTS+q].delete();
      end
    end
    raw_word.delete();
    raw_data.delete();
    run_active = 1'b0;
    active.delete();
    waiting.delete();
  endfunction

  function automatic logic [255:0] encode_lanes(input int word, input logic [7:0][15:0] lanes);
    logic [255:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      data[32*lane +: 32] = fp32_from_scaled(int'($signed(lanes[lane])), scale[word][lane]);
    end
    return data;
  endfunction

  // A request gets its random lanes when it is first offered, unless it is
  // raw or zero.
  function automatic request_t make_request(input int address, input logic [1:0] flag);
    request_t request;
    request = '0;
    request.address = 10'(address);
    request.flag = flag;
    return request;
  endfunction

  function automatic request_t make_zero_request(input int address);
    request_t request;
    request = make_request(address, FLAG_MUST);
    request.filled = 1'b1;
    return request;
  endfunction

  function automatic void fill_lanes(input int q);
    if (offer[q].raw || offer[q].filled) begin
      return;
    end
    offer[q].filled = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      offer[q].lanes[lane] = 16'(random_below(4095) - 2047);
    end
    offer[q].data = encode_lanes(int'(offer[q].address), offer[q].lanes);
  endfunction

  function automatic void shadow_enable(input int b);
    bucket_enabled[b] = 1'b1;
    bucket_ghost[b] = 1'b0;
    bucket_target[b] = (bucket_last[b] - bucket_first[b] + 1) * bucket_batches[b];
    bucket_credit[b] = 0;
    bucket_credit_edge[b] = cycle;
    for (int w = bucket_first[b]; w <= bucket_last[b]; w++) begin
      word_bucket[w] = b;
    end
  endfunction

  // A bucket disabled at or past its target may have been taken already, and
  // its walk then completes: one more run of it is allowed.
  function automatic void shadow_disable(input int b);
    if (bucket_enabled[b] && bucket_target[b] > 0 && bucket_credit[b] >= bucket_target[b]) begin
      bucket_ghost[b] = 1'b1;
    end
    if (bucket_enabled[b]) begin
      for (int w = bucket_first[b]; w <= bucket_last[b]; w++) begin
        word_bucket[w] = -1;
      end
    end
    bucket_enabled[b] = 1'b0;
    bucket_credit[b] = 0;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data);
    int b;
    b = int'(address[9:4]);
    if (address >= 12'h400) begin
      return;
    end
    case (address[3:2])
      2'd0: begin
        bucket_first[b] = int'(data[9:0]);
        bucket_last[b] = int'(data[25:16]);
      end
      2'd1: bucket_batches[b] = int'(data[7:0]);
      2'd2: begin
        if (data[0] && !bucket_enabled[b]) begin
          shadow_enable(b);
        end else if (!data[0]) begin
          shadow_disable(b);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void record_beat(input int port, input request_t request);
    beat_t beat;
    int    word;
    int    b;
    word = int'(request.address);
    beats_accepted++;
    port_beats[port]++;

    // Window count of slice operations. A transfer shows that the port's
    // previous beat was granted by this cycle, so that beat is counted only
    // when the next one on its port transfers inside the window.
    if (beat_in_window[port] && cycle <= window_end) begin
      window_beats++;
    end
    beat_in_window[port] = window_start != 0 && cycle >= window_start && cycle < window_end;

    b = word_bucket[word];
    if (b >= 0) begin
      bucket_credit[b]++;
      if (bucket_credit[b] == bucket_target[b]) begin
        bucket_credit_edge[b] = cycle;
      end
    end
    if (request.raw) begin
      return;
    end
    beat.flag = request.flag;
    beat.accepted = cycle;
    beat.lanes = request.lanes;
    outstanding[word*PORTS+port].push_back(beat);
    if (outstanding[word*PORTS+port].size() > MAX_DEPTH) begin
      fail($sformatf("bench limit: more than %0d beats of port %0d wait on word %0d", MAX_DEPTH, port, word));
    end
  endfunction

  // Each port's beats to one word are granted in order, so a drain holds a
  // prefix of every port's waiting beats. The largest matching prefixes are
  // tried first.
  function automatic void check_flit_data(input int word, input logic [255:0] data);
    int  seen [LANES];
    int  low [PORTS];
    int  high [PORTS];
    int  take [PORTS];
    int  tries;
    bit  found;
    bit  match;
    string detail;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!scaled_from_fp32(data[32*lane +: 32], scale[word][lane], seen[lane])) begin
        fail($sformatf("flit of word %0d lane %0d holds 0x%08h, which no sum of the beats gives (expected 0x%08h)",
                       word, lane, data[32*lane +: 32], expected_all(word, lane)));
        return;
      end
    end
    for (int q = 0; q < PORTS; q++) begin
      int depth;
      depth = outstanding[word*PORTS+q].size();
      low[q] = 0;
      high[q] = depth;
      for (int lane = 0; lane < LANES; lane++) begin
        prefix[q][0][lane] = 0;
      end
      for (int index = 0; index < depth; index++) begin
        beat_t beat;
        beat = outstanding[word*PORTS+q][index];
        for (int lane = 0; lane < LANES; lane++) begin
          prefix[q][index+1][lane] = prefix[q][index][lane] + int'($signed(beat.lanes[lane]));
        end
        if (beat.flag == FLAG_MUST) begin
          low[q] = index + 1;
        end
        if (beat.flag == FLAG_MUST_NOT && high[q] > index) begin
          high[q] = index;
        end
      end
      if (low[q] > high[q]) begin
        fail($sformatf("word %0d port %0d: a beat that must leave with this flit waits behind one that must not", word, q));
        return;
      end
    end
    found = 1'b0;
    tries = 0;
    for (int c0 = high[0]; c0 >= low[0] && !found; c0--) begin
      for (int c1 = high[1]; c1 >= low[1] && !found; c1--) begin
        for (int c2 = high[2]; c2 >= low[2] && !found; c2--) begin
          for (int c3 = high[3]; c3 >= low[3] && !found; c3--) begin
            match = 1'b1;
            for (int lane = 0; lane < LANES && match; lane++) begin
              if (prefix[0][c0][lane] + prefix[1][c1][lane] + prefix[2][c2][lane] + prefix[3][c3][lane] != seen[lane]) begin
                match = 1'b0;
              end
            end
            if (match) begin
              found = 1'b1;
              take = '{c0, c1, c2, c3};
            end
            tries++;
            if (tries > SEARCH_LIMIT) begin
              fail($sformatf("word %0d: no match within the search limit", word));
              return;
            end
          end
        end
      end
    end
    if (!found) begin
      detail = "";
      for (int lane = 0; lane < LANES; lane++) begin
        detail = {detail, $sformatf(" lane%0d seen 0x%08h all 0x%08h;", lane, data[32*lane +: 32], expected_all(word, lane))};
      end
      fail($sformatf("flit of word %0d matches no set of waiting beats (waiting per port %0d %0d %0d %0d, at least %0d %0d %0d %0d and at most %0d %0d %0d %0d of them allowed):%s",
                     word, outstanding[word*PORTS].size(), outstanding[word*PORTS+1].size(),
                     outstanding[word*PORTS+2].size(), outstanding[word*PORTS+3].size(),
                     low[0], low[1], low[2], low[3], high[0], high[1], high[2], high[3], detail));
      return;
    end
    for (int q = 0; q < PORTS; q++) begin
      for (int index = 0; index < take[q]; index++) begin
        void'(outstanding[word*PORTS+q].pop_front());
        beats_drained++;
      end
      for (int index = 0; index < outstanding[word*PORTS+q].size(); index++) begin
        if (outstanding[word*PORTS+q][index].flag == FLAG_MUST_NOT) begin
          outstanding[word*PORTS+q][index].flag = FLAG_MUST;
        end
      end
    end
  endfunction

  function automatic logic [31:0] expected_all(input int word, input int lane);
    int total;
    total = 0;
    for (int q = 0; q < PORTS; q++) begin
      foreach (outstanding[word*PORTS+q][index]) begin
        total += int'($signed(outstanding[word*PORTS+q][index].lanes[lane]));
      end
    end
    return fp32_from_scaled(total, scale[word][lane]);
  endfunction

  function automatic void check_walker_order(input int b);
    for (int lower = 0; lower < b; lower++) begin
      if (bucket_enabled[lower] && bucket_credit[lower] >= bucket_target[lower]
          && bucket_target[lower] > 0
          && bucket_credit_edge[lower] + ORDER_MARGIN < bucket_credit_edge[b]
          && bucket_run_end[lower] < bucket_credit_edge[b]) begin
        fail($sformatf("walker took bucket %0d although bucket %0d was pending since cycle %0d", b, lower, bucket_credit_edge[lower]));
      end
    end
  endfunction

  function automatic void check_flit(input logic [15:0] header, input logic [255:0] data);
    int b;
    int word;
    b = int'(header[15:10]);
    word = int'(header[9:0]);
    flits_seen++;
    if (flit_first_edge == 0) begin
      flit_first_edge = cycle;
    end
    flit_last_edge = cycle;

    // Header and order
    if (run_active) begin
      if (b != run_bucket || word != run_next) begin
        fail($sformatf("flit header 0x%04h (bucket %0d word %0d), expected bucket %0d word %0d", header, b, word, run_bucket, run_next));
        return;
      end
    end else begin
      if (!bucket_enabled[b] && !bucket_ghost[b]) begin
        fail($sformatf("flit header 0x%04h names bucket %0d, which is not enabled", header, b));
        return;
      end
      if (word != bucket_first[b]) begin
        fail($sformatf("flit header 0x%04h starts bucket %0d at word %0d, not at its first word %0d", header, b, word, bucket_first[b]));
        return;
      end
      run_complete_edge = bucket_ghost[b] ? 0 : bucket_credit_edge[b];
      if (bucket_ghost[b]) begin
        bucket_ghost[b] = 1'b0;
      end else begin
        if (bucket_credit[b] < bucket_target[b]) begin
          fail($sformatf("bucket %0d drains with %0d contributions accepted, below its target %0d", b, bucket_credit[b], bucket_target[b]));
          return;
        end
        check_walker_order(b);
        bucket_credit[b] -= bucket_target[b];
      end
      bucket_runs[b]++;
      run_order.push_back(b);
      run_active = 1'b1;
      run_bucket = b;
    end
    run_next = word + 1;
    if (word == bucket_last[b]) begin
      run_active = 1'b0;
      bucket_run_end[b] = cycle;
      workload_bucket_done(b);
    end

    // A drain read comes after the beat that completed its step and before
    // its flit, so it is counted when both lie in the window.
    if (window_start != 0 && run_complete_edge >= window_start && cycle <= window_end) begin
      window_flits++;
    end

    // Data
    if (raw_mode) begin
      if (raw_word.size() == 0) begin
        fail($sformatf("unexpected flit for word %0d", word));
        return;
      end
      if (raw_word[0] != 10'(word)) begin
        fail($sformatf("flit for word %0d, expected word %0d", word, raw_word[0]));
        return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[32*lane +: 32] !== raw_data[0][32*lane +: 32]) begin
          fail($sformatf("word %0d lane %0d: sum 0x%08h, model 0x%08h", word, lane, data[32*lane +: 32], raw_data[0][32*lane +: 32]));
          return;
        end
      end
      void'(raw_word.pop_front());
      void'(raw_data.pop_front());
    end else begin
      check_flit_data(word, data);
    end
  endfunction

  function automatic void check_all_drained();
    for (int w = 0; w < WORDS; w++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (outstanding[w*PORTS+q].size() != 0) begin
          fail($sformatf("%0d beats of port %0d to word %0d (first accepted in cycle %0d) never left in a flit",
                         outstanding[w*PORTS+q].size(), q, w, outstanding[w*PORTS+q][0].accepted));
          return;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Workload generator
  // ---------------------------------------------------------------------------
  function automatic void workload_start_step(input int b);
    for (int w = bucket_first[b]; w <= bucket_last[b]; w++) begin
      quota[w] = bucket_batches[b];
    end
    bucket_left[b] = (bucket_last[b] - bucket_first[b] + 1) * bucket_batches[b];
    active.push_back(b);
  endfunction

  function automatic void workload_refill();
    while (!workload_closing && active.size() < workload_active_limit && waiting.size() > 0) begin
      workload_start_step(waiting.pop_front());
    end
  endfunction

  function automatic void workload_bucket_done(input int b);
    if (gen_mode == GEN_WORKLOAD) begin
      waiting.push_back(b);
      workload_refill();
    end
  endfunction

  // A word of an active bucket on this slice with contributions left, other
  // than the word the slice was offered in the previous cycle.
  function automatic int workload_pick(input int slice_number);
    foreach (active[index]) begin
      int b;
      int base;
      int count;
      int start;
      b = active[index];
      base = bucket_first[b] + ((slice_number - bucket_first[b]) & 3);
      count = (bucket_last[b] - base) / 4 + 1;
      if (base > bucket_last[b]) begin
        continue;
      end
      start = random_below(count);
      for (int step = 0; step < count; step++) begin
        int w;
        w = base + 4 * ((start + step) % count);
        if (quota[w] > 0 && w != slice_previous_word[slice_number]) begin
          return w;
        end
      end
    end
    return -1;
  endfunction

  function automatic void workload_take(input int w);
    int b;
    b = word_bucket[w];
    quota[w]--;
    bucket_left[b]--;
    if (bucket_left[b] == 0) begin
      foreach (active[index]) begin
        if (active[index] == b) begin
          active.delete(index);
          break;
        end
      end
      workload_refill();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Offers for the next cycle
  // ---------------------------------------------------------------------------
  function automatic void generate_offers();
    int first_port;
    first_port = int'(cycle % PORTS);
    for (int step = 0; step < PORTS; step++) begin
      int q;
      q = (first_port + step) % PORTS;
      if (offer_valid[q]) begin
        continue;
      end
      if (port_queue[q].size() > 0) begin
        if (port_queue[q][0].not_before <= cycle + 1) begin
          offer[q] = port_queue[q].pop_front();
          offer_valid[q] = 1'b1;
          offer_since[q] = cycle + 1;
        end
        continue;
      end
      case (gen_mode)
        // Each port stays on the slice of its own number, so a beat held back
        // by a drain grant never meets another port's beat at its slice.
        GEN_WORKLOAD: begin
          int w;
          w = workload_pick(q);
          if (w >= 0) begin
            workload_take(w);
            offer[q] = make_request(w, FLAG_MUST);
            offer_valid[q] = 1'b1;
            offer_since[q] = cycle + 1;
          end
        end
        GEN_RANDOM: begin
          if (random_below(100) < gen_percent) begin
            int w;
            int b;
            b = random_below(BUCKETS);
            if (random_below(4) != 0 && bucket_enabled[b]) begin
              w = bucket_first[b] + random_below(bucket_last[b] - bucket_first[b] + 1);
            end else begin
              w = gen_low + random_below(gen_high - gen_low + 1);
            end
            offer[q] = make_request(w, FLAG_FREE);
            offer_valid[q] = 1'b1;
            offer_since[q] = cycle + 1;
          end
        end
        GEN_SHARED: begin
          if (q < 2) begin
            shared_counter++;
            offer[q] = make_request(512 + 4 * (shared_counter % 120) + shared_slice, FLAG_FREE);
            offer_valid[q] = 1'b1;
            offer_since[q] = cycle + 1;
          end
        end
        GEN_ODD_SLICES: begin
          if (random_below(100) < gen_percent) begin
            offer[q] = make_request(512 + 4 * random_below(128) + ((q % 2 == 1) ? 3 : 1), FLAG_FREE);
            offer_valid[q] = 1'b1;
            offer_since[q] = cycle + 1;
          end
        end
        // Zero beats, each port alternating between two words of its slice
        GEN_FLOOD: begin
          if (flood_left > 0) begin
            flood_left--;
            offer[q] = '0;
            offer[q].raw = 1'b1;
            offer[q].address = 10'(flood_base + q + 4 * (flood_left % 2));
            offer_valid[q] = 1'b1;
            offer_since[q] = cycle + 1;
          end
        end
        default: ;
      endcase
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_previous_word[s] = -1;
    end
    for (int q = 0; q < PORTS; q++) begin
      if (offer_valid[q]) begin
        fill_lanes(q);
        slice_previous_word[offer[q].address[1:0]] = int'(offer[q].address);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AXI port around a core reset
  // ---------------------------------------------------------------------------
  // F and R are the first edges that sample core_rst_n low and high. H is the
  // first AXI edge at or after F + 2. The readys are low from the cycle after H
  // up to the first AXI edge at or after R + 4, and a channel held valid over
  // the reset transfers at R + 6 or R + 7.
  localparam int HOLD_IDLE     = 0;
  localparam int HOLD_WAIT_H   = 1;
  localparam int HOLD_LOW      = 2;
  localparam int HOLD_RELEASED = 3;

  int          hold_state;
  bit          hold_channel;

  function automatic void check_axi_core_reset();
    bit readys;
    bit offered;
    bit transfer;
    readys = s_axi_awready || s_axi_wready || s_axi_arready;
    offered = s_axi_awvalid || s_axi_wvalid || s_axi_arvalid;
    transfer = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready);
    if (!axi_rst_n) begin
      return;
    end
    case (hold_state)
      HOLD_IDLE: begin
        if (reset_edges != 0 && reset_edges < 3) begin
          hold_state = HOLD_WAIT_H;
        end
      end
      default: ;
    endcase
    case (hold_state)
      HOLD_WAIT_H: begin
        if (reset_edges >= 3) begin
          hold_state = HOLD_LOW;
          hold_channel = 1'b0;
        end
      end
      HOLD_LOW: begin
        if (readys) begin
          fail($sformatf("AXI ready high %0d cycles after the first edge of a core reset", reset_edges - 1));
        end
        if (offered && !core_rst_n) begin
          hold_channel = 1'b1;
        end
        if (core_rst_n && core_high_edges >= 5) begin
          hold_state = HOLD_RELEASED;
        end
      end
      HOLD_RELEASED: begin
        if (hold_channel && transfer && core_high_edges != 7 && core_high_edges != 8) begin
          fail($sformatf("AXI channel held over a core reset transferred %0d cycles after it, expected 6 or 7", core_high_edges - 1));
        end
        if (hold_channel && core_high_edges >= 8 && !transfer) begin
          fail("AXI channel held over a core reset did not transfer 6 or 7 cycles after it");
        end
        if (transfer || core_high_edges >= 8) begin
          hold_state = HOLD_IDLE;
        end
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock side: monitors, checker and drivers
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    bit          handshake;
    bit [3:0]    accepted;
    cycle = cycle + 1;

    // Reset tracking
    // Edge F, the first that samples core_rst_n low, counts as edge 1 of the
    // reset. A reset of one cycle reaches the drain output at edge F + 3 too.
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        reset_edges = 0;
        open_armed = core_judge;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (reset_edges != 0 || core_low_edges == 1) begin
      reset_edges++;
    end
    if (reset_edges == RESET_ACT) begin
      core_judge = 1'b1;
      open_armed = 1'b1;
      clear_core_state();
    end

    // Accumulate ports
    accepted = acc_valid & acc_ready;
    if (core_judge) begin
      if (!core_rst_n && core_low_edges >= 2 && acc_ready != 4'h0) begin
        fail($sformatf("accq_ready 0x%h during core reset", acc_ready));
      end
      if (open_armed && core_rst_n) begin
        if (core_high_edges < OPEN_CYCLES + 1 && acc_ready != 4'h0) begin
          fail($sformatf("accq_ready 0x%h rose %0d cycles after core reset ended, expected %0d", acc_ready, core_high_edges - 1, OPEN_CYCLES));
        end
        if (core_high_edges == OPEN_CYCLES + 1) begin
          if (acc_ready != 4'hF) begin
            fail($sformatf("accq_ready 0x%h %0d cycles after core reset ended, expected all ports ready", acc_ready, core_high_edges - 1));
          end
          open_armed = 1'b0;
          open_accepted = acc_valid & acc_ready;
        end
      end
      for (int q = 0; q < PORTS; q++) begin
        if (accepted[q]) begin
          if (offer[q].expect_edge != 0 && offer[q].expect_edge != cycle) begin
            fail($sformatf("port %0d beat to word %0d accepted in cycle %0d of the trace, model says %0d",
                           q, offer[q].address, cycle - trace_first_edge[q], offer[q].expect_edge - trace_first_edge[q]));
          end
          if (check_grant_bound && last_accept_edge[q] != 0 && offer_since[q] == last_accept_edge[q] + 1
              && cycle - last_accept_edge[q] > GRANT_BOUND) begin
            fail($sformatf("port %0d: the beat accepted in cycle %0d left its port register after %0d cycles",
                           q, last_accept_edge[q], cycle - last_accept_edge[q]));
          end
          if (check_grant_bound && last_accept_edge[q] != 0 && offer_since[q] == last_accept_edge[q] + 1
              && cycle - last_accept_edge[q] > longest_grant_cycles) begin
            longest_grant_cycles = cycle - last_accept_edge[q];
          end
          last_accept_edge[q] = cycle;
          if (accept_logging) begin
            accept_log[q].push_back(cycle);
          end
          record_beat(q, offer[q]);
          if (port_beats[q] == 2) begin
            second_accept_edge[q] = cycle;
          end
          if (port_beats[q] == 64) begin
            last_trace_accept_edge[q] = cycle;
          end
          offer_valid[q] = 1'b0;
        end
      end
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        if (accepted[q]) begin
          offer_valid[q] = 1'b0;
        end
      end
    end

    // Drain output
    handshake = drn_valid && drn_ready;
    if (drn_valid && !drn_valid_before) begin
      drn_rise_edge = cycle;
    end
    drn_valid_before = drn_valid;
    if (core_judge && !(reset_edges >= RESET_ACT && (!core_rst_n || core_high_edges <= 3))) begin
      if (flit_held) begin
        if (!drn_valid) begin
          fail("drn_valid fell before its flit was taken");
        end else if (drn_header !== flit_held_header || drn_data !== flit_held_data) begin
          fail($sformatf("flit changed while drn_ready was low: header 0x%04h became 0x%04h", flit_held_header, drn_header));
        end
      end
      if (flits_forbidden && drn_valid) begin
        fail($sformatf("drn_valid high with header 0x%04h while no bucket has reached its target", drn_header));
      end
      if (handshake) begin
        check_flit(drn_header, drn_data);
      end
      flit_held = drn_valid && !drn_ready;
      flit_held_header = drn_header;
      flit_held_data = drn_data;
    end else begin
      flit_held = 1'b0;
      if (core_judge && drn_valid) begin
        fail($sformatf("drn_valid high %0d cycles after the first edge of a core reset", reset_edges - 1));
      end
    end

    if (window_start != 0 && cycle > window_start && cycle <= window_end) begin
      for (int q = 0; q < PORTS; q++) begin
        window_idle += !acc_valid[q];
        window_stall += acc_valid[q] && !acc_ready[q];
      end
    end

    if (stall_watch && acc_valid[0] && !acc_ready[0]) begin
      stall_stretch++;
    end else if (stall_stretch != 0) begin
      stall_count++;
      stall_longest = (stall_stretch > stall_longest) ? stall_stretch : stall_longest;
      stall_stretch = 0;
    end

    // AXI port around a core reset
    if (axi_clk && core_judge && axi_judge) begin
      check_axi_core_reset();
    end
    if (axi_clk && s_axi_arvalid && s_axi_arready) begin
      ar_transfer_high_edges = core_high_edges;
    end

    // Quiet detection
    if (handshake || drn_valid || accepted != 4'h0 || acc_valid != 4'h0) begin
      quiet_edges = 0;
    end else begin
      quiet_edges++;
    end

    // Next offers and drain ready
    generate_offers();
    for (int q = 0; q < PORTS; q++) begin
      acc_valid[q] <= offer_valid[q];
      acc_addr[q] <= offer_valid[q] ? offer[q].address : 10'(random32());
      acc_data[q] <= offer[q].data;
    end
    case (drn_mode)
      DRN_HIGH:   drn_ready <= 1'b1;
      DRN_LOW:    drn_ready <= 1'b0;
      DRN_RANDOM: drn_ready <= random_below(100) < drn_percent;
      DRN_LATE:   drn_ready <= drn_valid && !handshake;
      default:    drn_ready <= 1'b1;
    endcase

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
    end
  end

  // ---------------------------------------------------------------------------
  // AXI clock side: protocol monitor
  // ---------------------------------------------------------------------------
  bit          timing_check;
  int unsigned response_due;
  logic [11:0] seen_awaddr;
  logic [31:0] seen_wdata;
  logic [3:0]  seen_wstrb;
  bit          aw_taken;
  bit          w_taken;
  bit          write_owed;
  bit          read_owed;
  bit          b_held;
  logic [1:0]  b_held_resp;
  bit          r_held;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;

  always @(posedge axi_clk) begin
    axi_cycle = axi_cycle + 1;
    axi_low_edges_before = axi_low_edges;
    if (!axi_rst_n) begin
      axi_low_edges++;
      if (axi_low_edges == AXI_RESET_ACT) begin
        axi_judge = 1'b1;
      end
    end else begin
      axi_low_edges = 0;
    end
    if (axi_judge && !axi_rst_n && axi_low_edges >= AXI_RESET_ACT) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI ready or response valid during AXI reset");
      end
      aw_taken = 1'b0;
      w_taken = 1'b0;
      write_owed = 1'b0;
      read_owed = 1'b0;
      b_held = 1'b0;
      r_held = 1'b0;
      response_due = 0;
    end else if (axi_judge) begin
      if (axi_rst_n && axi_low_edges_before != 0 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI ready or response valid at the first edge after an AXI reset");
      end

      // Responses
      if (!axi_rst_n) begin
        b_held = 1'b0;
        r_held = 1'b0;
      end
      if (b_held && (!s_axi_bvalid || s_axi_bresp !== b_held_resp)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      if (r_held && (!s_axi_rvalid || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data)) begin
        fail("RVALID, RRESP or RDATA changed before RREADY");
      end
      if (s_axi_bvalid && !write_owed) begin
        fail("BVALID without an accepted write");
      end
      if (s_axi_rvalid && !read_owed) begin
        fail("RVALID without an accepted read");
      end
      if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR) begin
        fail($sformatf("BRESP %b", s_axi_bresp));
      end
      if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR) begin
        fail($sformatf("RRESP %b", s_axi_rresp));
      end
      if (s_axi_rvalid && s_axi_rresp == SLVERR && s_axi_rdata != 32'h0) begin
        fail($sformatf("RDATA 0x%08h with SLVERR", s_axi_rdata));
      end
      b_held = s_axi_bvalid && !s_axi_bready;
      b_held_resp = s_axi_bresp;
      r_held = s_axi_rvalid && !s_axi_rready;
      r_held_resp = s_axi_rresp;
      r_held_data = s_axi_rdata;
      if (s_axi_bvalid && s_axi_bready) begin
        write_owed = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_owed = 1'b0;
      end

      if (debug) begin
        $display("axi %0d: aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b owed %b%b taken %b%b",
                 axi_cycle, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp,
                 s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, write_owed, read_owed, aw_taken, w_taken);
      end

      if (timing_check && response_due != 0 && (write_owed || read_owed)) begin
        if (axi_cycle < response_due && (s_axi_bvalid || s_axi_rvalid)) begin
          fail($sformatf("AXI response %0d AXI cycles early", response_due - axi_cycle));
        end
        if (axi_cycle == response_due) begin
          if (!(write_owed ? s_axi_bvalid : s_axi_rvalid)) begin
            fail("AXI response later than the access time of the specification");
          end
          response_due = 0;
        end
      end
      if (s_axi_rvalid) begin
        r_valids++;
      end
      if (s_axi_bvalid) begin
        b_valids++;
      end

      // Readys of a slave that is not free
      if (s_axi_arready && (s_axi_awvalid || s_axi_wvalid || aw_taken || w_taken || write_owed || read_owed)) begin
        fail($sformatf("ARREADY high with AWVALID %b, WVALID %b, AW taken %b, W taken %b, response owed %b",
                       s_axi_awvalid, s_axi_wvalid, aw_taken, w_taken, write_owed || read_owed));
      end
      if (s_axi_awready && (aw_taken || write_owed || read_owed)) begin
        fail("AWREADY high while the write address is taken or an access is open");
      end
      if (s_axi_wready && (w_taken || write_owed || read_owed)) begin
        fail("WREADY high while the write data is taken or an access is open");
      end

      // Requests
      if (s_axi_arvalid && s_axi_arready) begin
        if (s_axi_awvalid || s_axi_wvalid || aw_taken || w_taken || write_owed || read_owed) begin
          fail("read accepted while a write was offered or an access was open");
        end
        read_owed = 1'b1;
        response_due = axi_cycle + 1 + ((s_axi_araddr < 12'h400 && s_axi_araddr[3:2] == 2'd3) ? 8 : 4);
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_accepts++;
        if (aw_taken || write_owed || read_owed) begin
          fail("write address accepted while an access was open");
        end
        aw_taken = 1'b1;
        seen_awaddr = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        if (w_taken || write_owed || read_owed) begin
          fail("write data accepted while an access was open");
        end
        w_taken = 1'b1;
        seen_wdata = s_axi_wdata;
        seen_wstrb = s_axi_wstrb;
      end
      if (aw_taken && w_taken) begin
        aw_taken = 1'b0;
        w_taken = 1'b0;
        write_owed = 1'b1;
        response_due = axi_cycle + 1 + ((seen_awaddr < 12'h400 && seen_awaddr[3:2] == 2'd2 && seen_wdata[0]
                                         && seen_wstrb == 4'hF && !bucket_enabled[seen_awaddr[9:4]]) ? 36 : 4);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI transactions
  // ---------------------------------------------------------------------------
  int unsigned axi_longest;
  bit          axi_slow_ready;

  // One static process drives the AXI channels and samples the responses at
  // the clock edge; the tasks below queue jobs for it and wait for the result.
  localparam logic [1:0] JOB_WRITE      = 2'd0;
  localparam logic [1:0] JOB_READ       = 2'd1;
  localparam logic [1:0] JOB_WRITE_READ = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        hold;
    logic        prompt;
    logic        check;
    logic [1:0]  expect_response;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [15:0] line;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  order;
    logic [7:0]  delay;
  } axi_job_t;

  axi_job_t    axi_jobs [$];
  axi_job_t    job;
  bit          job_active;
  bit          job_aw_done;
  bit          job_w_done;
  bit          job_aw_sent;
  bit          job_w_sent;
  bit          job_b_done;
  bit          job_r_done;
  int unsigned job_done_edge;
  int unsigned job_start;
  int          job_waited;
  logic [1:0]  job_b_response;
  logic [1:0]  job_r_response;
  logic [31:0] job_r_data;
  int unsigned axi_issued;
  int unsigned axi_done;
  logic [1:0]  axi_response [64];
  logic [31:0] axi_rdata [64];
  int unsigned aw_accepts;
  int unsigned r_valids;
  int unsigned b_valids;
  int unsigned driver_high_edges;

  function automatic void job_finish(input logic [1:0] response, input logic [31:0] data);
    if (job.check && (response !== job.expect_response || (data & job.expect_mask) !== (job.expect_data & job.expect_mask))) begin
      if (job.kind == JOB_READ) begin
        fail($sformatf("%sread of 0x%03h answered %b 0x%08h, expected %b 0x%08h (mask 0x%08h)",
                       job.line != 0 ? $sformatf("script line %0d: ", job.line) : "", job.address,
                       response, data, job.expect_response, job.expect_data, job.expect_mask));
      end else begin
        fail($sformatf("%swrite of 0x%08h with strobe %h to 0x%03h answered %b, expected %b",
                       job.line != 0 ? $sformatf("script line %0d: ", job.line) : "", job.data, job.strobe,
                       job.address, response, job.expect_response));
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    if (cycle - job_start > axi_longest) begin
      axi_longest = cycle - job_start;
    end
    if (job.kind != JOB_READ && response == OKAY) begin
      shadow_write(job.address, job.data);
    end
    axi_response[axi_done % 64] = response;
    axi_rdata[axi_done % 64] = data;
    axi_done++;
    job_active = 1'b0;
  endfunction

  // A prompt job is offered in the first cycle after an AXI reset ends, that
  // is from the first edge that samples axi_rst_n high.
  always @(posedge axi_clk) begin
    driver_high_edges = axi_rst_n ? driver_high_edges + 1 : 0;
    if (!job_active) begin
      if (axi_jobs.size() != 0 && axi_jobs[0].prompt && driver_high_edges != 1) begin
        if (driver_high_edges > 1) begin
          fail("bench: a prompt AXI job came after the first cycle out of reset");
        end
      end else if (axi_jobs.size() != 0 && !axi_abort) begin
        job = axi_jobs.pop_front();
        job_active = 1'b1;
        job_start = cycle;
        job_aw_done = 1'b0;
        job_w_done = 1'b0;
        job_b_done = 1'b0;
        job_r_done = 1'b0;
        job_done_edge = 0;
        job_waited = 0;
        if (job.kind != JOB_READ) begin
          job_aw_sent = (job.order != 2'd3);
          job_w_sent = (job.order != 2'd2);
          s_axi_awaddr <= job.address;
          s_axi_wdata <= job.data;
          s_axi_wstrb <= job.strobe;
          s_axi_awvalid <= job_aw_sent;
          s_axi_wvalid <= job_w_sent;
          s_axi_bready <= !axi_slow_ready && !job.hold;
        end
        if (job.kind != JOB_WRITE) begin
          s_axi_araddr <= job.address;
          s_axi_arvalid <= 1'b1;
          s_axi_rready <= !axi_slow_ready && !job.hold;
        end
      end
    end else if (axi_abort) begin
      job_finish(NO_RESP, 32'h0);
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        job_aw_done = 1'b1;
        s_axi_awvalid <= 1'b0;
        job_done_edge = axi_cycle;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        job_w_done = 1'b1;
        s_axi_wvalid <= 1'b0;
        job_done_edge = axi_cycle;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
      end else if (s_axi_arvalid && job.prompt && job_waited == 1) begin
        fail($sformatf("read of 0x%03h offered in the first cycle after an AXI reset was not accepted at the second AXI edge", job.address));
      end
      if (!job_w_sent && job_aw_done && axi_cycle >= job_done_edge + int'(job.delay)) begin
        job_w_sent = 1'b1;
        s_axi_wvalid <= 1'b1;
      end
      if (!job_aw_sent && job_w_done && axi_cycle >= job_done_edge + int'(job.delay)) begin
        job_aw_sent = 1'b1;
        s_axi_awvalid <= 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready && job.kind != JOB_READ) begin
        job_b_done = 1'b1;
        job_b_response = s_axi_bresp;
        s_axi_bready <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready && job.kind != JOB_WRITE) begin
        if (job.kind == JOB_WRITE_READ && !job_b_done) begin
          fail("a read offered together with a write was answered before the write");
        end
        job_r_done = 1'b1;
        job_r_response = s_axi_rresp;
        job_r_data = s_axi_rdata;
        s_axi_rready <= 1'b0;
      end
      if (axi_slow_ready && !job.hold) begin
        if (!job_b_done) begin
          s_axi_bready <= random_below(3) == 0;
        end
        if (!job_r_done) begin
          s_axi_rready <= random_below(3) == 0;
        end
      end
      job_waited++;
      case (job.kind)
        JOB_WRITE:      if (job_b_done) job_finish(job_b_response, 32'h0);
        JOB_READ:       if (job_r_done) job_finish(job_r_response, job_r_data);
        default:        if (job_b_done && job_r_done) job_finish(job_b_response | job_r_response, job_r_data);
      endcase
      if (job_active && !job.hold && job_waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI access to 0x%03h got no response", job.address));
      end
    end
  end

  task automatic axi_access(input axi_job_t new_job, output logic [1:0] response, output logic [31:0] data);
    int unsigned ticket;
    ticket = axi_issued;
    axi_issued++;
    axi_jobs.push_back(new_job);
    while (axi_done <= ticket) begin
      @(posedge axi_clk);
    end
    response = axi_response[ticket % 64];
    data = axi_rdata[ticket % 64];
  endtask

  function automatic axi_job_t make_job(input logic [1:0] kind, input logic [11:0] address, input logic [31:0] data);
    axi_job_t new_job;
    new_job = '0;
    new_job.kind = kind;
    new_job.address = address;
    new_job.data = data;
    new_job.strobe = 4'hF;
    new_job.order = 2'd1;
    return new_job;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int delay, output logic [1:0] response);
    axi_job_t    new_job;
    logic [31:0] unused;
    new_job = make_job(JOB_WRITE, address, data);
    new_job.strobe = strobe;
    new_job.order = 2'(order);
    new_job.delay = 8'(delay);
    axi_access(new_job, response, unused);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(make_job(JOB_READ, address, 32'h0), response, data);
  endtask

  // Queues a job whose response is held off, for a reset to cut
  task automatic axi_start_held(input logic [1:0] kind, input logic [11:0] address, input logic [31:0] data);
    axi_job_t new_job;
    new_job = make_job(kind, address, data);
    new_job.hold = 1'b1;
    axi_issued++;
    axi_jobs.push_back(new_job);
  endtask

  task automatic axi_wait_all();
    while (axi_done != axi_issued) begin
      @(posedge axi_clk);
    end
  endtask

  function automatic void queue_expect(input logic [1:0] kind, input logic [11:0] address, input logic [31:0] data,
                                       input logic [1:0] response, input logic [31:0] mask);
    axi_job_t new_job;
    new_job = make_job(kind, address, kind == JOB_READ ? 32'h0 : data);
    new_job.check = 1'b1;
    new_job.expect_response = response;
    new_job.expect_data = kind == JOB_READ ? data : 32'h0;
    new_job.expect_mask = kind == JOB_READ ? mask : 32'h0;
    axi_issued++;
    axi_jobs.push_back(new_job);
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    queue_expect(JOB_WRITE, address, data, expected, 32'h0);
    axi_wait_all();
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    queue_expect(JOB_READ, address, expected, OKAY, mask);
    axi_wait_all();
  endtask

  task automatic configure(input int b, input int first, input int last, input int batches);
    queue_expect(JOB_WRITE, 12'(16*b), (32'(last) << 16) | 32'(first), OKAY, 32'h0);
    queue_expect(JOB_WRITE, 12'(16*b + 4), 32'(batches), OKAY, 32'h0);
    queue_expect(JOB_WRITE, 12'(16*b + 8), 32'd1, OKAY, 32'h0);
    axi_wait_all();
  endtask

  task automatic disable_bucket(input int b);
    write_expect(12'(16*b + 8), 32'd0, OKAY);
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------
  task automatic wait_core(input int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  task automatic wait_ports_idle(input int limit);
    int waited;
    waited = 0;
    while (offer_valid[0] || offer_valid[1] || offer_valid[2] || offer_valid[3]
           || port_queue[0].size() != 0 || port_queue[1].size() != 0
           || port_queue[2].size() != 0 || port_queue[3].size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("accumulate ports did not take their beats");
        return;
      end
    end
  endtask

  task automatic wait_quiet(input int edges, input int limit);
    int waited;
    waited = 0;
    while (quiet_edges < edges) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("tile did not go quiet");
        return;
      end
    end
  endtask

  task automatic wait_flits(input int count, input int limit);
    int unsigned target;
    int waited;
    target = flits_seen + count;
    waited = 0;
    while (flits_seen < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d flits missing", target - flits_seen));
        return;
      end
    end
  endtask

  task automatic wait_port_taken(input int q, input int limit);
    int waited;
    waited = 0;
    while (offer_valid[q] || port_queue[q].size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("accumulate port %0d did not take its beats", q));
        return;
      end
    end
  endtask

  task automatic wait_aw_taken();
    int unsigned count_before;
    count_before = aw_accepts;
    while (aw_accepts == count_before) begin
      @(posedge axi_clk);
    end
  endtask

  task automatic send(input int port, input request_t request);
    port_queue[port].push_back(request);
  endtask

  task automatic send_value(input int port, input int address, input logic [1:0] flag);
    port_queue[port].push_back(make_request(address, flag));
  endtask

  // One beat to each word of a range, each port on its own slice
  task automatic fill_range(input int first, input int last, input logic [1:0] flag);
    for (int w = first; w <= last; w++) begin
      send_value(w % PORTS, w, flag);
    end
  endtask

  task automatic power_up();
    core_rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_core(RESET_EDGES);
    @(posedge axi_clk);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_open(OPEN_CYCLES + 40);
  endtask

  task automatic wait_open(input int limit);
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (open_armed || !core_rst_n) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("accumulate ports never opened after reset");
        return;
      end
    end
  endtask

  task automatic core_reset(input int edges);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_core(edges);
    core_rst_n <= 1'b1;
  endtask

  // Every word that still holds beats is drained once: all buckets off, one
  // bucket over the range, and a +0 beat per word to reach its target.
  task automatic final_sweep();
    int low;
    int high;
    wait_ports_idle(20000);
    wait_quiet(64, 40000);
    for (int b = 0; b < BUCKETS; b++) begin
      if (bucket_enabled[b]) begin
        disable_bucket(b);
      end
    end
    low = WORDS;
    high = -1;
    for (int w = 0; w < WORDS; w++) begin
      for (int q = 0; q < PORTS; q++) begin
        for (int index = 0; index < outstanding[w*PORTS+q].size(); index++) begin
          outstanding[w*PORTS+q][index].flag = FLAG_MUST;
        end
        if (outstanding[w*PORTS+q].size() != 0) begin
          low = (w < low) ? w : low;
          high = (w > high) ? w : high;
        end
      end
    end
    if (high >= 0) begin
      configure(0, low, high, 1);
      for (int w = low; w <= high; w++) begin
        send(w % PORTS, make_zero_request(w));
      end
      wait_ports_idle(20000);
      wait_quiet(64, 40000);
      disable_bucket(0);
    end
    check_all_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [255:0] fp32_beats [0:767];
  logic [255:0] fp32_expect [0:255];
  logic [47:0]  trace [0:1023];
  logic [135:0] script [0:4095];

  task automatic load_trace(input string file);
    int unsigned base;
    for (int index = 0; index < 1024; index++) begin
      trace[index] = {4'hF, 44'h0};
    end
    $readmemh(file, trace);
    // The reference edge lies ahead, so the drivers see every beat in time
    @(posedge core_clk);
    base = cycle + 2;
    for (int q = 0; q < PORTS; q++) begin
      trace_first_edge[q] = base;
    end
    for (int index = 0; index < 1024; index++) begin
      request_t request;
      int       q;
      if (trace[index][47:44] == 4'hF) begin
        break;
      end
      q = int'(trace[index][45:44]);
      request = make_request(int'(trace[index][41:32]), FLAG_MUST);
      request.not_before = base + 32'(trace[index][31:16]);
      request.expect_edge = base + 32'(trace[index][15:0]);
      send(q, request);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run 1: peak workload with drains
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    real rate;
    workload_batches = 8;
    workload_span = 64;
    workload_active_limit = 3;
    for (int b = 0; b < WORDS / workload_span; b++) begin
      configure(b, b * workload_span, b * workload_span + workload_span - 1, workload_batches);
    end
    for (int b = 0; b < WORDS / workload_span; b++) begin
      waiting.push_back(b);
    end
    workload_closing = 1'b0;
    drn_mode = DRN_HIGH;
    @(posedge core_clk);
    workload_refill();
    gen_mode = GEN_WORKLOAD;
    window_start = cycle + 300;
    window_end = window_start + 3000;
    $display("FIGURE workload_start_ns %0.1f", (real'(window_start) - 0.5) * period_ns);
    wait (cycle >= window_end);
    workload_closing = 1'b1;
    $display("FIGURE workload_end_ns %0.1f", (real'(window_end) - 0.5) * period_ns);
    while (active.size() != 0) begin
      @(posedge core_clk);
    end
    gen_mode = GEN_OFF;
    wait_ports_idle(1000);
    wait_quiet(64, 20000);
    check_all_drained();
    read_expect(12'h400, 32'h0, 32'hFFFFFFFF);
    read_expect(12'h404, 32'h0, 32'hFFFFFFFF);
    rate = real'(window_beats + window_flits) * 8.0 / real'(window_end - window_start);
    $display("workload: %0d accumulates and %0d drain reads granted in %0d cycles, %0d port cycles idle, %0d stalled",
             window_beats, window_flits, window_end - window_start, window_idle, window_stall);
    // Slice lanes from the RTL package
    $display("FIGURE lanes %0d", gab_pkg::LANES);
    $display("FIGURE fp32_per_cycle %0.3f", rate);
    if (rate < 0.95 * 4.0 * real'(gab_pkg::LANES)) begin
      fail($sformatf("throughput %0.3f FP32 per cycle is below 95%% of %0d", rate, 4 * gab_pkg::LANES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run 2 and 12: random traffic with drains
  // ---------------------------------------------------------------------------
  task automatic test_random(input int cycles, input bit with_axi);
    int next_first;
    next_first = random_below(40);
    for (int b = 0; b < 12 && next_first < WORDS - 1; b++) begin
      int span;
      int number;
      span = 1 + random_below(48);
      number = (b * 5 + 3) % BUCKETS;
      if (next_first + span - 1 >= WORDS) begin
        span = WORDS - next_first;
      end
      configure(number, next_first, next_first + span - 1, 1 + random_below(3));
      next_first += span + random_below(40);
    end
    gen_percent = 70;
    drn_mode = DRN_RANDOM;
    drn_percent = 80;
    gen_mode = GEN_RANDOM;
    if (with_axi) begin
      repeat (cycles / 200) begin
        logic [31:0] data;
        logic [1:0]  response;
        wait_core(150 + random_below(100));
        axi_read(12'(16 * random_below(BUCKETS) + 12), data, response);
        if (response !== OKAY) begin
          fail("STATUS read refused during traffic");
        end
        drn_percent = 20 + random_below(81);
        gen_percent = 30 + random_below(71);
      end
    end else begin
      wait_core(cycles);
    end
    gen_mode = GEN_OFF;
    drn_mode = DRN_HIGH;
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Run 3: four ports on one word
  // ---------------------------------------------------------------------------
  task automatic test_one_word();
    configure(0, 12, 12, 97);
    configure(1, 21, 21, 61);
    check_grant_bound = 1'b1;
    load_trace("tb/vectors/xbar_one_word.hex");
    wait_ports_idle(3000);
    check_grant_bound = 1'b0;
    send_value(0, 12, FLAG_MUST);
    send_value(1, 21, FLAG_MUST);
    wait_ports_idle(100);
    wait_quiet(64, 2000);
    if (bucket_runs[0] != 1 || bucket_runs[1] != 1) begin
      fail("words 12 and 21 did not drain after their last beat");
    end
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Run 4: one word on a slice in consecutive cycles
  // ---------------------------------------------------------------------------
  task automatic test_same_word();
    real rate;
    check_grant_bound = 1'b1;
    load_trace("tb/vectors/xbar_same_word.hex");
    wait (port_beats[0] >= 64 && port_beats[1] >= 64 && port_beats[2] >= 64 && port_beats[3] >= 64);
    rate = 0.0;
    for (int q = 0; q < PORTS; q++) begin
      rate += 62.0 / real'(last_trace_accept_edge[q] - second_accept_edge[q]) / real'(PORTS);
    end
    $display("FIGURE same_word_beats_per_cycle %0.3f", rate);
    if (rate < 0.49 || rate > 0.51) begin
      fail($sformatf("one word per slice in consecutive cycles runs at %0.3f beats per cycle, not 0.5", rate));
    end
    wait_ports_idle(1000);
    check_grant_bound = 1'b0;
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Run 5: drain output under backpressure
  // ---------------------------------------------------------------------------
  task automatic test_drain();
    real rate;
    int  expected_order [$];
    configure(0, 0, 511, 1);

    // Random drn_ready
    drn_mode = DRN_RANDOM;
    drn_percent = 50;
    fill_range(0, 511, FLAG_MUST);
    wait_flits(512, 6000);

    // Receiver that waits for drn_valid
    drn_mode = DRN_LATE;
    fill_range(0, 511, FLAG_MUST);
    wait_flits(512, 6000);

    // Sustained rate
    drn_mode = DRN_HIGH;
    flit_first_edge = 0;
    fill_range(0, 511, FLAG_MUST);
    wait_flits(512, 6000);
    rate = real'(511) / real'(flit_last_edge - flit_first_edge);
    $display("FIGURE flits_per_cycle %0.3f", rate);
    if (rate < 0.98) begin
      fail($sformatf("drain runs at %0.3f flits per cycle with drn_ready high, not one", rate));
    end

    // Long stall, then pulses of ready
    drn_mode = DRN_LOW;
    fill_range(0, 511, FLAG_MUST);
    wait_core(900);
    for (int pattern = 0; pattern < 6; pattern++) begin
      drn_mode = DRN_RANDOM;
      drn_percent = 10 + 15 * pattern;
      wait_core(120);
    end
    drn_mode = DRN_HIGH;
    wait_quiet(64, 4000);
    disable_bucket(0);

    // Lowest-numbered pending bucket first, more of them than the header
    // queue holds, while a long bucket is stalled by the receiver
    configure(9, 0, 299, 1);
    configure(5, 600, 603, 1);
    configure(2, 700, 707, 1);
    configure(7, 800, 801, 1);
    for (int b = 11; b <= 16; b++) begin
      configure(b, 839 + b, 839 + b, 1);
    end
    drn_mode = DRN_LOW;
    fill_range(0, 299, FLAG_MUST);
    wait_ports_idle(2000);
    wait_core(400);
    for (int b = 16; b >= 11; b--) begin
      fill_range(839 + b, 839 + b, FLAG_MUST);
      wait_core(12);
    end
    fill_range(800, 801, FLAG_MUST);
    wait_core(30);
    fill_range(600, 603, FLAG_MUST);
    wait_core(30);
    fill_range(700, 707, FLAG_MUST);
    wait_core(60);
    run_order.delete();
    drn_mode = DRN_RANDOM;
    drn_percent = 30;
    wait_quiet(64, 8000);
    drn_mode = DRN_HIGH;
    expected_order = '{9, 2, 5, 7, 11, 12, 13, 14, 15, 16};
    if (run_order != expected_order) begin
      fail($sformatf("buckets drained in order %p, expected %p", run_order, expected_order));
    end
    check_all_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Run 6: register accesses against the model's script
  // ---------------------------------------------------------------------------
  task automatic test_axi();
    int line;
    line = 0;
    $readmemh("tb/vectors/axi_script.hex", script);
    axi_slow_ready = 1'b1;
    forever begin
      logic [3:0]  op;
      logic [11:0] address;
      logic [3:0]  strobe;
      logic [31:0] wdata;
      logic [1:0]  expected;
      logic [31:0] rdata;
      logic [31:0] mask;
      logic [15:0] argument;
      {op, address, strobe, wdata} = script[line][135:84];
      expected = script[line][81:80];
      rdata = script[line][79:48];
      mask = script[line][47:16];
      argument = script[line][15:0];
      case (op)
        4'h0: break;
        4'h1, 4'h2, 4'h3, 4'h4: begin
          axi_job_t new_job;
          new_job = make_job(op == 4'h4 ? JOB_READ : JOB_WRITE, address, wdata);
          new_job.strobe = strobe;
          new_job.order = 2'(op);
          new_job.delay = 8'(argument);
          new_job.check = 1'b1;
          new_job.expect_response = expected;
          new_job.expect_data = rdata;
          new_job.expect_mask = mask;
          new_job.line = 16'(line + 2);
          axi_issued++;
          axi_jobs.push_back(new_job);
          axi_wait_all();
        end
        4'h5: send_value(int'(argument), int'(address[9:0]), FLAG_MUST);
        4'h6: begin
          wait_ports_idle(1000);
          wait_core(int'(argument));
        end
        4'h7: begin
          wait_ports_idle(1000);
          wait_quiet(int'(argument), 5000);
        end
        default: fail($sformatf("script line %0d: unknown operation %h", line + 2, op));
      endcase
      line++;
    end
    axi_slow_ready = 1'b0;
    $display("FIGURE axi_longest_access_cycles %0d", axi_longest);

    // A write and a read offered in one cycle: the write goes first
    begin
      logic [1:0]  response;
      logic [31:0] data;
      axi_access(make_job(JOB_WRITE_READ, 12'h010, 32'h0005_0001), response, data);
      if (response !== OKAY || data !== 32'h0005_0001) begin
        fail($sformatf("write and read offered together gave %b and read data 0x%08h", response, data));
      end
    end

    // A read offered while only one write channel has transferred waits for
    // the whole write: AW first, then W first
    for (int order = 2; order <= 3; order++) begin
      axi_job_t    new_job;
      logic [1:0]  response;
      logic [31:0] data;
      new_job = make_job(JOB_WRITE_READ, 12'h010, 32'h0006_0002 + 32'(order));
      new_job.order = 2'(order);
      new_job.delay = 8'd6;
      axi_access(new_job, response, data);
      if (response !== OKAY || data !== 32'h0006_0002 + 32'(order)) begin
        fail($sformatf("write with %s held back and a read gave %b and read data 0x%08h",
                       order == 2 ? "W" : "AW", response, data));
      end
    end

    // Disables of disabled and enabled buckets, and the enable bit of each
    for (int b = 0; b < BUCKETS; b++) begin
      queue_expect(JOB_WRITE, 12'(16*b + 8), 32'd0, OKAY, 32'h0);
    end
    axi_wait_all();
    for (int b = 0; b < BUCKETS; b++) begin
      queue_expect(JOB_READ, 12'(16*b + 8), 32'd0, OKAY, 32'hFFFF_FFFF);
    end
    read_expect(12'h408, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h40C, 32'h0, 32'hFFFF_FFFF);
    for (int b = 0; b < BUCKETS; b++) begin
      queue_expect(JOB_WRITE, 12'(16*b), (32'(16*b + 15) << 16) | 32'(16*b), OKAY, 32'h0);
      queue_expect(JOB_WRITE, 12'(16*b + 4), 32'd1, OKAY, 32'h0);
      queue_expect(JOB_WRITE, 12'(16*b + 8), 32'd1, OKAY, 32'h0);
      queue_expect(JOB_READ, b < 32 ? 12'h408 : 12'h40C, 32'hFFFF_FFFF >> (31 - b % 32), OKAY, 32'hFFFF_FFFF);
    end
    axi_wait_all();
    for (int b = 0; b < BUCKETS; b++) begin
      queue_expect(JOB_READ, 12'(16*b + 8), 32'd1, OKAY, 32'hFFFF_FFFF);
    end
    for (int b = 0; b < BUCKETS; b++) begin
      queue_expect(JOB_WRITE, 12'(16*b + 8), 32'd0, OKAY, 32'h0);
      queue_expect(JOB_READ, b < 32 ? 12'h408 : 12'h40C, ~(32'hFFFF_FFFF >> (31 - b % 32)), OKAY, 32'hFFFF_FFFF);
      queue_expect(JOB_READ, 12'(16*b + 8), 32'd0, OKAY, 32'hFFFF_FFFF);
    end
    read_expect(12'h408, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h40C, 32'h0, 32'hFFFF_FFFF);
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Run 7: core reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic core_reset_round(input int accesses, input bit in_flight);
    logic [1:0]  response;
    logic [31:0] data;

    // Traffic, a drain and an odd or even count of register accesses
    configure(0, 0, 255, 1);
    configure(1, 256, 511, 2);
    for (int index = 0; index < accesses; index++) begin
      axi_write(12'h020, 32'(index), 4'hF, 1, 0, response);
    end
    fill_range(0, 255, FLAG_FREE);
    drn_mode = DRN_RANDOM;
    drn_percent = 40;
    gen_percent = 60;
    gen_mode = GEN_RANDOM;
    wait_core(300);

    // Reset, with an enable check in flight or a read held in the reset
    if (in_flight) begin
      write_expect(12'h0F0, (32'd610 << 16) | 32'd600, OKAY);
      write_expect(12'h0F4, 32'd1, OKAY);
      fork
        begin
          axi_write(12'h0F8, 32'd1, 4'hF, 1, 0, response);
          if (response !== SLVERR) begin
            fail($sformatf("register access in flight across a core reset answered %b, expected SLVERR", response));
          end
        end
        begin
          configure_long_enable_probe();
        end
      join
    end else begin
      fork
        core_reset(10);
        begin
          wait_core(8);
          axi_read(12'h024, data, response);
          if (response !== OKAY || data !== 32'h0) begin
            fail($sformatf("read held across a core reset gave %b 0x%08h, expected OKAY 0", response, data));
          end
        end
      join
    end

    // Every port offers a beat from the first cycle after the reset
    gen_mode = GEN_OFF;
    for (int q = 0; q < PORTS; q++) begin
      port_queue[q].delete();
      send_value(q, 900 + q, FLAG_MUST);
    end
    wait_open(OPEN_CYCLES + 40);
    if (open_accepted != 4'hF) begin
      fail($sformatf("ports 0x%h did not take the beat offered in the first ready cycle after reset", ~open_accepted));
    end

    // Nothing was replayed or lost
    read_expect(12'h020, 32'h0, 32'hFFFFFFFF);
    read_expect(12'h0F8, 32'h0, 32'hFFFFFFFF);
    read_expect(12'h408, 32'h0, 32'hFFFFFFFF);
    read_expect(12'h000, 32'h0, 32'hFFFFFFFF);
    write_expect(12'h030, 32'h0123_0045, OKAY);
    read_expect(12'h030, 32'h0123_0045, 32'hFFFFFFFF);
    write_expect(12'h030, 32'h0, OKAY);
    drn_mode = DRN_HIGH;
  endtask

  // Four cycles into a long enable check, reset the core
  task automatic configure_long_enable_probe();
    wait_aw_taken();
    wait_core(4);
    core_reset(10);
  endtask

  // Every register returns to its reset value, and buckets enabled before the
  // reset neither count nor drain the beats that follow it.
  task automatic core_reset_registers();
    configure(0, 0, 255, 1);
    configure(1, 256, 511, 2);
    configure(63, 1000, 1023, 1);
    fill_range(256, 300, FLAG_MUST);
    fill_range(0, 255, FLAG_MUST);
    wait_ports_idle(200);
    fill_range(0, 255, FLAG_FREE);
    wait_ports_idle(200);
    wait_core(40);
    read_expect(12'h01C, 32'd45, 32'hFFFF_FFFF);
    read_expect(12'h400, 32'h1, 32'h1);
    core_reset(10);
    wait_open(OPEN_CYCLES + 40);
    for (int b = 0; b < BUCKETS; b++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        queue_expect(JOB_READ, 12'(16*b + offset), 32'h0, OKAY, 32'hFFFF_FFFF);
      end
    end
    for (int address = 12'h400; address < 12'h410; address += 4) begin
      queue_expect(JOB_READ, 12'(address), 32'h0, OKAY, 32'hFFFF_FFFF);
    end
    queue_expect(JOB_READ, 12'h410, 32'h6A42_0001, OKAY, 32'hFFFF_FFFF);
    axi_wait_all();
    fill_range(0, 511, FLAG_MUST);
    fill_range(256, 511, FLAG_MUST);
    fill_range(1000, 1023, FLAG_MUST);
    wait_ports_idle(2000);
    wait_quiet(64, 2000);
    read_expect(12'h00C, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h01C, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h3FC, 32'h0, 32'hFFFF_FFFF);
  endtask

  // A write whose first channel transferred before the reset and whose other
  // channel comes during or after it is refused and not performed.
  task automatic core_reset_half_write(input int order, input int delay);
    logic [1:0] response;
    fork
      axi_write(12'h0F0, 32'h0011_0010 + 32'(order), 4'hF, order, delay, response);
      begin
        if (order == 2) begin
          wait_aw_taken();
        end else begin
          while (!(s_axi_wvalid && s_axi_wready)) begin
            @(posedge axi_clk);
          end
        end
        wait_core(2);
        core_reset(12);
      end
    join
    if (response !== SLVERR) begin
      fail($sformatf("write with one channel taken before a core reset answered %b, expected SLVERR", response));
    end
    wait_open(OPEN_CYCLES + 40);
    read_expect(12'h0F0, 32'h0, 32'hFFFF_FFFF);
  endtask

  // A core reset while drain requests wait behind port traffic: port 0
  // streams to slice 0, so slice 0 reads wait four cycles for a grant. After
  // the reset the bucket's words hold only the beats that follow it.
  task automatic core_reset_drain_waiting(input int length, input int offset);
    int runs_before;
    configure(2, 0, 127, 1);
    fill_range(0, 126, FLAG_MUST);
    wait_ports_idle(200);
    wait_core(40);
    for (int index = 0; index < 256; index++) begin
      send_value(0, 512 + 4 * (index % 64), FLAG_FREE);
    end
    begin
      request_t request;
      request = make_request(127, FLAG_MUST);
      request.not_before = cycle + 20;
      send(3, request);
    end
    while (!(run_active && run_bucket == 2)) begin
      @(posedge core_clk);
    end
    wait_core(offset);
    core_reset(length);
    for (int q = 0; q < PORTS; q++) begin
      port_queue[q].delete();
      send_value(q, 900 + q, FLAG_MUST);
    end
    wait_open(OPEN_CYCLES + 40);
    if (open_accepted != 4'hF) begin
      fail($sformatf("ports 0x%h did not take the beat offered in the first ready cycle after a reset of %0d cycles",
                     ~open_accepted, length));
    end
    wait_ports_idle(100);
    wait_quiet(64, 1000);
    read_expect(12'h408, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h02C, 32'h0, 32'hFFFF_FFFF);
    runs_before = bucket_runs[2];
    configure(2, 0, 127, 1);
    fill_range(0, 127, FLAG_MUST);
    wait_ports_idle(200);
    wait_quiet(64, 1000);
    if (bucket_runs[2] != runs_before + 1) begin
      fail($sformatf("bucket 2 did not drain after a reset of %0d cycles", length));
    end
    disable_bucket(2);
  endtask

  task automatic test_core_reset();
    timing_check = 1'b0;
    drn_mode = DRN_HIGH;
    // Accesses since the previous reset: 9, 18, 22 with one cut, 19 with one cut
    core_reset_round(3, 1'b0);
    core_reset_round(4, 1'b0);
    core_reset_round(5, 1'b1);
    core_reset_round(3, 1'b1);
    core_reset_registers();
    // The other channel held over the reset, then offered after it
    core_reset_half_write(2, 4);
    core_reset_half_write(3, 4);
    core_reset_half_write(2, 30);
    core_reset_half_write(3, 30);
    core_reset_drain_waiting(2, 0);
    core_reset_drain_waiting(10, 3);
    // One-cycle resets at several points of the slice 0 read cycle
    for (int offset = 0; offset < 6; offset++) begin
      core_reset_drain_waiting(1, offset);
    end
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Run 8: AXI reset alone in mid-access
  // ---------------------------------------------------------------------------
  task automatic axi_reset(input int edges);
    axi_abort = 1'b1;
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    repeat (edges) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    axi_abort = 1'b0;
  endtask

  task automatic test_axi_reset();
    logic [1:0]  response;
    logic [31:0] data;
    timing_check = 1'b0;

    // Background traffic and drains keep running
    for (int b = 0; b < 4; b++) begin
      configure(b, 100 * b, 100 * b + 39, 1);
    end
    gen_percent = 50;
    gen_low = 0;
    gen_high = 499;
    drn_mode = DRN_RANDOM;
    drn_percent = 70;
    gen_mode = GEN_RANDOM;

    // Long enable check cut by an AXI reset; a read in the first cycle after
    write_expect(12'h0A0, (32'd710 << 16) | 32'd700, OKAY);
    write_expect(12'h0A4, 32'd2, OKAY);
    fork
      axi_write(12'h0A8, 32'd1, 4'hF, 1, 0, response);
      begin
        wait_aw_taken();
        repeat (6) @(posedge axi_clk);
        axi_reset(4);
      end
    join
    if (response !== NO_RESP) begin
      fail("the write cut by an AXI reset was answered");
    end
    begin
      axi_job_t new_job;
      new_job = make_job(JOB_READ, 12'h408, 32'h0);
      new_job.prompt = 1'b1;
      axi_access(new_job, response, data);
    end
    if (response !== OKAY || data[10] !== 1'b1 || data[3:0] !== 4'hF) begin
      fail($sformatf("read after the AXI reset gave %b 0x%08h; the enable handed over before the reset must have been performed", response, data));
    end
    shadow_write(12'h0A8, 32'd1);

    // Write address taken, data not: the write is dropped
    fork
      axi_write(12'h0B0, 32'h0002_0001, 4'hF, 2, 50, response);
      begin
        wait_aw_taken();
        repeat (4) @(posedge axi_clk);
        axi_reset(4);
      end
    join
    read_expect(12'h0B0, 32'h0, 32'hFFFFFFFF);

    // Read response held by RREADY low
    begin
      int unsigned count_before;
      count_before = r_valids;
      axi_start_held(JOB_READ, 12'h410, 32'h0);
      while (r_valids < count_before + 3) begin
        @(posedge axi_clk);
      end
      axi_reset(4);
    end
    read_expect(12'h0A0, (32'd710 << 16) | 32'd700, 32'hFFFFFFFF);

    // Write response held by BREADY low
    begin
      int unsigned count_before;
      count_before = b_valids;
      axi_start_held(JOB_WRITE, 12'h0C0, 32'h0003_0002);
      while (b_valids < count_before + 2) begin
        @(posedge axi_clk);
      end
      axi_reset(4);
    end
    shadow_write(12'h0C0, 32'h0003_0002);
    read_expect(12'h0C0, 32'h0003_0002, 32'hFFFFFFFF);

    // Bucket registers kept
    for (int b = 0; b < 4; b++) begin
      read_expect(12'(16*b), (32'(100 * b + 39) << 16) | 32'(100 * b), 32'hFFFFFFFF);
      read_expect(12'(16*b + 4), 32'd1, 32'hFFFFFFFF);
      read_expect(12'(16*b + 8), 32'd1, 32'hFFFFFFFF);
    end
    read_expect(12'h0A4, 32'd2, 32'hFFFFFFFF);
    read_expect(12'h408, 32'h0000_040F, 32'hFFFFFFFF);
    gen_mode = GEN_OFF;
    drn_mode = DRN_HIGH;
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Run 9: overrun windows
  // ---------------------------------------------------------------------------
  task automatic test_overrun();
    // Next-step beats while the bucket drains
    configure(0, 0, 199, 1);
    drn_mode = DRN_LOW;
    fill_range(0, 199, FLAG_MUST);
    wait_ports_idle(1000);
    wait_core(400);
    read_expect(12'h00C, 32'h4000_0000, 32'hFFFF_FFFF);
    send_value(2, 2, FLAG_MUST_NOT);
    send_value(2, 190, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(40);
    read_expect(12'h00C, 32'h6000_0002, 32'hFFFF_FFFF);
    read_expect(12'h400, 32'h0000_0001, 32'hFFFF_FFFF);
    drn_mode = DRN_HIGH;
    wait_quiet(64, 3000);
    read_expect(12'h00C, 32'h2000_0002, 32'hFFFF_FFFF);
    write_expect(12'h400, 32'h0000_0000, OKAY);
    read_expect(12'h400, 32'h0000_0001, 32'hFFFF_FFFF);
    write_expect(12'h400, 32'h0000_0001, OKAY);
    read_expect(12'h400, 32'h0000_0000, 32'hFFFF_FFFF);
    read_expect(12'h00C, 32'h0000_0002, 32'hFFFF_FFFF);
    for (int w = 0; w < 200; w++) begin
      if (w != 2 && w != 190) begin
        send_value(w % PORTS, w, FLAG_MUST);
      end
    end
    wait_ports_idle(1000);
    wait_quiet(64, 3000);
    read_expect(12'h00C, 32'h0000_0000, 32'hFFFF_FFFF);
    if (bucket_runs[0] != 2) begin
      fail($sformatf("bucket 0 drained %0d times, expected 2", bucket_runs[0]));
    end

    // Pending behind another bucket's long drain
    configure(1, 300, 499, 1);
    configure(40, 600, 603, 1);
    drn_mode = DRN_LOW;
    fill_range(300, 499, FLAG_MUST);
    wait_ports_idle(1000);
    wait_core(300);
    fill_range(600, 603, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(40);
    read_expect(12'h01C, 32'h4000_0000, 32'hFFFF_FFFF);
    read_expect(12'h28C, 32'h8000_0004, 32'hFFFF_FFFF);
    send_value(1, 601, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(40);
    read_expect(12'h28C, 32'hA000_0005, 32'hFFFF_FFFF);
    read_expect(12'h404, 32'h0000_0100, 32'hFFFF_FFFF);
    drn_mode = DRN_HIGH;
    wait_quiet(64, 3000);
    read_expect(12'h28C, 32'h2000_0001, 32'hFFFF_FFFF);
    write_expect(12'h404, 32'hFFFF_FFFF, OKAY);
    read_expect(12'h404, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h400, 32'h0, 32'hFFFF_FFFF);

    // Disable while draining: the walk completes, and the range stays taken
    configure(6, 700, 899, 1);
    drn_mode = DRN_LOW;
    fill_range(700, 899, FLAG_MUST);
    wait_ports_idle(1000);
    wait_core(400);
    read_expect(12'h06C, 32'h4000_0000, 32'hFFFF_FFFF);
    write_expect(12'h068, 32'd0, OKAY);
    read_expect(12'h06C, 32'h4000_0000, 32'hFFFF_FFFF);
    write_expect(12'h070, (32'd860 << 16) | 32'd850, OKAY);
    write_expect(12'h074, 32'd1, OKAY);
    write_expect(12'h078, 32'd1, SLVERR);
    write_expect(12'h068, 32'd1, SLVERR);
    send_value(2, 890, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(40);
    read_expect(12'h06C, 32'h4000_0000, 32'hFFFF_FFFF);
    drn_mode = DRN_HIGH;
    wait_quiet(64, 3000);
    if (bucket_runs[6] != 1) begin
      fail("bucket 6, disabled while draining, did not finish its walk");
    end
    read_expect(12'h06C, 32'h0, 32'hFFFF_FFFF);
    write_expect(12'h078, 32'd1, OKAY);
    read_expect(12'h408, 32'h0000_0083, 32'hFFFF_FFFF);

    // Counting stops once the counter is more than 131,072 above the target
    // at the start of a cycle.
    // Bucket 12 can't drain, because the walker is held in bucket 11 by the
    // receiver, so its zero beats count up to the stop. The last ones come
    // one per cycle from one port, which gives one exact stop.
    configure(11, 604, 799, 1);
    configure(12, 900, 907, 255);
    drn_mode = DRN_LOW;
    fill_range(604, 799, FLAG_MUST);
    wait_ports_idle(1000);
    wait_core(300);
    read_expect(12'h0BC, 32'h4000_0000, 32'hFFFF_FFFF);
    flood_base = 900;
    flood_left = COUNT_STOP + 8 * 255 - 16;
    gen_mode = GEN_FLOOD;
    while (flood_left > 0) begin
      @(posedge core_clk);
    end
    gen_mode = GEN_OFF;
    wait_ports_idle(100);
    wait_core(40);
    read_expect(12'h0CC, 32'hA000_0000 | 32'(COUNT_STOP + 8 * 255 - 16), 32'hFFFF_FFFF);
    for (int index = 0; index < 24; index++) begin
      request_t request;
      request = '0;
      request.raw = 1'b1;
      request.address = 10'(900 + 4 * (index % 2));
      send(0, request);
    end
    wait_ports_idle(100);
    wait_core(40);
    read_expect(12'h0CC, 32'hA000_0000 | 32'(COUNT_STOP + 8 * 255 + 1), 32'hFFFF_FFFF);
    disable_bucket(12);
    read_expect(12'h0CC, 32'h2000_0000, 32'hFFFF_FFFF);
    drn_mode = DRN_HIGH;
    wait_quiet(64, 3000);
    disable_bucket(11);
    write_expect(12'h400, 32'hFFFF_FFFF, OKAY);
    check_all_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Run 10: FP32 special values through one port
  // ---------------------------------------------------------------------------
  task automatic test_fp32();
    $readmemh("tb/vectors/fp32_beats.hex", fp32_beats);
    $readmemh("tb/vectors/fp32_expect.hex", fp32_expect);
    configure(0, 0, 63, 3);
    raw_mode = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 64 * 3; index++) begin
        request_t request;
        int       word;
        word = index / 3;
        if (index % 3 == 0) begin
          raw_word.push_back(10'(word));
          raw_data.push_back(fp32_expect[round * 64 + word]);
        end
        request = '0;
        request.raw = 1'b1;
        request.address = 10'(word);
        request.data = fp32_beats[round * 64 * 3 + index];
        send(0, request);
      end
      wait_ports_idle(2000);
      wait_quiet(64, 2000);
      if (raw_word.size() != 0) begin
        fail($sformatf("round %0d: %0d FP32 results never left", round, raw_word.size()));
      end
    end
    raw_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run 11: drain-path corner cases
  // ---------------------------------------------------------------------------
  localparam int STREAM_TAKE_BEATS = 512;

  task automatic test_drain_corner();
    int unsigned start;
    real         per_word;

    // Returns meeting staging reads, odd slices slowed by port traffic
    configure(0, 0, 127, 1);
    for (int pattern = 0; pattern < 8; pattern++) begin
      fill_range(0, 127, FLAG_MUST);
      wait_ports_idle(1000);
      gen_percent = 60 + 5 * pattern;
      gen_mode = GEN_ODD_SLICES;
      drn_mode = (pattern % 3 == 2) ? DRN_LATE : DRN_RANDOM;
      drn_percent = 30 + 10 * pattern;
      wait_flits(128, 6000);
      gen_mode = GEN_OFF;
      drn_mode = DRN_HIGH;
      wait_ports_idle(1000);
    end
    disable_bucket(0);
    final_sweep();

    // Two ports stream different words to slice 2 while it has drains
    configure(3, 0, 63, 1);
    fill_range(0, 62, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(40);
    gen_mode = GEN_SHARED;
    wait_core(20);
    send_value(3, 63, FLAG_MUST);
    while (port_queue[3].size() != 0 || offer_valid[3]) begin
      @(posedge core_clk);
    end
    start = cycle;
    wait_flits(64, 4000);
    per_word = real'(cycle - start) / 16.0;
    $display("FIGURE shared_slice_cycles_per_drain %0.1f", per_word);
    if (per_word > 24.0) begin
      fail($sformatf("slice 2 drains one word in %0.1f cycles while two ports stream to it", per_word));
    end
    gen_mode = GEN_OFF;
    wait_ports_idle(100);
    disable_bucket(3);

    // Four commits in one cycle cross the target
    configure(4, 800, 803, 2);
    fill_range(800, 802, FLAG_MUST);
    send_value(3, 803, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(40);
    read_expect(12'h04C, 32'h0000_0004, 32'hFFFF_FFFF);
    fill_range(800, 801, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(40);
    read_expect(12'h04C, 32'h0000_0006, 32'hFFFF_FFFF);
    @(posedge core_clk);
    for (int q = 0; q < PORTS; q++) begin
      request_t request;
      request = make_request(800 + q, FLAG_MUST);
      request.not_before = cycle + 3;
      send(q, request);
    end
    wait_ports_idle(100);
    wait_quiet(64, 1000);
    read_expect(12'h04C, 32'h2000_0002, 32'hFFFF_FFFF);
    read_expect(12'h400, 32'h0000_0010, 32'hFFFF_FFFF);
    write_expect(12'h400, 32'h0000_0010, OKAY);
    if (bucket_runs[4] != 1) begin
      fail("bucket 4 did not drain once after four commits crossed its target");
    end

    // Next-step beat during the drain of a short bucket
    configure(5, 900, 947, 1);
    fill_range(900, 947, FLAG_MUST);
    while (!(run_active && run_bucket == 5)) begin
      @(posedge core_clk);
    end
    send_value(0, 900, FLAG_MUST_NOT);
    wait_ports_idle(100);
    wait_quiet(64, 1000);
    read_expect(12'h05C, 32'h2000_0001, 32'hFFFF_FFFF);

    // Port 0 streams other words of slice 0 while bucket 8 drains, so each
    // slice 0 read takes the grant of a beat in its first cycle in P. That
    // beat must be granted in the next cycle: one lost cycle per read.
    configure(8, 0, 127, 1);
    fill_range(0, 126, FLAG_MUST);
    wait_ports_idle(200);
    wait_core(40);
    for (int index = 0; index < STREAM_TAKE_BEATS; index++) begin
      send_value(0, 512 + 4 * (index % 64), FLAG_FREE);
    end
    while (port_beats[0] == 0 || !offer_valid[0]) begin
      @(posedge core_clk);
    end
    stall_count = 0;
    stall_longest = 0;
    stall_watch = 1'b1;
    begin
      request_t request;
      request = make_request(127, FLAG_MUST);
      request.not_before = cycle + 20;
      send(3, request);
    end
    wait_port_taken(0, 2 * STREAM_TAKE_BEATS);
    stall_watch = 1'b0;
    $display("port 0 streaming to slice 0 during a drain: %0d stalls, the longest %0d cycles", stall_count, stall_longest);
    if (bucket_runs[8] != 1 || bucket_run_end[8] >= cycle) begin
      fail("bucket 8 did not drain while port 0 streamed");
    end
    if (stall_longest != 1 || stall_count != 32) begin
      fail($sformatf("port 0 stalled %0d times, the longest for %0d cycles, while 32 reads of slice 0 took its grants",
                     stall_count, stall_longest));
    end
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Run 12: counterexamples of the protocol model check at the ports
  // ---------------------------------------------------------------------------
  // Each task below is one trace of Protocol model check, section 4.
  // Words A and B of the two rounds of the four-port trace file, and word B of
  // the worst-case trace file
  localparam int FOUR_PORT_A [2] = '{161, 202};
  localparam int FOUR_PORT_B [2] = '{165, 714};
  localparam int WORST_CASE_B    = 247;

  task automatic read_overrun(input int b, output bit value);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read((b < 32) ? 12'h400 : 12'h404, data, response);
    if (response !== OKAY) begin
      fail("OVERRUN read refused");
    end
    value = data[b % 32];
  endtask

  task automatic clear_overrun(input int b);
    write_expect((b < 32) ? 12'h400 : 12'h404, 32'd1 << (b % 32), OKAY);
  endtask

  // Section 4.1. Port 3's beat to B is the tracked one. The next beat on port 3
  // goes to another slice and transfers in the cycle of the tracked grant. The
  // buckets over A and B reach their targets with the trace's last beats, so
  // they drain right after it, and every beat must leave with them.
  task automatic trace_four_port();
    for (int round = 0; round < 2; round++) begin
      configure(20 + 2 * round, FOUR_PORT_A[round], FOUR_PORT_A[round], 3);
      configure(21 + 2 * round, FOUR_PORT_B[round], FOUR_PORT_B[round], 5);
    end
    for (int q = 0; q < PORTS; q++) begin
      accept_log[q].delete();
    end
    accept_logging = 1'b1;
    check_grant_bound = 1'b1;
    load_trace("tb/vectors/trace_four_port.hex");
    wait_ports_idle(500);
    check_grant_bound = 1'b0;
    accept_logging = 1'b0;
    wait_quiet(64, 2000);
    for (int round = 0; round < 2; round++) begin
      int granted_in;
      granted_in = int'(accept_log[3][3 * round + 2]) - int'(accept_log[3][3 * round + 1]);
      $display("four-port trace round %0d: tracked beat granted in its cycle %0d in P", round, granted_in);
      if (granted_in > GRANT_BOUND) begin
        fail($sformatf("four-port trace round %0d: tracked beat granted in its cycle %0d in P", round, granted_in));
      end
    end
    for (int b = 20; b < 24; b++) begin
      if (bucket_runs[b] != 1) begin
        fail($sformatf("four-port trace: bucket %0d drained %0d times after the trace, expected once", b, bucket_runs[b]));
      end
    end
    read_expect(12'h400, 32'h0, 32'hFFFF_FFFF);
    for (int b = 20; b < 24; b++) begin
      disable_bucket(b);
    end
  endtask

  // Section 4.2. Words 80 and 81 lie in slices 0 and 1. Ports 0 and 1 stream
  // other words to slice 0, so the read of word 80 waits for the drain hold
  // while word 81 is read at once. A step 2 beat to word 80 that leaves with
  // the step 1 drain must set OVERRUN. Its start moves later in each round.
  task automatic trace_drain_end();
    int taken_rounds;
    int kept_rounds;
    configure(24, 80, 81, 1);
    taken_rounds = 0;
    kept_rounds = 0;
    shared_slice = 0;
    gen_mode = GEN_SHARED;
    for (int round = 0; round < 8; round++) begin
      request_t    request;
      int unsigned step_edge;
      bit          overrun;
      bit          left;
      wait_core(20);
      send_value(2, 80, FLAG_MUST);
      send_value(3, 81, FLAG_MUST);
      wait_port_taken(2, 200);
      wait_port_taken(3, 200);
      step_edge = (last_accept_edge[2] > last_accept_edge[3]) ? last_accept_edge[2] : last_accept_edge[3];
      request = make_request(80, FLAG_FREE);
      request.not_before = step_edge + 10 + 3 * round;
      send(2, request);
      wait_flits(2, 600);
      wait_port_taken(2, 600);
      left = outstanding[80*PORTS+2].size() == 0;
      wait_core(20);
      read_overrun(24, overrun);
      if (left) begin
        taken_rounds++;
        if (!overrun) begin
          fail("drain end with two slices: a step 2 beat left with the step 1 drain and OVERRUN is clear");
        end
      end else begin
        kept_rounds++;
      end
      if (overrun) begin
        clear_overrun(24);
      end
      send_value(3, 81, FLAG_FREE);
      wait_flits(2, 600);
    end
    gen_mode = GEN_OFF;
    shared_slice = 2;
    $display("drain end with two slices: the step 2 beat left with the step 1 drain in %0d rounds and stayed in %0d",
             taken_rounds, kept_rounds);
    if (taken_rounds == 0) begin
      fail("drain end with two slices: no step 2 beat was granted ahead of the read of its word");
    end
    wait_ports_idle(1000);
    wait_quiet(64, 4000);
    disable_bucket(24);
  endtask

  // Section 4.3. The last step 1 beat to word 247 is granted in its eighth
  // cycle in P (worst-case trace), and step 2 starts 10 to 40 cycles after that
  // beat transferred, 10 being the earliest that the source rule allows. Every
  // step 1 beat must leave with the first drain, and a step 2 beat may join it
  // only with OVERRUN set.
  task automatic trace_source_rule();
    int offsets [5] = '{10, 13, 16, 20, 40};
    configure(25, WORST_CASE_B, WORST_CASE_B, 5);
    for (int round = 0; round < 5; round++) begin
      int unsigned tracked_edge;
      int unsigned drained_before;
      int          joined;
      int          granted_in;
      bit          overrun;
      for (int q = 0; q < PORTS; q++) begin
        accept_log[q].delete();
      end
      accept_logging = 1'b1;
      check_grant_bound = 1'b1;
      load_trace("tb/vectors/trace_worst_case.hex");
      tracked_edge = trace_first_edge[0] + 2;
      for (int index = 0; index < 5; index++) begin
        request_t request;
        request = make_request(WORST_CASE_B, FLAG_FREE);
        request.not_before = tracked_edge + offsets[round];
        send(index % PORTS, request);
      end
      drained_before = beats_drained;

      // Beats that follow a transfer at once are held by the drain hold
      // from here, so the grant bound is no longer read from the transfers.
      wait (cycle >= tracked_edge + 9);
      check_grant_bound = 1'b0;
      wait_flits(1, 600);
      joined = int'(beats_drained - drained_before) - 5;
      wait_ports_idle(600);
      accept_logging = 1'b0;
      wait_quiet(64, 2000);
      granted_in = int'(accept_log[0][2]) - int'(accept_log[0][1]);
      read_overrun(25, overrun);
      $display("source rule, step 2 after %0d cycles: last step 1 beat granted in its cycle %0d in P, %0d step 2 beats joined the first drain, OVERRUN %0d",
               offsets[round], granted_in, joined, overrun);
      if (granted_in != GRANT_BOUND) begin
        fail($sformatf("source rule: the last step 1 beat was granted in its cycle %0d in P, the trace gives %0d", granted_in, GRANT_BOUND));
      end
      if (joined > 0 && !overrun) begin
        fail("source rule: step 2 beats left with the step 1 drain and OVERRUN is clear");
      end
      if (overrun) begin
        clear_overrun(25);
      end
      if (bucket_runs[25] != 2 * (round + 1)) begin
        fail($sformatf("source rule: bucket 25 drained %0d times, expected %0d", bucket_runs[25], 2 * (round + 1)));
      end
    end
    disable_bucket(25);
  endtask

  // Section 4.4. Bucket 27 (words 600 and 601, one microbatch) takes steps 1, 2
  // and 3 while the walker is held in the long drain of bucket 26 by drn_ready.
  // Its first drain carries all three steps and the next two carry zeros.
  task automatic trace_three_steps();
    int expected_order [$];
    configure(26, 300, 499, 1);
    configure(27, 600, 601, 1);
    drn_mode = DRN_LOW;
    fill_range(300, 499, FLAG_MUST);
    wait_ports_idle(1000);
    wait_core(300);
    read_expect(12'h1AC, 32'h4000_0000, 32'hFFFF_FFFF);
    for (int step = 0; step < 3; step++) begin
      send_value(0, 600, FLAG_MUST);
      send_value(1, 601, FLAG_MUST);
      wait_ports_idle(100);
      wait_core(12);
    end
    wait_core(40);
    read_expect(12'h1BC, 32'hA000_0006, 32'hFFFF_FFFF);
    run_order.delete();
    drn_mode = DRN_HIGH;
    wait_quiet(64, 4000);
    expected_order = '{26, 27, 27, 27};
    if (run_order != expected_order) begin
      fail($sformatf("three steps: buckets drained in order %p, expected 26 then 27 three times", run_order));
    end
    read_expect(12'h1BC, 32'h2000_0000, 32'hFFFF_FFFF);
    read_expect(12'h400, 32'h0800_0000, 32'hFFFF_FFFF);
    clear_overrun(27);
    disable_bucket(26);
    disable_bucket(27);
  endtask

  // Section 4.5. Port 0 alone streams word 700, the word of the bucket's drain
  // request, so the request is barred in every cycle in which rule 3 would let
  // it in. Rule 4 must still drain the bucket while the stream runs. The bucket
  // reaches its target every 16 beats, and at least one drain per 32 beats,
  // half that pace, must leave while the stream runs.
  localparam int STREAM_BEATS = 200;

  task automatic trace_one_port_stream();
    int unsigned last_flit_edge;
    int unsigned longest_gap;
    int unsigned flits_before;
    int unsigned stream_start;
    int          stream_flits;
    bit          overrun;
    configure(28, 700, 700, 16);
    stream_flits = 0;
    for (int index = 0; index < STREAM_BEATS; index++) begin
      send_value(0, 700, FLAG_FREE);
    end
    flits_before = flits_seen;
    stream_start = cycle;
    last_flit_edge = cycle;
    longest_gap = 0;
    while (port_queue[0].size() != 0) begin
      @(posedge core_clk);
      if (flits_seen != flits_before) begin
        longest_gap = (cycle - last_flit_edge > longest_gap) ? cycle - last_flit_edge : longest_gap;
        last_flit_edge = cycle;
        flits_before = flits_seen;
        stream_flits++;
      end
    end
    $display("one port streaming the drained word: %0d drains in the %0d cycles of the stream, at most %0d cycles apart",
             stream_flits, cycle - stream_start, longest_gap);
    if (stream_flits < STREAM_BEATS / 32) begin
      fail($sformatf("one port streaming the drained word: only %0d drains while it streamed %0d beats", stream_flits, STREAM_BEATS));
    end
    wait_ports_idle(100);
    wait_quiet(64, 2000);
    read_overrun(28, overrun);
    if (!overrun) begin
      fail("one port streaming the drained word: beats counted while the bucket drained left OVERRUN clear");
    end
    clear_overrun(28);
    disable_bucket(28);
  endtask

  task automatic test_model_traces();
    drn_mode = DRN_HIGH;
    trace_four_port();
    trace_drain_end();
    trace_source_rule();
    trace_three_steps();
    trace_one_port_stream();
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Range compares of every bucket at their edges
  // ---------------------------------------------------------------------------
  // Bounds of the rounds: alternating bits both ways, one word on either side
  // of the top bit, and zero and all ones. Each bucket takes every round
  // alone, with a target that the round never reaches.
  localparam int EDGE_ROUNDS             = 5;
  localparam int EDGE_FIRST [EDGE_ROUNDS] = '{'h155, 'h0AA, 'h200, 'h1FF, 'h000};
  localparam int EDGE_LAST [EDGE_ROUNDS]  = '{'h2AA, 'h355, 'h200, 'h1FF, 'h3FF};
  // A beat is counted by then: grant by cycle 8 in P, commit notice and count
  localparam int COUNT_SETTLE            = 24;

  // Words whose address first differs from the bound at each bit, in both
  // directions, with the lower bits kept, cleared or set, on every slice
  function automatic void mark_edge_words(input int bound, ref bit chosen [WORDS]);
    for (int offset = -4; offset <= 4; offset++) begin
      if (bound + offset >= 0 && bound + offset < WORDS) begin
        chosen[bound + offset] = 1'b1;
      end
    end
    for (int i = 0; i < 10; i++) begin
      int flipped;
      int below;
      flipped = bound ^ (1 << i);
      below = (1 << i) - 1;
      chosen[flipped] = 1'b1;
      for (int n = 0; n < SLICES; n++) begin
        chosen[(flipped & ~3) | n] = 1'b1;
        chosen[(flipped & ~below & ~3) | n] = 1'b1;
        chosen[((flipped | below) & ~3) | n] = 1'b1;
      end
    end
  endfunction

  task automatic edge_round(input int b, input int first, input int last);
    bit chosen [WORDS];
    int expected;
    for (int w = 0; w < WORDS; w++) begin
      chosen[w] = 1'b0;
    end
    mark_edge_words(first, chosen);
    mark_edge_words(last, chosen);
    configure(b, first, last, 255);
    expected = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (chosen[w]) begin
        send_value(w % PORTS, w, FLAG_FREE);
        if (w >= first && w <= last) begin
          expected++;
        end
      end
    end
    wait_ports_idle(2000);
    wait_core(COUNT_SETTLE);
    read_expect(12'(16*b + 12), 32'(expected), 32'hFFFF_FFFF);
    disable_bucket(b);
  endtask

  task automatic test_bucket_edges();
    flits_forbidden = 1'b1;
    for (int round = 0; round < EDGE_ROUNDS; round++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        edge_round(b, EDGE_FIRST[round], EDGE_LAST[round]);
      end
    end
    flits_forbidden = 1'b0;
    final_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Count, drain and overrun states of every bucket
  // ---------------------------------------------------------------------------
  // The span is longer than the staging buffer, so a walk stalls while
  // drn_ready is low and the bucket stays draining.
  localparam int STATE_SPAN  = 160;
  localparam int STATE_SPACE = WORDS - STATE_SPAN + 1;

  int          drain_latency;

  task automatic read_overrun_words(input logic [63:0] expected);
    read_expect(12'h400, expected[31:0], 32'hFFFF_FFFF);
    read_expect(12'h404, expected[63:32], 32'hFFFF_FFFF);
  endtask

  // Beats to four consecutive words offered in one cycle, so that their
  // commit notices reach the drain engine together
  task automatic send_group(input int first);
    @(posedge core_clk);
    for (int index = 0; index < PORTS; index++) begin
      request_t request;
      request = make_request(first + index, FLAG_MUST);
      request.not_before = cycle + 3;
      send((first + index) % PORTS, request);
    end
  endtask

  task automatic state_round(input int b, input int first);
    int          last;
    int          latency;
    logic [11:0] status;
    logic [63:0] own;
    last = first + STATE_SPAN - 1;
    status = 12'(16*b + 12);
    own = 64'd1 << b;

    // Count one below the target, with no flit in any cycle
    flits_forbidden = 1'b1;
    configure(b, first, last, 1);
    fill_range(first, last - 1, FLAG_MUST);
    wait_ports_idle(1000);
    wait_core(COUNT_SETTLE);
    read_expect(status, 32'(STATE_SPAN - 1), 32'hFFFF_FFFF);
    read_overrun_words(64'h0);
    flits_forbidden = 1'b0;

    // The last beat starts a drain that the receiver holds. Every bucket
    // shows its first flit the same number of cycles after that beat.
    drn_mode = DRN_LOW;
    send_value(last % PORTS, last, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(40);
    latency = int'(drn_rise_edge) - int'(last_accept_edge[last % PORTS]);
    if (!drn_valid || latency <= 0) begin
      fail($sformatf("bucket %0d showed no flit within 40 cycles of the beat that reached its target", b));
    end else if (drain_latency == 0) begin
      drain_latency = latency;
      $display("bucket states: first flit %0d cycles after the beat that reaches the target", latency);
    end else if (latency != drain_latency) begin
      fail($sformatf("bucket %0d showed its first flit %0d cycles after the beat that reached its target, bucket 0 after %0d",
                     b, latency, drain_latency));
    end
    read_expect(status, 32'h4000_0000, 32'hFFFF_FFFF);

    // One notice while draining, to a word not yet read
    send_value(last % PORTS, last, FLAG_MUST);
    wait_ports_idle(100);
    wait_core(COUNT_SETTLE);
    read_expect(status, 32'h6000_0001, 32'hFFFF_FFFF);
    read_overrun_words(own);
    drn_mode = DRN_HIGH;
    wait_quiet(16, 2000);
    read_expect(status, 32'h2000_0001, 32'hFFFF_FFFF);
    write_expect((b < 32) ? 12'h400 : 12'h404, (b < 32) ? own[31:0] : own[63:32], OKAY);
    read_expect(status, 32'h0000_0001, 32'hFFFF_FFFF);

    // Four notices in one cycle carry the count from two below the target
    // to two past it
    flits_forbidden = 1'b1;
    fill_range(first, last - 3, FLAG_MUST);
    wait_ports_idle(1000);
    wait_core(COUNT_SETTLE);
    flits_forbidden = 1'b0;
    drn_mode = DRN_LOW;
    send_group(last - 3);
    wait_ports_idle(100);
    wait_core(40);
    read_expect(status, 32'h6000_0002, 32'hFFFF_FFFF);
    drn_mode = DRN_HIGH;
    wait_quiet(16, 2000);
    write_expect((b < 32) ? 12'h400 : 12'h404, (b < 32) ? own[31:0] : own[63:32], OKAY);

    // A disabled bucket reads a zero counter
    disable_bucket(b);
    read_expect(status, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic test_bucket_states();
    drn_mode = DRN_HIGH;
    drain_latency = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      state_round(b, (b * 11) % STATE_SPACE);
    end
    check_all_drained();
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite outputs between AXI edges
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        arready;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_outputs_t;

  localparam int CHANNEL_AR = 0;
  localparam int CHANNEL_AW = 1;
  localparam int CHANNEL_W  = 2;
  localparam int CHANNEL_B  = 3;
  localparam int CHANNEL_R  = 4;

  axi_outputs_t probe_settled;
  string        probe_state;
  int unsigned  probe_steps;
  bit [4:0]     probe_transfers;
  logic [1:0]   probe_bresp;
  logic [1:0]   probe_rresp;
  logic [31:0]  probe_rdata;

  function automatic axi_outputs_t axi_outputs();
    axi_outputs_t outputs;
    outputs.arready = s_axi_arready;
    outputs.awready = s_axi_awready;
    outputs.wready = s_axi_wready;
    outputs.bvalid = s_axi_bvalid;
    outputs.bresp = s_axi_bresp;
    outputs.rvalid = s_axi_rvalid;
    outputs.rdata = s_axi_rdata;
    outputs.rresp = s_axi_rresp;
    return outputs;
  endfunction

  function automatic string output_changes(input axi_outputs_t held, input axi_outputs_t seen);
    string text;
    text = "";
    if (seen.arready !== held.arready) text = {text, $sformatf(" s_axi_arready %b to %b", held.arready, seen.arready)};
    if (seen.awready !== held.awready) text = {text, $sformatf(" s_axi_awready %b to %b", held.awready, seen.awready)};
    if (seen.wready !== held.wready) text = {text, $sformatf(" s_axi_wready %b to %b", held.wready, seen.wready)};
    if (seen.bvalid !== held.bvalid) text = {text, $sformatf(" s_axi_bvalid %b to %b", held.bvalid, seen.bvalid)};
    if (seen.bresp !== held.bresp) text = {text, $sformatf(" s_axi_bresp %b to %b", held.bresp, seen.bresp)};
    if (seen.rvalid !== held.rvalid) text = {text, $sformatf(" s_axi_rvalid %b to %b", held.rvalid, seen.rvalid)};
    if (seen.rdata !== held.rdata) text = {text, $sformatf(" s_axi_rdata 0x%08h to 0x%08h", held.rdata, seen.rdata)};
    if (seen.rresp !== held.rresp) text = {text, $sformatf(" s_axi_rresp %b to %b", held.rresp, seen.rresp)};
    return text;
  endfunction

  task automatic axi_settle();
    @(posedge axi_clk);
    #(period_ns / 16.0);
  endtask

  task automatic probe_check(input string change);
    axi_outputs_t now;
    #(period_ns / 16.0);
    probe_steps++;
    now = axi_outputs();
    if (now !== probe_settled) begin
      fail($sformatf("AXI output changed between AXI edges after %s (%s):%s", change, probe_state,
                     output_changes(probe_settled, now)));
    end
  endtask

  // Starts just after an AXI edge with the inputs as the next edge must see
  // them, and restores them before that edge. Between edges every input is
  // changed, alone and together, and no output may follow.
  task automatic axi_probe_cycle();
    logic        arvalid;
    logic        awvalid;
    logic        wvalid;
    logic        bready;
    logic        rready;
    logic [11:0] araddr;
    logic [11:0] awaddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    int unsigned start;
    start = axi_cycle;
    arvalid = s_axi_arvalid;
    awvalid = s_axi_awvalid;
    wvalid = s_axi_wvalid;
    bready = s_axi_bready;
    rready = s_axi_rready;
    araddr = s_axi_araddr;
    awaddr = s_axi_awaddr;
    wdata = s_axi_wdata;
    wstrb = s_axi_wstrb;
    #(period_ns / 16.0);
    probe_settled = axi_outputs();

    // Read, then write address, then write data
    s_axi_arvalid = 1'b1;
    probe_check("ARVALID rose");
    s_axi_awvalid = 1'b1;
    probe_check("AWVALID rose");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b1;
    probe_check("AWVALID fell and WVALID rose");
    s_axi_arvalid = arvalid;
    s_axi_wvalid = wvalid;
    probe_check("ARVALID and WVALID restored");

    // Each input alone
    s_axi_arvalid = !arvalid;
    probe_check("ARVALID toggled");
    s_axi_arvalid = arvalid;
    probe_check("ARVALID restored");
    s_axi_awvalid = !awvalid;
    probe_check("AWVALID toggled");
    s_axi_awvalid = awvalid;
    probe_check("AWVALID restored");
    s_axi_wvalid = !wvalid;
    probe_check("WVALID toggled");
    s_axi_wvalid = wvalid;
    probe_check("WVALID restored");
    s_axi_bready = !bready;
    probe_check("BREADY toggled");
    s_axi_bready = bready;
    probe_check("BREADY restored");
    s_axi_rready = !rready;
    probe_check("RREADY toggled");
    s_axi_rready = rready;
    probe_check("RREADY restored");
    s_axi_araddr = araddr ^ 12'(random32() | 32'h4);
    probe_check("ARADDR changed");
    s_axi_awaddr = awaddr ^ 12'(random32() | 32'h4);
    probe_check("AWADDR changed");
    s_axi_wdata = wdata ^ (random32() | 32'h1);
    probe_check("WDATA changed");
    s_axi_wstrb = ~wstrb;
    probe_check("WSTRB changed");

    // Every valid and ready together
    s_axi_arvalid = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    probe_check("every valid and ready high");
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    probe_check("every valid and ready low");

    // Values for the next edge
    s_axi_arvalid = arvalid;
    s_axi_awvalid = awvalid;
    s_axi_wvalid = wvalid;
    s_axi_bready = bready;
    s_axi_rready = rready;
    s_axi_araddr = araddr;
    s_axi_awaddr = awaddr;
    s_axi_wdata = wdata;
    s_axi_wstrb = wstrb;
    probe_check("every input restored");
    probe_transfers[CHANNEL_AR] = s_axi_arvalid && s_axi_arready;
    probe_transfers[CHANNEL_AW] = s_axi_awvalid && s_axi_awready;
    probe_transfers[CHANNEL_W] = s_axi_wvalid && s_axi_wready;
    probe_transfers[CHANNEL_B] = s_axi_bvalid && s_axi_bready;
    probe_transfers[CHANNEL_R] = s_axi_rvalid && s_axi_rready;
    probe_bresp = s_axi_bresp;
    probe_rresp = s_axi_rresp;
    probe_rdata = s_axi_rdata;
    if (axi_cycle != start) begin
      fail("bench: an AXI probe cycle crossed an AXI edge");
    end
  endtask

  task automatic probe_cycles(input int count);
    repeat (count) begin
      axi_probe_cycle();
      axi_settle();
    end
  endtask

  // Probes each AXI cycle up to the edge at which the channel transfers
  task automatic probe_until(input int channel, input int limit);
    int waited;
    waited = 0;
    forever begin
      axi_probe_cycle();
      axi_settle();
      if (probe_transfers[channel]) begin
        return;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("channel %0d did not transfer within %0d AXI cycles (%s)", channel, limit, probe_state));
        return;
      end
    end
  endtask

  // Probes each AXI cycle until the response valid has been seen
  task automatic probe_until_response(input int channel, input int limit);
    int waited;
    waited = 0;
    forever begin
      axi_probe_cycle();
      axi_settle();
      if (channel == CHANNEL_B ? probe_settled.bvalid : probe_settled.rvalid) begin
        return;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("no response within %0d AXI cycles (%s)", limit, probe_state));
        return;
      end
    end
  endtask

  task automatic probe_read(input logic [11:0] address, input logic [1:0] response, input logic [31:0] data);
    probe_state = $sformatf("read of 0x%03h offered", address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    probe_until(CHANNEL_AR, 8);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random32());
    probe_state = $sformatf("read of 0x%03h waiting for its response", address);
    probe_until_response(CHANNEL_R, 40);
    probe_state = $sformatf("response of the read of 0x%03h held", address);
    probe_cycles(3);
    s_axi_rready = 1'b1;
    probe_until(CHANNEL_R, 2);
    s_axi_rready = 1'b0;
    if (probe_rresp !== response || probe_rdata !== data) begin
      fail($sformatf("probed read of 0x%03h answered %b 0x%08h, expected %b 0x%08h", address, probe_rresp, probe_rdata,
                     response, data));
    end
  endtask

  // order 2: AW first, 3: W first
  task automatic probe_write(input logic [11:0] address, input logic [31:0] data, input int order);
    int first;
    int second;
    first = (order == 2) ? CHANNEL_AW : CHANNEL_W;
    second = (order == 2) ? CHANNEL_W : CHANNEL_AW;
    probe_state = $sformatf("write of 0x%03h, %s offered", address, order == 2 ? "AW" : "W");
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    if (order == 2) begin
      s_axi_awvalid = 1'b1;
    end else begin
      s_axi_wvalid = 1'b1;
    end
    probe_until(first, 8);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    probe_state = $sformatf("write of 0x%03h with one channel taken", address);
    probe_cycles(3);
    if (order == 2) begin
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_awvalid = 1'b1;
    end
    probe_state = $sformatf("write of 0x%03h, second channel offered", address);
    probe_until(second, 8);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    probe_state = $sformatf("write of 0x%03h waiting for its response", address);
    probe_until_response(CHANNEL_B, 40);
    probe_state = $sformatf("response of the write of 0x%03h held", address);
    probe_cycles(3);
    s_axi_bready = 1'b1;
    probe_until(CHANNEL_B, 2);
    s_axi_bready = 1'b0;
    if (probe_bresp !== OKAY) begin
      fail($sformatf("probed write of 0x%08h to 0x%03h answered %b", data, address, probe_bresp));
    end
    shadow_write(address, data);
  endtask

  task automatic test_axi_registered_outputs();
    int unsigned b_edge;
    int unsigned ar_edge;
    bit          b_done;
    bit          r_done;
    axi_wait_all();
    probe_steps = 0;
    axi_settle();

    // Slave free, nothing offered at the edges
    probe_state = "slave free";
    probe_cycles(4);

    // One access of each kind, every channel held until it transfers
    probe_read(12'h410, OKAY, 32'h6A42_0001);
    probe_write(12'h050, 32'h0030_0020, 2);
    probe_write(12'h054, 32'h0000_0003, 3);
    probe_read(12'h050, OKAY, 32'h0030_0020);
    probe_read(12'h05C, OKAY, 32'h0000_0000);
    probe_read(12'h7F0, SLVERR, 32'h0000_0000);

    // A read offered with a write transfers at the edge after the write response
    probe_state = "read and write offered together";
    s_axi_araddr = 12'h054;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = 12'h0F0;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0123_0045;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    b_done = 1'b0;
    r_done = 1'b0;
    b_edge = 0;
    ar_edge = 0;
    for (int waited = 0; waited < 60 && !(b_done && r_done); waited++) begin
      axi_probe_cycle();
      axi_settle();
      if (probe_transfers[CHANNEL_AW]) begin
        s_axi_awvalid = 1'b0;
      end
      if (probe_transfers[CHANNEL_W]) begin
        s_axi_wvalid = 1'b0;
      end
      if (probe_transfers[CHANNEL_AR]) begin
        s_axi_arvalid = 1'b0;
        ar_edge = axi_cycle;
      end
      if (probe_transfers[CHANNEL_B]) begin
        s_axi_bready = 1'b0;
        b_done = 1'b1;
        b_edge = axi_cycle;
        if (probe_bresp !== OKAY) begin
          fail($sformatf("probed write of 0x0F0 offered with a read answered %b", probe_bresp));
        end
      end
      if (probe_transfers[CHANNEL_R]) begin
        s_axi_rready = 1'b0;
        r_done = 1'b1;
        if (probe_rresp !== OKAY || probe_rdata !== 32'h0000_0003) begin
          fail($sformatf("probed read of 0x054 offered with a write answered %b 0x%08h", probe_rresp, probe_rdata));
        end
      end
    end
    if (!(b_done && r_done)) begin
      fail("read and write offered together were not both answered");
    end else if (ar_edge != b_edge + 1) begin
      fail($sformatf("read offered with a write transferred %0d AXI edges after the write response, expected 1",
                     int'(ar_edge) - int'(b_edge)));
    end
    shadow_write(12'h0F0, 32'h0123_0045);
    probe_state = "slave free after the accesses";
    probe_cycles(2);
    $display("AXI outputs held between edges over %0d input changes", probe_steps);
    read_expect(12'h0F0, 32'h0123_0045, 32'hFFFF_FFFF);
    read_expect(12'h054, 32'h0000_0003, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // Drain walk into a full staging buffer
  // ---------------------------------------------------------------------------
  localparam int STAGING_ENTRIES = 128;
  // Output register and the read outputs of both staging banks
  localparam int OUTPUT_FLITS    = 3;
  localparam int WALK_SETTLE     = 600;
  localparam int ONE_WORD_FIRST  = 200;
  localparam int ONE_WORD_BUCKET = 32;
  localparam int ONE_WORD_COUNT  = 32;

  // Integer lanes, exact in FP32, different for every word and step
  function automatic logic [255:0] walk_value(input int word, input int step);
    logic [255:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      data[32*lane +: 32] = fp32_from_scaled(((step + 1) << 14) + (word << 3) + lane + 1, 0);
    end
    return data;
  endfunction

  task automatic send_walk_beat(input int word, input int step, input bit expected);
    request_t request;
    request = '0;
    request.raw = 1'b1;
    request.address = 10'(word);
    request.data = walk_value(word, step);
    send(word % PORTS, request);
    if (expected) begin
      raw_word.push_back(10'(word));
      raw_data.push_back(request.data);
    end
  endtask

  // The walker spends at least four cycles on a bucket, so one flit per cycle
  // is checked only where every flit was walked before drn_ready rose.
  task automatic expect_flits(input int count, input bit one_per_cycle, input string what);
    run_order.delete();
    flit_first_edge = 0;
    drn_mode = DRN_HIGH;
    wait_flits(count, 20 * count);
    if (one_per_cycle && flit_last_edge - flit_first_edge + 1 != count) begin
      fail($sformatf("%s: %0d flits took %0d cycles with drn_ready high, expected one per cycle", what, count,
                     flit_last_edge - flit_first_edge + 1));
    end
    if (raw_word.size() != 0) begin
      fail($sformatf("%s: %0d flits never left", what, raw_word.size()));
    end
  endtask

  task automatic test_walk_deep();
    int          expected_order [$];
    int          completed;
    int          draining;
    logic [31:0] data;
    logic [1:0]  response;
    raw_mode = 1'b1;
    drn_mode = DRN_LOW;

    // Ten buckets of four words, one beat each, with the receiver stalled
    for (int b = 0; b < 10; b++) begin
      configure(b, 20 * b, 20 * b + 3, 1);
    end
    for (int b = 0; b < 10; b++) begin
      for (int w = 20 * b; w <= 20 * b + 3; w++) begin
        send_walk_beat(w, 0, 1'b1);
      end
    end
    wait_ports_idle(200);
    wait_core(WALK_SETTLE);
    for (int b = 0; b < 10; b++) begin
      read_expect(12'(16*b + 12), 32'h0, 32'hFFFF_FFFF);
    end
    if (!drn_valid) begin
      fail("no flit waits with drn_ready low after ten buckets were walked");
    end

    // Next step of bucket 9 after its window closed
    send_walk_beat(180, 1, 1'b0);
    wait_ports_idle(100);
    wait_core(30);
    read_expect(12'h09C, 32'h0000_0001, 32'hFFFF_FFFF);
    read_expect(12'h400, 32'h0, 32'hFFFF_FFFF);
    expect_flits(40, 1'b1, "ten walked buckets");
    for (int b = 0; b < 10; b++) begin
      expected_order.push_back(b);
    end
    if (run_order != expected_order) begin
      fail($sformatf("buckets drained in order %p, expected %p", run_order, expected_order));
    end
    raw_word.push_back(10'd180);
    raw_data.push_back(walk_value(180, 1));
    for (int w = 181; w <= 183; w++) begin
      send_walk_beat(w, 1, 1'b1);
    end
    wait_ports_idle(100);
    wait_flits(4, 200);
    read_expect(12'h09C, 32'h0, 32'hFFFF_FFFF);
    for (int b = 0; b < 10; b++) begin
      disable_bucket(b);
    end

    // One-word buckets walked again and again until every entry is reserved
    for (int index = 0; index < ONE_WORD_COUNT; index++) begin
      configure(ONE_WORD_BUCKET + index, ONE_WORD_FIRST + index, ONE_WORD_FIRST + index, 1);
    end
    drn_mode = DRN_LOW;
    for (int step = 0; step < STAGING_ENTRIES / ONE_WORD_COUNT; step++) begin
      for (int index = 0; index < ONE_WORD_COUNT; index++) begin
        send_walk_beat(ONE_WORD_FIRST + index, step, 1'b1);
      end
      wait_ports_idle(200);
      wait_core(WALK_SETTLE);
      for (int index = 0; index < ONE_WORD_COUNT; index++) begin
        read_expect(12'(16 * (ONE_WORD_BUCKET + index) + 12), 32'h0, 32'hFFFF_FFFF);
      end
    end

    // The walk stops with every entry reserved and the output flits full
    for (int index = 0; index < ONE_WORD_COUNT; index++) begin
      send_walk_beat(ONE_WORD_FIRST + index, STAGING_ENTRIES / ONE_WORD_COUNT, 1'b1);
    end
    wait_ports_idle(200);
    wait_core(WALK_SETTLE);
    if (!drn_valid) begin
      fail("no flit waits with drn_ready low and the staging buffer full");
    end
    completed = 0;
    draining = 0;
    for (int index = 0; index < ONE_WORD_COUNT; index++) begin
      axi_read(12'(16 * (ONE_WORD_BUCKET + index) + 12), data, response);
      if (response !== OKAY) begin
        fail($sformatf("STATUS read of bucket %0d refused", ONE_WORD_BUCKET + index));
      end else if (data == 32'h0 && completed == index) begin
        completed++;
      end else if (data == 32'h4000_0000 && completed == index && draining == 0) begin
        draining++;
      end else if (data != 32'h8000_0001) begin
        fail($sformatf("bucket %0d STATUS 0x%08h with the staging buffer full, after %0d buckets walked and %0d draining",
                       ONE_WORD_BUCKET + index, data, completed, draining));
      end
    end
    $display("walk stopped after %0d one-word walks with drn_ready low, %0d more taken", STAGING_ENTRIES + completed, draining);
    if (completed != OUTPUT_FLITS) begin
      fail($sformatf("walk stopped after %0d words with drn_ready low, expected %0d staging entries and %0d flits outside them",
                     STAGING_ENTRIES + completed, STAGING_ENTRIES, OUTPUT_FLITS));
    end
    read_expect(12'h400, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h404, 32'h0, 32'hFFFF_FFFF);

    // Every step in order once the receiver takes flits
    expect_flits(STAGING_ENTRIES + ONE_WORD_COUNT, 1'b0, "one-word buckets");
    expected_order.delete();
    for (int step = 0; step <= STAGING_ENTRIES / ONE_WORD_COUNT; step++) begin
      for (int index = 0; index < ONE_WORD_COUNT; index++) begin
        expected_order.push_back(ONE_WORD_BUCKET + index);
      end
    end
    if (run_order != expected_order) begin
      fail($sformatf("one-word buckets drained in order %p, expected %p", run_order, expected_order));
    end
    for (int index = 0; index < ONE_WORD_COUNT; index++) begin
      read_expect(12'(16 * (ONE_WORD_BUCKET + index) + 12), 32'h0, 32'hFFFF_FFFF);
      disable_bucket(ONE_WORD_BUCKET + index);
    end
    raw_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Core resets of one cycle
  // ---------------------------------------------------------------------------
  // Called at edge F. Every port offers a beat from the cycle after the
  // reset, and a read is offered from the first AXI edge after edge F + 2, so
  // that it can't transfer at H. It waits while the readys are low and must
  // then be performed normally.
  task automatic after_short_reset(input string what, input bit forbid_flits);
    gen_mode = GEN_OFF;
    for (int q = 0; q < PORTS; q++) begin
      port_queue[q].delete();
      send_value(q, 900 + q, FLAG_MUST);
    end
    wait_core(2);
    ar_transfer_high_edges = 0;
    queue_expect(JOB_READ, 12'h410, 32'h6A42_0001, OKAY, 32'hFFFF_FFFF);
    wait_core(2);
    flits_forbidden = forbid_flits;
    axi_wait_all();
    if (ar_transfer_high_edges != 7 && ar_transfer_high_edges != 8) begin
      fail($sformatf("%s: first read after a one-cycle core reset transferred %0d cycles after it, expected 6 or 7",
                     what, int'(ar_transfer_high_edges) - 1));
    end
    wait_open(OPEN_CYCLES + 40);
    if (open_accepted != 4'hF) begin
      fail($sformatf("%s: ports 0x%h did not take the beat offered in the first ready cycle", what, ~open_accepted));
    end
    read_expect(12'h408, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h40C, 32'h0, 32'hFFFF_FFFF);
    read_expect(12'h400, 32'h0, 32'hFFFF_FFFF);
  endtask

  // A bucket enabled after the reset drains only the beats that follow it
  task automatic drain_after_reset(input int first, input int last);
    int runs_before;
    runs_before = bucket_runs[5];
    drn_mode = DRN_HIGH;
    configure(5, first, last, 1);
    fill_range(first, last, FLAG_MUST);
    wait_ports_idle(2000);
    wait_quiet(64, 4000);
    if (bucket_runs[5] != runs_before + 1) begin
      fail($sformatf("bucket 5 over words %0d to %0d did not drain after a one-cycle core reset", first, last));
    end
    disable_bucket(5);
  endtask

  task automatic test_reset_one_cycle();
    timing_check = 1'b0;

    // A flit waits for the receiver, at both AXI phases
    for (int phase = 0; phase < 2; phase++) begin
      configure(1, 0, 7, 1);
      drn_mode = DRN_LOW;
      fill_range(0, 7, FLAG_MUST);
      wait_ports_idle(100);
      wait_core(60 + phase);
      if (!drn_valid) begin
        fail("no flit waits with drn_ready low");
      end
      core_reset(1);
      after_short_reset($sformatf("flit waiting, phase %0d", phase), 1'b1);
      wait_core(200);
      read_expect(12'h010, 32'h0, 32'hFFFF_FFFF);
      read_expect(12'h01C, 32'h0, 32'hFFFF_FFFF);
      flits_forbidden = 1'b0;
      drain_after_reset(0, 7);
    end

    // Walk in progress, flits leaving and waiting, at both AXI phases
    for (int offset = 0; offset < 6; offset++) begin
      configure(2, 0, 255, 1);
      drn_mode = DRN_RANDOM;
      drn_percent = 50;
      fill_range(0, 255, FLAG_MUST);
      while (!(run_active && run_bucket == 2)) begin
        @(posedge core_clk);
      end
      wait_core(3 * offset);
      core_reset(1);
      after_short_reset($sformatf("walk, offset %0d", offset), 1'b0);
      read_expect(12'h02C, 32'h0, 32'hFFFF_FFFF);
      drain_after_reset(0, 255);
    end

    // Accumulate beats in flight on every port, drains and register reads
    for (int round = 0; round < 6; round++) begin
      configure(3, 0, 99, 1);
      configure(4, 300, 339, 2);
      gen_low = 0;
      gen_high = 511;
      gen_percent = 90;
      drn_mode = DRN_RANDOM;
      drn_percent = 60;
      gen_mode = GEN_RANDOM;
      wait_core(150 + 17 * round + random_below(40));
      core_reset(1);
      after_short_reset($sformatf("traffic, round %0d", round), 1'b0);
      read_expect(12'h038, 32'h0, 32'hFFFF_FFFF);
      read_expect(12'h048, 32'h0, 32'hFFFF_FFFF);
      drn_mode = DRN_HIGH;
      final_sweep();
    end
    drain_after_reset(0, 511);
  endtask

  // ---------------------------------------------------------------------------
  // Test list
  // ---------------------------------------------------------------------------
  string       test_list;
  string       test_names [$];

  function automatic void split_tests(input string list, ref string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "random":        test_random(6000, 1'b1);
      "one_word":      test_one_word();
      "same_word":     test_same_word();
      "drain":         test_drain();
      "axi":           test_axi();
      "core_reset":    test_core_reset();
      "axi_reset":     test_axi_reset();
      "overrun":       test_overrun();
      "fp32":          test_fp32();
      "drain_corner":  test_drain_corner();
      "model_traces":  test_model_traces();
      "bucket_edges":  test_bucket_edges();
      "bucket_states": test_bucket_states();
      "axi_registered_outputs": test_axi_registered_outputs();
      "walk_deep":     test_walk_deep();
      "reset_one_cycle": test_reset_one_cycle();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Both domains are reset as at power-up, and the run's bench state is
  // cleared, so the next test of the list starts as a run of its own.
  task automatic restart();
    wait_ports_idle(20000);
    wait_quiet(64, 40000);
    gen_mode = GEN_OFF;
    drn_mode = DRN_HIGH;
    raw_mode = 1'b0;
    axi_slow_ready = 1'b0;
    timing_check = 1'b1;
    power_up();
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_runs[b] = 0;
    end
    run_order.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    failed = 1'b0;
    cycle = 0;
    axi_cycle = 0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    acc_valid = 4'h0;
    for (int q = 0; q < PORTS; q++) begin
      acc_addr[q] = 10'h0;
      acc_data[q] = 256'h0;
      offer_valid[q] = 1'b0;
      offer[q] = '0;
      offer_since[q] = 0;
      last_accept_edge[q] = 0;
      port_beats[q] = 0;
      trace_first_edge[q] = 0;
      second_accept_edge[q] = 0;
      last_trace_accept_edge[q] = 0;
      beat_in_window[q] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_previous_word[s] = -1;
    end
    drn_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 24'h0;
    gen_mode = GEN_OFF;
    gen_percent = 0;
    gen_low = 0;
    gen_high = WORDS - 1;
    check_grant_bound = 1'b0;
    drn_mode = DRN_HIGH;
    drn_percent = 100;
    flit_held = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    reset_edges = 0;
    core_judge = 1'b0;
    open_armed = 1'b0;
    open_accepted = 4'h0;
    axi_low_edges = 0;
    axi_low_edges_before = 0;
    axi_judge = 1'b0;
    hold_state = HOLD_IDLE;
    hold_channel = 1'b0;
    axi_abort = 1'b0;
    quiet_edges = 0;
    ar_transfer_high_edges = 0;
    flits_forbidden = 1'b0;
    drn_valid_before = 1'b0;
    drn_rise_edge = 0;
    raw_mode = 1'b0;
    run_active = 1'b0;
    run_bucket = 0;
    run_next = 0;
    beats_accepted = 0;
    beats_drained = 0;
    flits_seen = 0;
    flit_first_edge = 0;
    flit_last_edge = 0;
    window_start = 0;
    window_end = 0;
    window_beats = 0;
    window_flits = 0;
    run_complete_edge = 0;
    window_idle = 0;
    window_stall = 0;
    workload_closing = 1'b0;
    workload_active_limit = 0;
    shared_counter = 0;
    shared_slice = 2;
    flood_base = 0;
    flood_left = 0;
    accept_logging = 1'b0;
    stall_watch = 1'b0;
    stall_stretch = 0;
    stall_count = 0;
    stall_longest = 0;
    axi_longest = 0;
    axi_slow_ready = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    write_owed = 1'b0;
    read_owed = 1'b0;
    b_held = 1'b0;
    r_held = 1'b0;
    job_active = 1'b0;
    job = '0;
    timing_check = 1'b1;
    response_due = 0;
    axi_issued = 0;
    axi_done = 0;
    aw_accepts = 0;
    driver_high_edges = 0;
    r_valids = 0;
    b_valids = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_runs[b] = 0;
    end
    clear_core_state();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    debug = $test$plusargs("debug");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int w = 0; w < WORDS; w++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        scale[w][lane] = random_below(190) - 100;
      end
    end

    // A run may name several tests, separated by commas. Each test after the
    // first starts from a power-up reset of both domains.
    test_list = test_name;
    split_tests(test_list, test_names);
    power_up();
    foreach (test_names[index]) begin
      test_name = test_names[index];
      if (index > 0) begin
        restart();
      end
      run_test(test_name);
    end
    test_name = test_list;

    wait_core(8);
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE longest_grant_cycles %0d", longest_grant_cycles);
      $display("%s: %0d beats accepted, %0d drained, %0d flits", test_name, beats_accepted, beats_drained, flits_seen);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
