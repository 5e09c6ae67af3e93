// ==========================================================================
// av1_update.sv
// AV1 CDF adaptation of one context word
// ==========================================================================

module av1_update (
  // Candidate sources: UR and the registered source
  input  logic [234:0] update_word,
  input  logic [4:0]   update_rate,
  input  logic [234:0] source_word,
  input  logic [4:0]   source_rate,
  input  logic         follow,
  input  logic [14:0]  below,
  output logic [234:0] word_next,
  output logic [4:0]   rate_next
);

  logic [5:0] count;
  logic [3:0] symbols_minus_one;
  logic [5:0] count_next;

  assign count             = follow ? update_word[230:225] : source_word[230:225];
  assign symbols_minus_one = follow ? update_word[234:231] : source_word[234:231];

  // Entry update
  // (32768 - icdf) >> r equals (~icdf >> r) plus one when the r low bits of
  // icdf are zero, and icdf - (icdf >> r) adds ~(icdf >> r) plus one. Both
  // share the shifted ~icdf, so each entry is one adder with a carry in.
  // Each source is shifted by its own rate before the select, to keep the
  // select and the rate off each other's path.
  for (genvar i = 0; i < 15; i++) begin : g_entry
    logic [14:0] update_icdf;
    logic [14:0] source_icdf;
    logic [14:0] update_operand;
    logic [14:0] source_operand;
    logic        update_zero;
    logic        source_zero;
    logic [14:0] icdf;
    logic [14:0] operand;
    logic        carry;
    logic [14:0] sum;

    assign update_icdf = update_word[15*i +: 15];
    assign source_icdf = source_word[15*i +: 15];

    always_comb begin
      update_operand = '0;
      source_operand = '0;
      update_zero    = 1'b0;
      source_zero    = 1'b0;
      for (int r = 0; r < 5; r++) begin
        if (update_rate[r]) begin
          update_operand = update_operand | ((~update_icdf) >> (r + 3)) | ({15{~below[i]}} << (12 - r));
          update_zero    = update_zero | ((update_icdf & ((15'd1 << (r + 3)) - 15'd1)) == 15'd0);
        end
        if (source_rate[r]) begin
          source_operand = source_operand | ((~source_icdf) >> (r + 3)) | ({15{~below[i]}} << (12 - r));
          source_zero    = source_zero | ((source_icdf & ((15'd1 << (r + 3)) - 15'd1)) == 15'd0);
        end
      end
    end

    assign icdf    = follow ? update_icdf : source_icdf;
    assign operand = follow ? update_operand : source_operand;
    assign carry   = !below[i] || (follow ? update_zero : source_zero);

    prefix_adder u_adder (
      .a    (icdf),
      .b    (operand),
      .carry(carry),
      .sum  (sum)
    );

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
