// -----------------------------------------------------------------------------
// gab_fp32_add.sv : FP32 significand add, normalize, round and pack
// -----------------------------------------------------------------------------
module gab_fp32_add (
  input  logic        sign,
  input  logic        subtract,
  input  logic [7:0]  big_exponent,
  input  logic [23:0] big_significand,
  input  logic [26:0] small_addend,
  input  logic        result_nan,
  input  logic        result_infinite,
  input  logic        force_zero,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic [27:0] big_addend;
  logic [27:0] small_extended;
  logic [27:0] sum;
  logic        sum_zero;
  logic        round_path;
  logic [22:0] window_fraction [3];
  logic [2:0]  window_carry;
  logic [7:0]  exponent_minus_one;
  logic [7:0]  exponent_plus_one;
  logic [7:0]  exponent_plus_two;
  logic [22:0] round_fraction;
  logic [7:0]  round_exponent;
  logic        overflow;
  logic        round_underflow;
  logic [25:0] near_larger;
  logic [25:0] near_smaller;
  logic [25:0] near_differs;
  logic [24:0] near_borrows;
  logic [25:0] near_leading;
  logic [31:0] normal_source;
  logic [4:0]  leading_zeros;
  logic [24:0] normal_shifted;
  logic        normal_corrected;
  logic [22:0] normal_fraction;
  logic [7:0]  normal_exponent_estimate;
  logic [7:0]  normal_exponent;
  logic        normal_underflow_estimate;
  logic        normal_underflow_low;
  logic        normal_underflow;

  // Significand add
  assign big_addend     = {1'b0, big_significand, 3'b000};
  assign small_extended = {subtract, small_addend};

  gab_fp32_prefix_adder #(
    .WIDTH (28)
  ) u_adder (
    .addend_a (big_addend),
    .addend_b (small_extended),
    .carry_in (subtract),
    .sum      (sum)
  );

  assign sum_zero = sum == 28'd0;

  // Rounding path
  // Round at each of the leading one positions 27, 26 and 25 in parallel, so the increment does not
  // wait for the leading one.
  assign round_path = sum[27:25] != 3'd0;

  for (genvar position = 0; position < 3; position++) begin : g_window
    logic [22:0] fraction;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic [22:0] incremented;

    assign fraction    = sum[position+24:position+2];
    assign round_bit   = sum[position+1];
    assign sticky      = sum[position:0] != '0;
    assign round_up    = round_bit && (sticky || fraction[0]);
    assign incremented = fraction + 23'd1;

    assign window_fraction[position] = round_up ? incremented : fraction;
    assign window_carry[position]    = round_up && fraction == '1;
  end

  // Exponent candidates
  assign exponent_minus_one = big_exponent - 8'd1;
  assign exponent_plus_one  = big_exponent + 8'd1;
  assign exponent_plus_two  = big_exponent + 8'd2;

  always_comb begin
    if (sum[27]) begin
      round_fraction = window_fraction[2];
      round_exponent = window_carry[2] ? exponent_plus_two : exponent_plus_one;
    end
    else if (sum[26]) begin
      round_fraction = window_fraction[1];
      round_exponent = window_carry[1] ? exponent_plus_one : big_exponent;
    end
    else begin
      round_fraction = window_fraction[0];
      round_exponent = window_carry[0] ? big_exponent : exponent_minus_one;
    end
  end

  // A carry out of the fraction from exponent 254 already gives the infinity code, so only an exponent
  // of 255 before rounding needs the override.
  assign overflow = sum[27] && big_exponent == 8'd254;

  // Flush without waiting for the rounding. A leading one in bit 25 at exponent 1 comes from two
  // operands of exponent 1, whose difference is exact.
  assign round_underflow = sum[27:26] == 2'd0 && big_exponent == 8'd1;

  // Normalization path
  // A leading one below bit 25 comes from a near cancellation, which is exact. Anticipate its position
  // from the adder inputs, so the count does not wait for the sum. The estimate is the true position
  // or one above it, and a last one-bit shift corrects it.
  assign near_larger   = big_addend[25:0];
  assign near_smaller  = ~small_addend[25:0];
  assign near_differs  = near_larger ^ near_smaller;
  assign near_borrows  = ~near_larger[24:0] & near_smaller[24:0];
  assign near_leading  = near_differs & ~{near_borrows, 1'b0};
  assign normal_source = {near_leading, 6'b111111};

  gab_fp32_leading_zeros u_leading_zeros (
    .value (normal_source),
    .count (leading_zeros)
  );

  assign normal_shifted   = sum[25:1] << leading_zeros;
  assign normal_corrected = !normal_shifted[24];
  assign normal_fraction  = normal_corrected ? normal_shifted[22:0] : normal_shifted[23:1];

  assign normal_exponent_estimate  = big_exponent - 8'd1 - {3'd0, leading_zeros};
  assign normal_exponent           = normal_corrected ? normal_exponent_estimate - 8'd1 : normal_exponent_estimate;
  assign normal_underflow_estimate = {3'd0, leading_zeros} + 8'd1 >= big_exponent;
  assign normal_underflow_low      = {3'd0, leading_zeros} + 8'd2 >= big_exponent;
  assign normal_underflow          = normal_corrected ? normal_underflow_low : normal_underflow_estimate;

  // Result
  always_comb begin
    if (force_zero) begin
      result = 32'd0;
    end
    else if (result_nan) begin
      result = CANONICAL_NAN;
    end
    else if (result_infinite) begin
      result = {sign, 8'hFF, 23'd0};
    end
    else if (round_path) begin
      if (overflow) begin
        result = {sign, 8'hFF, 23'd0};
      end
      else if (round_underflow) begin
        result = {sign, 31'd0};
      end
      else begin
        result = {sign, round_exponent, round_fraction};
      end
    end
    else if (sum_zero) begin
      // Exact cancellation, negative only for two negative zeros
      result = {sign && !subtract, 31'd0};
    end
    else if (normal_underflow) begin
      result = {sign, 31'd0};
    end
    else begin
      result = {sign, normal_exponent, normal_fraction};
    end
  end

endmodule
