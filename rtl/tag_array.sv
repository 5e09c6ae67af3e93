// ==========================================================================
// tag_array.sv
// Context tags and HEVC states of one candidate
// ==========================================================================

module tag_array (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Compare
  input  logic       compare_av1,
  input  logic [9:0] compare_context,
  output logic       hit,
  output logic [5:0] hit_index,

  // Allocation and clear
  input  logic       allocate,
  input  logic [5:0] allocate_index,
  input  logic       allocate_av1,
  input  logic [9:0] allocate_context,
  input  logic       clear,

  // HEVC state
  input  logic [5:0] state_index,
  output logic [6:0] state,
  input  logic       state_write,
  input  logic [6:0] state_next
);

  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] entry_av1;
  logic [9:0]         entry_context [ENTRIES];
  logic [6:0]         entry_state [ENTRIES];
  logic [ENTRIES-1:0] tag_clk;
  logic [ENTRIES-1:0] state_clk;
  logic [ENTRIES-1:0] match;

  // Entries
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    clock_gate u_tag_gate (
      .clk      (clk),
      .enable   (allocate && allocate_index == 6'(k)),
      .scan_en  (scan_en),
      .gated_clk(tag_clk[k])
    );

    clock_gate u_state_gate (
      .clk      (clk),
      .enable   (state_write && state_index == 6'(k)),
      .scan_en  (scan_en),
      .gated_clk(state_clk[k])
    );

    logic       tag_av1;
    logic [9:0] tag_context;
    logic [6:0] tag_state;

    always_ff @(posedge tag_clk[k]) begin
      tag_av1     <= allocate_av1;
      tag_context <= allocate_context;
    end

    always_ff @(posedge state_clk[k]) begin
      tag_state <= state_next;
    end

    assign entry_av1[k]     = tag_av1;
    assign entry_context[k] = tag_context;
    assign entry_state[k]   = tag_state;

    assign match[k] = valid[k] && entry_av1[k] == compare_av1 && entry_context[k] == compare_context;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else if (allocate) begin
      valid[allocate_index] <= 1'b1;
    end
  end

  // Match encode
  always_comb begin
    hit_index = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      hit_index = hit_index | (match[k] ? 6'(k) : 6'd0);
    end
  end

  assign hit   = |match;
  assign state = entry_state[state_index];

  // Checks
  // The one-match check stands in the lane, qualified by the FIFO head's
  // valid bit under which the lane uses the hit.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(allocate && !clear) || !valid[allocate_index]);

endmodule
