// -----------------------------------------------------------------------------
// gab_fp32_prefix_adder.sv : Kogge-Stone adder for the significand sum
// -----------------------------------------------------------------------------
module gab_fp32_prefix_adder #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] addend_a,
  input  logic [WIDTH-1:0] addend_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate  [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // Bit generate and propagate
  // The carry-in joins bit 0 as a generate, so the prefix tree carries it like any other.
  assign propagate          = addend_a ^ addend_b;
  assign group_generate[0]  = (addend_a & addend_b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
  assign group_propagate[0] = propagate;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_combine
        assign group_generate[level+1][bit_index]  = group_generate[level][bit_index]
                                                   | (group_propagate[level][bit_index] & group_generate[level][bit_index-SPAN]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][bit_index-SPAN];
      end
      else begin : g_pass
        assign group_generate[level+1][bit_index]  = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // Sum
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum   = propagate ^ carry;

  // Levels of the tree for a width
  function automatic int prefix_levels(input int width);
    prefix_levels = 0;
    while ((1 << prefix_levels) < width) begin
      prefix_levels++;
    end
  endfunction

endmodule
