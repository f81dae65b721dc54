// -----------------------------------------------------------------------------
// gab_fp32_leading_zeros.sv : leading zero count of a 32-bit value
// -----------------------------------------------------------------------------
module gab_fp32_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count
);

  logic [15:0] zero_2;
  logic [15:0] count_2;
  logic [7:0]  zero_4;
  logic [15:0] count_4;
  logic [3:0]  zero_8;
  logic [11:0] count_8;
  logic        zero_upper_16;
  logic [7:0]  count_16;

  // Pairwise merge of groups
  // A group whose upper half is zero counts that half and continues into the lower half.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      zero_2[group]  = !value[2*group+1] && !value[2*group];
      count_2[group] = !value[2*group+1];
    end

    for (int group = 0; group < 8; group++) begin
      zero_4[group]          = zero_2[2*group+1] && zero_2[2*group];
      count_4[2*group +: 2]  = zero_2[2*group+1] ? {1'b1, count_2[2*group]} : {1'b0, count_2[2*group+1]};
    end

    for (int group = 0; group < 4; group++) begin
      zero_8[group]          = zero_4[2*group+1] && zero_4[2*group];
      count_8[3*group +: 3]  = zero_4[2*group+1] ? {1'b1, count_4[4*group +: 2]} : {1'b0, count_4[4*group+2 +: 2]};
    end

    for (int group = 0; group < 2; group++) begin
      count_16[4*group +: 4] = zero_8[2*group+1] ? {1'b1, count_8[6*group +: 3]} : {1'b0, count_8[6*group+3 +: 3]};
    end

    zero_upper_16 = zero_8[3] && zero_8[2];
    count         = zero_upper_16 ? {1'b1, count_16[3:0]} : {1'b0, count_16[7:4]};
  end

endmodule
