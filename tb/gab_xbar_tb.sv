// -----------------------------------------------------------------------------
// gab_xbar_tb.sv : self-checking testbench of the slice crossbar
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module gab_xbar_tb;

  import gab_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_ERRORS      = 10;
  localparam int BEAT_BOUND      = 8;
  // A drain request still waiting after this many cycles is taken as starved.
  // Rule 4 holds the ports after 16 cycles, so a correct arbiter stays far below.
  localparam int DRAIN_LIVENESS  = 40;

  real         period_ns;
  string       test_name;
  int unsigned seed;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                  clk;
  logic                  rst_n;
  logic [3:0]            acc_valid;
  logic [3:0]            acc_ready;
  logic [3:0][9:0]       acc_addr;
  logic [3:0][255:0]     acc_data;
  logic [3:0]            drq_valid;
  logic [3:0]            drq_ready;
  logic [3:0][7:0]       drq_addr;
  logic [3:0]            slice_ready;
  logic [3:0]            slc_valid;
  logic [3:0]            slc_op;
  logic [3:0][7:0]       slc_addr;
  logic [3:0][255:0]     slc_data;

  gab_xbar dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid),
    .acc_ready   (acc_ready),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data),
    .drq_valid   (drq_valid),
    .drq_ready   (drq_ready),
    .drq_addr    (drq_addr),
    .slice_ready (slice_ready),
    .slc_valid   (slc_valid),
    .slc_op      (slc_op),
    .slc_addr    (slc_addr),
    .slc_data    (slc_data)
  );

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int cycle;
  int errors;
  int order_errors;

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
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: no verdict after %0d cycles", cycle);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference state of the crossbar
  // ---------------------------------------------------------------------------
  // Port and drain registers follow the transfers that the design accepted,
  // and the grants that it made once they were checked, so one fault is
  // reported where it starts.
  logic         p_valid  [4];
  logic [9:0]   p_addr   [4];
  logic [255:0] p_data   [4];
  logic         p_new    [4];
  int           p_accept [4];
  logic         dr_valid [4];
  logic [7:0]   dr_addr  [4];
  int           dr_wait  [4];
  int           dr_age   [4];
  logic         last_valid [4];
  logic [7:0]   last_word  [4];
  logic         core_open;
  logic         reset_before;
  logic         hold_before;

  // Expected outputs of this cycle
  logic         want_valid [4];
  logic         want_op    [4];
  logic [7:0]   want_addr  [4];
  logic [255:0] want_data  [4];
  int           want_port  [4];

  function automatic bit requesting(input int port, input int slice);
    return p_valid[port] && p_addr[port][1:0] == 2'(slice);
  endfunction

  function automatic bit word_barred(input int slice, input logic [7:0] word);
    return last_valid[slice] && word == last_word[slice];
  endfunction

  function automatic bit hold_now();
    for (int slice = 0; slice < 4; slice++) begin
      if (dr_valid[slice] && dr_wait[slice] >= DR_WAIT_HOLD) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Rules 1 to 3 and the one-drain-per-tile choice. Nothing is granted until
  // the registered all-slices-ready condition holds.
  task automatic arbitrate();
    int  candidate [4];
    bit  eligible  [4];
    bit  all_new;
    int  chosen;
    int  port;
    for (int slice = 0; slice < 4; slice++) begin
      candidate[slice] = -1;
      if (core_open) begin
        for (port = 0; port < 4; port++) begin
          if (requesting(port, slice) && !word_barred(slice, p_addr[port][9:2])
              && (candidate[slice] < 0 || p_accept[port] < p_accept[candidate[slice]])) begin
            candidate[slice] = port;
          end
        end
      end
      all_new = 1'b1;
      for (port = 0; port < 4; port++) begin
        if (requesting(port, slice) && !p_new[port]) begin
          all_new = 1'b0;
        end
      end
      eligible[slice] = dr_valid[slice] && core_open && !word_barred(slice, dr_addr[slice])
                        && (candidate[slice] < 0 || (dr_wait[slice] >= DR_WAIT_TAKE && all_new));
    end
    chosen = -1;
    for (int slice = 0; slice < 4; slice++) begin
      if (eligible[slice] && (chosen < 0 || dr_wait[slice] > dr_wait[chosen])) begin
        chosen = slice;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      want_port[slice] = -1;
      want_data[slice] = '0;
      want_addr[slice] = 8'h00;
      want_op[slice]   = OP_ACC;
      if (slice == chosen) begin
        want_valid[slice] = 1'b1;
        want_op[slice]    = OP_DRAIN;
        want_addr[slice]  = dr_addr[slice];
      end else if (candidate[slice] >= 0) begin
        want_valid[slice] = 1'b1;
        want_port[slice]  = candidate[slice];
        want_addr[slice]  = p_addr[candidate[slice]][9:2];
        want_data[slice]  = p_data[candidate[slice]];
      end else begin
        want_valid[slice] = 1'b0;
      end
    end
  endtask

  task automatic reset_state();
    for (int index = 0; index < 4; index++) begin
      p_valid[index]    = 1'b0;
      p_addr[index]     = 10'h000;
      p_data[index]     = '0;
      p_new[index]      = 1'b0;
      p_accept[index]   = 0;
      dr_valid[index]   = 1'b0;
      dr_addr[index]    = 8'h00;
      dr_wait[index]    = 0;
      dr_age[index]     = 0;
      last_valid[index] = 1'b0;
      last_word[index]  = 8'h00;
    end
    core_open    = 1'b0;
    reset_before = 1'b1;
    hold_before  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Tests are lists of phases. Each call of step() sets the inputs of one
  // cycle: reset, slice readys, and the beats and drain requests on offer,
  // which stay on offer until accepted. Each beat carries its port and a
  // per-port sequence number in its low bits, so every grant names its beat.
  typedef enum int {PHASE_TRAFFIC, PHASE_RESET, PHASE_FIRST, PHASE_STARVE, PHASE_HOLD, PHASE_DRAINS, PHASE_FULL,
                    PHASE_TRACE, PHASE_SETTLE} phase_kind_t;

  // Cycle 0 of the four-port trace is this many cycles into its phase
  localparam int TRACE_START = 7;

  typedef struct {
    phase_kind_t kind;
    int          cycles;
    int          load;
    int          drain_load;
    int          spread;
    int          slice;
    int          variant;
    int          clear [4];
  } phase_t;

  class xbar_stimulus;

    phase_t       phases[$];
    phase_t       phase;
    int           count;
    logic         reset_n;
    logic [3:0]   slices_ready;
    logic         offer_valid [4];
    logic [9:0]   offer_addr  [4];
    logic [255:0] offer_data  [4];
    int           offer_sequence   [4];
    logic         request_valid [4];
    logic [7:0]   request_addr  [4];
    logic [7:0]   hot;
    int           trace_cycle;
    int           trace_sequence;
    logic [9:0]   trace_word_a;
    logic [9:0]   trace_word_b;

    function new();
      count        = 0;
      trace_cycle  = -1;
      reset_n      = 1'b0;
      slices_ready = 4'b0000;
      hot          = 8'h00;
      for (int index = 0; index < 4; index++) begin
        offer_valid[index]   = 1'b0;
        offer_addr[index]    = 10'h000;
        offer_data[index]    = '0;
        offer_sequence[index]     = 0;
        request_valid[index] = 1'b0;
        request_addr[index]  = 8'h00;
      end
    endfunction

    static function logic [255:0] beat_data(input int port, input int sequence_number);
      logic [255:0] value;
      for (int part = 0; part < 8; part++) begin
        value[32*part +: 32] = $urandom();
      end
      value[15:0]  = 16'(sequence_number);
      value[19:16] = 4'(port);
      return value;
    endfunction

    function void offer(input int port, input logic [9:0] addr);
      if (!offer_valid[port]) begin
        offer_valid[port] = 1'b1;
        offer_addr[port]  = addr;
        offer_data[port]  = beat_data(port, offer_sequence[port]);
        offer_sequence[port]++;
      end
    endfunction

    function void request(input int slice, input logic [7:0] word);
      if (!request_valid[slice]) begin
        request_valid[slice] = 1'b1;
        request_addr[slice]  = word;
      end
    endfunction

    function void add(input phase_kind_t kind, input int cycles, input int load = 0, input int drain_load = 0,
                      input int spread = 1, input int slice = 0, input int variant = 0);
      phase_t entry;
      entry.kind       = kind;
      entry.cycles     = cycles;
      entry.load       = load;
      entry.drain_load = drain_load;
      entry.spread     = spread;
      entry.slice      = slice;
      entry.variant    = variant;
      for (int index = 0; index < 4; index++) begin
        entry.clear[index] = $urandom_range(3, 30);
      end
      phases.push_back(entry);
    endfunction

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------
    // Core reset, core_open and the first cycle after. The first phase is the
    // power-up reset.
    function void plan_open();
      int low [5]      = '{1, 2, 3, 2, 5};
      int variants [5] = '{1, 1, 2, 3, 0};
      for (int round = 0; round < 5; round++) begin
        add(PHASE_TRAFFIC, 150, 70, 10, 4);
        add(PHASE_RESET, low[round], 0, 0, 1, 0, variants[round]);
        add(PHASE_FIRST, 1);
      end
      add(PHASE_TRAFFIC, 300, 60, 10, 8);
    endfunction

    // Design review finding 1: one port always on word W, one on other words
    // of the same slice, two more on W; drain requests join in later rounds
    function void plan_starve();
      for (int round = 0; round < 8; round++) begin
        add(PHASE_STARVE, 200, 0, 0, 1, round % 4, round);
      end
    endfunction

    // Second review case 3: ports stream to slice 0 with a new word every
    // cycle while a drain request for slice 0 waits
    function void plan_hold();
      for (int round = 0; round < 6; round++) begin
        add(PHASE_HOLD, 300, 0, 0, (round < 3) ? 2 : 4, 0, round);
      end
    endfunction

    function void plan_drains();
      add(PHASE_DRAINS, 2000, 85, 100, 6);
    endfunction

    function void plan_full();
      for (int slice = 0; slice < 4; slice++) begin
        add(PHASE_FULL, 500, 100, 100, 2, slice);
      end
    endfunction

    // Protocol model check, section 4.1: words A and B of one slice. Cycle 0
    // grants port 3's beat to A. At edge 0 port 1 takes A and ports 2 and 3
    // take B, so in cycle 1 the beat to A waits first in port order and is
    // barred. The beat of port 3 is tracked. Beats enter port 0 (B) and port
    // 2 (A) at edge 1, port 1 (B) at edge 3 and port 2 (B) at edge 6. A round
    // robin with its pointer at 0 after cycle 0 grants the tracked beat in
    // its ninth cycle in P.
    function void plan_trace();
      for (int round = 0; round < 8; round++) begin
        add(PHASE_TRACE, 30, 0, 0, 1, round % 4, round);
      end
    endfunction

    function void plan_random();
      add(PHASE_TRAFFIC, 1500, 50, 5, 16);
      add(PHASE_TRAFFIC, 1500, 90, 20, 3);
    endfunction

    // -------------------------------------------------------------------------
    // One cycle
    // -------------------------------------------------------------------------
    // Returns 0 once every phase has run
    function bit step();
      logic [7:0] word;
      if (count == 0) begin
        if (phases.size() == 0) begin
          return 1'b0;
        end
        phase = phases.pop_front();
        hot   = 8'($urandom());
      end
      reset_n     = 1'b1;
      trace_cycle = (phase.kind == PHASE_TRACE) ? count - TRACE_START : -1;

      case (phase.kind)
        PHASE_TRAFFIC: begin
          for (int port = 0; port < 4; port++) begin
            if ($urandom_range(0, 99) < phase.load) begin
              word = 8'($urandom_range(0, phase.spread - 1));
              offer(port, {word, 2'($urandom())});
            end
          end
          for (int slice = 0; slice < 4; slice++) begin
            if ($urandom_range(0, 99) < phase.drain_load) begin
              request(slice, 8'($urandom_range(0, phase.spread - 1)));
            end
          end
        end

        // rst_n is low for phase.cycles, each slice_ready falls two cycles
        // after rst_n and rises after its own clear time, as the slices
        // register the reset again. Drain requests are withdrawn during
        // reset, as the drain engine is reset too. Variant bit 0 offers beats
        // all along, bit 1 requests drains during the clear.
        PHASE_RESET: begin
          reset_n = (count < phase.cycles) ? 1'b0 : 1'b1;
          for (int slice = 0; slice < 4; slice++) begin
            if (count == 2) begin
              slices_ready[slice] = 1'b0;
            end else if (count > 2 && count >= phase.cycles + phase.clear[slice]) begin
              slices_ready[slice] = 1'b1;
            end
            if (count <= phase.cycles) begin
              request_valid[slice] = 1'b0;
            end else if (phase.variant[1] && count == phase.cycles + 1 + slice) begin
              request(slice, 8'($urandom()));
            end
          end
          if (phase.variant[0]) begin
            for (int port = 0; port < 4; port++) begin
              offer(port, 10'($urandom()));
            end
          end
          if (count > 2 && count >= phase.cycles && &slices_ready) begin
            count = -1;
          end
        end

        // A beat on every port, each to its own slice, in the cycle after
        // every slice is ready
        PHASE_FIRST: begin
          for (int port = 0; port < 4; port++) begin
            offer(port, 10'(4 * port + port));
          end
        end

        PHASE_STARVE: begin
          for (int port = 0; port < 4; port++) begin
            if (port == (phase.variant + 3) % 4) begin
              offer(port, {8'(hot + 8'($urandom_range(1, 255))), 2'(phase.slice)});
            end else begin
              offer(port, {hot, 2'(phase.slice)});
            end
          end
          if (phase.variant >= 4 && $urandom_range(0, 3) == 0) begin
            request(phase.slice, ($urandom_range(0, 1) == 0) ? hot : 8'($urandom()));
          end
        end

        PHASE_HOLD: begin
          for (int port = 0; port < phase.spread; port++) begin
            offer(port, {8'((count * phase.spread + port) % 128), 2'd0});
          end
          for (int port = phase.spread; port < 4; port++) begin
            offer(port, {8'($urandom()), 2'(port)});
          end
          if (count >= 10 + phase.variant) begin
            request(0, 8'(200 + phase.variant));
          end
        end

        // Word B lies in the other bank in odd rounds
        PHASE_TRACE: begin
          trace_word_a = {hot, 2'(phase.slice)};
          trace_word_b = {hot ^ (phase.variant[0] ? 8'h80 : 8'h05), 2'(phase.slice)};
          case (trace_cycle)
            -1: offer(3, trace_word_a);
            0: begin
              offer(1, trace_word_a);
              offer(2, trace_word_b);
              trace_sequence = offer_sequence[3];
              offer(3, trace_word_b);
            end
            1: begin
              offer(0, trace_word_b);
              offer(2, trace_word_a);
            end
            3: offer(1, trace_word_b);
            6: offer(2, trace_word_b);
            default: ;
          endcase
        end

        PHASE_DRAINS, PHASE_FULL: begin
          for (int port = 0; port < 4; port++) begin
            if ($urandom_range(0, 99) < phase.load) begin
              word = 8'($urandom_range(0, phase.spread - 1));
              offer(port, {word, (phase.kind == PHASE_FULL) ? 2'(phase.slice) : 2'($urandom())});
            end
          end
          for (int slice = 0; slice < 4; slice++) begin
            request(slice, 8'($urandom_range(0, phase.spread - 1)));
          end
        end

        default: ;
      endcase

      count++;
      if (phase.kind != PHASE_RESET && count >= phase.cycles) begin
        count = 0;
      end
      return 1'b1;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  int wait_count [BEAT_BOUND + 2];
  int granted_sequence [4];
  int port_grants [4];
  int drain_grants;
  int drain_wait_max;
  int beats_lost_to_reset;
  int trace_rounds;
  int trace_worst;
  int trace_granted_in;

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------
  // The stimulus of the cycle is applied at the negedge. The outputs are first
  // sampled with every valid inverted and every address and data randomized,
  // then with the real inputs. Readys and grants must not change, as they come
  // from registered state only.
  bit judge;

  task automatic run_cycle();
    logic [3:0]        probe_acc_ready;
    logic [3:0]        probe_drq_ready;
    logic [3:0]        probe_slc_valid;
    logic [3:0]        probe_slc_op;
    logic [3:0][7:0]   probe_slc_addr;
    logic [3:0][255:0] probe_slc_data;
    logic              granted [4];
    int                drain_count;
    int                port;
    bit                hold_now_value;
    bit                ready_free;
    logic              want_ready;

    @(negedge clk);
    rst_n       = stimulus.reset_n;
    slice_ready = stimulus.slices_ready;
    judge       = cycle >= 2;

    // Probe inputs
    for (int index = 0; index < 4; index++) begin
      acc_valid[index] = !stimulus.offer_valid[index];
      acc_addr[index]  = 10'($urandom());
      acc_data[index]  = xbar_stimulus::beat_data(7, 0);
      drq_valid[index] = !stimulus.request_valid[index];
      drq_addr[index]  = 8'($urandom());
    end
    #(period_ns / 10.0);
    probe_acc_ready = acc_ready;
    probe_drq_ready = drq_ready;
    probe_slc_valid = slc_valid;
    probe_slc_op    = slc_op;
    probe_slc_addr  = slc_addr;
    probe_slc_data  = slc_data;

    // Real inputs
    for (int index = 0; index < 4; index++) begin
      acc_valid[index] = stimulus.offer_valid[index];
      acc_addr[index]  = stimulus.offer_valid[index] ? stimulus.offer_addr[index] : 10'($urandom());
      acc_data[index]  = stimulus.offer_valid[index] ? stimulus.offer_data[index] : xbar_stimulus::beat_data(7, 1);
      drq_valid[index] = stimulus.request_valid[index];
      drq_addr[index]  = stimulus.request_valid[index] ? stimulus.request_addr[index] : 8'($urandom());
    end
    #(period_ns / 10.0);

    if (!judge) begin
      return;
    end

    if (probe_acc_ready !== acc_ready || probe_drq_ready !== drq_ready) begin
      fail($sformatf("readys depend on valid, address or data: acc_ready %b then %b, drq_ready %b then %b",
                     probe_acc_ready, acc_ready, probe_drq_ready, drq_ready));
    end
    if (probe_slc_valid !== slc_valid || probe_slc_op !== slc_op || probe_slc_addr !== slc_addr
        || probe_slc_data !== slc_data) begin
      fail($sformatf("grants depend on valid, address or data: slc_valid %b then %b", probe_slc_valid, slc_valid));
    end

    // Reset: nothing may be accepted while the logic is in reset
    if (rst_n !== 1'b1) begin
      if (acc_ready !== 4'b0000) begin
        fail($sformatf("acc_ready is %b while rst_n is low", acc_ready));
      end
      for (int index = 0; index < 4; index++) begin
        if (p_valid[index]) begin
          beats_lost_to_reset++;
          granted_sequence[index]++;
        end
        if (stimulus.offer_valid[index] && acc_ready[index]) begin
          stimulus.offer_valid[index] = 1'b0;
          granted_sequence[index]++;
        end
      end
      reset_state();
      return;
    end

    // A low slice_ready means that slice is in reset or clearing
    if (acc_ready !== 4'b0000 && slice_ready !== 4'b1111) begin
      fail($sformatf("acc_ready is %b while slice_ready is %b", acc_ready, slice_ready));
    end

    // Four-port trace: the state of its cycle 1 must have been reached
    if (stimulus.trace_cycle == 0) begin
      trace_granted_in = -1;
    end
    if (stimulus.trace_cycle == 1) begin
      port = int'(stimulus.trace_word_a[1:0]);
      if (p_valid[0] || !p_valid[1] || p_addr[1] != stimulus.trace_word_a || !p_valid[2]
          || p_addr[2] != stimulus.trace_word_b || !p_valid[3] || p_addr[3] != stimulus.trace_word_b
          || p_data[3][15:0] != 16'(stimulus.trace_sequence) || p_accept[1] > p_accept[2]
          || !last_valid[port] || last_word[port] != stimulus.trace_word_a[9:2]) begin
        fail("four-port trace: the state of its cycle 1 was not reached");
      end
    end

    arbitrate();
    hold_now_value = hold_now();

    // Grants against the rules. A port grant that is legal but not the oldest
    // waiting beat is counted apart, so the other checks go on.
    drain_count = 0;
    for (int slice = 0; slice < 4; slice++) begin
      granted[slice] = 1'b0;
      port           = -1;
      if (slc_valid[slice] === 1'b1 && slc_op[slice] === OP_ACC) begin
        for (int index = 0; index < 4; index++) begin
          if (requesting(index, slice) && p_addr[index][9:2] == slc_addr[slice] && p_data[index] == slc_data[slice]) begin
            port = index;
          end
        end
      end

      if (slc_valid[slice] !== want_valid[slice]) begin
        fail($sformatf("slice %0d: slc_valid %b, expected %b (%s)", slice, slc_valid[slice], want_valid[slice],
                       !want_valid[slice] ? "no grant" : (want_op[slice] == OP_DRAIN)
                       ? $sformatf("drain of word %0d", want_addr[slice])
                       : $sformatf("port %0d word %0d", want_port[slice], want_addr[slice])));
      end else if (want_valid[slice] && want_op[slice] == OP_ACC && slc_op[slice] === OP_ACC && port >= 0
                   && port != want_port[slice] && !word_barred(slice, slc_addr[slice])) begin
        order_errors++;
        if (order_errors <= 5) begin
          $display("ERROR cycle %0d: slice %0d: rule 1 order: port %0d granted (in P since cycle %0d), oldest is port %0d (since cycle %0d)",
                   cycle, slice, port, p_accept[port] + 1, want_port[slice], p_accept[want_port[slice]] + 1);
        end
      end else if (want_valid[slice] && (slc_op[slice] !== want_op[slice] || slc_addr[slice] !== want_addr[slice])) begin
        fail($sformatf("slice %0d: granted op %b word %0d, expected %s", slice, slc_op[slice], slc_addr[slice],
                       (want_op[slice] == OP_DRAIN) ? $sformatf("drain of word %0d (waited %0d)", want_addr[slice], dr_wait[slice])
                       : $sformatf("port %0d word %0d", want_port[slice], want_addr[slice])));
      end
      // The slice ignores the data of a drain
      if (!(want_valid[slice] && want_op[slice] == OP_DRAIN)
          && slc_data[slice] !== ((port >= 0) ? p_data[port] : want_data[slice])) begin
        fail($sformatf("slice %0d: slc_data %h does not belong to the grant", slice, slc_data[slice]));
      end

      if (slc_valid[slice] === 1'b1) begin
        if (!slice_ready[slice]) begin
          fail($sformatf("slice %0d granted while its ready is low", slice));
        end
        if (last_valid[slice] && slc_addr[slice] == last_word[slice]) begin
          fail($sformatf("slice %0d: word %0d granted in the cycle after an accumulate to it", slice, slc_addr[slice]));
        end
        if (slc_op[slice] === OP_DRAIN) begin
          drain_count++;
          if (!dr_valid[slice] || slc_addr[slice] !== dr_addr[slice]) begin
            fail($sformatf("slice %0d: drain of word %0d granted with no such request", slice, slc_addr[slice]));
          end else begin
            granted[slice] = 1'b1;
          end
        end else if (port < 0) begin
          fail($sformatf("slice %0d: accumulate to word %0d matches no waiting beat", slice, slc_addr[slice]));
        end else begin
          want_port[slice] = port;
          granted[slice]   = 1'b1;
        end
      end
    end
    if (drain_count > 1) begin
      fail($sformatf("%0d drain grants in one cycle", drain_count));
    end

    // Latency of every waiting beat, counted in cycles in P
    for (int index = 0; index < 4; index++) begin
      if (p_valid[index]) begin
        bit served;
        served = 1'b0;
        for (int slice = 0; slice < 4; slice++) begin
          if (granted[slice] && slc_op[slice] === OP_ACC && want_port[slice] == index) begin
            served = 1'b1;
          end
        end
        if (served) begin
          if (cycle - p_accept[index] > BEAT_BOUND) begin
            fail($sformatf("port %0d beat to word %0d granted in its cycle %0d in P", index, p_addr[index], cycle - p_accept[index]));
          end
          wait_count[(cycle - p_accept[index] > BEAT_BOUND) ? BEAT_BOUND + 1 : cycle - p_accept[index]]++;
          if (p_data[index][15:0] != 16'(granted_sequence[index])) begin
            fail($sformatf("port %0d granted beat %0d, expected beat %0d", index, p_data[index][15:0], granted_sequence[index]));
          end
          granted_sequence[index]++;
          port_grants[index]++;
          if (stimulus.trace_cycle >= 0 && index == 3 && p_addr[3] == stimulus.trace_word_b
              && p_data[3][15:0] == 16'(stimulus.trace_sequence)) begin
            trace_granted_in = cycle - p_accept[3];
          end
        end else if (cycle - p_accept[index] >= BEAT_BOUND) begin
          fail($sformatf("port %0d beat to word %0d still not granted in its cycle %0d in P", index, p_addr[index], cycle - p_accept[index]));
        end
      end
    end
    if (stimulus.trace_cycle == 2 * BEAT_BOUND) begin
      if (trace_granted_in < 0 || trace_granted_in > BEAT_BOUND) begin
        fail($sformatf("four-port trace: the late beat of port 3 was not granted by its cycle %0d in P", BEAT_BOUND));
      end else begin
        trace_rounds++;
        trace_worst = (trace_granted_in > trace_worst) ? trace_granted_in : trace_worst;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (dr_valid[slice] && dr_age[slice] > DRAIN_LIVENESS) begin
        fail($sformatf("drain request on slice %0d waits %0d cycles", slice, dr_age[slice]));
      end
    end

    // Readys. Either timing of the registered drain hold is taken: from the
    // waits of this cycle or of the one before.
    for (int index = 0; index < 4; index++) begin
      ready_free = !p_valid[index];
      for (int slice = 0; slice < 4; slice++) begin
        if (granted[slice] && slc_op[slice] === OP_ACC && want_port[slice] == index) begin
          ready_free = 1'b1;
        end
      end
      want_ready = core_open && ready_free;
      if (hold_now_value && hold_before) begin
        want_ready = 1'b0;
      end
      if (acc_ready[index] !== want_ready && !(hold_now_value != hold_before && acc_ready[index] === 1'b0)) begin
        fail($sformatf("acc_ready[%0d] is %b, expected %b (core open %b, port register %s, drain hold %b/%b)",
                       index, acc_ready[index], want_ready, core_open, p_valid[index] ? "full" : "empty",
                       hold_before, hold_now_value));
      end
      // Drain requests are refused in the first cycle after reset, while the
      // drain engine is still in its own reset.
      if (drq_ready[index] !== (!dr_valid[index] && !reset_before)) begin
        fail($sformatf("drq_ready[%0d] is %b with the request register %s%s", index, drq_ready[index],
                       dr_valid[index] ? "full" : "empty", reset_before ? " in the first cycle after reset" : ""));
      end
    end

    // Next state
    for (int slice = 0; slice < 4; slice++) begin
      last_valid[slice] = granted[slice] && slc_op[slice] === OP_ACC;
      last_word[slice]  = slc_addr[slice];
      if (granted[slice] && slc_op[slice] === OP_DRAIN) begin
        drain_grants++;
        if (dr_age[slice] > drain_wait_max) begin
          drain_wait_max = dr_age[slice];
        end
        dr_valid[slice] = 1'b0;
      end else if (dr_valid[slice]) begin
        dr_age[slice]++;
        if (dr_wait[slice] < 31) begin
          dr_wait[slice]++;
        end
      end
      if (stimulus.request_valid[slice] && drq_ready[slice]) begin
        stimulus.request_valid[slice] = 1'b0;
        dr_valid[slice]      = 1'b1;
        dr_addr[slice]       = stimulus.request_addr[slice];
        dr_wait[slice]       = 0;
        dr_age[slice]        = 0;
      end
    end
    for (int index = 0; index < 4; index++) begin
      bit freed;
      freed = 1'b0;
      for (int slice = 0; slice < 4; slice++) begin
        if (granted[slice] && slc_op[slice] === OP_ACC && want_port[slice] == index) begin
          freed = 1'b1;
        end
      end
      p_new[index] = 1'b0;
      if (freed) begin
        p_valid[index] = 1'b0;
      end
      if (stimulus.offer_valid[index] && acc_ready[index]) begin
        stimulus.offer_valid[index] = 1'b0;
        p_valid[index]     = 1'b1;
        p_new[index]       = 1'b1;
        p_addr[index]      = stimulus.offer_addr[index];
        p_data[index]      = stimulus.offer_data[index];
        p_accept[index]    = cycle;
      end
    end
    // The crossbar ignores slice_ready in the first cycle after its reset,
    // because the slices' own reset registers lag by one cycle.
    core_open    = !reset_before && &slice_ready;
    reset_before = 1'b0;
    hold_before  = hold_now_value;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  xbar_stimulus stimulus;

  initial begin
    cycle               = 0;
    errors              = 0;
    order_errors        = 0;
    judge               = 1'b0;
    drain_grants        = 0;
    drain_wait_max      = 0;
    beats_lost_to_reset = 0;
    trace_rounds        = 0;
    trace_worst         = 0;
    trace_granted_in    = -1;
    rst_n               = 1'b0;
    slice_ready         = 4'b0000;
    acc_valid           = 4'b0000;
    acc_addr            = '0;
    acc_data            = '0;
    drq_valid           = 4'b0000;
    drq_addr            = '0;
    for (int index = 0; index < 4; index++) begin
      granted_sequence[index] = 0;
      port_grants[index] = 0;
    end
    for (int index = 0; index < BEAT_BOUND + 2; index++) begin
      wait_count[index] = 0;
    end
    reset_state();

    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Power-up reset first; outputs are judged once it has acted for two cycles
    stimulus = new();
    stimulus.add(PHASE_RESET, 4);
    case (test_name)
      "open":   stimulus.plan_open();
      "starve": stimulus.plan_starve();
      "hold":   stimulus.plan_hold();
      "drains": stimulus.plan_drains();
      "full":   stimulus.plan_full();
      "random": stimulus.plan_random();
      "trace":  stimulus.plan_trace();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    stimulus.add(PHASE_SETTLE, 2 * BEAT_BOUND + DRAIN_LIVENESS);

    while (stimulus.step()) begin
      run_cycle();
    end

    $display("%s: beats granted by port %0d %0d %0d %0d, drains %0d, longest drain wait %0d, beats lost to reset %0d",
             test_name, port_grants[0], port_grants[1], port_grants[2], port_grants[3], drain_grants, drain_wait_max,
             beats_lost_to_reset);
    $display("cycles in P at grant: 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d over:%0d",
             wait_count[1], wait_count[2], wait_count[3], wait_count[4], wait_count[5], wait_count[6],
             wait_count[7], wait_count[8], wait_count[9]);
    if (test_name == "trace") begin
      $display("trace: late beat granted by its cycle %0d in P in %0d rounds", trace_worst, trace_rounds);
    end
    if (order_errors > 0) begin
      fail($sformatf("%0d port grants not to the oldest waiting beat (rule 1)", order_errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
