// ==========================================================================
// apb_regs.sv
// APB slave and the APB side of the register handshake
// ==========================================================================

module apb_regs #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        prst,

  /* verilator lint_off UNUSEDSIGNAL */
  // Byte address; bits 1:0 are ignored
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // No register holds a writable bit above bit 4
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        apb_request,
  output logic [3:0]  apb_index,
  output logic        apb_write,
  output logic [4:0]  apb_write_data,
  output logic        apb_clear_request,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  input  logic        core_reset_flag
);

  localparam logic [31:0] ID         = 32'h444B_0001 + 32'h100 * 32'(LANES);
  localparam int          LAST_INDEX = 9;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic        ack_sync;
  logic        flag_sync;
  logic [31:0] read_data_sync;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk(pclk),
    .d  (core_ack),
    .q  (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_flag_sync (
    .clk(pclk),
    .d  (core_reset_flag),
    .q  (flag_sync)
  );

  // Held stable in the core domain from a cycle before the acknowledge rises
  sync_2ff #(.WIDTH(32)) u_read_data_sync (
    .clk(pclk),
    .d  (core_read_data),
    .q  (read_data_sync)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic setup;
  logic is_id;
  logic is_core;

  // An access phase whose setup cycle fell inside the APB reset is taken as
  // set up in its first cycle out of reset: an ID or unmapped access then
  // completes one cycle later, a core-register access after its handshake.
  assign setup   = psel && (!penable || !pready);
  assign is_id   = paddr[11:2] == 10'd0;
  assign is_core = paddr[11:6] == 6'd0 && !is_id && paddr[5:2] <= 4'(LAST_INDEX);

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // HOLD lasts at least one cycle after the held address and data are loaded,
  // so they are stable before the request crosses. It also waits for the
  // acknowledge of an abandoned handshake to fall.
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST
  } access_t;

  access_t access;

  always_ff @(posedge pclk) begin
    if (prst) begin
      access      <= IDLE;
      apb_request <= 1'b0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (access)
        IDLE: begin
          if (setup) begin
            if (is_id) begin
              pready <= 1'b1;
            end else if (!is_core || flag_sync) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
            end else begin
              access <= HOLD;
            end
          end
        end
        HOLD: begin
          if (flag_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            access  <= IDLE;
          end else if (!ack_sync && !apb_clear_request) begin
            apb_request <= 1'b1;
            access      <= REQUEST;
          end
        end
        REQUEST: begin
          if (flag_sync || ack_sync) begin
            pready      <= 1'b1;
            pslverr     <= flag_sync;
            apb_request <= 1'b0;
            access      <= IDLE;
          end
        end
        default: begin
          access <= IDLE;
        end
      endcase
    end
  end

  // Read data, qualified by pready
  always_ff @(posedge pclk) begin
    case (access)
      IDLE: begin
        prdata <= (setup && is_id && !pwrite) ? ID : 32'd0;
      end
      REQUEST: begin
        prdata <= (flag_sync || apb_write) ? 32'd0 : read_data_sync;
      end
      default: begin
        prdata <= 32'd0;
      end
    endcase
  end

  // Held address and write data
  always_ff @(posedge pclk) begin
    if (access == IDLE && setup) begin
      apb_index      <= paddr[5:2];
      apb_write      <= pwrite;
      apb_write_data <= pwdata[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Core-reset flag clear
  // --------------------------------------------------------------------------

  // Four-phase: raise the clear while no access is pending, drop it once the
  // flag is seen low
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_clear_request <= 1'b0;
    end else if (apb_clear_request) begin
      if (!flag_sync) begin
        apb_clear_request <= 1'b0;
      end
    end else if (flag_sync && access == IDLE) begin
      apb_clear_request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge pclk) disable iff (prst !== 1'b0) !pslverr || pready);

  assert property (@(posedge pclk) disable iff (prst !== 1'b0) !apb_request || access == REQUEST);

endmodule
