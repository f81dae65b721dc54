// -----------------------------------------------------------------------------
// gab_drain_select.sv : one-hot AND-OR select of one bucket's fields
// -----------------------------------------------------------------------------
module gab_drain_select
  import gab_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic [BUCKETS-1:0]            select,
  input  logic [BUCKETS-1:0][WIDTH-1:0] value,
  output logic [WIDTH-1:0]              result
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic [BUCKETS-1:0] column;

    for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
      assign column[b] = value[b][i];
    end

    assign result[i] = |(column & select);
  end

endmodule
