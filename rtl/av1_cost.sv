// ==========================================================================
// av1_cost.sv
// AV1 symbol cost from its interval width
// ==========================================================================

module av1_cost (
  input  logic [15:0] width,
  output logic [18:0] operand,
  output logic        carry
);

  // The cost (15 - p) 2^15 - LOG2_TABLE[m] equals {14 - p, ~LOG2_TABLE[m]} + 1
  // for p < 15, so the +1 is left to the accumulator's carry in. 14 - p is
  // the leading-zero count of width[14:0]. width = 32768 costs 0.
  logic [3:0]  zeros;
  // Only the eight bits below the leading one are looked up
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] logarithm;

  always_comb begin
    zeros = 4'd14;
    for (int b = 0; b < 15; b++) begin
      if (width[b]) begin
        zeros = 4'(14 - b);
      end
    end
  end

  assign normalized = width[14:0] << zeros;

  log2_table u_log2_table (
    .index(normalized[13:6]),
    .value(logarithm)
  );

  assign operand = width[15] ? 19'd0 : {zeros, ~logarithm};
  assign carry   = ~width[15];

endmodule
