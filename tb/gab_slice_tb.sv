// -----------------------------------------------------------------------------
// gab_slice_tb.sv : self-checking testbench of the accumulation slice
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module gab_slice_tb;

  import gab_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MAX_ERRORS      = 10;
  localparam int READY_MIN       = 129;
  localparam int READY_MAX       = 131;

  real         period_ns;
  string       test_name;
  int unsigned seed;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         in_valid;
  logic         in_op;
  logic [7:0]   in_addr;
  logic [255:0] in_data;
  logic         ready;
  logic         ret_valid;
  logic [255:0] ret_data;
  logic         cmt_valid;
  logic [7:0]   cmt_addr;

  gab_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_op     (in_op),
    .in_addr   (in_addr),
    .in_data   (in_data),
    .ready     (ready),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .cmt_valid (cmt_valid),
    .cmt_addr  (cmt_addr)
  );

  // ---------------------------------------------------------------------------
  // Reference FP32 add
  // ---------------------------------------------------------------------------
  // The exact sum is formed in a wide integer, rounded once to 24 bits with an
  // unbounded exponent, then flushed below 2^-126 and saturated to infinity.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    logic         sign_a;
    logic         sign_b;
    logic         sign;
    int           exp_a;
    int           exp_b;
    int           exp_min;
    int           top;
    int           shift;
    int           biased;
    logic [287:0] mant_a;
    logic [287:0] mant_b;
    logic [287:0] magnitude;
    logic [287:0] kept;
    logic [287:0] rest;
    logic [287:0] half;
    sign_a = a[31];
    sign_b = b[31];
    exp_a  = int'(a[30:23]);
    exp_b  = int'(b[30:23]);

    if ((exp_a == 255 && a[22:0] != 0) || (exp_b == 255 && b[22:0] != 0)) begin
      return 32'h7FC0_0000;
    end
    if (exp_a == 255 && exp_b == 255) begin
      return (sign_a == sign_b) ? {sign_a, 8'hFF, 23'h0} : 32'h7FC0_0000;
    end
    if (exp_a == 255) begin
      return {sign_a, 8'hFF, 23'h0};
    end
    if (exp_b == 255) begin
      return {sign_b, 8'hFF, 23'h0};
    end

    // Subnormal inputs count as zero of their sign
    if (exp_a == 0 && exp_b == 0) begin
      return {sign_a & sign_b, 31'h0};
    end
    if (exp_a == 0) begin
      return b;
    end
    if (exp_b == 0) begin
      return a;
    end

    exp_min = (exp_a < exp_b) ? exp_a : exp_b;
    mant_a  = 288'({1'b1, a[22:0]}) << (exp_a - exp_min);
    mant_b  = 288'({1'b1, b[22:0]}) << (exp_b - exp_min);

    if (sign_a == sign_b) begin
      magnitude = mant_a + mant_b;
      sign      = sign_a;
    end else if (mant_a > mant_b) begin
      magnitude = mant_a - mant_b;
      sign      = sign_a;
    end else if (mant_b > mant_a) begin
      magnitude = mant_b - mant_a;
      sign      = sign_b;
    end else begin
      return 32'h0000_0000;
    end

    top = 0;
    for (int bit_index = 0; bit_index < 288; bit_index++) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
      end
    end

    if (top > 23) begin
      shift = top - 23;
      kept  = magnitude >> shift;
      rest  = magnitude & ((288'd1 << shift) - 288'd1);
      half  = 288'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 288'd1;
      end
      if (kept[24]) begin
        kept = kept >> 1;
        top  = top + 1;
      end
    end else begin
      kept = magnitude << (23 - top);
    end

    biased = top + exp_min - 23;
    if (biased <= 0) begin
      return {sign, 31'h0};
    end
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'h0};
    end
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [255:0] word_add(input logic [255:0] stored, input logic [255:0] beat);
    /* verilator no_inline_task */
    logic [255:0] sum;
    for (int lane = 0; lane < 8; lane++) begin
      sum[32*lane +: 32] = fp32_add(stored[32*lane +: 32], beat[32*lane +: 32]);
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int cycle;
  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock, cycle count and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: no verdict after %0d cycles", cycle);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference memory and expected outputs
  // ---------------------------------------------------------------------------
  typedef struct {
    int           due;
    logic [7:0]   addr;
    logic [255:0] data;
  } expect_t;

  logic [255:0] reference_memory [256];
  expect_t      ret_queue[$];
  expect_t      cmt_queue[$];
  logic         last_acc_valid;
  logic [7:0]   last_acc_addr;

  // Outputs are judged only once reset has acted, and not in the cycles in
  // which a reset takes effect, because in-flight operations may or may not
  // complete there.
  bit judge;
  int quiet_until;
  bit expect_ready;
  int ret_count;
  int cmt_count;

  always @(negedge clk) begin
    if (judge && cycle >= quiet_until) begin
      while (ret_queue.size() > 0 && ret_queue[0].due < cycle) begin
        fail($sformatf("drain of word %0d due in cycle %0d never returned", ret_queue[0].addr, ret_queue[0].due));
        void'(ret_queue.pop_front());
      end
      while (cmt_queue.size() > 0 && cmt_queue[0].due < cycle) begin
        fail($sformatf("commit of word %0d due in cycle %0d never seen", cmt_queue[0].addr, cmt_queue[0].due));
        void'(cmt_queue.pop_front());
      end

      // Drain return
      if (ret_queue.size() > 0 && ret_queue[0].due == cycle) begin
        if (ret_valid !== 1'b1) begin
          fail($sformatf("ret_valid low, expected the drain of word %0d", ret_queue[0].addr));
        end else begin
          ret_count++;
          if (ret_data !== ret_queue[0].data) begin
            fail($sformatf("drain of word %0d returned %h, expected %h", ret_queue[0].addr, ret_data, ret_queue[0].data));
          end
        end
        void'(ret_queue.pop_front());
      end else if (ret_valid !== 1'b0) begin
        fail($sformatf("ret_valid is %b with no drain due", ret_valid));
      end

      // Commit notice
      if (cmt_queue.size() > 0 && cmt_queue[0].due == cycle) begin
        if (cmt_valid !== 1'b1) begin
          fail($sformatf("cmt_valid low, expected the commit of word %0d", cmt_queue[0].addr));
        end else begin
          cmt_count++;
          if (cmt_addr !== cmt_queue[0].addr) begin
            fail($sformatf("cmt_addr %0d, expected %0d", cmt_addr, cmt_queue[0].addr));
          end
        end
        void'(cmt_queue.pop_front());
      end else if (cmt_valid !== 1'b0) begin
        fail($sformatf("cmt_valid is %b with no accumulate due", cmt_valid));
      end

      // Ready
      if (expect_ready && ready !== 1'b1) begin
        fail($sformatf("ready is %b after it had risen", ready));
      end
    end else begin
      while (ret_queue.size() > 0 && ret_queue[0].due <= cycle) begin
        void'(ret_queue.pop_front());
      end
      while (cmt_queue.size() > 0 && cmt_queue[0].due <= cycle) begin
        void'(cmt_queue.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Plan of operations
  // ---------------------------------------------------------------------------
  // Tests write a plan with one step per cycle in stage G, and one driver
  // runs it. A reset step lasts until ready rises, and the step after it lands
  // in the first cycle with ready high.
  typedef enum int {STEP_IDLE, STEP_ACC, STEP_DRAIN, STEP_RESET, STEP_RESET_IN_CLEAR, STEP_MARK} step_kind_t;

  typedef struct {
    step_kind_t   kind;
    logic [7:0]   addr;
    logic [255:0] data;
    int           cycles;
  } step_t;

  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
  } worked_t;

  worked_t worked[] = '{
    '{32'h3F80_0000, 32'h3F80_0000, 32'h4000_0000},
    '{32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},
    '{32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},
    '{32'h3F80_0000, 32'h3380_0001, 32'h3F80_0001},
    '{32'h3F80_0000, 32'h337F_FFFF, 32'h3F80_0000},
    '{32'h3F80_0000, 32'hB300_0000, 32'h3F80_0000},
    '{32'h3F80_0000, 32'hB340_0000, 32'h3F7F_FFFF},
    '{32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000},
    '{32'hBF80_0000, 32'h3F80_0000, 32'h0000_0000},
    '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
    '{32'h0000_0000, 32'h8000_0000, 32'h0000_0000},
    '{32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000},
    '{32'hFF7F_FFFF, 32'hFF7F_FFFF, 32'hFF80_0000},
    '{32'h7F7F_FFFF, 32'h7300_0000, 32'h7F80_0000},
    '{32'h7F7F_FFFF, 32'h7280_0000, 32'h7F7F_FFFF},
    '{32'h0000_0001, 32'h0080_0000, 32'h0080_0000},
    '{32'h00C0_0000, 32'h8080_0000, 32'h0000_0000},
    '{32'h80C0_0000, 32'h0080_0000, 32'h8000_0000},
    '{32'h00FF_FFFF, 32'h8080_0001, 32'h0000_0000},
    '{32'h0080_0000, 32'h0080_0000, 32'h0100_0000},
    '{32'h7F80_0001, 32'h3F80_0000, 32'h7FC0_0000},
    '{32'hFFC0_0001, 32'h7F80_0000, 32'h7FC0_0000},
    '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000},
    '{32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000},
    '{32'hFF80_0000, 32'h7F7F_FFFF, 32'hFF80_0000},
    '{32'h3F80_0000, 32'h0D80_0000, 32'h3F80_0000},
    '{32'h4040_0000, 32'hC000_0000, 32'h3F80_0000},
    '{32'h3FC0_0000, 32'h3FC0_0000, 32'h4040_0000},
    '{32'h3F80_0000, 32'h807F_FFFF, 32'h3F80_0000},
    '{32'h8000_0000, 32'h0000_0001, 32'h0000_0000},
    '{32'h8000_0000, 32'h8000_0001, 32'h8000_0000},
    '{32'h4B80_0000, 32'h3F80_0000, 32'h4B80_0000},
    '{32'h4B80_0001, 32'h3F80_0000, 32'h4B80_0002},
    '{32'h4B80_0000, 32'hBF00_0000, 32'h4B80_0000},
    '{32'h4B80_0000, 32'hBE80_0000, 32'h4B80_0000},
    '{32'h4B80_0000, 32'hBF40_0000, 32'h4B7F_FFFF},
    '{32'h3FFF_FFFF, 32'h3380_0000, 32'h4000_0000},
    '{32'h7F7F_FFFF, 32'h7F00_0000, 32'h7F80_0000},
    '{32'h3F80_0000, 32'hBF7F_FFFF, 32'h3380_0000},
    '{32'hC120_0000, 32'h4110_0000, 32'hBF80_0000}
  };

  class slice_plan;

    step_t      steps[$];
    logic       acc_valid;
    logic [7:0] acc_addr;

    function new();
      acc_valid = 1'b0;
      acc_addr  = 8'h00;
    endfunction

    // -------------------------------------------------------------------------
    // Values
    // -------------------------------------------------------------------------
    static function automatic logic [255:0] random_word();
      logic [255:0] value;
      for (int part = 0; part < 8; part++) begin
        value[32*part +: 32] = $urandom();
      end
      return value;
    endfunction

    // Mostly values near one, with zeros, subnormals, integers, both ends of
    // the exponent range and, rarely, infinity and NaN, which stay in a lane
    // until it is drained.
    static function automatic logic [31:0] random_fp32();
      logic [31:0] value;
      int          kind;
      value = $urandom();
      kind  = $urandom_range(0, 255);
      if (kind < 8) begin
        value[30:0] = 31'h0;
      end else if (kind < 16) begin
        value[30:23] = 8'h00;
      end else if (kind < 17) begin
        value[30:0] = 31'h7F80_0000;
      end else if (kind < 18) begin
        value[30:23] = 8'hFF;
      end else if (kind < 140) begin
        value[30:23] = 8'($urandom_range(120, 134));
      end else if (kind < 170) begin
        value[30:0] = 31'({$urandom_range(0, 15), 23'h0}) + 31'h3F80_0000;
      end else if (kind < 180) begin
        value[30:23] = 8'($urandom_range(250, 254));
      end else if (kind < 195) begin
        value[30:23] = 8'($urandom_range(1, 6));
      end else if (value[30:23] == 8'hFF) begin
        value[30:23] = 8'hFE;
      end
      return value;
    endfunction

    // A partner value close to the stored one, so that sums cancel, carry,
    // round at ties or align by 24 to 26 bits.
    static function automatic logic [31:0] partner_fp32(input logic [31:0] stored);
      logic [31:0] value;
      int          distance;
      int          exponent;
      int          kind;
      distance = $urandom_range(0, 27);
      exponent = int'(stored[30:23]);
      kind     = $urandom_range(0, 9);
      if (exponent == 0 || exponent == 255) begin
        return random_fp32();
      end
      value = $urandom();
      if ($urandom_range(0, 3) == 0) begin
        exponent = exponent + distance;
      end else begin
        exponent = exponent - distance;
      end
      if (exponent < 1) begin
        exponent = 1;
      end
      if (exponent > 254) begin
        exponent = 254;
      end
      value[30:23] = 8'(exponent);
      case (kind)
        0: value[22:0] = 23'h00_0000;
        1: value[22:0] = 23'h40_0000;
        2: value[22:0] = 23'h7F_FFFF;
        3: value[22:0] = 23'h00_0001;
        4: value[22:0] = stored[22:0];
        5: value       = {~stored[31], stored[30:0]};
        6: value       = {~stored[31], stored[30:1], ~stored[0]};
        default: ;
      endcase
      return value;
    endfunction

    static function automatic logic [255:0] random_beat();
      logic [255:0] value;
      for (int lane = 0; lane < 8; lane++) begin
        value[32*lane +: 32] = random_fp32();
      end
      return value;
    endfunction

    static function automatic logic [255:0] small_beat(input int base);
      logic [255:0] value;
      for (int lane = 0; lane < 8; lane++) begin
        value[32*lane +: 32] = 32'h3F80_0000 + 32'((base + lane) % 64) * 32'h0008_0000;
      end
      return value;
    endfunction


    // -------------------------------------------------------------------------
    // Steps
    // -------------------------------------------------------------------------
    function bit barred(input logic [7:0] addr);
      return acc_valid && addr == acc_addr;
    endfunction

    // The top never grants any operation to the word accumulated in the
    // previous cycle, so a plan that asks for it is a bench fault.
    function void add_step(input step_kind_t kind, input logic [7:0] addr, input logic [255:0] data, input int cycles);
      if ((kind == STEP_ACC || kind == STEP_DRAIN) && barred(addr)) begin
        $display("BENCH FAIL plan step %0d breaks the same-word rule on word %0d", steps.size(), addr);
        $finish;
      end
      steps.push_back('{kind: kind, addr: addr, data: data, cycles: cycles});
      if (kind != STEP_MARK) begin
        acc_valid = kind == STEP_ACC;
        acc_addr  = addr;
      end
    endfunction

    function void accumulate(input logic [7:0] addr, input logic [255:0] data);
      add_step(STEP_ACC, addr, data, 1);
    endfunction

    function void drain(input logic [7:0] addr);
      add_step(STEP_DRAIN, addr, random_word(), 1);
    endfunction

    function void idle(input int cycles);
      for (int count = 0; count < cycles; count++) begin
        add_step(STEP_IDLE, 8'($urandom()), random_word(), 1);
      end
    endfunction

    function void reset_for(input int cycles);
      add_step(STEP_RESET, 8'd7, random_word(), cycles);
    endfunction

    function void mark(input int number);
      add_step(STEP_MARK, 8'h00, '0, number);
    endfunction

    // Drain every word in address order, so each is checked against the model
    function void drain_all();
      for (int word = 0; word < 256; word++) begin
        drain(8'(word));
      end
      idle(4);
    endfunction

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------
    // Exact cycles of return, commit and write
    function void test_timing();
      logic [255:0] value;
      value = small_beat(3);
      accumulate(8'd10, value);
      idle(1);
      idle(1);
      // Read in this cycle sees the memory only if the write landed at the end of
      // the accumulate's cycle t+2, since S forwards distance 2 alone.
      drain(8'd10);
      idle(6);
      accumulate(8'd138, value);
      drain(8'd20);
      idle(1);
      accumulate(8'd138, value);
      idle(2);
      drain(8'd138);
      idle(6);
      for (int word = 0; word < 16; word++) begin
        accumulate(8'(word * 17), small_beat(word));
      end
      idle(2);
      for (int word = 0; word < 16; word++) begin
        drain(8'(word * 17));
      end
      idle(6);
    endfunction

    // Same-word sequences at every legal distance
    function void test_forward();
      logic [7:0] word;
      for (int round = 0; round < 4; round++) begin
        word = 8'(32 + 64 * round + round);

        // accumulate, accumulate at distance 2
        accumulate(word, small_beat(1));
        idle(1);
        accumulate(word, small_beat(2));
        idle(2);
        drain(word);
        idle(3);

        // accumulate, accumulate at distance 3 and 4
        accumulate(word, small_beat(3));
        idle(2);
        accumulate(word, small_beat(4));
        idle(3);
        accumulate(word, small_beat(5));
        idle(3);

        // accumulate, drain at distance 2 (design review finding 3)
        accumulate(word, small_beat(6));
        idle(1);
        drain(word);
        idle(3);

        // accumulate, drain at distance 3
        accumulate(word, small_beat(7));
        idle(2);
        drain(word);
        idle(3);

        // drain, accumulate at distance 1 takes zero
        accumulate(word, small_beat(8));
        idle(3);
        drain(word);
        accumulate(word, small_beat(9));
        idle(2);
        drain(word);
        idle(3);

        // drain, drain at distance 1 and 2
        accumulate(word, small_beat(10));
        idle(3);
        drain(word);
        drain(word);
        idle(1);
        drain(word);
        idle(3);

        // drain, accumulate at distance 2 takes zero from S
        accumulate(word, small_beat(11));
        idle(3);
        drain(word);
        idle(1);
        accumulate(word, small_beat(12));
        idle(3);
        drain(word);
        idle(3);

        // drain, accumulate, drain at distance 2
        accumulate(word, small_beat(13));
        idle(3);
        drain(word);
        accumulate(word, small_beat(14));
        idle(1);
        drain(word);
        idle(3);

        // Interleaved words at full rate: one word at distance 2, a second in between
        for (int count = 0; count < 12; count++) begin
          accumulate((count % 2 == 0) ? word : word + 8'd1, small_beat(count));
        end
        idle(1);
        drain(word);
        drain(word + 8'd1);
        idle(3);

        // Words that share a row across banks, and neighbours, do not forward
        accumulate(word, small_beat(20));
        accumulate(word ^ 8'h80, small_beat(21));
        accumulate(word, small_beat(22));
        accumulate(word ^ 8'h80, small_beat(23));
        drain(word);
        drain(word ^ 8'h80);
        accumulate(word ^ 8'h01, small_beat(24));
        accumulate(word, small_beat(25));
        accumulate(word ^ 8'h01, small_beat(26));
        drain(word);
        drain(word ^ 8'h01);
        accumulate(word, small_beat(27));
        drain(word ^ 8'h80);
        drain(word);
        idle(4);

        // Three words in rotation at full rate, with drains at distance 2 and 3
        for (int count = 0; count < 30; count++) begin
          if (count % 7 == 5) begin
            drain(word + 8'(count % 3));
          end else begin
            accumulate(word + 8'(count % 3), random_beat());
          end
        end
        idle(4);
      end
    endfunction

    // FP32 cases: worked pairs and related random pairs, one lane each
    function void test_fp32(worked_t examples[]);
      logic [255:0] first [3];
      logic [255:0] second [3];
      int           index;
      index = 0;
      while (index < examples.size()) begin
        for (int slot = 0; slot < 3; slot++) begin
          for (int lane = 0; lane < 8; lane++) begin
            first[slot][32*lane +: 32]  = examples[(index + 8 * slot + lane) % examples.size()].a;
            second[slot][32*lane +: 32] = examples[(index + 8 * slot + lane) % examples.size()].b;
          end
        end
        for (int slot = 0; slot < 3; slot++) begin
          accumulate(8'(slot), first[slot]);
        end
        for (int slot = 0; slot < 3; slot++) begin
          accumulate(8'(slot), second[slot]);
        end
        for (int slot = 0; slot < 3; slot++) begin
          drain(8'(slot));
        end
        index = index + 24;
      end
      idle(3);

      for (int round = 0; round < 300; round++) begin
        for (int slot = 0; slot < 3; slot++) begin
          first[slot] = random_beat();
          for (int lane = 0; lane < 8; lane++) begin
            second[slot][32*lane +: 32] = partner_fp32(first[slot][32*lane +: 32]);
          end
        end
        for (int slot = 0; slot < 3; slot++) begin
          accumulate(8'(slot + 4 * (round % 8)), first[slot]);
        end
        for (int slot = 0; slot < 3; slot++) begin
          accumulate(8'(slot + 4 * (round % 8)), second[slot]);
        end
        for (int slot = 0; slot < 3; slot++) begin
          drain(8'(slot + 4 * (round % 8)));
        end
      end
      idle(3);

      // Long sums in one word, some at distance 2
      for (int count = 0; count < 400; count++) begin
        if (count % 50 == 49) begin
          drain(8'(count % 2 + 100));
        end else begin
          accumulate(8'(count % 2 + 100), random_beat());
        end
      end
      idle(4);
    endfunction

    // Random accumulates and drains on a few hot words and some cold ones
    function void test_random(input int cycles);
      logic [7:0] hot [6];
      logic [7:0] word;
      int         choice;
      hot[0] = 8'($urandom());
      hot[1] = hot[0] ^ 8'h80;
      hot[2] = hot[0] ^ 8'h01;
      hot[3] = hot[0] ^ 8'h81;
      hot[4] = 8'($urandom());
      hot[5] = hot[4] ^ 8'h40;
      for (int count = 0; count < cycles; count++) begin
        word = ($urandom_range(0, 3) == 0) ? 8'($urandom()) : hot[$urandom_range(0, 5)];
        choice = $urandom_range(0, 99);
        if (barred(word) || choice < 12) begin
          idle(1);
        end else if (choice < 32) begin
          drain(word);
        end else begin
          accumulate(word, random_beat());
        end
      end
      idle(4);
    endfunction

    // One operation every cycle, different words in consecutive cycles
    function void test_workload(input int cycles);
      logic [7:0] word;
      idle(4);
      mark(0);
      for (int count = 0; count < cycles; count++) begin
        word = 8'($urandom_range(0, 31) * 8 + count % 8);
        if ($urandom_range(0, 9) == 0) begin
          drain(word);
        end else begin
          accumulate(word, random_beat());
        end
      end
      mark(1);
      idle(4);
      mark(2);
    endfunction

    // Clear from the start state, ready timing, resets in traffic and during clear
    function void test_reset();
      // Every word reads zero after the first clear, whatever the memory held
      drain_all();

      test_random(300);
      reset_for(1);
      accumulate(8'd5, small_beat(1));
      drain_all();

      test_random(300);
      reset_for(6);
      accumulate(8'd133, small_beat(2));
      idle(1);
      accumulate(8'd133, small_beat(3));
      drain_all();

      // A second reset during the clear restarts it
      test_random(300);
      add_step(STEP_RESET_IN_CLEAR, 8'd7, '0, 3);
      accumulate(8'd70, small_beat(4));
      drain_all();
    endfunction


  endclass

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  function automatic bit barred(input logic [7:0] addr);
    return last_acc_valid && addr == last_acc_addr;
  endfunction

  // Applies one step in the current cycle; the caller stands at its negedge
  task automatic drive(input step_t step);
    bit valid;
    valid = step.kind == STEP_ACC || step.kind == STEP_DRAIN;
    if (valid) begin
      if (barred(step.addr)) begin
        $display("BENCH FAIL bench drives word %0d in the cycle after accumulating it, cycle %0d", step.addr, cycle);
        $finish;
      end
      if (step.kind == STEP_ACC) begin
        reference_memory[step.addr] = word_add(reference_memory[step.addr], step.data);
        cmt_queue.push_back('{due: cycle + 3, addr: step.addr, data: '0});
      end else begin
        ret_queue.push_back('{due: cycle + 2, addr: step.addr, data: reference_memory[step.addr]});
        reference_memory[step.addr] = '0;
      end
    end
    in_valid       = valid;
    in_op          = (step.kind == STEP_DRAIN) ? OP_DRAIN : (step.kind == STEP_ACC) ? OP_ACC : 1'($urandom());
    in_addr        = step.addr;
    in_data        = step.data;
    last_acc_valid = step.kind == STEP_ACC;
    last_acc_addr  = step.addr;
  endtask

  task automatic drop_expected();
    expect_t kept[$];
    foreach (ret_queue[index]) begin
      if (ret_queue[index].due < quiet_until) begin
        kept.push_back(ret_queue[index]);
      end
    end
    ret_queue = kept;
    kept.delete();
    foreach (cmt_queue[index]) begin
      if (cmt_queue[index].due < quiet_until) begin
        kept.push_back(cmt_queue[index]);
      end
    end
    cmt_queue = kept;
  endtask

  // Drives rst_n low for the given cycles, then waits for ready and checks
  // when it rises, returning at the negedge of the first ready cycle. When the
  // slice was ready, an accumulate is still issued in the cycle rst_n falls,
  // as the top may grant one there. Outputs are not judged in the cycles in
  // which the reset takes effect, because operations in flight may or may not
  // complete there.
  task automatic apply_reset(input int low_cycles, input int clear_cycles);
    int released;
    int risen;
    rst_n        = 1'b0;
    judge        = 1'b1;
    quiet_until  = cycle + 3;
    in_valid     = expect_ready && !barred(8'd7);
    in_op        = OP_ACC;
    in_addr      = 8'd7;
    in_data      = slice_plan::random_word();
    expect_ready = 1'b0;
    drop_expected();

    for (int count = 1; count < low_cycles; count++) begin
      @(negedge clk);
      in_valid = 1'b0;
      if (cycle >= quiet_until && ready !== 1'b0) begin
        fail($sformatf("ready is %b while rst_n is low", ready));
      end
    end
    @(negedge clk);
    in_valid       = 1'b0;
    rst_n          = 1'b1;
    released       = cycle;
    last_acc_valid = 1'b0;

    // A second reset part way through the clear must restart it
    if (clear_cycles > 0) begin
      for (int count = 0; count < clear_cycles; count++) begin
        @(negedge clk);
        if (cycle >= quiet_until && ready !== 1'b0) begin
          fail($sformatf("ready is %b during the clear", ready));
        end
      end
      rst_n       = 1'b0;
      quiet_until = cycle + 3;
      for (int count = 1; count < 3; count++) begin
        @(negedge clk);
      end
      @(negedge clk);
      rst_n    = 1'b1;
      released = cycle;
    end

    while (!(cycle >= quiet_until && ready === 1'b1)) begin
      @(negedge clk);
      if (cycle - released > READY_MAX + 20) begin
        $display("BENCH FAIL ready never rose after reset, ready is %b", ready);
        $finish;
      end
    end
    risen = cycle - released;
    $display("ready rises %0d cycles after rst_n rises, reset held %0d cycles", risen, low_cycles);
    if (risen < READY_MIN || risen > READY_MAX) begin
      fail($sformatf("ready rose %0d cycles after rst_n, expected %0d to %0d", risen, READY_MIN, READY_MAX));
    end
    expect_ready = 1'b1;
    for (int word = 0; word < 256; word++) begin
      reference_memory[word] = '0;
    end
  endtask

  typedef struct {
    int cycle;
    int commits;
    int returns;
  } mark_t;

  mark_t marks [4];

  // After a reset the next step lands in the first ready cycle
  step_t plan[$];

  task automatic run_plan();
    step_t step;
    bit    at_negedge;
    at_negedge = 1'b0;
    while (plan.size() > 0) begin
      step = plan.pop_front();
      if (step.kind == STEP_MARK) begin
        marks[step.cycles] = '{cycle: cycle + (at_negedge ? 0 : 1), commits: cmt_count, returns: ret_count};
        continue;
      end
      if (!at_negedge) begin
        @(negedge clk);
      end
      at_negedge = 1'b0;
      if (step.kind == STEP_RESET || step.kind == STEP_RESET_IN_CLEAR) begin
        apply_reset(step.cycles, (step.kind == STEP_RESET_IN_CLEAR) ? 60 : 0);
        at_negedge = 1'b1;
      end else begin
        drive(step);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference check against worked examples
  // ---------------------------------------------------------------------------
  task automatic check_reference();
    logic [31:0] sum;
    foreach (worked[index]) begin
      sum = fp32_add(worked[index].a, worked[index].b);
      if (sum !== worked[index].sum) begin
        fail($sformatf("reference add %h + %h gave %h, worked example says %h",
                       worked[index].a, worked[index].b, sum, worked[index].sum));
      end
      sum = fp32_add(worked[index].b, worked[index].a);
      if (sum !== worked[index].sum) begin
        fail($sformatf("reference add %h + %h gave %h, worked example says %h",
                       worked[index].b, worked[index].a, sum, worked[index].sum));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Model vectors
  // ---------------------------------------------------------------------------
  // Each word starts at +0 and takes three beats; the model gives the sums.
  localparam int VECTOR_WORDS = 256;
  localparam int VECTOR_BEATS = 3;

  logic [255:0] vector_beats  [VECTOR_WORDS * VECTOR_BEATS];
  logic [255:0] vector_expect [VECTOR_WORDS];

  // Entries are preset to a value that no model sum takes, because a missing
  // or short file leaves them untouched in a two-state simulator.
  localparam logic [255:0] UNREAD = {8{32'h7FBA_DBAD}};

  task automatic load_vectors();
    logic [255:0] sum;
    foreach (vector_beats[index]) begin
      vector_beats[index] = UNREAD;
    end
    foreach (vector_expect[index]) begin
      vector_expect[index] = UNREAD;
    end
    $readmemh("tb/vectors/fp32_beats.hex", vector_beats);
    $readmemh("tb/vectors/fp32_expect.hex", vector_expect);
    for (int word = 0; word < VECTOR_WORDS; word++) begin
      sum = '0;
      for (int beat = 0; beat < VECTOR_BEATS; beat++) begin
        if (vector_beats[VECTOR_BEATS * word + beat] === UNREAD || $isunknown(vector_beats[VECTOR_BEATS * word + beat])) begin
          $display("BENCH FAIL tb/vectors/fp32_beats.hex has no beat %0d", VECTOR_BEATS * word + beat);
          $finish;
        end
        sum = word_add(sum, vector_beats[VECTOR_BEATS * word + beat]);
      end
      if (vector_expect[word] === UNREAD || $isunknown(vector_expect[word])) begin
        $display("BENCH FAIL tb/vectors/fp32_expect.hex has no word %0d", word);
        $finish;
      end
      if (sum !== vector_expect[word]) begin
        fail($sformatf("reference sum of vector word %0d is %h, the model gives %h", word, sum, vector_expect[word]));
      end
    end
  endtask

  // Two words interleaved, so each word's beats are two cycles apart
  task automatic plan_vectors();
    plan_builder.idle(1);
    plan_builder.drain(8'd255);
    for (int pair = 0; pair < VECTOR_WORDS / 2; pair++) begin
      for (int beat = 0; beat < VECTOR_BEATS; beat++) begin
        for (int half = 0; half < 2; half++) begin
          plan_builder.accumulate(8'(2 * pair + half), vector_beats[VECTOR_BEATS * (2 * pair + half) + beat]);
        end
      end
      plan_builder.drain(8'(2 * pair));
      plan_builder.drain(8'(2 * pair + 1));
    end
    plan_builder.idle(4);
  endtask

  // ---------------------------------------------------------------------------
  // Workload figures
  // ---------------------------------------------------------------------------
  task automatic report_workload(input int cycles);
    int done;
    done = marks[2].commits - marks[0].commits + marks[2].returns - marks[0].returns;
    $display("workload: %0d operations in %0d cycles, %0d completed at their fixed latency",
             cycles, marks[1].cycle - marks[0].cycle, done);
    if (marks[1].cycle - marks[0].cycle != cycles || done != cycles) begin
      fail($sformatf("workload completed %0d operations in %0d cycles, expected %0d in %0d",
                     done, marks[1].cycle - marks[0].cycle, cycles, cycles));
    end
    $display("FIGURE cycles %0d", cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  slice_plan plan_builder;

  initial begin
    cycle          = 0;
    errors         = 0;
    judge          = 1'b0;
    quiet_until    = 0;
    expect_ready   = 1'b0;
    ret_count      = 0;
    cmt_count      = 0;
    last_acc_valid = 1'b0;
    last_acc_addr  = 8'h00;
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 4'h0;
    in_valid       = 1'b0;
    in_op          = OP_ACC;
    in_addr        = 8'h00;
    in_data        = '0;
    for (int word = 0; word < 256; word++) begin
      reference_memory[word] = '0;
    end

    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "timing";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    check_reference();

    // Power-up reset from whatever state the registers and memories hold.
    // The accumulate lands in the first cycle with ready high.
    plan_builder = new();
    plan_builder.reset_for(8);
    plan_builder.accumulate(8'd255, slice_plan::small_beat(0));

    case (test_name)
      "timing":   plan_builder.test_timing();
      "forward":  plan_builder.test_forward();
      "fp32":     plan_builder.test_fp32(worked);
      "random":   plan_builder.test_random(5000);
      "workload": plan_builder.test_workload(3000);
      "reset":    plan_builder.test_reset();
      "vectors": begin
        load_vectors();
        plan_vectors();
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    plan_builder.drain_all();
    plan_builder.idle(4);

    @(negedge clk);
    plan = plan_builder.steps;
    run_plan();
    if (test_name == "workload") begin
      report_workload(3000);
    end
    if (ret_queue.size() != 0 || cmt_queue.size() != 0) begin
      fail("operations still outstanding at the end");
    end
    $display("%s: %0d commits, %0d returns checked, %0d errors", test_name, cmt_count, ret_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
