// ==========================================================================
// bank_arbiter.sv
// Round-robin grant and port control for one base bank
// ==========================================================================

module bank_arbiter #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LANES-1:0]      request,
  input  logic [LANES-1:0][5:0] request_word,
  output logic [LANES-1:0]      grant,

  input  logic                  load_write,
  input  logic [5:0]            load_address,

  output logic                  chip_enable,
  output logic                  write_enable,
  output logic [5:0]            address
);

  // --------------------------------------------------------------------------
  // Priority order
  // --------------------------------------------------------------------------

  // pointer is one-hot on the lane with the highest priority. ahead[l][k]
  // depends on the pointer alone, so a grant is one AND-OR level behind the
  // late requests.
  logic [LANES-1:0]            pointer;
  logic [LANES-1:0][LANES-1:0] ahead;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANES; k++) begin
        ahead[l][k] = 1'b0;
        for (int p = 0; p < LANES; p++) begin
          // k is served before l when it lies from p up to l, cyclically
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

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant[l] = request[l] && !load_write && !(|(request & ahead[l]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= LANES'(1);
    end else if (|grant) begin
      pointer <= {grant[LANES-2:0], grant[LANES-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Macro port
  // --------------------------------------------------------------------------

  always_comb begin
    chip_enable  = load_write || (|request);
    write_enable = load_write;
    address      = load_write ? load_address : 6'd0;
    for (int l = 0; l < LANES; l++) begin
      address = address | (grant[l] ? request_word[l] : 6'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The load holds every lane off, so it never meets a request
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !load_write || request == '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant & (grant - 1'b1)) == '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|request) || load_write || (|grant));

endmodule
