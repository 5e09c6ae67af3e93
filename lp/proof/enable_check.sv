// ==========================================================================
// enable_check.sv
// Clock gate enable check bound into each memory wrapper
// ==========================================================================

module enable_check (
  input logic chip_enable,
  input logic clock_enable
);

  logic covered;

  assign covered = !chip_enable || clock_enable;

  always_comb begin
    clock_enable_covers: assert (covered);
  end

endmodule

bind sram_64x256 enable_check u_enable_check (
  .chip_enable (chip_enable),
  .clock_enable(clock_enable)
);

bind sram_64x28 enable_check u_enable_check (
  .chip_enable (chip_enable),
  .clock_enable(clock_enable)
);
