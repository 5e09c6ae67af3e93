// ==========================================================================
// av1_update.sv
// AV1 CDF adaptation of one context word
// ==========================================================================

module av1_update (
  input  logic [234:0] word,
  input  logic [4:0]   rate,
  input  logic [14:0]  below,
  output logic [234:0] word_next,
  output logic [4:0]   rate_next
);

  logic [5:0] count;
  logic [3:0] symbols_minus_one;
  logic [5:0] count_next;

  assign count             = word[230:225];
  assign symbols_minus_one = word[234:231];

  // Entry update
  // (32768 - icdf) >> r equals (~icdf >> r) plus one when the r low bits of
  // icdf are zero, and icdf - (icdf >> r) adds ~(icdf >> r) plus one. Both
  // share the shifted ~icdf, so each entry is one adder with a carry in.
  for (genvar i = 0; i < 15; i++) begin : g_entry
    logic [14:0] icdf;
    logic [14:0] operand;
    logic        low_zero;
    logic        carry;
    logic [14:0] sum;

    assign icdf = word[15*i +: 15];

    always_comb begin
      operand  = '0;
      low_zero = 1'b0;
      for (int r = 0; r < 5; r++) begin
        if (rate[r]) begin
          operand  = operand | ((~icdf) >> (r + 3)) | ({15{~below[i]}} << (12 - r));
          low_zero = low_zero | ((icdf & ((15'd1 << (r + 3)) - 15'd1)) == 15'd0);
        end
      end
      carry = below[i] ? low_zero : 1'b1;
      sum   = icdf + operand + {14'b0, carry};
    end

    assign word_next[15*i +: 15] = (4'(i) < symbols_minus_one) ? sum : icdf;
  end

  // Counter
  assign count_next = (count < 6'd32) ? count + 6'd1 : count;

  assign word_next[230:225] = count_next;
  assign word_next[234:231] = symbols_minus_one;

  av1_rate u_rate_next (
    .count            (count_next),
    .symbols_minus_one(symbols_minus_one),
    .rate             (rate_next)
  );

endmodule
