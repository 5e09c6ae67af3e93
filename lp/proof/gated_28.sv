// ==========================================================================
// gated_28.sv
// Gated 64x28 wrapper with its enable covering chip_enable
// ==========================================================================

module wrapper_harness (
  input  logic         clk,
  input  logic         spare,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [27:0]  write_data,
  output logic [27:0]  read_data
);

  sram_64x28 u_wrapper (
    .clk         (clk),
    .clock_enable(chip_enable || spare),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

endmodule
