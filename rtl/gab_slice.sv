// -----------------------------------------------------------------------------
// gab_slice.sv : accumulation slice with eight FP32 lanes
// -----------------------------------------------------------------------------
module gab_slice
  import gab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic                  in_valid,
  input  logic                  in_op,
  input  logic [SLICE_BITS-1:0] in_addr,
  input  logic [WORD_BITS-1:0]  in_data,
  output logic                  ready,
  output logic                  ret_valid,
  output logic [WORD_BITS-1:0]  ret_data,
  output logic                  cmt_valid,
  output logic [SLICE_BITS-1:0] cmt_addr
);

  localparam int BANKS       = 2;
  localparam int COLUMN_BITS = 64;
  localparam int COLUMNS     = WORD_BITS / COLUMN_BITS;

  logic                  rst_n_q;
  logic                  in_reset;
  logic                  clearing;
  logic [ROW_BITS-1:0]   clear_row;

  logic                  beat_enable;
  logic                  lane_enable;
  logic                  return_enable;
  logic                  sum_enable;
  logic                  beat_clk;
  logic                  lane_clk;
  logic                  return_clk;
  logic                  sum_clk;

  logic [BANKS-1:0]      read_enable;
  logic [ROW_BITS-1:0]   read_row;
  logic [WORD_BITS-1:0]  read_data [BANKS];
  logic                  match_next_a;
  logic                  match_next_s;

  logic                  x_valid;
  logic                  x_op;
  logic [SLICE_BITS-1:0] x_addr;
  logic                  x_use_sum;
  logic [BANKS-1:0]      x_use_bank;
  logic [WORD_BITS-1:0]  x_data;
  logic [WORD_BITS-1:0]  x_operand;

  logic                  a_valid;
  logic                  a_op;
  logic [SLICE_BITS-1:0] a_addr;
  logic                  a_force_zero;
  logic [BANKS-1:0]      write_enable;
  logic [ROW_BITS-1:0]   write_row;
  logic [WORD_BITS-1:0]  write_data;

  logic [SLICE_BITS-1:0] s_addr;
  logic [WORD_BITS-1:0]  s_data;

  // ---------------------------------------------------------------------------
  // Reset and memory clear
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign in_reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      clearing  <= 1'b1;
      clear_row <= '0;
      ready     <= 1'b0;
    end
    else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (&clear_row) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Open during reset
  assign beat_enable   = in_valid || in_reset;
  assign lane_enable   = (x_valid && x_op == OP_ACC) || in_reset;
  assign return_enable = (x_valid && x_op == OP_DRAIN) || in_reset;
  assign sum_enable    = a_valid || in_reset;

  gab_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  gab_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  gab_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_enable),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  gab_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage G: read address, forward match, beat register
  // ---------------------------------------------------------------------------
  // The address arrives late from the arbiter, so only the bank decode stands between it and the memories.
  assign read_row       = in_addr[ROW_BITS-1:0];
  assign read_enable[0] = in_valid && !in_addr[ROW_BITS];
  assign read_enable[1] = in_valid && in_addr[ROW_BITS];

  // Match against the operations that will be in A and S when this one is in X
  assign match_next_a = x_valid && x_addr == in_addr;
  assign match_next_s = a_valid && a_addr == in_addr;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      x_valid <= 1'b0;
    end
    else begin
      x_valid <= in_valid;
    end
  end

  // Register the select as one-hot flags, so that X has only the select after the memory read.
  always_ff @(posedge clk) begin
    x_op          <= in_op;
    x_addr        <= in_addr;
    x_use_sum     <= !match_next_a && match_next_s;
    x_use_bank[0] <= !match_next_a && !match_next_s && !in_addr[ROW_BITS];
    x_use_bank[1] <= !match_next_a && !match_next_s && in_addr[ROW_BITS];
  end

  always_ff @(posedge beat_clk) begin
    x_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Stage X: operand select, alignment, drain return
  // ---------------------------------------------------------------------------
  // No select flag is set when the operation in A is a drain of this word, whose result is zero.
  assign x_operand = ({WORD_BITS{x_use_bank[0]}} & read_data[0])
                   | ({WORD_BITS{x_use_bank[1]}} & read_data[1])
                   | ({WORD_BITS{x_use_sum}} & s_data);

  always_ff @(posedge clk) begin
    if (in_reset) begin
      a_valid   <= 1'b0;
      ret_valid <= 1'b0;
    end
    else begin
      a_valid   <= x_valid;
      ret_valid <= x_valid && x_op == OP_DRAIN;
    end
  end

  always_ff @(posedge clk) begin
    a_op   <= x_op;
    a_addr <= x_addr;
  end

  always_ff @(posedge return_clk) begin
    ret_data <= x_operand;
  end

  // ---------------------------------------------------------------------------
  // Stage A: lanes and memory write
  // ---------------------------------------------------------------------------
  assign a_force_zero = clearing || a_op == OP_DRAIN;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_BITS-1:0] x_beat;
    logic [LANE_BITS-1:0] x_stored;
    logic                 x_sign;
    logic                 x_subtract;
    logic [7:0]           x_big_exponent;
    logic [23:0]          x_big_significand;
    logic [26:0]          x_small_addend;
    logic                 x_result_nan;
    logic                 x_result_infinite;
    logic                 a_sign;
    logic                 a_subtract;
    logic [7:0]           a_big_exponent;
    logic [23:0]          a_big_significand;
    logic [26:0]          a_small_addend;
    logic                 a_result_nan;
    logic                 a_result_infinite;
    logic [LANE_BITS-1:0] a_result;

    assign x_beat   = x_data[lane*LANE_BITS +: LANE_BITS];
    assign x_stored = x_operand[lane*LANE_BITS +: LANE_BITS];

    gab_fp32_align u_align (
      .operand_a       (x_beat),
      .operand_b       (x_stored),
      .sign            (x_sign),
      .subtract        (x_subtract),
      .big_exponent    (x_big_exponent),
      .big_significand (x_big_significand),
      .small_addend    (x_small_addend),
      .result_nan      (x_result_nan),
      .result_infinite (x_result_infinite)
    );

    always_ff @(posedge lane_clk) begin
      a_sign            <= x_sign;
      a_subtract        <= x_subtract;
      a_big_exponent    <= x_big_exponent;
      a_big_significand <= x_big_significand;
      a_small_addend    <= x_small_addend;
      a_result_nan      <= x_result_nan;
      a_result_infinite <= x_result_infinite;
    end

    gab_fp32_add u_add (
      .sign            (a_sign),
      .subtract        (a_subtract),
      .big_exponent    (a_big_exponent),
      .big_significand (a_big_significand),
      .small_addend    (a_small_addend),
      .result_nan      (a_result_nan),
      .result_infinite (a_result_infinite),
      .force_zero      (a_force_zero),
      .result          (a_result)
    );

    assign write_data[lane*LANE_BITS +: LANE_BITS] = a_result;
  end

  assign write_row       = clearing ? clear_row : a_addr[ROW_BITS-1:0];
  assign write_enable[0] = clearing || (a_valid && !a_addr[ROW_BITS]);
  assign write_enable[1] = clearing || (a_valid && a_addr[ROW_BITS]);

  // ---------------------------------------------------------------------------
  // Stage S: written sum and commit notice
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (in_reset) begin
      cmt_valid <= 1'b0;
    end
    else begin
      cmt_valid <= a_valid && a_op == OP_ACC;
    end
  end

  always_ff @(posedge clk) begin
    s_addr <= a_addr;
  end

  always_ff @(posedge sum_clk) begin
    s_data <= write_data;
  end

  assign cmt_addr = s_addr;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      gab_regfile_128x64 u_regfile (
        .clk          (clk),
        .read_enable  (read_enable[bank]),
        .read_row     (read_row),
        .read_data    (read_data[bank][column*COLUMN_BITS +: COLUMN_BITS]),
        .write_enable (write_enable[bank]),
        .write_row    (write_row),
        .write_data   (write_data[column*COLUMN_BITS +: COLUMN_BITS])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The lanes cover exactly one word, so a beat passes the slice in one cycle.
  if (LANES * LANE_BITS != WORD_BITS) begin : g_lanes_must_cover_word
    initial assert (0);
  end

  // No operation before ready, no accumulate in A to the word in X
  always @(posedge clk) begin
    if (rst_n_q) begin
      assert (!(in_valid && !ready));
      assert (!(x_valid && a_valid && a_op == OP_ACC && a_addr == x_addr));
    end
  end

endmodule
