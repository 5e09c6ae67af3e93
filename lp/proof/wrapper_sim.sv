// ==========================================================================
// wrapper_sim.sv
// Random testbench of gated against ungated memory wrappers
// ==========================================================================

`timescale 1ns/1ps

module wrapper_pair #(
  parameter int WIDTH  = 256,
  parameter int CYCLES = 8000
) (
  input  logic clk,
  output logic done
);

  logic             clock_enable;
  logic             chip_enable;
  logic             write_enable;
  logic [5:0]       address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] gated_data;
  logic [WIDTH-1:0] ungated_data;

  // Wrappers under test
  if (WIDTH == 256) begin : g_wide
    sram_64x256 u_gated (
      .clk         (clk),
      .clock_enable(clock_enable),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (gated_data)
    );

    sram_64x256_ungated u_ungated (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (ungated_data)
    );
  end else begin : g_narrow
    sram_64x28 u_gated (
      .clk         (clk),
      .clock_enable(clock_enable),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (gated_data)
    );

    sram_64x28_ungated u_ungated (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (ungated_data)
    );
  end

  // Stimulus and counts
  int cycles;
  int writes;
  int reads;
  int idle_open;
  int closed;
  int mismatches;
  bit checking;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) begin
      word = (word << 32) | WIDTH'($urandom());
    end
    return word;
  endfunction

  // Inputs change on the falling edge, while the gate's latch is open
  task automatic drive(input logic enable, input logic write, input logic [5:0] where, input logic spare);
    @(negedge clk);
    cycles++;
    chip_enable  = enable;
    write_enable = write;
    address      = where;
    write_data   = random_word();
    clock_enable = enable || spare;
    if (enable && write) writes++;
    if (enable && !write) reads++;
    if (!enable && spare) idle_open++;
    if (!clock_enable) closed++;
  endtask

  // Read data compared on every cycle after the first write
  always @(negedge clk) begin
    if (checking && gated_data !== ungated_data) begin
      mismatches++;
      $error("wrapper_sim: 64x%0d read data differs at %0.1f ns: gated %h, ungated %h",
             WIDTH, $realtime, gated_data, ungated_data);
    end
  end

  initial begin
    done         = 1'b0;
    checking     = 1'b0;
    cycles       = 0;
    writes       = 0;
    reads        = 0;
    idle_open    = 0;
    closed       = 0;
    mismatches   = 0;
    chip_enable  = 1'b0;
    write_enable = 1'b0;
    address      = '0;
    write_data   = '0;
    clock_enable = 1'b0;

    // every address written, then read back
    for (int word = 0; word < 64; word++) drive(1'b1, 1'b1, 6'(word), 1'($urandom()));
    checking = 1'b1;
    for (int word = 0; word < 64; word++) drive(1'b1, 1'b0, 6'(word), 1'($urandom()));

    // random traffic, the gate open on a random superset of chip_enable
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive($urandom_range(0, 9) < 6, $urandom_range(0, 9) < 4, 6'($urandom()), $urandom_range(0, 9) < 3);
    end

    // every address read at the end
    for (int word = 0; word < 64; word++) drive(1'b1, 1'b0, 6'(word), 1'($urandom()));
    drive(1'b0, 1'b0, '0, 1'b0);
    drive(1'b0, 1'b0, '0, 1'b0);

    $display("wrapper_sim: 64x%0d %0d cycles, %0d writes, %0d reads, %0d open without chip_enable, %0d closed, %0d mismatches",
             WIDTH, cycles, writes, reads, idle_open, closed, mismatches);
    done = 1'b1;
  end

endmodule

module wrapper_sim;

  logic clk;
  logic wide_done;
  logic narrow_done;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  wrapper_pair #(.WIDTH(256)) u_wide   (.clk(clk), .done(wide_done));
  wrapper_pair #(.WIDTH(28))  u_narrow (.clk(clk), .done(narrow_done));

  initial begin
    wait (wide_done && narrow_done);
    if (u_wide.mismatches + u_narrow.mismatches == 0) $display("wrapper_sim: PASS");
    else $error("wrapper_sim: FAIL, %0d mismatches", u_wide.mismatches + u_narrow.mismatches);
    $finish;
  end

endmodule
