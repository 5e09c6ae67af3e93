// ==========================================================================
// state_loader.sv
// Load handshake and base-bank write staging
// ==========================================================================

module state_loader #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             load_valid,
  output logic             load_ready,
  input  logic [255:0]     load_data,
  input  logic             load_last,

  input  logic             dispatch_empty,
  input  logic [LANES-1:0] lane_idle,
  output logic             accept_enable,

  output logic             idle,
  output logic             loaded,
  output logic             loading,
  output logic             load_waiting,

  output logic             load_wait_event,
  output logic             load_done_event,
  output logic             load_short_event,
  output logic             load_long_event,

  output logic [7:0]       av1_write,
  output logic             hevc_write,
  output logic [5:0]       write_address,
  output logic [255:0]     write_data
);

  localparam int BEATS = 576;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    LOAD,
    FINISH
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   load_valid_held;
  logic   beat_take;
  logic   end_take;

  assign idle      = dispatch_empty && (&lane_idle);
  assign beat_take = load_valid && load_ready;
  assign end_take  = beat_take && load_last;

  // DRAIN checks idle again with desc_ready low, which catches a beat taken
  // in the cycle before desc_ready fell.
  always_comb begin
    phase_next = phase;
    case (phase)
      RUN: begin
        if (load_valid_held && idle) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        phase_next = (load_valid_held && idle) ? LOAD : RUN;
      end
      LOAD: begin
        if (end_take) begin
          phase_next = FINISH;
        end
      end
      default: begin
        phase_next = RUN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= RUN;
      load_ready      <= 1'b0;
      load_valid_held <= 1'b0;
    end else begin
      phase           <= phase_next;
      load_ready      <= phase_next == LOAD;
      load_valid_held <= load_valid;
    end
  end

  assign accept_enable = (phase_next == RUN) && loaded;

  // --------------------------------------------------------------------------
  // Beat counter
  // --------------------------------------------------------------------------

  // The count stops at BEATS, so the beats of a long load are dropped
  logic [9:0] beat_count;
  logic       final_beat;
  logic       overrun;

  assign final_beat = beat_count == 10'(BEATS - 1);
  assign overrun    = beat_count == 10'(BEATS);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (beat_take) begin
      if (load_last) begin
        beat_count <= '0;
      end else if (!overrun) begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded           <= 1'b0;
      load_done_event  <= 1'b0;
      load_short_event <= 1'b0;
      load_long_event  <= 1'b0;
      load_wait_event  <= 1'b0;
    end else begin
      if (end_take) begin
        loaded <= final_beat;
      end
      load_done_event  <= end_take && final_beat;
      load_short_event <= end_take && !final_beat && !overrun;
      load_long_event  <= end_take && overrun;
      load_wait_event  <= load_valid && !load_ready;
    end
  end

  assign loading      = load_ready;
  assign load_waiting = load_valid_held && !load_ready;

  // --------------------------------------------------------------------------
  // Bank write staging
  // --------------------------------------------------------------------------

  logic data_clk;

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (beat_take),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= load_data;
  end

  // Beats 0 to 511 go to AV1 bank (beat mod 8), the rest to every HEVC bank
  always_ff @(posedge clk) begin
    if (rst) begin
      av1_write  <= '0;
      hevc_write <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        av1_write[b] <= beat_take && !beat_count[9] && beat_count[2:0] == 3'(b);
      end
      hevc_write <= beat_take && beat_count[9] && !overrun;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= beat_count[9] ? beat_count[5:0] : beat_count[8:3];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !load_ready || phase == LOAD);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !beat_take || idle);

endmodule
