// ==========================================================================
// prefix_adder.sv
// 15-bit Kogge-Stone adder with carry in
// ==========================================================================

module prefix_adder (
  input  logic [14:0] a,
  input  logic [14:0] b,
  input  logic        carry,
  output logic [14:0] sum
);

  // Position 0 holds the carry in, position k + 1 bit k
  logic [15:0] generate_bits [5];
  logic [15:0] propagate_bits [5];
  logic [14:0] half;

  assign half = a ^ b;

  always_comb begin
    generate_bits[0]  = {a & b, carry};
    propagate_bits[0] = {half, 1'b0};
    for (int level = 0; level < 4; level++) begin
      for (int n = 0; n < 16; n++) begin
        if (n >= (1 << level)) begin
          generate_bits[level+1][n]  = generate_bits[level][n]
                                    | (propagate_bits[level][n] & generate_bits[level][n - (1 << level)]);
          propagate_bits[level+1][n] = propagate_bits[level][n] & propagate_bits[level][n - (1 << level)];
        end else begin
          generate_bits[level+1][n]  = generate_bits[level][n];
          propagate_bits[level+1][n] = propagate_bits[level][n];
        end
      end
    end
  end

  assign sum = half ^ generate_bits[4][14:0];

endmodule
