// ==========================================================================
// reset_tb.sv
// Control outputs known after reset, four-state
// ==========================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 100;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          desc_ready;
  logic [3:0]    desc_lane_ready;
  logic          res_valid;
  logic [63:0]   res_data;
  logic          load_ready;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic [11:0]   scan_out;

  // Every valid, select and enable input is low, and so is scan_en. The
  // inputs that these qualify stay unknown, as nothing requires them to be
  // driven meanwhile.
  drawknife dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_data       ({256{1'bx}}),
    .desc_lane_ready (desc_lane_ready),
    .res_valid       (res_valid),
    .res_ready       (1'b1),
    .res_data        (res_data),
    .load_valid      (1'b0),
    .load_ready      (load_ready),
    .load_data       ({256{1'bx}}),
    .load_last       (1'bx),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           ({12{1'bx}}),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'bx),
    .pwdata          ({32{1'bx}}),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (1'b0),
    .scan_in         ({12{1'bx}}),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks, 680 ps and 5 ns, pclk at an odd phase
  // ------------------------------------------------------------------------

  always #0.34 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // ------------------------------------------------------------------------
  // Checks on the falling edge of each clock
  // ------------------------------------------------------------------------

  int errors = 0;

  task automatic known(string name, logic unknown, string value, int cycle);
    if (unknown) begin
      if (errors < 20) begin
        $display("%.2f ns: %s is %s in cycle %0d after reset", $realtime, name, value, cycle);
      end
      errors++;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      known("desc_ready", $isunknown(desc_ready), $sformatf("%b", desc_ready), cycle);
      known("desc_lane_ready", $isunknown(desc_lane_ready), $sformatf("%b", desc_lane_ready), cycle);
      known("load_ready", $isunknown(load_ready), $sformatf("%b", load_ready), cycle);
      known("res_valid", $isunknown(res_valid), $sformatf("%b", res_valid), cycle);
      known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), cycle);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    #0.1 presetn = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge pclk);
      known("pready", $isunknown(pready), $sformatf("%b", pready), cycle);
      known("pslverr", $isunknown(pslverr), $sformatf("%b", pslverr), cycle);
      known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), cycle);
    end
    #1;
    if (errors != 0) begin
      $error("reset: %0d samples of control outputs unknown", errors);
    end else begin
      $display("reset: every control output is 0 or 1 for %0d cycles of each clock", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
