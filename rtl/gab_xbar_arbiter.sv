// -----------------------------------------------------------------------------
// gab_xbar_arbiter.sv : grant arbiter for one accumulation slice
// -----------------------------------------------------------------------------
module gab_xbar_arbiter
  import gab_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] port_request,
  input  logic [PORTS-1:0] port_open,
  input  logic             port_any,
  input  logic             drain_request,
  input  logic             drain_take,
  input  logic             drain_chosen,
  output logic [PORTS-1:0] port_candidate,
  output logic             drain_eligible,
  output logic [PORTS-1:0] port_grant
);

  logic [PORTS-1:0] scan_mask;
  logic [PORTS-1:0] open_masked;
  logic [PORTS-1:0] first_masked;
  logic [PORTS-1:0] first_open;
  logic             masked_hit;
  logic [PORTS-1:0] below_candidate;
  logic [PORTS-1:0] ahead_in_scan;
  logic             turn_kept;

  // ---------------------------------------------------------------------------
  // Round robin from the turn
  // ---------------------------------------------------------------------------
  // The scan mask holds the ports at or after the turn. The first open port in
  // it wins, else the first open port overall.
  assign open_masked    = port_open & scan_mask;
  assign first_masked   = open_masked & (~open_masked + 1'b1);
  assign first_open     = port_open & (~port_open + 1'b1);
  assign masked_hit     = |open_masked;
  assign port_candidate = masked_hit ? first_masked : first_open;

  // Barred port ahead keeps the turn
  assign below_candidate = port_candidate - 1'b1;
  assign ahead_in_scan   = masked_hit ? (scan_mask & below_candidate) : (scan_mask | below_candidate);
  assign turn_kept       = |(port_request & ahead_in_scan);

  // ---------------------------------------------------------------------------
  // Drain request
  // ---------------------------------------------------------------------------
  assign drain_eligible = drain_request && (!port_any || drain_take);
  assign port_grant     = port_candidate & {PORTS{!drain_chosen}};

  // ---------------------------------------------------------------------------
  // Turn update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_mask <= '1;
    end else if (port_any && !drain_chosen && !turn_kept) begin
      scan_mask <= port_candidate[PORTS-1] ? '1 : ~(port_candidate | below_candidate);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      open_summary_matches : assert (port_any == |port_open);
      open_within_request : assert ((port_open & ~port_request) == '0);
    end
  end

endmodule
