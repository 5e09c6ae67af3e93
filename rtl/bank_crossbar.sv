// ==========================================================================
// bank_crossbar.sv
// Base-bank read data to the lanes by registered grants
// ==========================================================================

module bank_crossbar #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [7:0][LANES-1:0]   av1_grant,
  input  logic [3:0][LANES-1:0]   hevc_grant,

  input  logic [7:0][255:0]       av1_read_data,
  input  logic [3:0][27:0]        hevc_read_data,

  output logic [LANES-1:0][255:0] av1_base_data,
  output logic [LANES-1:0][27:0]  hevc_base_data
);

  // --------------------------------------------------------------------------
  // Grant registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0][7:0] av1_select;
  logic [LANES-1:0][3:0] hevc_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      av1_select  <= '0;
      hevc_select <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 8; b++) begin
          av1_select[l][b] <= av1_grant[b][l];
        end
        for (int b = 0; b < 4; b++) begin
          hevc_select[l][b] <= hevc_grant[b][l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data select
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      av1_base_data[l]  = '0;
      hevc_base_data[l] = '0;
      for (int b = 0; b < 8; b++) begin
        av1_base_data[l] = av1_base_data[l] | (av1_read_data[b] & {256{av1_select[l][b]}});
      end
      for (int b = 0; b < 4; b++) begin
        hevc_base_data[l] = hevc_base_data[l] | (hevc_read_data[b] & {28{hevc_select[l][b]}});
      end
    end
  end

  // A lane is granted at most one bank a cycle
  for (genvar l = 0; l < LANES; l++) begin : g_check
    logic [11:0] select;

    assign select = {av1_select[l], hevc_select[l]};

    assert property (@(posedge clk) disable iff (rst !== 1'b0) (select & (select - 12'd1)) == '0);
  end

endmodule
