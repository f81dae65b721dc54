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
  input  logic [PORTS-1:0] port_ahead [PORTS],
  input  logic             port_any,
  input  logic             drain_request,
  input  logic             drain_take,
  input  logic             drain_chosen,
  output logic [PORTS-1:0] port_candidate,
  output logic             drain_eligible,
  output logic [PORTS-1:0] port_grant
);

  // ---------------------------------------------------------------------------
  // Oldest open port
  // ---------------------------------------------------------------------------
  // Bit j of port_ahead[port] is set when the beat in that port register
  // waits ahead of the beat of port j, so the oldest open port has no open
  // port ahead of it.
  for (genvar port = 0; port < PORTS; port++) begin : oldest
    assign port_candidate[port] = port_open[port] && !(|(port_open & ~port_ahead[port]));
  end

  // ---------------------------------------------------------------------------
  // Drain request
  // ---------------------------------------------------------------------------
  assign drain_eligible = drain_request && (!port_any || drain_take);
  assign port_grant     = port_candidate & {PORTS{!drain_chosen}};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      open_summary_matches : assert (port_any == |port_open);
      open_within_request : assert ((port_open & ~port_request) == '0);
      one_candidate : assert ((port_candidate & (port_candidate - 1'b1)) == '0);
    end
  end

endmodule
