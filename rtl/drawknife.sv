// ==========================================================================
// drawknife.sv
// HEVC and AV1 rate estimator top level
// ==========================================================================

module drawknife #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [255:0]       desc_data,
  output logic [LANES-1:0]   desc_lane_ready,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,

  input  logic               load_valid,
  output logic               load_ready,
  input  logic [255:0]       load_data,
  input  logic               load_last,

  input  logic               pclk,
  input  logic               presetn,
  input  logic [11:0]        paddr,
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [31:0]        pwdata,
  output logic [31:0]        prdata,
  output logic               pready,
  output logic               pslverr,

  input  logic               scan_en,
  /* verilator lint_off UNUSED */
  // Scan chains are stitched after synthesis
  input  logic [11:0]        scan_in,
  /* verilator lint_on UNUSED */
  output logic [11:0]        scan_out
);

  localparam int SLOTS = (8 + LANES - 1) / LANES;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic prst;

  reset_sync u_core_reset (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst_out (rst)
  );

  reset_sync u_apb_reset (
    .clk     (pclk),
    .rst_n_in(presetn),
    .rst_out (prst)
  );

  // --------------------------------------------------------------------------
  // Lane signals
  // --------------------------------------------------------------------------

  logic [LANES-1:0][SLOTS-1:0]       lane_fifo_write;
  logic [LANES-1:0][SLOTS-1:0][31:0] lane_fifo_data;
  logic [LANES-1:0][3:0]             lane_fifo_free;

  logic [LANES-1:0]                  lane_bank_request;
  logic [LANES-1:0]                  lane_bank_request_av1;
  logic [LANES-1:0][2:0]             lane_bank_request_bank;
  logic [LANES-1:0][5:0]             lane_bank_request_word;
  logic [LANES-1:0]                  lane_bank_grant;
  logic [LANES-1:0][255:0]           lane_av1_base_data;
  logic [LANES-1:0][27:0]            lane_hevc_base_data;

  logic [LANES-1:0]                  lane_token_request;
  logic [LANES-1:0]                  lane_token_held;
  logic [LANES-1:0]                  lane_last_issue;

  logic [LANES-1:0]                  lane_result_valid;
  logic [LANES-1:0][31:0]            lane_result_cost;
  logic [LANES-1:0][7:0]             lane_result_sequence;
  logic [LANES-1:0]                  lane_result_overflow;
  logic [LANES-1:0]                  lane_result_saturated;
  logic [LANES-1:0]                  lane_result_range;

  logic [LANES-1:0]                  lane_idle;
  logic [LANES-1:0]                  lane_issue_event;
  logic [LANES-1:0]                  lane_bank_wait_event;
  logic [LANES-1:0]                  lane_overlay_wait_event;

  // --------------------------------------------------------------------------
  // Descriptor dispatch
  // --------------------------------------------------------------------------

  logic accept_enable;
  logic dispatch_empty;

  desc_dispatch #(.LANES(LANES)) u_dispatch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .desc_lane_ready(desc_lane_ready),
    .accept_enable  (accept_enable),
    .empty          (dispatch_empty),
    .fifo_free      (lane_fifo_free),
    .fifo_write     (lane_fifo_write),
    .fifo_data      (lane_fifo_data)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(.LANE_ID(l), .SLOTS(SLOTS)) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .fifo_write        (lane_fifo_write[l]),
      .fifo_data         (lane_fifo_data[l]),
      .fifo_free         (lane_fifo_free[l]),
      .bank_request      (lane_bank_request[l]),
      .bank_request_av1  (lane_bank_request_av1[l]),
      .bank_request_bank (lane_bank_request_bank[l]),
      .bank_request_word (lane_bank_request_word[l]),
      .bank_grant        (lane_bank_grant[l]),
      .av1_base_data     (lane_av1_base_data[l]),
      .hevc_base_data    (lane_hevc_base_data[l]),
      .token_request     (lane_token_request[l]),
      .token_held        (lane_token_held[l]),
      .last_issue        (lane_last_issue[l]),
      .result_valid      (lane_result_valid[l]),
      .result_cost       (lane_result_cost[l]),
      .result_sequence   (lane_result_sequence[l]),
      .result_overflow   (lane_result_overflow[l]),
      .result_saturated  (lane_result_saturated[l]),
      .result_range      (lane_result_range[l]),
      .idle              (lane_idle[l]),
      .issue_event       (lane_issue_event[l]),
      .bank_wait_event   (lane_bank_wait_event[l]),
      .overlay_wait_event(lane_overlay_wait_event[l])
    );
  end

  // --------------------------------------------------------------------------
  // State loader
  // --------------------------------------------------------------------------

  logic         loaded;
  logic         idle;
  logic         loading;
  logic         load_waiting;
  logic         load_wait_event;
  logic         load_done_event;
  logic         load_short_event;
  logic         load_long_event;
  logic [7:0]   load_av1_write;
  logic         load_hevc_write;
  logic [5:0]   load_address;
  logic [255:0] load_word;

  state_loader #(.LANES(LANES)) u_loader (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .load_last       (load_last),
    .dispatch_empty  (dispatch_empty),
    .lane_idle       (lane_idle),
    .accept_enable   (accept_enable),
    .idle            (idle),
    .loaded          (loaded),
    .loading         (loading),
    .load_waiting    (load_waiting),
    .load_wait_event (load_wait_event),
    .load_done_event (load_done_event),
    .load_short_event(load_short_event),
    .load_long_event (load_long_event),
    .av1_write       (load_av1_write),
    .hevc_write      (load_hevc_write),
    .write_address   (load_address),
    .write_data      (load_word)
  );

  // --------------------------------------------------------------------------
  // Base banks
  // --------------------------------------------------------------------------

  logic [7:0][LANES-1:0] av1_grant;
  logic [3:0][LANES-1:0] hevc_grant;
  logic [7:0][255:0]     av1_read_data;
  logic [3:0][27:0]      hevc_read_data;

  for (genvar b = 0; b < 8; b++) begin : g_av1_bank
    logic [LANES-1:0] request;
    logic             chip_enable;
    logic             write_enable;
    logic [5:0]       address;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request[l] = lane_bank_request[l] && lane_bank_request_av1[l] && lane_bank_request_bank[l] == 3'(b);
    end

    bank_arbiter #(.LANES(LANES)) u_arbiter (
      .clk         (clk),
      .rst         (rst),
      .request     (request),
      .request_word(lane_bank_request_word),
      .grant       (av1_grant[b]),
      .load_write  (load_av1_write[b]),
      .load_address(load_address),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address)
    );

    sram_64x256 u_bank (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (load_word),
      .read_data   (av1_read_data[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_hevc_bank
    logic [LANES-1:0] request;
    logic             chip_enable;
    logic             write_enable;
    logic [5:0]       address;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign request[l] = lane_bank_request[l] && !lane_bank_request_av1[l] && lane_bank_request_bank[l][1:0] == 2'(b);
    end

    bank_arbiter #(.LANES(LANES)) u_arbiter (
      .clk         (clk),
      .rst         (rst),
      .request     (request),
      .request_word(lane_bank_request_word),
      .grant       (hevc_grant[b]),
      .load_write  (load_hevc_write),
      .load_address(load_address),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address)
    );

    sram_64x28 u_bank (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (load_word[32*b +: 28]),
      .read_data   (hevc_read_data[b])
    );
  end

  // A lane requests one bank at a time
  always_comb begin
    lane_bank_grant = '0;
    for (int b = 0; b < 8; b++) begin
      lane_bank_grant = lane_bank_grant | av1_grant[b];
    end
    for (int b = 0; b < 4; b++) begin
      lane_bank_grant = lane_bank_grant | hevc_grant[b];
    end
  end

  bank_crossbar #(.LANES(LANES)) u_crossbar (
    .clk           (clk),
    .rst           (rst),
    .av1_grant     (av1_grant),
    .hevc_grant    (hevc_grant),
    .av1_read_data (av1_read_data),
    .hevc_read_data(hevc_read_data),
    .av1_base_data (lane_av1_base_data),
    .hevc_base_data(lane_hevc_base_data)
  );

  // --------------------------------------------------------------------------
  // End token and results
  // --------------------------------------------------------------------------

  logic       room_one;
  logic       room_two;
  logic       taken_event;
  logic [2:0] taken_flags;

  token_arbiter #(.LANES(LANES)) u_token (
    .clk          (clk),
    .rst          (rst),
    .token_request(lane_token_request),
    .last_issue   (lane_last_issue),
    .token_held   (lane_token_held),
    .room_one     (room_one),
    .room_two     (room_two)
  );

  result_merge #(.LANES(LANES)) u_merge (
    .clk             (clk),
    .rst             (rst),
    .result_valid    (lane_result_valid),
    .result_cost     (lane_result_cost),
    .result_sequence (lane_result_sequence),
    .result_overflow (lane_result_overflow),
    .result_saturated(lane_result_saturated),
    .result_range    (lane_result_range),
    .last_issue      (lane_last_issue),
    .room_one        (room_one),
    .room_two        (room_two),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .taken_event     (taken_event),
    .taken_flags     (taken_flags)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        apb_request;
  logic [3:0]  apb_index;
  logic        apb_write;
  logic [4:0]  apb_write_data;
  logic        apb_clear_request;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic        core_reset_flag;

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .pclk             (pclk),
    .prst             (prst),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .apb_request      (apb_request),
    .apb_index        (apb_index),
    .apb_write        (apb_write),
    .apb_write_data   (apb_write_data),
    .apb_clear_request(apb_clear_request),
    .core_ack         (core_ack),
    .core_read_data   (core_read_data),
    .core_reset_flag  (core_reset_flag)
  );

  core_regs #(.LANES(LANES)) u_core_regs (
    .clk               (clk),
    .rst               (rst),
    .apb_request       (apb_request),
    .apb_index         (apb_index),
    .apb_write         (apb_write),
    .apb_write_data    (apb_write_data),
    .apb_clear_request (apb_clear_request),
    .core_ack          (core_ack),
    .core_read_data    (core_read_data),
    .core_reset_flag   (core_reset_flag),
    .loaded            (loaded),
    .idle              (idle),
    .loading           (loading),
    .load_waiting      (load_waiting),
    .issue_event       (lane_issue_event),
    .bank_wait_event   (lane_bank_wait_event),
    .overlay_wait_event(lane_overlay_wait_event),
    .taken_event       (taken_event),
    .taken_flags       (taken_flags),
    .load_wait_event   (load_wait_event),
    .load_done_event   (load_done_event),
    .load_short_event  (load_short_event),
    .load_long_event   (load_long_event)
  );

  // --------------------------------------------------------------------------
  // Port rules
  // --------------------------------------------------------------------------

  // The ready registers are cleared at the first edge that sees reset, so
  // these checks start one cycle into the reset. Before that the synchronized
  // reset is still unknown in a four-state simulator.
  assert property (@(posedge clk) $past(rst) === 1'bx || !(load_ready && desc_ready));

  assert property (@(posedge clk) $past(rst) !== 1'b1 || !(desc_valid && desc_ready));

  assert property (@(posedge clk) $past(rst) !== 1'b1 || !(load_valid && load_ready));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (lane_result_valid & (lane_result_valid - 1'b1)) == '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (lane_token_held & (lane_token_held - 1'b1)) == '0);

endmodule
