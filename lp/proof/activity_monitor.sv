// ==========================================================================
// activity_monitor.sv
// Memory enable trace beside the drawknife testbench
// ==========================================================================

`timescale 1ns/1ps

module activity_monitor;

  // Bits 7:0 AV1 banks, 11:8 HEVC banks, 15:12 lane overlays
  logic [15:0] chip_enable;
  logic [15:0] clock_enable;

  for (genvar b = 0; b < 8; b++) begin : g_av1
    assign chip_enable[b]  = drawknife_tb.dut.g_av1_bank[b].u_bank.chip_enable;
    assign clock_enable[b] = drawknife_tb.dut.g_av1_bank[b].u_bank.clock_enable;
  end

  for (genvar b = 0; b < 4; b++) begin : g_hevc
    assign chip_enable[8 + b]  = drawknife_tb.dut.g_hevc_bank[b].u_bank.chip_enable;
    assign clock_enable[8 + b] = drawknife_tb.dut.g_hevc_bank[b].u_bank.clock_enable;
  end

  for (genvar l = 0; l < 4; l++) begin : g_overlay
    assign chip_enable[12 + l]  = drawknife_tb.dut.g_lane[l].u_lane.u_overlay.chip_enable;
    assign clock_enable[12 + l] = drawknife_tb.dut.g_lane[l].u_lane.u_overlay.clock_enable;
  end

  // One line a clk edge: time in ns, then the enables as the edge finds them
  string path;
  int    trace;

  initial begin
    if (!$value$plusargs("activity_trace=%s", path)) path = "activity_trace.txt";
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "activity_monitor: cannot write %s", path);
  end

  always @(posedge drawknife_tb.clk) begin
    $fwrite(trace, "%0.3f %04h %04h\n", $realtime, chip_enable, clock_enable);
  end

  final $fclose(trace);

endmodule
