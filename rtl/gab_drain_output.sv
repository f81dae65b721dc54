// -----------------------------------------------------------------------------
// gab_drain_output.sv : flit output register, bank holding and headers
// -----------------------------------------------------------------------------
module gab_drain_output
  import gab_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  output logic                       read_request,
  input  logic                       read_go,
  input  logic                       read_bank,
  input  logic [1:0][WORD_BITS-1:0]  bank_data,
  input  logic [HEADER_BITS-1:0]     read_header,

  output logic                       drn_valid,
  input  logic                       drn_ready,
  output logic [HEADER_BITS-1:0]     drn_header,
  output logic [WORD_BITS-1:0]       drn_data
);

  logic [1:0]                           held;
  logic [HEADER_BITS-1:0]               held_header [2];
  logic                                 take_bank;

  logic                                 output_load;
  logic                                 take;
  logic                                 output_clk;
  logic [HEADER_BITS-1:0]               header_next;

  // ---------------------------------------------------------------------------
  // Read launch
  // ---------------------------------------------------------------------------
  // A bank's read data stays on its outputs until that bank is read again, so
  // each bank holds one flit between the staging read and the output
  // register. With the output register the path holds three flits. A bank is
  // read again only once its flit has moved on, which is known from
  // registered state alone, and drn_ready never reaches the read.
  assign read_request = !held[read_bank];

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (read_go) begin
      held_header[read_bank] <= read_header;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    always_ff @(posedge clk) begin
      if (reset) begin
        held[k] <= 1'b0;
      end else if (read_go && read_bank == 1'(k)) begin
        held[k] <= 1'b1;
      end else if (take && take_bank == 1'(k)) begin
        held[k] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // Flits are read in entry order, one bank after the other, so the older of
  // two held flits is in the bank after the last one taken.
  assign output_load = drn_ready || !drn_valid;
  assign take        = output_load && held[take_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      drn_valid <= 1'b0;
      take_bank <= 1'b0;
    end else begin
      if (output_load) begin
        drn_valid <= held[take_bank];
      end
      if (take) begin
        take_bank <= !take_bank;
      end
    end
  end

  gab_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (take || reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  assign header_next = reset ? '0 : held_header[take_bank];

  always_ff @(posedge output_clk) begin
    drn_header <= header_next;
    drn_data   <= take_bank ? bank_data[1] : bank_data[0];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  read_free_bank: assert property (@(posedge clk) disable iff (reset)
    !read_go || !held[read_bank]);

  older_flit_held: assert property (@(posedge clk) disable iff (reset)
    !(held[!take_bank]) || held[take_bank]);

  // A reset of one cycle clears drn_valid without holding it, so a waiting
  // flit sampled in reset is left out
  output_held: assert property (@(posedge clk) disable iff (reset)
    !$past(drn_valid && !drn_ready && !reset) || (drn_valid && $stable(drn_header) && $stable(drn_data)));

endmodule
