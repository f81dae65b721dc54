// -----------------------------------------------------------------------------
// gab_fp32_align.sv : FP32 operand swap and alignment shift
// -----------------------------------------------------------------------------
module gab_fp32_align (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        sign,
  output logic        subtract,
  output logic [7:0]  big_exponent,
  output logic [23:0] big_significand,
  output logic [26:0] small_addend,
  output logic        result_nan,
  output logic        result_infinite
);

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [7:0]  sticky_shift_a;
  logic [7:0]  sticky_shift_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        swap;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [56:0] shift_source_a;
  logic [56:0] shift_source_b;
  logic [25:0] shifted_a;
  logic [25:0] shifted_b;
  logic        sticky_a;
  logic        sticky_b;

  // Fields
  assign sign_a     = operand_a[31];
  assign sign_b     = operand_b[31];
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign fraction_a = operand_a[22:0];
  assign fraction_b = operand_b[22:0];

  // Subnormal inputs flush to zero
  assign significand_a = exponent_a == 8'd0 ? 24'd0 : {1'b1, fraction_a};
  assign significand_b = exponent_b == 8'd0 ? 24'd0 : {1'b1, fraction_b};

  // Special values
  assign nan_a      = exponent_a == 8'hFF && fraction_a != 23'd0;
  assign nan_b      = exponent_b == 8'hFF && fraction_b != 23'd0;
  assign infinite_a = exponent_a == 8'hFF && fraction_a == 23'd0;
  assign infinite_b = exponent_b == 8'hFF && fraction_b == 23'd0;

  assign result_nan      = nan_a || nan_b || (infinite_a && infinite_b && subtract);
  assign result_infinite = infinite_a || infinite_b;

  // Exponent difference
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;

  // Order by magnitude
  // Ordering by the whole magnitude keeps the sum of a subtraction non-negative.
  assign swap = operand_b[30:0] > operand_a[30:0];

  assign sign            = swap ? sign_b : sign_a;
  assign subtract        = sign_a ^ sign_b;
  assign big_exponent    = swap ? exponent_b : exponent_a;
  assign big_significand = swap ? significand_b : significand_a;

  // Alignment shift with guard and round
  // Each operand is shifted by its own difference, so neither shifter waits for the exponent compare.
  // The one's complement for a subtraction is taken ahead of the shifters, which fill with ones then.
  assign shift_source_a = {{31{subtract}}, {significand_a, 2'b00} ^ {26{subtract}}};
  assign shift_source_b = {{31{subtract}}, {significand_b, 2'b00} ^ {26{subtract}}};
  assign shifted_a      = difference_ba[7:5] != 3'd0 ? {26{subtract}} : 26'(shift_source_a >> difference_ba[4:0]);
  assign shifted_b      = difference_ab[7:5] != 3'd0 ? {26{subtract}} : 26'(shift_source_b >> difference_ab[4:0]);

  // Sticky
  // The sticky bit comes from the exponent difference and the lowest set bit, in parallel with the
  // shifters. A zero significand has no set bit.
  assign sticky_shift_a = sticky_shift(significand_a);
  assign sticky_shift_b = sticky_shift(significand_b);
  assign sticky_a       = exponent_a != 8'd0 && difference_ba >= sticky_shift_a;
  assign sticky_b       = exponent_b != 8'd0 && difference_ab >= sticky_shift_b;

  // Smaller operand
  // Equal exponents leave both shifted values unshifted, so the magnitude order picks the smaller one.
  assign small_addend = swap ? {shifted_a, sticky_a ^ subtract} : {shifted_b, sticky_b ^ subtract};

  // Shift that moves the lowest set bit of a significand below the round position
  function automatic logic [7:0] sticky_shift(input logic [23:0] significand);
    sticky_shift = 8'd0;
    for (int index = 23; index >= 0; index--) begin
      if (significand[index]) begin
        sticky_shift = 8'(index + 3);
      end
    end
  endfunction

endmodule
