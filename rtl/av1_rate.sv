// ==========================================================================
// av1_rate.sv
// AV1 adaptation rate from counter and alphabet size
// ==========================================================================

module av1_rate (
  input  logic [5:0] count,
  input  logic [3:0] symbols_minus_one,
  output logic [4:0] rate
);

  // rate[k] selects a shift of k + 3
  logic [2:0] extra;
  logic [2:0] size_term;

  always_comb begin
    if (symbols_minus_one >= 4'd3) begin
      size_term = 3'd2;
    end else if (symbols_minus_one != 4'd0) begin
      size_term = 3'd1;
    end else begin
      size_term = 3'd0;
    end
    extra = size_term + {2'b0, count > 6'd15} + {2'b0, count > 6'd31};
    rate  = 5'b00001 << extra;
  end

endmodule
