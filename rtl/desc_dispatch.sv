// ==========================================================================
// desc_dispatch.sv
// Dispatch register and slot steering into the lane FIFOs
// ==========================================================================

module desc_dispatch #(
  parameter  int LANES = 4,
  localparam int SLOTS = (8 + LANES - 1) / LANES
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              desc_valid,
  output logic                              desc_ready,
  input  logic [255:0]                      desc_data,
  output logic [LANES-1:0]                  desc_lane_ready,

  input  logic                              accept_enable,
  output logic                              empty,

  input  logic [LANES-1:0][3:0]             fifo_free,
  output logic [LANES-1:0][SLOTS-1:0]       fifo_write,
  output logic [LANES-1:0][SLOTS-1:0][31:0] fifo_data
);

  // --------------------------------------------------------------------------
  // Slot map
  // --------------------------------------------------------------------------

  // Slot s feeds lane s mod LANES at position s / LANES
  function automatic int slot_of(int lane_index, int position);
    return lane_index + position * LANES;
  endfunction

  function automatic int slots_of_lane(int lane_index);
    int count;
    count = 0;
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_of(lane_index, j) < 8) begin
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------

  logic         beat_take;
  logic         beat_clk;
  logic [255:0] beat;
  logic [7:0]   live;
  logic [7:0]   incoming_live;

  assign beat_take = desc_valid && desc_ready;

  clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_take),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= desc_data;
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      incoming_live[s] = desc_data[32*s+31] || desc_data[32*s+30];
    end
  end

  // --------------------------------------------------------------------------
  // Per-lane slots
  // --------------------------------------------------------------------------

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [LANES-1:0][SLOTS-1:0] lane_live;
  logic [LANES-1:0][SLOTS-1:0] lane_incoming;
  logic [LANES-1:0][3:0]       lane_count;
  logic [LANES-1:0][COUNT_BITS-1:0] incoming_count;
  logic [LANES-1:0]            lane_write;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_count[l]     = '0;
      incoming_count[l] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (slot_of(l, j) < 8) begin
          lane_live[l][j]     = live[slot_of(l, j)];
          lane_incoming[l][j] = incoming_live[slot_of(l, j)];
        end else begin
          lane_live[l][j]     = 1'b0;
          lane_incoming[l][j] = 1'b0;
        end
        lane_count[l]     = lane_count[l] + 4'(lane_live[l][j]);
        incoming_count[l] = incoming_count[l] + COUNT_BITS'(lane_incoming[l][j]);
      end
      lane_write[l] = (|lane_live[l]) && (lane_count[l] <= fifo_free[l]);
    end
  end

  // --------------------------------------------------------------------------
  // FIFO writes, compacted from position 0
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < SLOTS; k++) begin
        fifo_write[l][k] = lane_write[l] && (4'(k) < lane_count[l]);
        fifo_data[l][k]  = '0;
      end
      for (int j = 0; j < SLOTS; j++) begin
        int rank;
        rank = 0;
        for (int i = 0; i < j; i++) begin
          rank += int'(lane_live[l][i]);
        end
        if (slot_of(l, j) < 8 && lane_live[l][j]) begin
          fifo_data[l][rank] = fifo_data[l][rank] | beat[32*slot_of(l, j) +: 32];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot valid bits
  // --------------------------------------------------------------------------

  logic [7:0] written_slots;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      written_slots[s] = lane_write[s % LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else if (beat_take) begin
      live <= incoming_live;
    end else begin
      live <= live & ~written_slots;
    end
  end

  assign empty = !(|live);

  // --------------------------------------------------------------------------
  // Ready prediction
  // --------------------------------------------------------------------------

  // The lane's free count is known only at the start of the cycle, so the
  // prediction leaves out this cycle's pops. A beat is taken only when every
  // waiting lane writes, so the slots for lane l in the next cycle fit when
  // waiting plus incoming slots fit in this cycle's free count. The compares
  // are made for every incoming count, and the beat only selects one.
  logic [LANES-1:0][SLOTS:0] fits_with;
  logic [LANES-1:0][SLOTS:0] room_with;
  logic [LANES-1:0]          fits_taken;
  logic [LANES-1:0]          fits_kept;
  logic [LANES-1:0]          room_taken;
  logic [LANES-1:0]          room_kept;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int n = 0; n <= SLOTS; n++) begin
        fits_with[l][n] = 5'(lane_count[l]) + 5'(n) <= 5'(fifo_free[l]);
        room_with[l][n] = 5'(lane_count[l]) + 5'(n) + 5'(slots_of_lane(l)) <= 5'(fifo_free[l]);
      end
      fits_taken[l] = fits_with[l][incoming_count[l]];
      room_taken[l] = room_with[l][incoming_count[l]];
      fits_kept[l]  = fits_with[l][0];
      room_kept[l]  = room_with[l][0];
    end
  end

  // desc_valid only selects between the two outcomes
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready      <= 1'b0;
      desc_lane_ready <= '0;
    end else if (beat_take) begin
      desc_ready      <= accept_enable && (&fits_taken);
      desc_lane_ready <= room_taken;
    end else begin
      desc_ready      <= accept_enable && (&fits_kept);
      desc_lane_ready <= room_kept;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A beat replaces the register only once every remaining slot is written
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !beat_take || (live & ~written_slots) == '0);

endmodule
