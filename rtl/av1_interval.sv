// ==========================================================================
// av1_interval.sv
// Probability interval of an AV1 symbol
// ==========================================================================

module av1_interval (
  input  logic [224:0] icdf,
  input  logic [15:0]  symbol,
  output logic [15:0]  width
);

  // symbol is one-hot
  logic [15:0] low;
  logic [15:0] high;
  logic [16:0] difference;

  always_comb begin
    low  = symbol[0] ? 16'd32768 : 16'd0;
    high = '0;
    for (int i = 0; i < 15; i++) begin
      low  = low | ({16{symbol[i+1]}} & {1'b0, icdf[15*i +: 15]});
      high = high | ({16{symbol[i]}} & {1'b0, icdf[15*i +: 15]});
    end
    difference = {1'b0, low} - {1'b0, high};
  end

  // A width below 1 counts as 1
  assign width = (difference[16] || difference == 17'd0) ? 16'd1 : difference[15:0];

endmodule
