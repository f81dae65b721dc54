// -----------------------------------------------------------------------------
// gab_drain_staging.sv : flit staging buffer in two single-port banks
// -----------------------------------------------------------------------------
module gab_drain_staging
  import gab_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       ret_valid,
  input  logic [1:0]                 ret_slice,
  input  logic [WORD_BITS-1:0]       ret_data,

  input  logic                       reserve_valid,
  input  logic [1:0]                 reserve_slice,
  input  logic [HEADER_BITS-1:0]     reserve_header,
  output logic [SLICES-1:0]          reserve_ready,

  input  logic                       read_request,
  output logic                       read_go,
  output logic                       read_bank,
  output logic [HEADER_BITS-1:0]     read_header,
  output logic [1:0][WORD_BITS-1:0]  bank_data,

  output logic                       commit_advance
);

  localparam int SLOTS     = 4;
  localparam int SLOT_BITS = 2;

  logic [STAGE_BITS:0]                           reserve_pointer;
  logic [STAGE_BITS:0]                           commit_pointer;
  logic [STAGE_BITS:0]                           read_pointer;
  logic                                          stage_full;

  logic [SLICES-1:0][STAGE_BITS-1:0]             slot_head;
  logic [SLICES-1:0][SLOT_BITS:0]                slot_push_pointer;
  logic [SLICES-1:0][SLOT_BITS:0]                slot_pop_pointer;
  logic [SLICES-1:0]                             slot_full;
  logic [SLICES-1:0]                             slot_empty;

  logic                                          new_clk;
  logic                                          new_valid;
  logic [1:0]                                    new_slice;
  logic [STAGE_BITS-1:0]                         new_entry;
  logic [WORD_BITS-1:0]                          new_data;

  logic                                          read_want;

  logic [1:0]                                    bank_write;
  logic [1:0]                                    bank_read;

  logic [STAGE_ENTRIES-1:0]                      written;
  logic [HEADER_BITS-1:0]                        header [STAGE_ENTRIES];

  // ---------------------------------------------------------------------------
  // Entry reservation
  // ---------------------------------------------------------------------------
  // Entries are reserved in order at issue and released when read. Each slice
  // keeps its reserved entries in a queue, because its returns come in order.
  // A slice has at most three requests outstanding, so four slots never stall
  // the walk.
  assign stage_full = reserve_pointer == {~read_pointer[STAGE_BITS], read_pointer[STAGE_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_pointer <= '0;
    end else begin
      reserve_pointer <= reserve_pointer + {{STAGE_BITS{1'b0}}, reserve_valid};
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  push;
    logic                  pop;
    logic [STAGE_BITS-1:0] slot_entry [SLOTS];

    assign push             = reserve_valid && reserve_slice == 2'(s);
    assign pop              = new_valid && new_slice == 2'(s);
    assign slot_full[s]     = slot_push_pointer[s] == {~slot_pop_pointer[s][SLOT_BITS], slot_pop_pointer[s][SLOT_BITS-1:0]};
    assign slot_empty[s]    = slot_push_pointer[s] == slot_pop_pointer[s];
    assign reserve_ready[s] = !stage_full && !slot_full[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_push_pointer[s] <= '0;
        slot_pop_pointer[s]  <= '0;
      end else begin
        slot_push_pointer[s] <= slot_push_pointer[s] + {{SLOT_BITS{1'b0}}, push};
        slot_pop_pointer[s]  <= slot_pop_pointer[s] + {{SLOT_BITS{1'b0}}, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        slot_entry[slot_push_pointer[s][SLOT_BITS-1:0]] <= reserve_pointer[STAGE_BITS-1:0];
      end
    end

    assign slot_head[s] = slot_entry[slot_pop_pointer[s][SLOT_BITS-1:0]];

    return_has_entry: assert property (@(posedge clk) disable iff (reset)
      !pop || !slot_empty[s]);
  end

  // ---------------------------------------------------------------------------
  // Flit headers
  // ---------------------------------------------------------------------------
  // Each entry's header is written at its reservation through a clock gate of
  // its own, to avoid a hold multiplexer on each of its flops.
  for (genvar e = 0; e < STAGE_ENTRIES; e++) begin : g_header
    logic                   header_clk;
    logic [HEADER_BITS-1:0] value;

    gab_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (reserve_valid && reserve_pointer[STAGE_BITS-1:0] == STAGE_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      value <= reserve_header;
    end

    assign header[e] = value;
  end

  always_comb begin
    read_header = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      read_header = read_header | (read_pointer[STAGE_BITS-1:0] == STAGE_BITS'(e) ? header[e] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Return register
  // ---------------------------------------------------------------------------
  // Returns are registered as they arrive, and their entry is looked up in the
  // next cycle, which is also the cycle of the write.
  gab_clock_gate u_new_gate (
    .clk       (clk),
    .enable    (ret_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_slice <= ret_slice;
    new_data  <= ret_data;
  end

  assign new_entry = slot_head[new_slice];

  always_ff @(posedge clk) begin
    if (reset) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= ret_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank schedule
  // ---------------------------------------------------------------------------
  // A return can't be stalled, so its write always takes its bank, and a read
  // of the same bank waits one cycle. Returns and reads both tend to alternate
  // banks in entry order, so a read that waits falls out of step with the
  // returns, and the two then run at one per cycle.
  assign read_want = read_request && read_pointer != commit_pointer;
  assign read_bank = read_pointer[0];
  assign read_go   = read_want && !(new_valid && new_entry[0] == read_bank);

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 2; k++) begin : g_bank
    assign bank_write[k] = new_valid && new_entry[0] == 1'(k);
    assign bank_read[k]  = read_go && read_bank == 1'(k);

    gab_stage_ram_64x256 u_ram (
      .clk        (clk),
      .enable     (bank_write[k] || bank_read[k]),
      .write      (bank_write[k]),
      .row        (bank_write[k] ? new_entry[STAGE_BITS-1:1] : read_pointer[STAGE_BITS-1:1]),
      .write_data (new_data),
      .read_data  (bank_data[k])
    );

    one_access_per_bank: assert property (@(posedge clk) disable iff (reset)
      !(bank_write[k] && bank_read[k]));
  end

  // ---------------------------------------------------------------------------
  // Commit and read
  // ---------------------------------------------------------------------------
  // An entry is committed once it and every entry before it are written. Flits
  // are read from committed entries only, in entry order.
  assign commit_advance = written[commit_pointer[STAGE_BITS-1:0]];

  for (genvar e = 0; e < STAGE_ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        written[e] <= 1'b0;
      end else if (new_valid && new_entry == STAGE_BITS'(e)) begin
        written[e] <= 1'b1;
      end else if (commit_advance && commit_pointer[STAGE_BITS-1:0] == STAGE_BITS'(e)) begin
        written[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pointer <= '0;
      read_pointer   <= '0;
    end else begin
      commit_pointer <= commit_pointer + {{STAGE_BITS{1'b0}}, commit_advance};
      read_pointer   <= read_pointer + {{STAGE_BITS{1'b0}}, read_go};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  no_return_dropped: assert property (@(posedge clk) disable iff (reset)
    !new_valid || bank_write[new_entry[0]] && !bank_read[new_entry[0]]);

  write_to_unwritten_entry: assert property (@(posedge clk) disable iff (reset)
    !new_valid || !written[new_entry]);

  reserve_with_room: assert property (@(posedge clk) disable iff (reset)
    !reserve_valid || reserve_ready[reserve_slice]);

endmodule
