// ==========================================================================
// gated_256.sv
// Gated 64x256 wrapper with its enable covering chip_enable
// ==========================================================================

module wrapper_harness (
  input  logic          clk,
  input  logic          spare,
  input  logic          chip_enable,
  input  logic          write_enable,
  input  logic [5:0]    address,
  input  logic [255:0]  write_data,
  output logic [255:0]  read_data
);

  sram_64x256 u_wrapper (
    .clk         (clk),
    .clock_enable(chip_enable || spare),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

endmodule
