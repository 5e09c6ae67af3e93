// ==========================================================================
// result_merge.sv
// Lane results into the output buffer and result port
// ==========================================================================

module result_merge #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][31:0] result_cost,
  input  logic [LANES-1:0][7:0]  result_sequence,
  input  logic [LANES-1:0]       result_overflow,
  input  logic [LANES-1:0]       result_saturated,
  input  logic [LANES-1:0]       result_range,

  input  logic [LANES-1:0]       last_issue,
  output logic                   room_one,
  output logic                   room_two,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,

  output logic                   taken_event,
  output logic [2:0]             taken_flags
);

  localparam int ENTRIES = 8;

  // --------------------------------------------------------------------------
  // Incoming result word
  // --------------------------------------------------------------------------

  logic        incoming_valid;
  logic [45:0] incoming_word;

  always_comb begin
    incoming_valid = |result_valid;
    incoming_word  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (result_valid[l]) begin
        incoming_word = incoming_word | {result_range[l], result_saturated[l], result_overflow[l],
                                         result_sequence[l], 3'(l), result_cost[l]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0][45:0] entry;
  logic [2:0]               read_pointer;
  logic [2:0]               write_pointer;
  logic [3:0]               occupied;

  logic output_free;
  logic buffer_empty;
  logic pop;
  logic straight;
  logic push;

  assign output_free  = !res_valid || res_ready;
  assign buffer_empty = occupied == 4'd0;
  assign pop          = output_free && !buffer_empty;
  assign straight     = output_free && buffer_empty && incoming_valid;
  assign push         = incoming_valid && !straight;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= incoming_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      occupied      <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupied <= occupied + 4'(push) - 4'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= pop || straight;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_data <= {18'd0, entry[read_pointer]};
    end else if (straight) begin
      res_data <= {18'd0, incoming_word};
    end
  end

  // --------------------------------------------------------------------------
  // Entry reservation
  // --------------------------------------------------------------------------

  // available counts buffer entries neither holding a result nor reserved by
  // an issued last descriptor. A result that enters the buffer turns its
  // reservation into an occupied entry and leaves the count unchanged.
  logic [3:0] available;
  logic [3:0] available_kept;
  logic [3:0] available_next;
  logic       issue;

  assign issue          = |last_issue;
  assign available_kept = available + 4'(straight) + 4'(pop);
  assign available_next = issue ? available_kept - 4'd1 : available_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      available <= 4'(ENTRIES);
      room_one  <= 1'b1;
      room_two  <= 1'b1;
    end else begin
      available <= available_next;
      room_one  <= available_next >= 4'd1;
      room_two  <= available_next >= 4'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Port events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_event <= 1'b0;
    end else begin
      taken_event <= res_valid && res_ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_flags <= res_data[45:43];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (result_valid & (result_valid - 1'b1)) == '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (last_issue & (last_issue - 1'b1)) == '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !push || occupied < 4'(ENTRIES));

  // Every issue was granted an entry
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !issue || available_kept != 4'd0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) 5'(available) + 5'(occupied) <= 5'(ENTRIES));

endmodule
