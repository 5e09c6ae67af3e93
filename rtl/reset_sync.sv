// ==========================================================================
// reset_sync.sv
// Reset synchronizer giving an active-high synchronous reset
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage   <= !rst_n_in;
    rst_out <= stage;
  end

endmodule
