// ==========================================================================
// cost_accumulator.sv
// Saturating rate accumulator and result register
// ==========================================================================

module cost_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Stage A
  input  logic        valid,
  input  logic        last,
  input  logic [18:0] operand,
  input  logic        carry,
  input  logic        overflow,
  input  logic        range,

  // Result
  output logic        result_valid,
  output logic [31:0] result_cost,
  output logic [7:0]  result_sequence,
  output logic        result_overflow,
  output logic        result_saturated,
  output logic        result_range
);

  logic [31:0] total;
  logic        total_overflow;
  logic        total_saturated;
  logic        total_range;
  logic [32:0] sum;
  logic [31:0] clamped;
  logic        saturated;
  logic        result_load;
  logic        result_clk;

  // Accumulate
  assign sum       = {1'b0, total} + {14'b0, operand} + {32'b0, carry};
  assign saturated = sum[32] || (&sum[31:0]);
  assign clamped   = sum[32] ? '1 : sum[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      total           <= '0;
      total_overflow  <= 1'b0;
      total_saturated <= 1'b0;
      total_range     <= 1'b0;
    end else if (valid) begin
      total           <= last ? '0 : clamped;
      total_overflow  <= !last && (total_overflow || overflow);
      total_saturated <= !last && (total_saturated || saturated);
      total_range     <= !last && (total_range || range);
    end
  end

  // Result
  assign result_load = valid && last;

  clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_load),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_cost      <= clamped;
    result_overflow  <= total_overflow || overflow;
    result_saturated <= total_saturated || saturated;
    result_range     <= total_range || range;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid    <= 1'b0;
      result_sequence <= '0;
    end else begin
      result_valid    <= result_load;
      result_sequence <= result_sequence + {7'b0, result_valid};
    end
  end

endmodule
