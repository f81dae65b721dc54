// -----------------------------------------------------------------------------
// gab_tb_pkg.sv : testbench types and exact FP32 encoding
// -----------------------------------------------------------------------------
package gab_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int WORDS       = 1024;
  localparam int PORTS       = 4;
  localparam int SLICES      = 4;
  localparam int LANES       = 8;
  localparam int BUCKETS     = 64;

  // ---------------------------------------------------------------------------
  // Where a beat must appear
  // ---------------------------------------------------------------------------
  localparam logic [1:0] FLAG_FREE     = 2'd0;
  localparam logic [1:0] FLAG_MUST     = 2'd1;
  localparam logic [1:0] FLAG_MUST_NOT = 2'd2;

  typedef struct packed {
    logic [1:0]       flag;
    logic [31:0]      accepted;
    logic [7:0][15:0] lanes;
  } beat_t;

  typedef struct packed {
    logic             raw;
    logic             filled;
    logic [1:0]       flag;
    logic [9:0]       address;
    logic [31:0]      not_before;
    logic [31:0]      expect_edge;
    logic [7:0][15:0] lanes;
    logic [255:0]     data;
  } request_t;

  // ---------------------------------------------------------------------------
  // Exact values
  // ---------------------------------------------------------------------------
  // Every lane value is an integer of at most 23 bits times 2^scale, so any sum
  // of them is exact in FP32 and independent of the order of addition.
  function automatic logic [31:0] fp32_from_scaled(input int value, input int scale);
    logic        sign;
    int          magnitude;
    int          msb;
    int          exponent;
    logic [31:0] significand;
    if (value == 0) begin
      return 32'h0;
    end
    sign = value < 0;
    magnitude = sign ? -value : value;
    msb = 23;
    while (!magnitude[msb]) begin
      msb--;
    end
    exponent = msb + scale + 127;
    significand = 32'(magnitude) << (23 - msb);
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  function automatic bit scaled_from_fp32(input logic [31:0] bits, input int scale, output int value);
    int          exponent;
    int          shift;
    logic [31:0] significand;
    logic [31:0] magnitude;
    value = 0;
    if (bits == 32'h0) begin
      return 1'b1;
    end
    exponent = int'(bits[30:23]);
    if (exponent == 0 || exponent == 255) begin
      return 1'b0;
    end
    significand = {8'd0, 1'b1, bits[22:0]};
    shift = exponent - 150 - scale;
    if (shift > 7 || shift < -24) begin
      return 1'b0;
    end
    if (shift >= 0) begin
      magnitude = significand << shift;
    end else begin
      if ((significand & ((32'd1 << (-shift)) - 32'd1)) != 32'd0) begin
        return 1'b0;
      end
      magnitude = significand >> (-shift);
    end
    value = bits[31] ? -int'(magnitude) : int'(magnitude);
    return 1'b1;
  endfunction

endpackage
