// -----------------------------------------------------------------------------
// gab_xbar.sv : port registers, drain requests and slice crossbar
// -----------------------------------------------------------------------------
module gab_xbar
  import gab_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0]                    acc_valid,
  output logic [PORTS-1:0]                    acc_ready,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]     acc_addr,
  input  logic [PORTS-1:0][WORD_BITS-1:0]     acc_data,
  input  logic [SLICES-1:0]                   drq_valid,
  output logic [SLICES-1:0]                   drq_ready,
  input  logic [SLICES-1:0][SLICE_BITS-1:0]   drq_addr,
  input  logic [SLICES-1:0]                   slice_ready,
  output logic [SLICES-1:0]                   slc_valid,
  output logic [SLICES-1:0]                   slc_op,
  output logic [SLICES-1:0][SLICE_BITS-1:0]   slc_addr,
  output logic [SLICES-1:0][WORD_BITS-1:0]    slc_data,
  // Held low when left open, so that a bench without scan needs no connection
  input  logic                                scan_en = 1'b0
);

  localparam int PAIRS      = SLICES * (SLICES - 1) / 2;
  localparam int PORT_PAIRS = PORTS * (PORTS - 1) / 2;

  // Port registers
  logic [PORTS-1:0]        port_valid;
  logic [SLICE_BITS-1:0]   port_word [PORTS];
  logic [WORD_BITS-1:0]    port_data [PORTS];
  logic [PORTS-1:0]        port_load;
  logic [PORTS-1:0]        port_granted;
  logic [PORTS-1:0]        port_valid_next;
  logic                    accept_open;
  logic                    rst_n_prev;
  logic                    slices_open;
  logic [PORT_PAIRS-1:0]   port_order;
  logic [PORT_PAIRS-1:0]   port_order_next;
  logic [PORTS-1:0]        port_ahead [PORTS];

  // Drain request registers
  logic [SLICES-1:0]       drain_valid;
  logic [SLICE_BITS-1:0]   drain_addr [SLICES];
  logic [SLICES-1:0]       drain_load;
  logic [SLICES-1:0]       drain_valid_next;
  logic [DR_WAIT_BITS-1:0] drain_wait_next [SLICES];
  logic [SLICES-1:0]       drain_overdue;
  logic [PAIRS-1:0]        drain_order;
  logic [PAIRS-1:0]        drain_order_next;
  logic [SLICES-1:0]       drain_ahead [SLICES];

  // Arbitration inputs, registered one cycle ahead
  logic [PORTS-1:0]        request [SLICES];
  logic [PORTS-1:0]        request_next [SLICES];
  logic [PORTS-1:0]        open [SLICES];
  logic [PORTS-1:0]        open_next [SLICES];
  logic [SLICES-1:0]       drain_request;
  logic [SLICES-1:0]       drain_take;

  // Grants
  logic [PORTS-1:0]        candidate [SLICES];
  logic [PORTS-1:0]        grant [SLICES];
  logic [SLICES-1:0]       candidate_by_port [PORTS];
  logic [SLICES-1:0]       chosen_by_port [PORTS];
  logic [SLICES-1:0]       port_any;
  logic [SLICES-1:0]       drain_eligible;
  logic [SLICES-1:0]       drain_chosen;
  logic [SLICES-1:0]       accumulate_valid;
  logic [SLICE_BITS-1:0]   accumulate_word [SLICES];

  // ---------------------------------------------------------------------------
  // Accumulate port handshake
  // ---------------------------------------------------------------------------
  // Ready comes from registered state and this cycle's grant only, never from
  // the offered beat, because the port budget leaves no time for it.
  assign acc_ready = {PORTS{rst_n && accept_open}} & (~port_valid | port_granted);
  assign port_load = acc_valid & acc_ready;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  assign port_valid_next = port_load | (port_valid & ~port_granted);

  // The slices register the reset once more, so their ready falls a cycle after
  // ours. A one-cycle reset would otherwise leave a stale ready for one cycle.
  // keep: synthesis would merge this register with the AXI4-Lite bridge's
  // first reset stage, which has the same input, and the one register would
  // then serve the drain engine's drq*_ready from the bridge's side of the
  // tile. The bridge's stage carries keep too, since two kept registers are
  // never merged.
  (* keep *) always_ff @(posedge clk) begin
    rst_n_prev <= rst_n;
  end

  assign slices_open = rst_n_prev && &slice_ready;

  // Accept only with every slice ready and no drain request overdue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= '0;
      port_order  <= '0;
      accept_open <= 1'b0;
    end else begin
      port_valid  <= port_valid_next;
      port_order  <= port_order_next;
      accept_open <= slices_open && !(|drain_overdue);
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : port_register
    logic [ADDR_BITS-1:0] addr;
    logic [WORD_BITS-1:0] data;
    logic                 data_clock;
    logic [SLICES-1:0]    match_offered;
    logic [SLICES-1:0]    match_held;
    logic                 barred_next;
    logic [1:0]           slice_next;

    always_ff @(posedge clk) begin
      if (port_load[port]) begin
        addr <= acc_addr[port];
      end
    end

    gab_clock_gate u_gate (
      .clk       (clk),
      .enable    (port_load[port] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= acc_data[port];
    end

    assign port_word[port] = addr[ADDR_BITS-1:2];
    assign port_data[port] = data;

    // Bars, requests and drain conditions are computed for the next cycle and
    // registered, so that the grant and the accumulate ready start at flops.
    for (genvar slice = 0; slice < SLICES; slice++) begin : bar
      assign match_offered[slice] = accumulate_valid[slice] && acc_addr[port] == {accumulate_word[slice], 2'(slice)};
      assign match_held[slice]    = accumulate_valid[slice] && addr == {accumulate_word[slice], 2'(slice)};
    end

    assign barred_next = port_load[port] ? |match_offered : |match_held;
    assign slice_next  = port_load[port] ? acc_addr[port][1:0] : addr[1:0];

    for (genvar slice = 0; slice < SLICES; slice++) begin : route
      assign request_next[slice][port]      = port_valid_next[port] && slice_next == 2'(slice);
      assign open_next[slice][port]         = request_next[slice][port] && !barred_next;
      assign candidate_by_port[port][slice] = candidate[slice][port];
      assign chosen_by_port[port][slice]    = request[slice][port] && drain_chosen[slice];
    end

    // A candidate implies its request, so only the port's own slice can take
    // its grant for a drain.
    assign port_granted[port] = |candidate_by_port[port] && !(|chosen_by_port[port]);
  end

  // Oldest beat first, ties to the lower port. A beat that loads goes behind
  // every beat already waiting, and beats that load together keep port order.
  for (genvar low = 0; low < PORTS; low++) begin : port_order_row
    assign port_ahead[low][low] = 1'b1;
    for (genvar high = low + 1; high < PORTS; high++) begin : port_order_pair
      localparam int PAIR = low * (2 * PORTS - low - 1) / 2 + high - low - 1;
      assign port_ahead[low][high] = port_order[PAIR];
      assign port_ahead[high][low] = !port_order[PAIR];
      assign port_order_next[PAIR] = port_load[high] || (port_order[PAIR] && !port_load[low]);
    end
  end

  // ---------------------------------------------------------------------------
  // Drain request registers
  // ---------------------------------------------------------------------------
  // The drain engine leaves reset a cycle after the crossbar, so its requests
  // are refused in that cycle.
  assign drq_ready  = ~drain_valid & {SLICES{rst_n_prev}};
  assign drain_load = drq_valid & drq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= '0;
      drain_order <= '0;
    end else begin
      drain_valid <= drain_valid_next;
      drain_order <= drain_order_next;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : drain_register
    logic [SLICE_BITS-1:0]   addr;
    logic [SLICE_BITS-1:0]   addr_next;
    logic [DR_WAIT_BITS-1:0] wait_count;
    logic [DR_WAIT_BITS-1:0] wait_next;
    logic                    barred_next;
    logic                    fresh_next;
    logic                    request_drain;
    logic                    request_drain_next;
    logic                    take;
    logic                    open_any;
    logic [PORTS-1:0]        request_port;
    logic [PORTS-1:0]        open_port;

    assign drain_valid_next[slice] = drain_load[slice] || (drain_valid[slice] && !drain_chosen[slice]);
    assign addr_next               = drain_load[slice] ? drq_addr[slice] : addr;
    assign barred_next             = accumulate_valid[slice] && addr_next == accumulate_word[slice];

    // Waiting cycles, saturating
    assign wait_next = drain_load[slice] ? '0 : (drain_valid[slice] && !(&wait_count)) ? wait_count + 1'b1 : wait_count;

    // Every port beat waiting for the slice is new in its port register
    assign fresh_next = &(~request_next[slice] | port_load);

    assign request_drain_next = drain_valid_next[slice] && !barred_next && slices_open;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count    <= '0;
        request_port  <= '0;
        open_port     <= '0;
        open_any      <= 1'b0;
        request_drain <= 1'b0;
        take          <= 1'b0;
      end else begin
        wait_count    <= wait_next;
        request_port  <= request_next[slice];
        open_port     <= open_next[slice];
        open_any      <= |open_next[slice];
        request_drain <= request_drain_next;
        take          <= request_drain_next && wait_next >= DR_WAIT_BITS'(DR_WAIT_TAKE) && fresh_next;
      end
    end

    always_ff @(posedge clk) begin
      addr <= addr_next;
    end

    assign drain_addr[slice]      = addr;
    assign drain_wait_next[slice] = wait_next;
    assign drain_request[slice]   = request_drain;
    assign drain_take[slice]      = take;
    assign request[slice]         = request_port;
    assign open[slice]            = open_port;
    assign port_any[slice]        = open_any;

    // Long wait holds every accumulate port
    assign drain_overdue[slice] = drain_valid_next[slice] && wait_next >= DR_WAIT_BITS'(DR_WAIT_HOLD);
  end

  // Oldest request first, ties to the lower slice
  for (genvar low = 0; low < SLICES; low++) begin : drain_order_row
    assign drain_ahead[low][low] = 1'b1;
    for (genvar high = low + 1; high < SLICES; high++) begin : drain_order_pair
      localparam int PAIR = low * (2 * SLICES - low - 1) / 2 + high - low - 1;
      assign drain_ahead[low][high]  = drain_order[PAIR];
      assign drain_ahead[high][low]  = !drain_order[PAIR];
      assign drain_order_next[PAIR]  = drain_wait_next[low] >= drain_wait_next[high];
    end
  end

  // ---------------------------------------------------------------------------
  // Slice arbiters and slice inputs
  // ---------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_select
    logic [SLICE_BITS-1:0] word;
    logic [WORD_BITS-1:0]  data;

    gab_xbar_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .port_request   (request[slice]),
      .port_open      (open[slice]),
      .port_ahead     (port_ahead),
      .port_any       (port_any[slice]),
      .drain_request  (drain_request[slice]),
      .drain_take     (drain_take[slice]),
      .drain_chosen   (drain_chosen[slice]),
      .port_candidate (candidate[slice]),
      .drain_eligible (drain_eligible[slice]),
      .port_grant     (grant[slice])
    );

    // One drain per cycle over the tile
    assign drain_chosen[slice] = drain_eligible[slice] && !(|(drain_eligible & ~drain_ahead[slice]));

    // The slice ignores the data of a drain, so the data select leaves the
    // drain choice out, which keeps the wide fanout off its path.
    always_comb begin
      word = '0;
      data = '0;
      for (int port = 0; port < PORTS; port++) begin
        word = word | ({SLICE_BITS{candidate[slice][port]}} & port_word[port]);
        data = data | ({WORD_BITS{candidate[slice][port]}} & port_data[port]);
      end
    end

    assign accumulate_word[slice]  = word;
    assign accumulate_valid[slice] = port_any[slice] && !drain_chosen[slice];
    assign slc_valid[slice]        = port_any[slice] || drain_chosen[slice];
    assign slc_op[slice]           = drain_chosen[slice] ? OP_DRAIN : OP_ACC;
    assign slc_addr[slice]         = drain_chosen[slice] ? drain_addr[slice] : word;
    assign slc_data[slice]         = data;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_drain_per_cycle : assert ((drain_chosen & (drain_chosen - 1'b1)) == '0);
    end
  end

  // A beat is granted by its eighth cycle in the port register
  for (genvar port = 0; port < PORTS; port++) begin : port_check
    logic [3:0] age;

    always_ff @(posedge clk) begin
      if (!rst_n || port_load[port]) begin
        age <= 4'd1;
      end else if (port_valid[port] && age != 4'hf) begin
        age <= age + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        grant_within_bound : assert (!port_valid[port] || port_granted[port] || age < 4'd8);
      end
    end
  end

  // Nothing follows an accumulate to the same word
  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_check
    logic                  last_valid;
    logic [SLICE_BITS-1:0] last_word;

    always_ff @(posedge clk) begin
      last_valid <= rst_n && accumulate_valid[slice];
      last_word  <= accumulate_word[slice];
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        no_grant_after_accumulate : assert (!(slc_valid[slice] && last_valid && slc_addr[slice] == last_word));
      end
    end
  end

endmodule
