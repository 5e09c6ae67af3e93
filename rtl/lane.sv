// ==========================================================================
// lane.sv
// Costing lane: FIFO, tags, AV1 window, update and accumulate
// ==========================================================================

module lane #(
  // LANE_ID only names the instance
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE_ID = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int SLOTS   = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Descriptor FIFO write
  input  logic [SLOTS-1:0]       fifo_write,
  input  logic [SLOTS-1:0][31:0] fifo_data,
  output logic [3:0]             fifo_free,

  // Base-bank request
  output logic                   bank_request,
  output logic                   bank_request_av1,
  output logic [2:0]             bank_request_bank,
  output logic [5:0]             bank_request_word,
  input  logic                   bank_grant,

  // Base read data in R; bits 255:235 of a context word are never used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]           av1_base_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [27:0]            hevc_base_data,

  // End token
  output logic                   token_request,
  input  logic                   token_held,
  output logic                   last_issue,

  // Result
  output logic                   result_valid,
  output logic [31:0]            result_cost,
  output logic [7:0]             result_sequence,
  output logic                   result_overflow,
  output logic                   result_saturated,
  output logic                   result_range,

  // Status and events
  output logic                   idle,
  output logic                   issue_event,
  output logic                   bank_wait_event,
  output logic                   overlay_wait_event
);

  // Write-back entries of the AV1 window
  localparam int W = 4;

  localparam logic [1:0] KIND_HEVC   = 2'd1;
  localparam logic [1:0] KIND_BYPASS = 2'd2;
  localparam logic [1:0] KIND_AV1    = 2'd3;

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  // Stage D
  logic         d_valid;
  // Descriptor bits 28:16 and 11:10 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  d_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   d_kind;
  logic         d_last;
  logic         d_av1;
  logic         d_tagged;
  logic [9:0]   d_context;
  logic         tag_hit;
  logic [5:0]   tag_hit_index;
  logic         i_pending;
  logic         i_ending;
  logic         i_match;
  logic         d_hit;
  logic [6:0]   d_new_index;
  logic         d_overflow;
  logic [5:0]   d_index;
  logic         fifo_pop;

  // Stage I
  logic         i_valid;
  logic [1:0]   i_kind;
  logic         i_last;
  logic [3:0]   i_value;
  logic [9:0]   i_context;
  logic [5:0]   i_index;
  logic         i_hit;
  logic         i_overflow;
  logic         i_clk;
  logic         i_av1;
  logic         i_tagged;
  logic         i_base;
  logic         i_allocates;
  logic         i_av1_hit;
  logic         i_in_window;
  logic         i_in_pipe;
  logic         i_at_ev;
  logic         i_needs_read;
  logic         token_ok;
  logic         overlay_conflict;
  logic         i_ready;
  logic         issue;
  logic         overlay_read;
  logic [6:0]   allocated;
  logic         parity;
  logic         open;

  // Stage R
  logic         r_valid;
  logic [1:0]   r_kind;
  logic         r_last;
  logic [3:0]   r_value;
  logic [1:0]   r_field;
  logic [5:0]   r_index;
  logic         r_hit;
  logic         r_overflow;
  logic         r_parity;
  logic         r_read;
  logic         r_clk;
  logic         r_av1;
  logic         r_hevc;
  logic         r_base;
  logic         r_tracked;
  logic         r_at_ur;
  logic [W-1:0] r_at_wb;
  logic         r_at_ev;
  logic         r_found;
  logic         r_forward_parity;
  logic [234:0] r_window_word;
  logic [234:0] r_source;
  logic [4:0]   r_rate;
  logic         r_follow;
  logic [15:0]  r_symbol;
  logic [14:0]  r_below;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] overlay_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage X
  logic         x_valid;
  logic [1:0]   x_kind;
  logic         x_last;
  logic [3:0]   x_value;
  logic [1:0]   x_field;
  logic [5:0]   x_index;
  logic         x_hit;
  logic         x_overflow;
  logic         x_parity;
  logic         x_follow;
  logic [15:0]  x_symbol;
  logic [14:0]  x_below;
  logic [234:0] x_source;
  logic [4:0]   x_rate;
  logic [27:0]  x_hevc_base;
  logic         x_clk;
  logic         x_source_clk;
  logic         x_hevc_clk;
  logic         x_av1;
  logic         x_hevc;
  logic         x_tracked;
  logic         x_update;
  logic         x_clear;
  logic [224:0] x_icdf;
  logic [3:0]   x_symbols_minus_one;
  logic [234:0] x_word_next;
  logic [4:0]   x_rate_next;
  logic [15:0]  x_width;
  logic         x_range;
  logic [6:0]   x_tag_state;
  logic [6:0]   x_state;
  logic [6:0]   x_cost_index;
  logic [6:0]   x_state_next;
  logic         x_state_write;

  // AV1 window
  logic         ur_valid;
  logic         ur_parity;
  logic [5:0]   ur_index;
  logic [234:0] ur_word;
  logic [4:0]   ur_rate;
  logic         ur_clk;
  logic [W-1:0] wb_valid;
  logic [W-1:0] wb_parity;
  logic [5:0]   wb_index [W];
  logic [234:0] wb_word [W];
  logic [W-1:0] wb_clk;
  logic         ev_valid;
  logic         ev_parity;
  logic [5:0]   ev_index;
  logic [234:0] ev_word;
  logic         ev_clk;
  logic [W-1:0] wb_valid_before;
  logic [W-1:0] wb_parity_before;
  logic         x_at_ur;
  logic [W-1:0] x_at_wb;
  logic         x_at_ev;
  logic         x_shift;
  logic [W-1:0] wb_load;
  logic         ev_load;
  logic         ev_live;
  logic         ev_forced;
  logic         ev_write;

  // Stage C
  logic         c_valid;
  logic [1:0]   c_kind;
  logic         c_last;
  logic         c_overflow;
  logic         c_range;
  logic [15:0]  c_width;
  logic [6:0]   c_cost_index;
  logic         c_clk;
  logic [18:0]  c_av1_operand;
  logic         c_av1_carry;
  logic [17:0]  c_hevc_cost;
  logic [18:0]  c_operand;
  logic         c_carry;

  // Stage A
  logic         a_valid;
  logic         a_last;
  logic [18:0]  a_operand;
  logic         a_carry;
  logic         a_overflow;
  logic         a_range;
  logic         a_clk;

  // ------------------------------------------------------------------------
  // Stage D: FIFO head, decode, tag compare
  // ------------------------------------------------------------------------

  lane_fifo #(
    .SLOTS(SLOTS)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .write     (fifo_write),
    .write_data(fifo_data),
    .pop       (fifo_pop),
    .head_valid(d_valid),
    .head      (d_descriptor),
    .free      (fifo_free)
  );

  assign d_kind    = d_descriptor[31:30];
  assign d_last    = d_descriptor[29];
  assign d_av1     = (d_kind == KIND_AV1);
  assign d_tagged  = (d_kind == KIND_AV1) || (d_kind == KIND_HEVC);
  assign d_context = d_av1 ? {1'b0, d_descriptor[8:0]} : d_descriptor[9:0];

  tag_array u_tags (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .compare_av1     (d_av1),
    .compare_context (d_context),
    .hit             (tag_hit),
    .hit_index       (tag_hit_index),
    .allocate        (issue && i_allocates),
    .allocate_index  (i_index),
    .allocate_av1    (i_av1),
    .allocate_context(i_context),
    .clear           (last_issue),
    .state_index     (x_index),
    .state           (x_tag_state),
    .state_write     (x_state_write),
    .state_next      (x_state_next)
  );

  // The head moves into I only when I issues or is empty, so the compare
  // takes the I descriptor's allocation, or the clear behind a last one,
  // as already done.
  assign i_pending   = i_valid && i_allocates;
  assign i_ending    = i_valid && i_last;
  assign i_match     = i_pending && (i_av1 == d_av1) && (i_context == d_context);
  assign d_hit       = d_tagged && !i_ending && (tag_hit || i_match);
  assign d_new_index = i_ending ? 7'd0 : allocated + {6'b0, i_pending};
  assign d_overflow  = d_tagged && !d_hit && d_new_index[6];

  always_comb begin
    if (!d_hit) begin
      d_index = d_new_index[5:0];
    end else if (i_match) begin
      d_index = i_index;
    end else begin
      d_index = tag_hit_index;
    end
  end

  // ------------------------------------------------------------------------
  // Stage I: allocation, bank request, overlay decision, token, issue
  // ------------------------------------------------------------------------

  assign fifo_pop = d_valid && (!i_valid || issue);

  clock_gate u_i_gate (
    .clk      (clk),
    .enable   (fifo_pop),
    .scan_en  (scan_en),
    .gated_clk(i_clk)
  );

  always_ff @(posedge i_clk) begin
    i_kind     <= d_kind;
    i_last     <= d_last;
    i_value    <= d_descriptor[15:12];
    i_context  <= d_context;
    i_index    <= d_index;
    i_hit      <= d_hit;
    i_overflow <= d_overflow;
  end

  assign i_av1       = (i_kind == KIND_AV1);
  assign i_tagged    = (i_kind == KIND_AV1) || (i_kind == KIND_HEVC);
  assign i_base      = i_tagged && !i_hit;
  assign i_allocates = i_base && !i_overflow;

  // Overlay read decision
  always_comb begin
    i_in_window = ur_valid && ur_index == i_index && ur_parity == parity;
    for (int j = 0; j < W; j++) begin
      i_in_window = i_in_window || (wb_valid[j] && wb_index[j] == i_index && wb_parity[j] == parity);
    end
    i_at_ev     = i_av1_hit && ev_valid && ev_index == i_index && ev_parity == parity;
    i_in_window = i_in_window || i_at_ev;
    i_in_pipe   = (r_valid && r_tracked && r_index == i_index && r_parity == parity)
               || (x_tracked && x_index == i_index && x_parity == parity);
  end

  assign i_av1_hit    = i_valid && i_av1 && i_hit;
  assign i_needs_read = i_av1_hit && !i_in_window && !i_in_pipe;

  // Issue
  assign token_ok         = !i_last || token_held;
  assign overlay_conflict = ev_forced && (i_needs_read || i_at_ev);
  assign i_ready          = i_valid && token_ok && !overlay_conflict;
  assign issue            = i_ready && (!i_base || bank_grant);
  assign overlay_read     = i_ready && i_needs_read;
  assign last_issue       = issue && i_last;

  assign bank_request      = i_valid && i_base && token_ok;
  assign bank_request_av1  = i_av1;
  assign bank_request_bank = i_av1 ? i_context[2:0] : {1'b0, i_context[1:0]};
  assign bank_request_word = i_av1 ? i_context[8:3] : i_context[9:4];

  // The token is asked for from D so that a last descriptor finds it held
  assign token_request = ((d_valid && d_last) || (i_valid && i_last && !token_held))
                      && (!token_held || last_issue);

  // Overlay port: a forced eviction first, else a read, else a spare eviction
  assign ev_live   = ev_valid && ev_parity == parity;
  assign ev_forced = ev_live && ev_load && !x_at_ev;
  assign ev_write  = ev_forced || (ev_live && !overlay_read && !i_at_ev);

  sram_64x256 u_overlay (
    .clk         (clk),
    .chip_enable (overlay_read || ev_write),
    .write_enable(ev_write),
    .address     (ev_write ? ev_index : i_index),
    .write_data  ({21'b0, ev_word}),
    .read_data   (overlay_data)
  );

  // Candidate state
  always_ff @(posedge clk) begin
    if (rst) begin
      i_valid   <= 1'b0;
      allocated <= '0;
      parity    <= 1'b0;
      open      <= 1'b0;
    end else begin
      if (!i_valid || issue) begin
        i_valid <= d_valid;
      end
      if (last_issue) begin
        allocated <= '0;
        parity    <= ~parity;
        open      <= 1'b0;
      end else if (issue) begin
        allocated <= allocated + {6'b0, i_allocates};
        open      <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage R: overlay and bank data, window search
  // ------------------------------------------------------------------------

  clock_gate u_r_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_kind     <= i_kind;
    r_last     <= i_last;
    r_value    <= i_value;
    r_field    <= i_context[3:2];
    r_index    <= i_index;
    r_hit      <= i_hit;
    r_overflow <= i_overflow;
    r_parity   <= parity;
    r_read     <= overlay_read;
  end

  assign r_av1     = (r_kind == KIND_AV1);
  assign r_hevc    = (r_kind == KIND_HEVC);
  assign r_base    = (r_av1 || r_hevc) && !r_hit;
  assign r_tracked = r_av1 && !r_overflow;

  // Window as it will stand in X; the entry of the descriptor now in X is
  // taken from UR in X itself.
  always_comb begin
    r_at_ur = ur_valid && ur_index == r_index && ur_parity == r_parity;
    for (int j = 0; j < W; j++) begin
      r_at_wb[j] = wb_valid[j] && wb_index[j] == r_index && wb_parity[j] == r_parity;
    end
    r_at_ev = ev_valid && ev_index == r_index && ev_parity == r_parity;
    r_found = r_at_ur || (|r_at_wb) || r_at_ev;

    r_window_word    = ev_word;
    r_forward_parity = ev_parity;
    for (int j = W - 1; j >= 0; j--) begin
      if (r_at_wb[j]) begin
        r_window_word    = wb_word[j];
        r_forward_parity = wb_parity[j];
      end
    end
    if (r_at_ur) begin
      r_window_word    = ur_word;
      r_forward_parity = ur_parity;
    end
  end

  always_comb begin
    if (r_base) begin
      r_source = av1_base_data[234:0];
    end else if (r_found) begin
      r_source = r_window_word;
    end else begin
      r_source = overlay_data[234:0];
    end
  end

  av1_rate u_source_rate (
    .count            (r_source[230:225]),
    .symbols_minus_one(r_source[234:231]),
    .rate             (r_rate)
  );

  assign r_follow = r_av1 && r_hit && x_update && x_index == r_index && x_parity == r_parity;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      r_symbol[i] = (r_value == 4'(i));
    end
    for (int i = 0; i < 15; i++) begin
      r_below[i] = (4'(i) < r_value);
    end
  end

  clock_gate u_x_gate (
    .clk      (clk),
    .enable   (r_valid),
    .scan_en  (scan_en),
    .gated_clk(x_clk)
  );

  clock_gate u_x_source_gate (
    .clk      (clk),
    .enable   (r_valid && r_av1),
    .scan_en  (scan_en),
    .gated_clk(x_source_clk)
  );

  clock_gate u_x_hevc_gate (
    .clk      (clk),
    .enable   (r_valid && r_hevc && r_base),
    .scan_en  (scan_en),
    .gated_clk(x_hevc_clk)
  );

  always_ff @(posedge x_clk) begin
    x_kind     <= r_kind;
    x_last     <= r_last;
    x_value    <= r_value;
    x_field    <= r_field;
    x_index    <= r_index;
    x_hit      <= r_hit;
    x_overflow <= r_overflow;
    x_parity   <= r_parity;
    x_follow   <= r_follow;
    x_symbol   <= r_symbol;
    x_below    <= r_below;
  end

  always_ff @(posedge x_source_clk) begin
    x_source <= r_source;
    x_rate   <= r_rate;
  end

  always_ff @(posedge x_hevc_clk) begin
    x_hevc_base <= hevc_base_data;
  end

  // ------------------------------------------------------------------------
  // Stage X: source select, AV1 update and interval, HEVC transition
  // ------------------------------------------------------------------------

  assign x_av1     = (x_kind == KIND_AV1);
  assign x_hevc    = (x_kind == KIND_HEVC);
  assign x_tracked = x_valid && x_av1 && !x_overflow;
  assign x_update  = x_tracked && !x_last;
  assign x_clear   = x_valid && x_last;

  // Update loop: UR -> select -> update -> UR, the select inside the update
  av1_update u_update (
    .update_word(ur_word),
    .update_rate(ur_rate),
    .source_word(x_source),
    .source_rate(x_rate),
    .follow     (x_follow),
    .below      (x_below),
    .word_next  (x_word_next),
    .rate_next  (x_rate_next)
  );

  // Interval and range from the state before the update
  assign x_icdf              = x_follow ? ur_word[224:0] : x_source[224:0];
  assign x_symbols_minus_one = x_follow ? ur_word[234:231] : x_source[234:231];

  av1_interval u_interval (
    .icdf  (x_icdf),
    .symbol(x_symbol),
    .width (x_width)
  );

  assign x_range = x_av1 && (x_value > x_symbols_minus_one);

  // HEVC state from the tag entry or the base field
  always_comb begin
    case (x_field)
      2'd0:    x_state = x_hevc_base[6:0];
      2'd1:    x_state = x_hevc_base[13:7];
      2'd2:    x_state = x_hevc_base[20:14];
      default: x_state = x_hevc_base[27:21];
    endcase
    if (x_hit) begin
      x_state = x_tag_state;
    end
  end

  assign x_state_write = x_valid && x_hevc && !x_overflow;

  hevc_state_update u_hevc_state (
    .state     (x_state),
    .bin       (x_value[0]),
    .cost_index(x_cost_index),
    .state_next(x_state_next)
  );

  // ------------------------------------------------------------------------
  // AV1 window moves
  // ------------------------------------------------------------------------

  always_comb begin
    x_at_ur = ur_valid && ur_index == x_index && ur_parity == x_parity;
    for (int j = 0; j < W; j++) begin
      x_at_wb[j] = wb_valid[j] && wb_index[j] == x_index && wb_parity[j] == x_parity;
    end
    x_at_ev = ev_valid && ev_index == x_index && ev_parity == x_parity;
  end

  // UR moves to WB0 and the entries down to the update's old place shift
  // by one; a context new to the window pushes WB3 into EV.
  assign x_shift = x_update && !x_at_ur;

  always_comb begin
    for (int j = 0; j < W; j++) begin
      wb_load[j] = x_shift;
      for (int k = 0; k < j; k++) begin
        wb_load[j] = wb_load[j] && !x_at_wb[k];
      end
    end
  end

  assign ev_load = x_shift && !(|x_at_wb) && wb_valid[W-1];

  assign wb_valid_before  = {wb_valid[W-2:0], ur_valid};
  assign wb_parity_before = {wb_parity[W-2:0], ur_parity};

  clock_gate u_ur_gate (
    .clk      (clk),
    .enable   (x_update),
    .scan_en  (scan_en),
    .gated_clk(ur_clk)
  );

  always_ff @(posedge ur_clk) begin
    ur_index <= x_index;
    ur_word  <= x_word_next;
    ur_rate  <= x_rate_next;
  end

  for (genvar j = 0; j < W; j++) begin : g_write_back
    logic [5:0]   entry_index;
    logic [234:0] entry_word;

    if (j == 0) begin : g_first
      always_ff @(posedge wb_clk[j]) begin
        entry_index <= ur_index;
        entry_word  <= ur_word;
      end
    end else begin : g_next
      always_ff @(posedge wb_clk[j]) begin
        entry_index <= wb_index[j-1];
        entry_word  <= wb_word[j-1];
      end
    end

    assign wb_index[j] = entry_index;
    assign wb_word[j]  = entry_word;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (wb_load[j] && wb_valid_before[j]),
      .scan_en  (scan_en),
      .gated_clk(wb_clk[j])
    );
  end

  clock_gate u_ev_gate (
    .clk      (clk),
    .enable   (ev_load),
    .scan_en  (scan_en),
    .gated_clk(ev_clk)
  );

  always_ff @(posedge ev_clk) begin
    ev_index <= wb_index[W-1];
    ev_word  <= wb_word[W-1];
  end

  // Valid bits and parity; the update of a last descriptor is not kept
  always_ff @(posedge clk) begin
    if (rst || x_clear) begin
      ur_valid <= 1'b0;
      wb_valid <= '0;
      ev_valid <= 1'b0;
    end else begin
      if (x_update) begin
        ur_valid <= 1'b1;
      end
      for (int j = 0; j < W; j++) begin
        if (wb_load[j]) begin
          wb_valid[j] <= wb_valid_before[j];
        end
      end
      if (ev_load) begin
        ev_valid <= 1'b1;
      end else if ((x_update && x_at_ev) || ev_write) begin
        ev_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_update) begin
      ur_parity <= x_parity;
    end
    for (int j = 0; j < W; j++) begin
      if (wb_load[j]) begin
        wb_parity[j] <= wb_parity_before[j];
      end
    end
    if (ev_load) begin
      ev_parity <= wb_parity[W-1];
    end
  end

  // ------------------------------------------------------------------------
  // Stage C: normalization, log and cost lookups
  // ------------------------------------------------------------------------

  clock_gate u_c_gate (
    .clk      (clk),
    .enable   (x_valid),
    .scan_en  (scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_kind       <= x_kind;
    c_last       <= x_last;
    c_overflow   <= x_overflow;
    c_range      <= x_range;
    c_width      <= x_width;
    c_cost_index <= x_cost_index;
  end

  av1_cost u_av1_cost (
    .width  (c_width),
    .operand(c_av1_operand),
    .carry  (c_av1_carry)
  );

  hevc_cost_table u_hevc_cost_table (
    .index(c_cost_index),
    .cost (c_hevc_cost)
  );

  always_comb begin
    case (c_kind)
      KIND_AV1:    c_operand = c_av1_operand;
      KIND_HEVC:   c_operand = {1'b0, c_hevc_cost};
      KIND_BYPASS: c_operand = 19'd32768;
      default:     c_operand = 19'd0;
    endcase
  end

  assign c_carry = (c_kind == KIND_AV1) && c_av1_carry;

  // ------------------------------------------------------------------------
  // Stage A: accumulate
  // ------------------------------------------------------------------------

  clock_gate u_a_gate (
    .clk      (clk),
    .enable   (c_valid),
    .scan_en  (scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_last     <= c_last;
    a_operand  <= c_operand;
    a_carry    <= c_carry;
    a_overflow <= c_overflow;
    a_range    <= c_range;
  end

  cost_accumulator u_accumulator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .valid           (a_valid),
    .last            (a_last),
    .operand         (a_operand),
    .carry           (a_carry),
    .overflow        (a_overflow),
    .range           (a_range),
    .result_valid    (result_valid),
    .result_cost     (result_cost),
    .result_sequence (result_sequence),
    .result_overflow (result_overflow),
    .result_saturated(result_saturated),
    .result_range    (result_range)
  );

  // Pipeline valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      x_valid <= 1'b0;
      c_valid <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      r_valid <= issue;
      x_valid <= r_valid;
      c_valid <= x_valid;
      a_valid <= c_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Status and events
  // ------------------------------------------------------------------------

  assign idle = !d_valid && !i_valid && !r_valid && !x_valid && !c_valid && !a_valid
             && !open && !result_valid;

  assign issue_event        = issue;
  assign bank_wait_event    = bank_request && !bank_grant;
  assign overlay_wait_event = i_valid && token_ok && overlay_conflict;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // A last descriptor issues only under the token, once per grant
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !last_issue || token_held);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(last_issue && !token_request) || !token_held);

  // At most one tag entry matches the FIFO head while the head is valid,
  // the only cycles in which the lane uses the hit. The head is unknown in
  // four-state simulation until it is first written, and the valid bit
  // keeps the check off it.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !d_valid || (u_tags.match & (u_tags.match - 1'b1)) == '0);

  // One overlay access per cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(overlay_read && ev_write));

  // No live EV entry is overwritten unwritten
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !ev_load || !ev_live || ev_write || x_at_ev);

  // Forwarding stays inside the candidate
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(r_valid && r_av1 && r_hit && r_found) || r_forward_parity == r_parity);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(r_valid && r_follow) || x_parity == r_parity);

  // A hit found neither in the window nor in X was read from the overlay
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(r_valid && r_av1 && r_hit && !r_found && !r_follow) || r_read);

  // ------------------------------------------------------------------------
  // Overlay port and EV parity
  // ------------------------------------------------------------------------

  // Neither rule shows at the ports. A spare overlay enable costs only power,
  // and the window is cleared whenever a last descriptor is in X.

  // EV shares the index of a tracked X descriptor only within its candidate
  ev_parity_in_x: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(x_tracked && ev_valid && ev_index == x_index) || ev_parity == x_parity);

  // A read exactly when an AV1 hit issues whose context is neither in the
  // window nor in R or X
  overlay_read_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (u_overlay.chip_enable && !u_overlay.write_enable)
      == (issue && i_av1 && i_hit
          && !(ur_valid && ur_index == i_index && ur_parity == parity)
          && !(wb_valid[0] && wb_index[0] == i_index && wb_parity[0] == parity)
          && !(wb_valid[1] && wb_index[1] == i_index && wb_parity[1] == parity)
          && !(wb_valid[2] && wb_index[2] == i_index && wb_parity[2] == parity)
          && !(wb_valid[3] && wb_index[3] == i_index && wb_parity[3] == parity)
          && !(ev_valid && ev_index == i_index && ev_parity == parity)
          && !(r_valid && r_av1 && !r_overflow && r_index == i_index && r_parity == parity)
          && !(x_valid && x_av1 && !x_overflow && x_index == i_index && x_parity == parity)));

  // A live EV is written under rule 1, or else when I's descriptor is not
  // an AV1 hit on its context
  overlay_write_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !u_overlay.write_enable
      || (ev_valid && ev_parity == parity
          && ((ev_load && !(ev_index == x_index && ev_parity == x_parity))
              || !(i_valid && i_av1 && i_hit && i_index == ev_index))));

endmodule
