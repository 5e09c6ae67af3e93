// ==========================================================================
// token_arbiter.sv
// Round-robin end token for last descriptors
// ==========================================================================

module token_arbiter #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [LANES-1:0] token_request,
  input  logic [LANES-1:0] last_issue,
  output logic [LANES-1:0] token_held,

  input  logic             room_one,
  input  logic             room_two
);

  // --------------------------------------------------------------------------
  // Priority order
  // --------------------------------------------------------------------------

  logic [LANES-1:0]            pointer;
  logic [LANES-1:0][LANES-1:0] ahead;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANES; k++) begin
        ahead[l][k] = 1'b0;
        for (int p = 0; p < LANES; p++) begin
          if (pointer[p] && k != l && ((k - p + LANES) % LANES) < ((l - p + LANES) % LANES)) begin
            ahead[l][k] = 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  // A holder that issues in this cycle takes one output entry now, so a new
  // grant in the same cycle needs a second one.
  logic             holder_present;
  logic             holder_release;
  logic             grant_enable;
  logic [LANES-1:0] grant;

  assign holder_present = |token_held;
  assign holder_release = |(token_held & last_issue);
  assign grant_enable   = (!holder_present && room_one) || (holder_release && room_two);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant[l] = grant_enable && token_request[l] && !(|(token_request & ahead[l]));
    end
  end

  // --------------------------------------------------------------------------
  // Holder and pointer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      token_held <= '0;
      pointer    <= LANES'(1);
    end else begin
      if (|grant) begin
        token_held <= grant;
        pointer    <= {grant[LANES-2:0], grant[LANES-1]};
      end else if (holder_release) begin
        token_held <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (token_held & (token_held - 1'b1)) == '0);

  // Only the holder issues a last descriptor
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (last_issue & ~token_held) == '0);

endmodule
