// ==========================================================================
// core_regs.sv
// Core-domain registers, counters and register handshake
// ==========================================================================

module core_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             apb_request,
  input  logic [3:0]       apb_index,
  input  logic             apb_write,
  input  logic [4:0]       apb_write_data,
  input  logic             apb_clear_request,
  output logic             core_ack,
  output logic [31:0]      core_read_data,
  output logic             core_reset_flag,

  input  logic             loaded,
  input  logic             idle,
  input  logic             loading,
  input  logic             load_waiting,

  input  logic [LANES-1:0] issue_event,
  input  logic [LANES-1:0] bank_wait_event,
  input  logic [LANES-1:0] overlay_wait_event,
  input  logic             taken_event,
  input  logic [2:0]       taken_flags,
  input  logic             load_wait_event,
  input  logic             load_done_event,
  input  logic             load_short_event,
  input  logic             load_long_event
);

  localparam logic [3:0] CONTROL           = 4'd1;
  localparam logic [3:0] STATUS            = 4'd2;
  localparam logic [3:0] ERRORS            = 4'd3;
  localparam logic [3:0] SYMBOLS           = 4'd4;
  localparam logic [3:0] CANDIDATES        = 4'd5;
  localparam logic [3:0] BANK_CONFLICTS    = 4'd6;
  localparam logic [3:0] OVERLAY_CONFLICTS = 4'd7;
  localparam logic [3:0] LOAD_WAIT         = 4'd8;
  localparam logic [3:0] LOADS             = 4'd9;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic        request_sync;
  logic        clear_sync;
  logic [3:0]  index;
  logic        write;
  logic [4:0]  write_data;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d  (apb_request),
    .q  (request_sync)
  );

  sync_2ff #(.WIDTH(1)) u_clear_sync (
    .clk(clk),
    .d  (apb_clear_request),
    .q  (clear_sync)
  );

  // Held stable on the APB side from before the request rises
  sync_2ff #(.WIDTH(10)) u_command_sync (
    .clk(clk),
    .d  ({apb_index, apb_write, apb_write_data}),
    .q  ({index, write, write_data})
  );

  // --------------------------------------------------------------------------
  // Request edge and acknowledge
  // --------------------------------------------------------------------------

  // request_seen resets to 1, so a request still high from before a core
  // reset is never taken as new. No access is taken while the core-reset flag
  // is set, because the APB side ends it with an error.
  logic request_seen;
  logic act;
  logic respond;

  assign act = request_sync && !request_seen && !core_reset_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen    <= 1'b1;
      respond         <= 1'b0;
      core_ack        <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      request_seen <= request_sync;
      respond      <= act;
      // Read data settles a cycle before the acknowledge rises
      if (!request_sync) begin
        core_ack <= 1'b0;
      end else if (respond) begin
        core_ack <= 1'b1;
      end
      if (clear_sync) begin
        core_reset_flag <= 1'b0;
      end
    end
  end

  logic write_act;
  logic clear_counters;

  assign write_act      = act && write;
  assign clear_counters = write_act && index == CONTROL && write_data[1];

  // --------------------------------------------------------------------------
  // CONTROL and ERRORS
  // --------------------------------------------------------------------------

  logic       count_enable;
  logic [4:0] errors;
  logic [4:0] error_set;
  logic [4:0] error_clear;

  assign error_set   = {taken_event && taken_flags[2],
                        taken_event && taken_flags[1],
                        taken_event && taken_flags[0],
                        load_long_event,
                        load_short_event};
  assign error_clear = (write_act && index == ERRORS) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= 1'b1;
      errors       <= '0;
    end else begin
      if (write_act && index == CONTROL) begin
        count_enable <= write_data[0];
      end
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Events are registered first, because some come straight from grant logic
  logic [LANES-1:0] issue_held;
  logic [LANES-1:0] bank_wait_held;
  logic [LANES-1:0] overlay_wait_held;
  logic             taken_held;
  logic             load_wait_held;
  logic             load_done_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_held        <= '0;
      bank_wait_held    <= '0;
      overlay_wait_held <= '0;
      taken_held        <= 1'b0;
      load_wait_held    <= 1'b0;
      load_done_held    <= 1'b0;
    end else begin
      issue_held        <= issue_event;
      bank_wait_held    <= bank_wait_event;
      overlay_wait_held <= overlay_wait_event;
      taken_held        <= taken_event;
      load_wait_held    <= load_wait_event;
      load_done_held    <= load_done_event;
    end
  end

  function automatic logic [31:0] lanes_set(logic [LANES-1:0] events);
    logic [31:0] count;
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      count = count + 32'(events[l]);
    end
    return count;
  endfunction

  logic [31:0] symbols;
  logic [31:0] candidates;
  logic [31:0] bank_conflicts;
  logic [31:0] overlay_conflicts;
  logic [31:0] load_wait;
  logic [31:0] loads;

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      symbols           <= '0;
      candidates        <= '0;
      bank_conflicts    <= '0;
      overlay_conflicts <= '0;
      load_wait         <= '0;
      loads             <= '0;
    end else if (count_enable) begin
      symbols           <= symbols + lanes_set(issue_held);
      candidates        <= candidates + 32'(taken_held);
      bank_conflicts    <= bank_conflicts + lanes_set(bank_wait_held);
      overlay_conflicts <= overlay_conflicts + lanes_set(overlay_wait_held);
      load_wait         <= load_wait + 32'(load_wait_held);
      loads             <= loads + 32'(load_done_held);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (index)
      CONTROL:           read_value = {31'd0, count_enable};
      STATUS:            read_value = {28'd0, load_waiting, loading, idle, loaded};
      ERRORS:            read_value = {27'd0, errors};
      SYMBOLS:           read_value = symbols;
      CANDIDATES:        read_value = candidates;
      BANK_CONFLICTS:    read_value = bank_conflicts;
      OVERLAY_CONFLICTS: read_value = overlay_conflicts;
      LOAD_WAIT:         read_value = load_wait;
      LOADS:             read_value = loads;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (act) begin
      core_read_data <= read_value;
    end
  end

endmodule
