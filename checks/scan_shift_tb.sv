// ==========================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 12;
  localparam int OBSERVED = 16;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic [11:0]   scan_in = '0;
  logic [11:0]   scan_out;
  logic          desc_ready;
  logic [3:0]    desc_lane_ready;
  logic          res_valid;
  logic [63:0]   res_data;
  logic          load_ready;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;

  // Functional inputs rest at 0 and both resets stay released, so only the
  // scan path moves the flops.
  drawknife dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_data       (256'd0),
    .desc_lane_ready (desc_lane_ready),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .res_data        (res_data),
    .load_valid      (1'b0),
    .load_ready      (load_ready),
    .load_data       (256'd0),
    .load_last       (1'b0),
    .pclk            (pclk),
    .presetn         (1'b1),
    .paddr           (12'd0),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .pwdata          (32'd0),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Shift clocks, 100 MHz and in phase
  // ------------------------------------------------------------------------

  always #5 clk  = ~clk;
  always #5 pclk = ~pclk;

  // ------------------------------------------------------------------------
  // Chain lengths
  // ------------------------------------------------------------------------

  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k]) || length[k] < 1) begin
        $error("no length given for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
  end

  // Pseudo-random bits, different for every chain and cycle
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (32'(cycle) + 32'd1) * 32'h9E37_79B1 ^ (32'(chain) + 32'd1) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    return mixed[17];
  endfunction

  // ------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------

  // scan_in changes and scan_out is sampled on the falling edge, half a
  // period away from the capturing edge. The bit driven at falling edge n
  // reaches scan_out at falling edge n + length. Each flop's QN feeds the
  // next SI, so a chain either inverts or not; the first compared bit sets
  // that polarity and every later bit must keep it.
  int   errors = 0;
  int   compared [CHAINS];
  logic inverted [CHAINS];

  initial begin
    #1;
    for (int k = 0; k < CHAINS; k++) compared[k] = 0;

    for (int cycle = 0; cycle < longest + OBSERVED; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = pattern(k, cycle - length[k]);
          if (compared[k] == 0) begin
            inverted[k] = (scan_out[k] === !expected);
          end
          if (scan_out[k] !== (expected ^ inverted[k])) begin
            if (errors < 24) begin
              $display("chain %0d: cycle %0d gives %b, bit %0d of the pattern was %b%s", k, cycle,
                       scan_out[k], cycle - length[k], expected, inverted[k] ? " (inverting)" : "");
            end
            errors++;
          end
          compared[k]++;
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, cycle);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %5d flops, %3d bits compared, %s", k, length[k], compared[k],
               inverted[k] ? "inverting" : "true");
    end
    if (errors != 0) begin
      $error("scan shift: %0d bits wrong", errors);
    end else begin
      $display("scan shift: every chain delivers its pattern after exactly its length");
    end
    $finish;
  end

endmodule
