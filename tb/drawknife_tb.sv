// ==========================================================================
// drawknife_tb.sv
// Self-checking top-level testbench of drawknife
// ==========================================================================

`timescale 1ns/1ps

module drawknife_tb;

  // ========================================================================
  // Sizes, register map and modes
  // ========================================================================
  localparam int LANES            = 4;
  localparam int SLOTS            = 8;
  localparam int LOAD_BEATS       = 576;
  localparam int MAX_BEATS        = 16384;
  localparam int MAX_RESULTS      = 16384;
  localparam int MAX_IMAGES       = 4;
  localparam int PORT_LATENCY     = 9;
  localparam int DISPATCH_DELAY   = 3;
  localparam int PIPE_DELAY       = 6;
  localparam int APB_TIMEOUT      = 64;
  localparam int MAX_REPORTS      = 30;
  localparam int RESET_MIN_CYCLES = 16;

  // Wide vector words are preset to this pattern, which no file line holds,
  // to find files that are missing or short even in a two-state simulator.
  localparam logic [255:0] UNREAD = {8{32'hDEAD_BEEF}};

  // lanes of the rotation case that rotate through six contexts
  localparam logic [3:0] ROTATION_LANES = 4'b0111;

  // descriptors of the gap case's first candidate sent ahead of the gap
  localparam int GAP_HELD = 4;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_ERRORS     = 12'h00C;
  localparam logic [11:0] REG_SYMBOLS    = 12'h010;
  localparam logic [11:0] REG_CANDIDATES = 12'h014;
  localparam logic [11:0] REG_BANK_CONF  = 12'h018;
  localparam logic [11:0] REG_OVER_CONF  = 12'h01C;
  localparam logic [11:0] REG_LOAD_WAIT  = 12'h020;
  localparam logic [11:0] REG_LOADS      = 12'h024;
  localparam logic [31:0] ID_VALUE       = 32'h444B_0401;

  localparam int PACK_FULL   = 0;
  localparam int PACK_RANDOM = 1;
  localparam int PACK_GREEDY = 2;
  localparam int PACK_FILE   = 3;

  localparam int LANE_FREE    = 0;
  localparam int LANE_BURST   = 1;
  localparam int LANE_LATENCY = 2;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;

  localparam int ARM_NOW        = 0;
  localparam int ARM_WITH_BEAT  = 1;
  localparam int ARM_AFTER_BEAT = 2;

  localparam int LOAD_IDLE   = 0;
  localparam int LOAD_ARMED  = 1;
  localparam int LOAD_ACTIVE = 2;

  // Last descriptors in latency mode wait this many cycles beyond the
  // estimated drain of the lane, to cover one round of bank arbitration.
  localparam int LATENCY_MARGIN = 4;

  typedef struct packed {
    logic [63:0] word;
    logic [31:0] candidate;
    logic [31:0] first_cycle;
    logic [31:0] last_cycle;
    logic [31:0] symbols;
  } pending_t;

  // ========================================================================
  // Ports and design instance
  // ========================================================================
  logic                 clk;
  logic                 rst_n;
  logic                 desc_valid;
  logic                 desc_ready;
  logic [255:0]         desc_data;
  logic [LANES-1:0]     desc_lane_ready;
  logic                 res_valid;
  logic                 res_ready;
  logic [63:0]          res_data;
  logic                 load_valid;
  logic                 load_ready;
  logic [255:0]         load_data;
  logic                 load_last;
  logic                 pclk;
  logic                 presetn;
  logic [11:0]          paddr;
  logic                 psel;
  logic                 penable;
  logic                 pwrite;
  logic [31:0]          pwdata;
  logic [31:0]          prdata;
  logic                 pready;
  logic                 pslverr;
  logic                 scan_en;
  logic [11:0]          scan_in;
  logic [11:0]          scan_out;

  drawknife dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .desc_lane_ready (desc_lane_ready),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .load_last       (load_last),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ========================================================================
  // Clocks
  // ========================================================================
  real period_ns;

  initial begin
    period_ns = 0.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd phase so that its edges never line up with clk
  initial begin
    pclk = 1'b0;
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // ========================================================================
  // Error reporting
  // ========================================================================
  int          errors;
  string       test_name;
  bit          verbose;
  int unsigned cycle;

  task automatic error(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR: [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors == MAX_REPORTS)
      $display("ERROR: [%s] further errors not shown", test_name);
  endtask

  task automatic abort_run(input string message);
    error(message);
    $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    $finish;
  endtask

  // ========================================================================
  // Random numbers
  // ========================================================================
  // A local xorshift generator keeps every simulator on the same sequence.
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // ========================================================================
  // Vector files and the candidate store
  // ========================================================================
  logic [255:0] file_beats   [MAX_BEATS];
  logic [63:0]  file_expect  [MAX_RESULTS];
  logic [63:0]  file_expect2 [MAX_RESULTS];
  logic [255:0] file_load    [LOAD_BEATS];
  logic [31:0]  file_counts  [2];
  logic [255:0] images       [MAX_IMAGES][LOAD_BEATS];
  int           image_count;

  logic [31:0]  store_desc   [$];
  int           cand_start   [$];
  int           cand_length  [$];
  logic [63:0]  cand_expect  [$];
  logic [63:0]  cand_expect2 [$];
  int           cand_image   [$];
  int           cand_image2  [$];

  // Candidates built by the bench have no model result. Each one is sent on
  // every lane, and every lane must give the cost and flags of the first.
  bit           cand_agree   [$];
  bit           agreed_set   [$];
  logic [34:0]  agreed_value [$];
  int           agreed_lane  [$];

  // candidates of the case read last, per lane in order, and all of them
  // in the order of the beats that carry their first descriptors
  int           case_cands   [LANES][$];
  int           case_order   [$];
  int           case_image;
  logic [7:0]   case_plan    [$];
  int           case_image2;

  function automatic int find_image();
    bit same;
    for (int image = 0; image < image_count; image++) begin
      same = 1;
      for (int beat = 0; beat < LOAD_BEATS; beat++)
        if (images[image][beat] !== file_load[beat]) same = 0;
      if (same) return image;
    end
    return -1;
  endfunction

  task automatic read_image(input string path, output int image);
    for (int beat = 0; beat < LOAD_BEATS; beat++) file_load[beat] = UNREAD;
    $readmemh(path, file_load);
    image = -1;
    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      if (file_load[beat] === UNREAD || $isunknown(file_load[beat])) begin
        error($sformatf("vectors: %s missing or short", path));
        return;
      end
    end
    image = find_image();
    if (image >= 0) return;
    if (image_count == MAX_IMAGES) begin
      error("vectors: too many distinct load images in one run");
      return;
    end
    image = image_count;
    for (int beat = 0; beat < LOAD_BEATS; beat++) images[image][beat] = file_load[beat];
    image_count++;
  endtask

  task automatic read_expect_file(input string path, input int count, input bit second);
    for (int index = 0; index < count; index++) begin
      if (second) file_expect2[index] = '1;
      else        file_expect[index]  = '1;
    end
    if (second) $readmemh(path, file_expect2, 0, count - 1);
    else        $readmemh(path, file_expect, 0, count - 1);
    for (int index = 0; index < count; index++) begin
      logic [63:0] word;
      word = second ? file_expect2[index] : file_expect[index];
      if ($isunknown(word) || word[63:46] != '0) begin
        error($sformatf("vectors: %s line %0d unreadable", path, index + 1));
        return;
      end
    end
  endtask

  // Reads tests/cases/<name> into the store and case_cands. Each lane's
  // stream is cut into candidates at every last descriptor, and the lane's
  // results in expect.hex are matched to them in order.
  task automatic read_case(input string name, input bit second_state);
    string     folder;
    int        beat_count;
    int        result_count;
    int        lane;
    logic [31:0] stream   [LANES][$];
    int          stream_beat[LANES][$];
    int          first_beat [LANES][$];
    int          head       [LANES];
    int          earliest;
    logic [63:0] expected [LANES][$];
    logic [63:0] expected2[LANES][$];

    folder = {"tests/cases/", name, "/"};
    file_counts[0] = '1;
    file_counts[1] = '1;
    $readmemh({folder, "counts.hex"}, file_counts);
    beat_count   = int'(file_counts[0]);
    result_count = int'(file_counts[1]);
    if (file_counts[0] === '1 || $isunknown(file_counts[0]) || $isunknown(file_counts[1])
        || beat_count < 1 || beat_count > MAX_BEATS
        || result_count < 1 || result_count > MAX_RESULTS) begin
      abort_run($sformatf("vectors: %scounts.hex missing or out of range", folder));
    end

    for (int beat = 0; beat < beat_count; beat++) file_beats[beat] = UNREAD;
    $readmemh({folder, "beats.hex"}, file_beats, 0, beat_count - 1);
    read_expect_file({folder, "expect.hex"}, result_count, 0);
    read_image({folder, "load.hex"}, case_image);
    case_image2 = -1;
    if (second_state) begin
      read_expect_file({folder, "expect2.hex"}, result_count, 1);
      read_image({folder, "load2.hex"}, case_image2);
    end

    // lane streams, and the slot filling of each beat for replay
    case_plan.delete();
    for (int beat = 0; beat < beat_count; beat++) begin
      logic [7:0] plan;
      if ($isunknown(file_beats[beat]) || file_beats[beat] === UNREAD)
        abort_run($sformatf("vectors: %sbeats.hex line %0d unreadable", folder, beat + 1));
      plan = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [31:0] descriptor;
        descriptor = file_beats[beat][32*slot +: 32];
        if (descriptor[31:30] != 2'd0) begin
          stream[slot % LANES].push_back(descriptor);
          stream_beat[slot % LANES].push_back(beat);
          plan[2 * (slot % LANES) + slot / LANES] = 1'b1;
        end
      end
      case_plan.push_back(plan);
    end

    // expected results sorted by lane
    for (int index = 0; index < result_count; index++) begin
      lane = int'(file_expect[index][34:32]);
      if (lane >= LANES)
        abort_run($sformatf("vectors: %sexpect.hex line %0d names lane %0d", folder, index + 1, lane));
      if (file_expect[index][42:35] != 8'(expected[lane].size()))
        error($sformatf("vectors: %sexpect.hex line %0d has sequence %0d, not %0d",
                        folder, index + 1, file_expect[index][42:35], expected[lane].size() % 256));
      expected[lane].push_back(file_expect[index]);
      if (second_state) begin
        if (file_expect2[index][34:32] != file_expect[index][34:32])
          error($sformatf("vectors: %sexpect2.hex line %0d lane differs from expect.hex", folder, index + 1));
        expected2[lane].push_back(file_expect2[index]);
      end
    end

    // candidates
    for (lane = 0; lane < LANES; lane++) begin
      int count;
      int length;
      case_cands[lane].delete();
      count  = 0;
      length = 0;
      for (int index = 0; index < stream[lane].size(); index++) begin
        store_desc.push_back(stream[lane][index]);
        if (length == 0) first_beat[lane].push_back(stream_beat[lane][index]);
        length++;
        if (stream[lane][index][29]) begin
          if (count >= expected[lane].size()) begin
            abort_run($sformatf("vectors: case %s lane %0d has more candidates than results", name, lane));
          end
          case_cands[lane].push_back(cand_start.size());
          cand_start.push_back(store_desc.size() - length);
          cand_length.push_back(length);
          cand_expect.push_back(expected[lane][count]);
          cand_expect2.push_back(second_state ? expected2[lane][count] : 64'd0);
          cand_image.push_back(case_image);
          cand_image2.push_back(case_image2);
          cand_agree.push_back(0);
          agreed_set.push_back(0);
          agreed_value.push_back('0);
          agreed_lane.push_back(-1);
          count++;
          length = 0;
        end
      end
      if (length != 0)
        abort_run($sformatf("vectors: case %s lane %0d ends inside a candidate", name, lane));
      if (count != expected[lane].size())
        abort_run($sformatf("vectors: case %s lane %0d has %0d candidates and %0d results",
                            name, lane, count, expected[lane].size()));
    end

    // merge of the lanes by first beat, lower lane first within a beat
    case_order.delete();
    for (lane = 0; lane < LANES; lane++) head[lane] = 0;
    forever begin
      earliest = -1;
      for (lane = 0; lane < LANES; lane++)
        if (head[lane] < case_cands[lane].size()
            && (earliest < 0 || first_beat[lane][head[lane]] < first_beat[earliest][head[earliest]]))
          earliest = lane;
      if (earliest < 0) break;
      case_order.push_back(case_cands[earliest][head[earliest]]);
      head[earliest]++;
    end

    $display("INFO: case %s: %0d beats, %0d results, candidates per lane %0d %0d %0d %0d",
             name, beat_count, result_count, case_cands[0].size(), case_cands[1].size(),
             case_cands[2].size(), case_cands[3].size());
  endtask

  // ========================================================================
  // Traffic controls, set by the test program at the rising edge
  // ========================================================================
  bit          traffic_on;
  bit          pause_new;
  int          pack_mode;
  int          lane_mode     [LANES];
  int          lane_stop_at  [LANES];
  int unsigned lane_start_at [LANES];
  int          gap_percent;
  int          empty_beat_percent;
  bit          scramble;
  int          ready_mode;
  int          ready_percent;
  bit          core_reset_hold;
  int          delay_limit;
  int          latency_limit;
  bit          exact_latency;
  bit [LANES-1:0] rate_lanes;
  bit          load_ready_forbidden;
  int          watchdog_cycles;

  // sender state
  logic [7:0]  plan_q        [$];
  int          pool_q        [$];
  int          send_q        [LANES][$];
  int          send_pos      [LANES];
  bit          beat_held;
  int          beat_count    [LANES];
  logic [255:0] beat_data;
  bit          beat_committed;
  bit          beat_committed_before;

  // what the block holds, as seen at the ports
  bit          lane_open     [LANES];
  pending_t    open_rec      [LANES];
  pending_t    pending_q     [LANES][$];
  int unsigned lane_seq      [LANES];
  int unsigned lane_taken    [LANES];
  int unsigned drain_est     [LANES];
  int          state_image;
  bit          loaded;

  // result port state
  bit          result_stalled;
  logic [63:0] stalled_word;
  int unsigned present_cycle;
  int          stretch_left;
  bit          stretch_low;
  int unsigned stretch_queued;
  bit          stretch_stall_seen;
  int          stretches_checked;
  int          stretches_missed;

  // load engine
  int          load_state;
  int          load_image;
  int          load_total;
  int          load_index;
  int          load_arm;
  int          load_gap_percent;
  bit          load_held;
  int unsigned load_done_cycle;
  int          loads_complete;
  int unsigned load_wait_count;
  logic [31:0] errors_expected;

  // reset tracking
  int unsigned reset_fall;
  bit          reset_flushed;
  bit          core_checks_on;
  bit          apb_checks_on;

  // statistics
  int unsigned desc_total;
  int unsigned beats_taken;
  int unsigned results_total;
  int unsigned lane_results  [LANES];
  int unsigned first_beat_cycle;
  bit          first_beat_seen;
  int unsigned last_result_cycle;
  real         min_rate;
  int          rate_count;
  int          worst_latency;
  int          worst_delay;
  int          last_window;
  int          flag_counts   [3];
  bit          count_enable;
  int          result_lanes  [$];
  int          result_cycles [$];
  int          result_sizes  [$];
  int          result_ids    [$];

  task automatic clear_statistics();
    first_beat_seen   = 0;
    first_beat_cycle  = 0;
    last_result_cycle = 0;
    min_rate          = 1.0e9;
    rate_count        = 0;
    worst_latency     = 0;
    worst_delay       = 0;
    result_lanes.delete();
    result_cycles.delete();
    result_sizes.delete();
    result_ids.delete();
  endtask

  // ========================================================================
  // Lane streams
  // ========================================================================
  // Looks ahead past the lane's next descriptor, across candidate ends.
  function automatic bit lane_peek(input int lane, input int ahead,
                                   output logic [31:0] descriptor, output bit first,
                                   output bit last, output int id);
    int queue_index;
    int position;
    int remaining;
    queue_index = 0;
    position    = send_pos[lane];
    remaining   = ahead;
    descriptor  = '0;
    first       = 0;
    last        = 0;
    id          = -1;
    while (queue_index < send_q[lane].size()) begin
      id = send_q[lane][queue_index];
      if (position + remaining < cand_length[id]) begin
        descriptor = store_desc[cand_start[id] + position + remaining];
        first      = (position + remaining == 0);
        last       = (position + remaining == cand_length[id] - 1);
        return 1;
      end
      remaining  -= cand_length[id] - position;
      position    = 0;
      queue_index++;
    end
    return 0;
  endfunction

  function automatic void lane_advance(input int lane);
    send_pos[lane]++;
    if (send_pos[lane] == cand_length[send_q[lane][0]]) begin
      void'(send_q[lane].pop_front());
      send_pos[lane] = 0;
    end
  endfunction

  // How many of the lane's next descriptors may go into this beat
  function automatic int lane_sendable(input int lane, input int wanted);
    logic [31:0] descriptor;
    bit          first;
    bit          last;
    bit          started_here;
    int          id;
    int          count;
    count        = 0;
    started_here = 0;
    for (int ahead = 0; ahead < wanted; ahead++) begin
      if (!lane_peek(lane, ahead, descriptor, first, last, id)) break;
      if (lane_stop_at[lane] >= 0 && lane_taken[lane] + ahead >= lane_stop_at[lane]) break;
      if (first) begin
        if (pause_new || cycle < lane_start_at[lane]) break;
        if (lane_mode[lane] != LANE_FREE) begin
          if (ahead != 0 || lane_open[lane] || pending_q[lane].size() != 0) break;
        end
        started_here = 1;
      end
      if (last && lane_mode[lane] == LANE_LATENCY && !started_here) begin
        if (cycle + 1 < drain_est[lane] + LATENCY_MARGIN) break;
      end
      count++;
    end
    return count;
  endfunction

  function automatic int lane_unsent(input int lane);
    int total;
    total = 0;
    for (int index = 0; index < send_q[lane].size(); index++) total += cand_length[send_q[lane][index]];
    return total - send_pos[lane];
  endfunction

  // descriptors given to the lane whose result has not come back
  function automatic int lane_outstanding(input int lane);
    int total;
    total = lane_unsent(lane);
    if (lane_open[lane]) total += int'(open_rec[lane].symbols);
    for (int index = 0; index < pending_q[lane].size(); index++)
      total += int'(pending_q[lane][index].symbols);
    return total;
  endfunction

  // Candidates of the pool get their lane as their first descriptor goes
  // into a beat. A lane can start one when it is ready and has fewer than
  // two descriptors left to send, and of those lanes the one with the fewest
  // descriptors outstanding takes it, the lower lane on a tie.
  task automatic place_from_pool(input logic [LANES-1:0] lanes_ready);
    int chosen;
    while (pool_q.size() != 0) begin
      chosen = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes_ready[lane] && lane_unsent(lane) < 2
            && (chosen < 0 || lane_outstanding(lane) < lane_outstanding(chosen)))
          chosen = lane;
      if (chosen < 0) break;
      send_q[chosen].push_back(pool_q.pop_front());
    end
  endtask

  // Fields that no costing rule reads carry noise in random traffic
  function automatic logic [31:0] scrambled(input logic [31:0] descriptor);
    logic [31:0] noise;
    noise = random32();
    descriptor[28:16] = noise[28:16];
    descriptor[11:10] = noise[11:10];
    case (descriptor[31:30])
      2'd1: descriptor[15:13] = noise[15:13];
      2'd2: begin
        descriptor[15:12] = noise[15:12];
        descriptor[9:0]   = noise[9:0];
      end
      2'd3: descriptor[9] = noise[9];
      default: ;
    endcase
    return descriptor;
  endfunction

  task automatic compose_beat(input logic [LANES-1:0] lanes_ready, output bit offered);
    logic [31:0] slot [SLOTS];
    logic [31:0] descriptor;
    bit          first;
    bit          last;
    int          id;
    int          wanted;
    int          count;
    bit          upper_only;
    bit          any;

    for (int index = 0; index < SLOTS; index++)
      slot[index] = scramble ? (random32() & 32'h3FFF_FFFF) : 32'd0;
    any = 0;
    if (pack_mode == PACK_FILE) begin
      offered = 0;
      if (plan_q.size() == 0) return;
      for (int lane = 0; lane < LANES; lane++) begin
        wanted = int'(plan_q[0][2*lane]) + int'(plan_q[0][2*lane + 1]);
        if (lane_sendable(lane, wanted) != wanted) return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        count = 0;
        for (int half = 0; half < 2; half++) begin
          if (plan_q[0][2*lane + half]) begin
            void'(lane_peek(lane, count, descriptor, first, last, id));
            slot[lane + LANES * half] = scramble ? scrambled(descriptor) : descriptor;
            count++;
          end
        end
        beat_count[lane] = count;
      end
      offered = 1;
      for (int index = 0; index < SLOTS; index++) beat_data[32*index +: 32] = slot[index];
      return;
    end
    place_from_pool(lanes_ready);
    for (int lane = 0; lane < LANES; lane++) begin
      upper_only = 0;
      if (pack_mode == PACK_FULL) begin
        wanted = lanes_ready[lane] ? 2 : 0;
      end else if (pack_mode == PACK_GREEDY) begin
        wanted = 2;
      end else begin
        int pick;
        pick       = random_below(8);
        wanted     = (pick == 0) ? 0 : (pick <= 3) ? 1 : 2;
        upper_only = (pick == 3);
      end
      count = lane_sendable(lane, wanted);
      for (int ahead = 0; ahead < count; ahead++) begin
        void'(lane_peek(lane, ahead, descriptor, first, last, id));
        if (scramble) descriptor = scrambled(descriptor);
        if (count == 1 && upper_only) slot[lane + LANES] = descriptor;
        else                          slot[lane + LANES * ahead] = descriptor;
      end
      beat_count[lane] = count;
      if (count != 0) any = 1;
    end
    offered = any;
    if (!any && pack_mode == PACK_RANDOM && random_below(100) < empty_beat_percent) offered = 1;
    for (int index = 0; index < SLOTS; index++) beat_data[32*index +: 32] = slot[index];
  endtask

  // ========================================================================
  // Bookkeeping of taken descriptors and results
  // ========================================================================
  task automatic record_descriptor(input int lane, input logic [31:0] descriptor,
                                   input int id, input int unsigned taken_cycle);
    if (!lane_open[lane]) begin
      logic [63:0] word;
      lane_open[lane] = 1;
      if (cand_agree[id]) begin
        word = '0;
      end else if (state_image >= 0 && state_image == cand_image[id]) begin
        word = cand_expect[id];
      end else if (state_image >= 0 && state_image == cand_image2[id]) begin
        word = cand_expect2[id];
      end else begin
        word = cand_expect[id];
        error($sformatf("candidate %0d of lane %0d sent while the block holds load image %0d, which has no expected result for it",
                        id, lane, state_image));
      end
      word[42:35] = 8'(lane_seq[lane]);
      word[34:32] = 3'(lane);
      lane_seq[lane]++;
      open_rec[lane].word        = word;
      open_rec[lane].candidate   = id;
      open_rec[lane].first_cycle = taken_cycle;
      open_rec[lane].symbols     = 0;
    end
    open_rec[lane].symbols++;
    lane_taken[lane]++;
    desc_total++;
    drain_est[lane] = ((drain_est[lane] > taken_cycle + DISPATCH_DELAY) ? drain_est[lane]
                       : taken_cycle + DISPATCH_DELAY) + 1;
    if (descriptor[29]) begin
      open_rec[lane].last_cycle = taken_cycle;
      pending_q[lane].push_back(open_rec[lane]);
      lane_open[lane] = 0;
    end
  endtask

  task automatic commit_beat();
    logic [31:0] descriptor;
    bit          first;
    bit          last;
    int          id;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < beat_count[lane]; index++) begin
        void'(lane_peek(lane, 0, descriptor, first, last, id));
        record_descriptor(lane, descriptor, id, cycle);
        lane_advance(lane);
      end
    end
    if (pack_mode == PACK_FILE) void'(plan_q.pop_front());
    beats_taken++;
    if (!first_beat_seen) begin
      first_beat_seen  = 1;
      first_beat_cycle = cycle;
    end
    beat_committed = 1;
  endtask

  function automatic string result_fields(input logic [63:0] word);
    return $sformatf("cost %08h lane %0d seq %0d overflow %0b saturated %0b range %0b upper %05h",
                     word[31:0], word[34:32], word[42:35], word[43], word[44], word[45], word[63:46]);
  endfunction

  task automatic take_result(input logic [63:0] word, input int unsigned shown_cycle);
    pending_t expected;
    int       lane;
    int       delay;
    int       latency;
    int       window;
    real      rate;

    results_total++;
    last_result_cycle = shown_cycle;
    if ($isunknown(word)) begin
      error($sformatf("res_data has unknown bits: %h", word));
      return;
    end
    lane = int'(word[34:32]);
    if (lane >= LANES) begin
      error($sformatf("result names lane %0d: %s", lane, result_fields(word)));
      return;
    end
    if (pending_q[lane].size() == 0) begin
      error($sformatf("unexpected result on lane %0d: %s", lane, result_fields(word)));
      return;
    end
    expected = pending_q[lane].pop_front();
    lane_results[lane]++;
    result_lanes.push_back(lane);
    result_cycles.push_back(int'(shown_cycle));
    result_sizes.push_back(int'(expected.symbols));
    result_ids.push_back(int'(expected.candidate));
    if (word[43]) flag_counts[0]++;
    if (word[44]) flag_counts[1]++;
    if (word[45]) flag_counts[2]++;
    if (cand_agree[expected.candidate]) begin
      int id;
      id = expected.candidate;
      if (!agreed_set[id]) begin
        agreed_set[id]   = 1;
        agreed_value[id] = {word[45:43], word[31:0]};
        agreed_lane[id]  = lane;
      end
      expected.word[45:43] = agreed_value[id][34:32];
      expected.word[31:0]  = agreed_value[id][31:0];
    end
    if (word !== expected.word) begin
      if (cand_agree[expected.candidate])
        error($sformatf("lanes %0d and %0d disagree on built candidate %0d\n  lane %0d %016h %s\n  lane %0d %016h %s",
                        agreed_lane[expected.candidate], lane, expected.candidate,
                        lane, word, result_fields(word),
                        agreed_lane[expected.candidate], expected.word, result_fields(expected.word)));
      else
        error($sformatf("lane %0d candidate %0d result mismatch\n  got      %016h %s\n  expected %016h %s",
                        lane, expected.candidate, word, result_fields(word),
                        expected.word, result_fields(expected.word)));
    end

    // delay from the beat with the last descriptor to res_valid
    delay = int'(shown_cycle) - int'(expected.last_cycle);
    if (delay < PORT_LATENCY)
      error($sformatf("lane %0d result %0d cycles after its last descriptor was taken, below %0d",
                      lane, delay, PORT_LATENCY));
    if (delay > worst_delay) worst_delay = delay;
    if (exact_latency && expected.first_cycle == expected.last_cycle && expected.symbols <= 2
        && delay != PORT_LATENCY + int'(expected.symbols) - 1)
      error($sformatf("lane %0d candidate %0d of %0d descriptors in one beat into an idle lane: result after %0d cycles, not %0d",
                      lane, expected.candidate, expected.symbols, delay, PORT_LATENCY + int'(expected.symbols) - 1));
    if (delay_limit > 0 && delay > delay_limit)
      error($sformatf("lane %0d candidate %0d result %0d cycles after its last descriptor, limit %0d",
                      lane, expected.candidate, delay, delay_limit));

    // result latency: res_valid cycle - cycle of the beat with the last descriptor - 3
    latency = delay - DISPATCH_DELAY;
    if (latency > worst_latency) worst_latency = latency;
    if (latency_limit > 0 && latency > latency_limit)
      error($sformatf("lane %0d candidate %0d result latency %0d, limit %0d",
                      lane, expected.candidate, latency, latency_limit));

    if (verbose)
      $display("RESULT lane %0d candidate %0d symbols %0d first beat %0d last beat %0d result %0d: %016h",
               lane, expected.candidate, expected.symbols, expected.first_cycle, expected.last_cycle,
               shown_cycle, word);

    // issue rate: symbols / ((result cycle - 6) - (first beat cycle + 3) + 1)
    if (rate_lanes[lane]) begin
      window = (int'(shown_cycle) - PIPE_DELAY) - (int'(expected.first_cycle) + DISPATCH_DELAY) + 1;
      if (window < 1) window = 1;
      last_window = window;
      rate = real'(expected.symbols) / real'(window);
      $display("RATE lane %0d candidate %0d: %0d symbols in %0d cycles, window %0d to %0d",
               lane, expected.candidate, expected.symbols, window,
               int'(expected.first_cycle) + DISPATCH_DELAY, int'(shown_cycle) - PIPE_DELAY);
      if (rate < min_rate) min_rate = rate;
      rate_count++;
    end
  endtask

  // ========================================================================
  // Reset flush
  // ========================================================================
  // The bench forgets everything in flight once the core reset has acted.
  task automatic flush_after_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      send_q[lane].delete();
      send_pos[lane]   = 0;
      pending_q[lane].delete();
      lane_open[lane]  = 0;
      lane_seq[lane]   = 0;
      lane_taken[lane] = 0;
      drain_est[lane]  = 0;
    end
    beat_held       = 0;
    plan_q.delete();
    pool_q.delete();
    result_stalled  = 0;
    load_state      = LOAD_IDLE;
    load_held       = 0;
    load_done_cycle = 0;
    loaded          = 0;
    state_image     = -1;
    loads_complete  = 0;
    load_wait_count = 0;
    errors_expected = 0;
    desc_total      = 0;
    results_total   = 0;
    count_enable    = 1;
    for (int lane = 0; lane < LANES; lane++) lane_results[lane] = 0;
    for (int flag = 0; flag < 3; flag++) flag_counts[flag] = 0;
    reset_flushed   = 1;
    core_checks_on  = 1;
  endtask

  // ========================================================================
  // Engine: one step per clk cycle at the falling edge
  // ========================================================================
  // Outputs are registered, so the values seen here hold at the next rising
  // edge, where the inputs driven here are taken. A step books the transfers
  // of the cycle it drives.
  always @(negedge clk) begin : engine
    logic             ready_now;
    logic             load_ready_now;
    logic             valid_now;
    logic [63:0]      data_now;
    logic [LANES-1:0] lanes_ready;
    bit               offered;
    bit               take;
    bit               next_ready;

    cycle++;
    ready_now      = desc_ready;
    load_ready_now = load_ready;
    valid_now      = res_valid;
    data_now       = res_data;
    lanes_ready    = desc_lane_ready;
    beat_committed_before = beat_committed;
    beat_committed = 0;

    if (cycle > watchdog_cycles)
      abort_run($sformatf("watchdog: run still going at cycle %0d", cycle));

    // core reset pin
    if (core_reset_hold && rst_n !== 1'b0) begin
      rst_n         = 1'b0;
      reset_fall    = cycle;
      reset_flushed = 0;
    end else if (!core_reset_hold && rst_n === 1'b0) begin
      rst_n = 1'b1;
    end
    if (!reset_flushed && cycle >= reset_fall + 4) flush_after_reset();

    // port checks
    if (core_checks_on) begin
      if ($isunknown({ready_now, load_ready_now, valid_now}))
        error($sformatf("unknown value on desc_ready %b load_ready %b res_valid %b",
                        ready_now, load_ready_now, valid_now));
      if ($isunknown(lanes_ready))
        error($sformatf("unknown value on desc_lane_ready %b", lanes_ready));
      if (scan_out !== '0)
        error($sformatf("scan_out %03h in functional mode", scan_out));
      if (ready_now === 1'b1 && load_ready_now === 1'b1)
        error("desc_ready and load_ready high together");
      if (rst_n === 1'b0 && reset_flushed && (ready_now !== 1'b0 || load_ready_now !== 1'b0 || valid_now !== 1'b0))
        error("desc_ready, load_ready or res_valid high during core reset");
      if (reset_flushed && ready_now === 1'b1 && !loaded)
        error("desc_ready high without a complete state load");
      if (load_ready_forbidden && load_ready_now === 1'b1)
        error("load_ready high while a candidate is open");
      if (load_done_cycle != 0 && cycle == load_done_cycle + 1 && load_ready_now === 1'b1)
        error("load_ready still high in the cycle after load_last");
      if (load_done_cycle != 0 && cycle == load_done_cycle + 2 && loaded && rst_n === 1'b1
          && load_state == LOAD_IDLE && ready_now !== 1'b1)
        error("desc_ready not high two cycles after a complete load");
    end

    // result port
    if (result_stalled && rst_n === 1'b1 && reset_flushed) begin
      if (valid_now !== 1'b1)
        error("res_valid fell while res_ready was low");
      else if (data_now !== stalled_word)
        error($sformatf("res_data changed while res_ready was low: %016h to %016h", stalled_word, data_now));
    end
    if (valid_now === 1'b1 && !result_stalled) present_cycle = cycle;

    case (ready_mode)
      READY_RANDOM:  next_ready = (random_below(100) < ready_percent);
      READY_STRETCH: begin
        if (stretch_left <= 0) begin
          if (stretch_low) begin
            if (stretch_queued >= 64) begin
              stretches_checked++;
              if (!stretch_stall_seen) stretches_missed++;
            end
            stretch_low  = 0;
            stretch_left = random_range(40, 160);
          end else begin
            stretch_low        = 1;
            stretch_left       = random_range(150, 400);
            stretch_stall_seen = 0;
            stretch_queued     = queued_descriptors();
          end
        end
        stretch_left--;
        next_ready = stretch_low ? 1'b0 : (random_below(100) < ready_percent);
        if (stretch_low && ready_now === 1'b0) stretch_stall_seen = 1;
      end
      default:       next_ready = 1'b1;
    endcase
    // Nothing is taken at the result port until the core reset has acted,
    // since the output register holds its power-up value until then.
    if (!reset_flushed || rst_n !== 1'b1) next_ready = 1'b0;
    res_ready = next_ready;
    take      = (valid_now === 1'b1) && next_ready;
    if (take) take_result(data_now, present_cycle);
    result_stalled = (valid_now === 1'b1) && !next_ready;
    stalled_word   = data_now;

    // descriptor port
    if (rst_n !== 1'b1) begin
      desc_valid = 1'b0;
      beat_held  = 0;
    end else if (beat_held) begin
      if (ready_now === 1'b1) begin
        commit_beat();
        beat_held = 0;
      end
    end else begin
      offered = 0;
      if (traffic_on && !(gap_percent > 0 && random_below(100) < gap_percent)
          && !(pack_mode == PACK_FULL && ready_now !== 1'b1))
        compose_beat(lanes_ready, offered);
      desc_valid = offered;
      if (offered) begin
        desc_data = beat_data;
        if (ready_now === 1'b1) commit_beat();
        else                    beat_held = 1;
      end else begin
        desc_data = scramble ? {8{random32()}} : '0;
      end
    end

    // state-load port
    if (rst_n !== 1'b1) begin
      load_valid = 1'b0;
      load_last  = 1'b0;
    end else begin
      if (load_state == LOAD_ARMED) begin
        if (load_arm == ARM_NOW
            || (load_arm == ARM_WITH_BEAT && beat_committed)
            || (load_arm == ARM_AFTER_BEAT && beat_committed_before))
          load_state = LOAD_ACTIVE;
      end
      if (load_state == LOAD_ACTIVE && !load_held && load_index > 0 && load_gap_percent > 0
          && random_below(100) < load_gap_percent) begin
        load_valid = 1'b0;
        load_last  = 1'b0;
      end else if (load_state == LOAD_ACTIVE) begin
        if (verbose && (load_index == 0 || load_index >= load_total - 1))
          $display("LOAD cycle %0d beat %0d of %0d load_ready %b desc_ready %b", cycle, load_index,
                   load_total, load_ready_now, ready_now);
        load_valid = 1'b1;
        load_last  = (load_index == load_total - 1);
        load_data  = (load_index < LOAD_BEATS) ? images[load_image][load_index] : {8{random32()}};
        load_held  = (load_ready_now !== 1'b1);
        if (load_ready_now === 1'b1) begin
          if (load_index == 0) state_image = -1;
          load_index++;
          if (load_index == load_total) begin
            load_state      = LOAD_IDLE;
            load_done_cycle = cycle;
            if (load_total == LOAD_BEATS) begin
              loaded      = 1;
              state_image = load_image;
              loads_complete++;
            end else begin
              loaded = 0;
              errors_expected |= (load_total < LOAD_BEATS) ? 32'h1 : 32'h2;
            end
          end
        end else if (count_enable) begin
          load_wait_count++;
        end
      end else begin
        load_valid = 1'b0;
        load_last  = 1'b0;
      end
    end
  end

  // pclk-side checks
  always @(negedge pclk) begin
    if (apb_checks_on && $isunknown({pready, pslverr}))
      error($sformatf("unknown value on pready %b pslverr %b", pready, pslverr));
  end

  // ========================================================================
  // Program helpers
  // ========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int queued_descriptors();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < send_q[lane].size(); index++)
        total += cand_length[send_q[lane][index]];
      total -= send_pos[lane];
    end
    for (int index = 0; index < pool_q.size(); index++) total += cand_length[pool_q[index]];
    return total;
  endfunction

  function automatic bit all_sent();
    if (beat_held || pool_q.size() != 0) return 0;
    for (int lane = 0; lane < LANES; lane++)
      if (send_q[lane].size() != 0) return 0;
    return 1;
  endfunction

  function automatic bit results_in();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_open[lane] || pending_q[lane].size() != 0) return 0;
    return 1;
  endfunction

  task automatic report_missing(input string where);
    if (pool_q.size() != 0) error($sformatf("%s: %0d candidates never placed on a lane", where, pool_q.size()));
    for (int lane = 0; lane < LANES; lane++) begin
      if (send_q[lane].size() != 0 || lane_open[lane] || pending_q[lane].size() != 0)
        error($sformatf("%s: lane %0d has %0d candidates unsent, %0d open, %0d results missing",
                        where, lane, send_q[lane].size(), lane_open[lane], pending_q[lane].size()));
    end
  endtask

  // Waits until every queued candidate is sent and every result is back
  task automatic wait_drained(input string where, input int limit);
    int waited;
    waited = 0;
    while (!(all_sent() && results_in())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_missing(where);
        return;
      end
    end
  endtask

  // Waits until open candidates are finished and their results are back
  task automatic wait_quiet(input string where, input int limit);
    int waited;
    waited = 0;
    while (!(results_in() && !beat_held)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_missing(where);
        return;
      end
    end
  endtask

  task automatic queue_case();
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < case_cands[lane].size(); index++)
        send_q[lane].push_back(case_cands[lane][index]);
  endtask

  // Replays the case beat for beat; the lanes must have nothing queued
  task automatic queue_case_as_file();
    if (!all_sent()) error("bench: beat replay queued behind other traffic");
    queue_case();
    for (int index = 0; index < case_plan.size(); index++) plan_q.push_back(case_plan[index]);
  endtask

  // ========================================================================
  // Candidates built by the bench
  // ========================================================================
  localparam logic [1:0] KIND_HEVC   = 2'd1;
  localparam logic [1:0] KIND_BYPASS = 2'd2;
  localparam logic [1:0] KIND_AV1    = 2'd3;

  int          built_ids     [$];
  logic [31:0] built_desc    [$];

  function automatic logic [31:0] make_descriptor(input logic [1:0] kind, input int number,
                                                  input int value, input bit last);
    return {kind, last, 13'd0, 4'(value), 2'd0, 10'(number)};
  endfunction

  // Load beat c holds AV1 bank c mod 8, word c / 8, which is context c
  function automatic int image_symbols(input int image, input int number);
    return int'(images[image][number][234:231]) + 1;
  endfunction

  // Files built_desc as one candidate, with the last bit on its final
  // descriptor. With an image, the cost is known for that base state;
  // without one (-1), the lanes must agree.
  task automatic add_built(input int image = -1, input logic [31:0] cost = '0);
    built_desc[built_desc.size() - 1][29] = 1'b1;
    built_ids.push_back(cand_start.size());
    cand_start.push_back(store_desc.size());
    cand_length.push_back(built_desc.size());
    for (int index = 0; index < built_desc.size(); index++) store_desc.push_back(built_desc[index]);
    cand_expect.push_back({32'd0, cost});
    cand_expect2.push_back('0);
    cand_image.push_back(image);
    cand_image2.push_back(-1);
    cand_agree.push_back(image < 0);
    agreed_set.push_back(0);
    agreed_value.push_back('0);
    agreed_lane.push_back(-1);
    built_desc.delete();
  endtask

  // AV1 candidates that alternate between two contexts of nine or more
  // symbols, mostly with the largest symbol. Nearly every update then starts
  // from a forwarded word, and every entry of the CDF moves.
  task automatic build_alternating(input int image, input int count, input int length);
    int contexts [$];
    int pair     [2];
    int first;
    int symbols;
    for (int number = 0; number < 512; number++)
      if (image_symbols(image, number) >= 9) contexts.push_back(number);
    if (contexts.size() < 2) begin
      error("bench: the load image has fewer than two AV1 contexts of nine or more symbols");
      return;
    end
    for (int index = 0; index < count; index++) begin
      first   = random_below(contexts.size());
      pair[0] = contexts[first];
      pair[1] = contexts[(first + random_range(1, contexts.size() - 1)) % contexts.size()];
      for (int position = 0; position < length; position++) begin
        symbols = image_symbols(image, pair[position % 2]);
        built_desc.push_back(make_descriptor(KIND_AV1, pair[position % 2],
                                             (random_below(10) < 6) ? symbols - 1 : random_below(symbols), 0));
      end
      add_built();
    end
  endtask

  // AV1 candidates in which each symbol takes the context last used d
  // distinct contexts before, d from 0 to 9, or a new context when fewer
  // are in use. Every place of the window is then revisited. One symbol in
  // eight is 15, out of range in most contexts, so the top CDF entry of
  // every base word is costed.
  task automatic build_shuffled(input int image, input int count, input int length);
    int recent [$];
    int distance;
    int number;
    for (int index = 0; index < count; index++) begin
      recent.delete();
      for (int position = 0; position < length; position++) begin
        distance = random_below(10);
        if (distance < recent.size()) begin
          number = recent[distance];
          recent.delete(distance);
        end else begin
          do number = random_below(512);
          while (number inside {recent});
        end
        recent.push_front(number);
        built_desc.push_back(make_descriptor(KIND_AV1, number,
                                             (random_below(8) == 0) ? 15 : random_below(image_symbols(image, number)), 0));
      end
      add_built();
    end
  endtask

  // Window probes in the AV1 banks of one lane (2l and 2l + 1), both of which
  // must issue one descriptor a cycle without an overlay conflict:
  //   A B C D E F . G . A .  EV (A) is written in a free cycle before G moves
  //                          B into it, so the read of A waits for nothing
  //   seven contexts four times round, the longest full-rate rotation
  task automatic build_window_probes(input int image, input int lane);
    int contexts [7];
    for (int index = 0; index < 7; index++) contexts[index] = 16 * index + 2 * lane + (index & 1);

    for (int index = 0; index < 6; index++)
      built_desc.push_back(make_descriptor(KIND_AV1, contexts[index],
                                           random_below(image_symbols(image, contexts[index])), 0));
    built_desc.push_back(make_descriptor(KIND_BYPASS, 0, 0, 0));
    built_desc.push_back(make_descriptor(KIND_AV1, contexts[6], random_below(image_symbols(image, contexts[6])), 0));
    built_desc.push_back(make_descriptor(KIND_BYPASS, 0, 0, 0));
    built_desc.push_back(make_descriptor(KIND_AV1, contexts[0], random_below(image_symbols(image, contexts[0])), 0));
    built_desc.push_back(make_descriptor(KIND_BYPASS, 0, 0, 0));
    add_built();

    for (int round = 0; round < 4; round++)
      for (int index = 0; index < 7; index++)
        built_desc.push_back(make_descriptor(KIND_AV1, contexts[index],
                                             random_below(image_symbols(image, contexts[index])), 0));
    add_built();
  endtask

  // HEVC_COST entry from its definition, p = 0.5 a^pStateIdx with
  // a = (0.01875 / 0.5)^(1/63)
  function automatic logic [31:0] hevc_cost(input int state_index, input bit least);
    real alpha;
    real lps;
    real bits;
    alpha = (0.01875 / 0.5) ** (1.0 / 63.0);
    lps   = 0.5 * alpha ** state_index;
    bits  = (least ? $ln(1.0 / lps) : $ln(1.0 / (1.0 - lps))) / $ln(2.0);
    return 32'($floor(32768.0 * bits + 0.5));
  endfunction

  // Copy of a load image whose HEVC word 0 holds pStateIdx 63 in every field,
  // valMps 0 in fields 0 and 2 and 1 in fields 1 and 3. These are HEVC
  // contexts 0 to 15. Returns the new image.
  function automatic int image_with_top_states(input int image);
    int top;
    if (image_count == MAX_IMAGES) return -1;
    top = image_count;
    for (int beat = 0; beat < LOAD_BEATS; beat++) images[top][beat] = images[image][beat];
    for (int bank = 0; bank < 4; bank++)
      for (int field = 0; field < 4; field++)
        images[top][512][32 * bank + 7 * field +: 7] = {6'd63, 1'(field & 1)};
    image_count++;
    return top;
  endfunction

  // Candidates of one to three bins in each context of pStateIdx 63. State
  // 63 moves to 63 on either bin, so every bin costs the same entry.
  task automatic build_top_states(input int image);
    int          length;
    bit          value;
    logic [31:0] cost;
    for (int number = 0; number < 16; number++) begin
      length = 1 + number % 3;
      cost   = '0;
      for (int index = 0; index < length; index++) begin
        value = 1'((number >> index) ^ (number >> 2));
        built_desc.push_back(make_descriptor(KIND_HEVC, number, int'(value), 0));
        cost += hevc_cost(63, value ^ number[2]);
      end
      add_built(image, cost);
    end
  endtask

  // Rotation through eight or more contexts of AV1 banks 0 and 1, which
  // needs a read and a write for every symbol once round. It ends on a
  // symbol or, with bypass set, on a bypass bin.
  task automatic build_long_rotation(input int image, input int contexts, input int length, input bit bypass);
    int number;
    for (int index = 0; index < length; index++) begin
      number = 16 * (index % contexts) + ((index % contexts) & 1);
      built_desc.push_back(make_descriptor(KIND_AV1, number, random_below(image_symbols(image, number)), 0));
    end
    if (bypass) built_desc.push_back(make_descriptor(KIND_BYPASS, 0, 0, 0));
    add_built();
  endtask

  // Every lane takes every built candidate, each lane from its own place in the list
  task automatic queue_built_everywhere();
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < built_ids.size(); index++)
        send_q[lane].push_back(built_ids[(index + lane * built_ids.size() / LANES) % built_ids.size()]);
  endtask

  task automatic set_lane_modes(input int mode);
    for (int lane = 0; lane < LANES; lane++) lane_mode[lane] = mode;
  endtask

  // Lanes start some cycles apart, so that candidates of equal length do not
  // reach the end token together and the rate of one lane is measured.
  task automatic stagger_lanes(input int spacing);
    for (int lane = 0; lane < LANES; lane++) lane_start_at[lane] = cycle + 2 + spacing * lane;
  endtask

  task automatic request_load(input int image, input int total, input int arm);
    load_image = image;
    load_total = total;
    load_index = 0;
    load_arm   = arm;
    load_state = LOAD_ARMED;
  endtask

  task automatic wait_load(input string where, input int limit);
    int waited;
    waited = 0;
    while (load_state != LOAD_IDLE) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: load not finished after %0d cycles (%0d of %0d beats taken)",
                        where, limit, load_index, load_total));
        load_state = LOAD_IDLE;
        return;
      end
    end
    wait_cycles(3);
  endtask

  task automatic load_image_now(input int image);
    request_load(image, LOAD_BEATS, ARM_NOW);
    wait_load("state load", 4 * LOAD_BEATS);
  endtask

  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    core_reset_hold = 1;
    wait_cycles(low_cycles);
    core_reset_hold = 0;
    @(posedge clk);
  endtask

  task automatic run_case(input string name, input string where, input int limit);
    read_case(name, 0);
    if (state_image != case_image) load_image_now(case_image);
    queue_case();
    traffic_on = 1;
    wait_drained(where, limit);
  endtask

  // ========================================================================
  // APB master, driven at the falling edge of pclk
  // ========================================================================
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int access_cycles);
    @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = wdata;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable       = 1'b1;
    access_cycles = 1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      access_cycles++;
      if (access_cycles > APB_TIMEOUT) begin
        error($sformatf("APB %s of %03h not done after %0d access cycles",
                        write ? "write" : "read", address, APB_TIMEOUT));
        break;
      end
    end
    rdata  = prdata;
    slverr = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    int access_cycles;
    apb_transfer(0, address, 32'd0, rdata, slverr, access_cycles);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit slverr);
    logic [31:0] rdata;
    int          access_cycles;
    apb_transfer(1, address, wdata, rdata, slverr, access_cycles);
  endtask

  task automatic read_check(input string name, input logic [11:0] address,
                            input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    bit          slverr;
    apb_read(address, rdata, slverr);
    if (slverr)
      error($sformatf("read of %s ended with pslverr", name));
    else if ((rdata & mask) !== (expected & mask))
      error($sformatf("%s reads %08h, expected %08h (mask %08h)", name, rdata, expected, mask));
  endtask

  task automatic write_check(input string name, input logic [11:0] address, input logic [31:0] wdata);
    bit slverr;
    apb_write(address, wdata, slverr);
    if (slverr) error($sformatf("write of %s ended with pslverr", name));
  endtask

  task automatic read_value(input string name, input logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    apb_read(address, rdata, slverr);
    if (slverr) error($sformatf("read of %s ended with pslverr", name));
  endtask

  task automatic apb_reset(input int low_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (low_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // ========================================================================
  // Start-up
  // ========================================================================
  task automatic start_up();
    rst_n           = 1'b0;
    core_reset_hold = 1;
    desc_valid      = 1'b0;
    desc_data       = '0;
    res_ready       = 1'b0;
    load_valid      = 1'b0;
    load_data       = '0;
    load_last       = 1'b0;
    presetn         = 1'b0;
    paddr           = '0;
    psel            = 1'b0;
    penable         = 1'b0;
    pwrite          = 1'b0;
    pwdata          = '0;
    scan_en         = 1'b0;
    scan_in         = '0;
    traffic_on      = 0;
    pause_new       = 0;
    pack_mode       = PACK_FULL;
    gap_percent     = 0;
    empty_beat_percent = 0;
    scramble        = 0;
    ready_mode      = READY_ALWAYS;
    ready_percent   = 100;
    delay_limit     = 0;
    latency_limit   = 0;
    exact_latency   = 0;
    rate_lanes      = '0;
    load_state      = LOAD_IDLE;
    load_gap_percent = 0;
    state_image     = -1;
    reset_fall      = 0;
    reset_flushed   = 0;
    core_checks_on  = 0;
    apb_checks_on   = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane]     = LANE_FREE;
      lane_stop_at[lane]  = -1;
      lane_start_at[lane] = 0;
    end
    clear_statistics();

    repeat (3) @(negedge pclk);
    apb_checks_on = 1;
    wait_cycles(20);
    core_reset_hold = 0;
    @(negedge pclk);
    presetn = 1'b1;
    wait_cycles(8);
  endtask

  // ========================================================================
  // Runs
  // ========================================================================
  // ------------------------------------------------------------------------
  // Figures and counters
  // ------------------------------------------------------------------------
  task automatic check_counters(input string where);
    logic [31:0] value;
    read_value("SYMBOLS", REG_SYMBOLS, value);
    if (value !== desc_total)
      error($sformatf("%s: SYMBOLS reads %0d, %0d descriptors were sent", where, value, desc_total));
    read_value("CANDIDATES", REG_CANDIDATES, value);
    if (value !== results_total)
      error($sformatf("%s: CANDIDATES reads %0d, %0d results were taken", where, value, results_total));
  endtask

  task automatic show_conflicts(output logic [31:0] bank, output logic [31:0] overlay);
    read_value("BANK_CONFLICTS", REG_BANK_CONF, bank);
    read_value("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay);
    $display("INFO: BANK_CONFLICTS %0d OVERLAY_CONFLICTS %0d", bank, overlay);
  endtask

  function automatic logic [31:0] flag_errors();
    return {27'd0, flag_counts[2] != 0, flag_counts[1] != 0, flag_counts[0] != 0, 2'b00};
  endfunction

  task automatic print_rate(input string name);
    if (rate_count == 0) error($sformatf("no candidate measured for %s", name));
    $display("INFO: %s measured over %0d candidates", name, rate_count);
    $display("FIGURE %s %0.4f", name, min_rate);
  endtask

  // ------------------------------------------------------------------------
  // workload
  // ------------------------------------------------------------------------
  // One pass of the workload from an idle block, with every candidate placed
  // at send time or on its lane in the vectors. The figure is the sum of the
  // lane rates inside the window from the latest first result of a lane to
  // the earliest last result. A lane's rate is taken between two of its
  // results in the window, so that it covers whole candidates. A result
  // leaves exactly 6 cycles after its last descriptor issues, so the cycles
  // between two results of a lane are those in which it issued the later
  // candidates.
  task automatic workload_pass(input string figure, input bit placed_at_send);
    int          cycles  [LANES][$];
    int          sizes   [LANES][$];
    int          home    [int];
    int          carried [LANES];
    real         rates   [LANES];
    int          opens;
    int          closes;
    int          from_index;
    int          to_index;
    int          symbols;
    int          moved;
    int          span;
    int unsigned sent_before;
    real         rate;
    real         whole;
    logic [31:0] bank_before;
    logic [31:0] overlay_before;
    logic [31:0] bank;
    logic [31:0] overlay;

    read_value("BANK_CONFLICTS", REG_BANK_CONF, bank_before);
    read_value("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay_before);
    clear_statistics();
    sent_before = desc_total;
    if (placed_at_send)
      for (int index = 0; index < case_order.size(); index++) pool_q.push_back(case_order[index]);
    else
      queue_case();
    traffic_on = 1;
    wait_drained(figure, 20000);
    traffic_on = 0;

    // lane records
    for (int lane = 0; lane < LANES; lane++)
      foreach (case_cands[lane][index]) home[case_cands[lane][index]] = lane;
    moved = 0;
    for (int lane = 0; lane < LANES; lane++) carried[lane] = 0;
    for (int index = 0; index < result_lanes.size(); index++) begin
      cycles[result_lanes[index]].push_back(result_cycles[index]);
      sizes[result_lanes[index]].push_back(result_sizes[index]);
      carried[result_lanes[index]] += result_sizes[index];
      if (home[result_ids[index]] != result_lanes[index]) moved++;
    end

    // window
    opens  = 0;
    closes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cycles[lane].size() < 3) begin
        error($sformatf("%s: lane %0d gave %0d results, too few for the window", figure, lane,
                        cycles[lane].size()));
        return;
      end
      if (cycles[lane][0] > opens) opens = cycles[lane][0];
      if (lane == 0 || cycles[lane][$] < closes) closes = cycles[lane][$];
    end

    // lane rates
    rate = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      from_index = -1;
      to_index   = -1;
      foreach (cycles[lane][index]) begin
        if (from_index < 0 && cycles[lane][index] >= opens) from_index = index;
        if (cycles[lane][index] <= closes) to_index = index;
      end
      if (from_index < 0 || to_index <= from_index) begin
        error($sformatf("%s: window %0d to %0d holds fewer than two results of lane %0d",
                        figure, opens, closes, lane));
        return;
      end
      symbols = 0;
      for (int index = from_index + 1; index <= to_index; index++) symbols += sizes[lane][index];
      rates[lane] = real'(symbols) / real'(cycles[lane][to_index] - cycles[lane][from_index]);
      if (rates[lane] > 1.0)
        error($sformatf("%s: lane %0d issued %0d descriptors in %0d cycles", figure, lane, symbols,
                        cycles[lane][to_index] - cycles[lane][from_index]));
      rate += rates[lane];
    end

    // whole pass, first beat to last result less the port latency
    span  = int'(last_result_cycle) - int'(first_beat_cycle) - PORT_LATENCY + 1;
    whole = real'(desc_total - sent_before) / real'(span);

    read_value("BANK_CONFLICTS", REG_BANK_CONF, bank);
    read_value("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay);
    $display("INFO: %s: %0d candidates on another lane than in the vectors, descriptors per lane %0d %0d %0d %0d",
             figure, moved, carried[0], carried[1], carried[2], carried[3]);
    $display("INFO: %s: %0d descriptors, first beat in cycle %0d, last result in cycle %0d, window %0d to %0d",
             figure, desc_total - sent_before, first_beat_cycle, last_result_cycle, opens, closes);
    $display("INFO: %s: lane rates %0.4f %0.4f %0.4f %0.4f", figure, rates[0], rates[1], rates[2], rates[3]);
    $display("INFO: %s: BANK_CONFLICTS %0d OVERLAY_CONFLICTS %0d", figure, bank - bank_before,
             overlay - overlay_before);
    $display("INFO: %s over the whole pass %0.4f", figure, whole);
    $display("FIGURE %s %0.4f", figure, rate);
  endtask

  // The workload is sent twice from the same state, first placed at send
  // time and then on the lanes of the vectors.
  // The first pass also bounds the activity window for power.
  task automatic run_workload();
    logic [31:0] bank;
    logic [31:0] overlay;
    realtime     pass_start;
    watchdog_cycles = 30000;
    read_case("workload", 0);
    load_image_now(case_image);
    pack_mode = PACK_FULL;
    pass_start = $realtime;
    workload_pass("throughput", 1);
    $display("FIGURE workload_start_ns %0.1f", pass_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    wait_cycles(10);
    workload_pass("throughput_own_split", 0);
    check_counters("workload");
    show_conflicts(bank, overlay);
  endtask

  // ------------------------------------------------------------------------
  // burst
  // ------------------------------------------------------------------------
  task automatic run_burst();
    watchdog_cycles = 30000;
    read_case("burst", 0);
    load_image_now(case_image);
    clear_statistics();
    set_lane_modes(LANE_BURST);
    stagger_lanes(2);
    rate_lanes = '1;
    queue_case();
    traffic_on = 1;
    wait_drained("burst", 20000);
    // burst_rate: lowest over candidates of
    // symbols / ((result cycle - 6) - (first descriptor's beat cycle + 3) + 1)
    print_rate("burst_rate");
  endtask

  // ------------------------------------------------------------------------
  // latency
  // ------------------------------------------------------------------------
  task automatic run_latency();
    watchdog_cycles = 30000;
    read_case("latency", 0);
    load_image_now(case_image);
    clear_statistics();
    set_lane_modes(LANE_LATENCY);
    latency_limit = 10;
    queue_case();
    traffic_on = 1;
    wait_drained("latency", 20000);
    // result_latency: worst over candidates of
    // res_valid cycle - cycle of the beat with the last descriptor - 3
    $display("FIGURE result_latency %0d", worst_latency);

    // One lane at a time, a candidate sent whole into an idle lane meets no
    // other lane at a bank or at the end token, so its latency is exact.
    exact_latency = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < case_cands[lane].size(); index++)
        send_q[lane].push_back(case_cands[lane][index]);
      wait_drained($sformatf("latency on lane %0d alone", lane), 5000);
    end
  endtask

  // ------------------------------------------------------------------------
  // rotation
  // ------------------------------------------------------------------------
  task automatic run_rotation();
    watchdog_cycles = 30000;
    read_case("rotation", 0);
    load_image_now(case_image);
    clear_statistics();
    set_lane_modes(LANE_BURST);
    stagger_lanes(2);
    rate_lanes = ROTATION_LANES;
    queue_case();
    traffic_on = 1;
    wait_drained("rotation", 20000);
    // rotation_rate: as burst_rate, over the candidates of the 6-context lanes
    print_rate("rotation_rate");

    // Every lane takes every lane's candidate in turn. A rotation through six
    // contexts must still run at one symbol per cycle on each lane.
    for (int shift = 1; shift < LANES; shift++) begin
      clear_statistics();
      stagger_lanes(2);
      for (int lane = 0; lane < LANES; lane++) begin
        int source;
        source           = (lane + LANES - shift) % LANES;
        rate_lanes[lane] = ROTATION_LANES[source];
        for (int index = 0; index < case_cands[source].size(); index++)
          send_q[lane].push_back(case_cands[source][index]);
      end
      wait_drained($sformatf("rotation moved by %0d lanes", shift), 20000);
      if (rate_count == 0 || min_rate < 1.0)
        error($sformatf("rotation moved by %0d lanes: lowest rate %0.4f over %0d candidates",
                        shift, min_rate, rate_count));
    end
  endtask

  // ------------------------------------------------------------------------
  // reuse
  // ------------------------------------------------------------------------
  task automatic run_reuse();
    logic [31:0] overlay_before;
    logic [31:0] overlay_after;
    watchdog_cycles = 30000;
    run_case("reuse", "reuse", 10000);
    run_case("backtoback", "backtoback", 10000);

    // Window probes, each lane in turn on the banks of every lane. The banks
    // of one pass are disjoint, so nothing but the overlay can stall a lane.
    for (int lane = 0; lane < LANES; lane++) build_window_probes(state_image, lane);
    read_value("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay_before);
    set_lane_modes(LANE_BURST);
    rate_lanes = '1;
    for (int shift = 0; shift < LANES; shift++) begin
      clear_statistics();
      stagger_lanes(2);
      for (int lane = 0; lane < LANES; lane++) begin
        send_q[lane].push_back(built_ids[2 * ((lane + shift) % LANES)]);
        send_q[lane].push_back(built_ids[2 * ((lane + shift) % LANES) + 1]);
      end
      wait_drained($sformatf("window probes moved by %0d lanes", shift), 2000);
      if (rate_count != 2 * LANES || min_rate < 1.0)
        error($sformatf("window probes moved by %0d lanes: lowest rate %0.4f over %0d candidates",
                        shift, min_rate, rate_count));
    end
    read_value("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay_after);
    if (overlay_after !== overlay_before)
      error($sformatf("window probes gave %0d overlay conflicts", overlay_after - overlay_before));

    // revisits at every window distance, each candidate on every lane
    set_lane_modes(LANE_FREE);
    rate_lanes = '0;
    built_ids.delete();
    build_shuffled(state_image, 12, 96);
    queue_built_everywhere();
    wait_drained("revisits at every window distance", 10000);

    // A lane running alone loses a cycle only to an overlay conflict, so
    // every candidate spans its symbols plus its conflicts. The lanes take
    // the same long rotations one after another.
    built_ids.delete();
    for (int length = 17; length <= 24; length++)
      build_long_rotation(state_image, 8 + length % 4, length, length % 2);
    set_lane_modes(LANE_BURST);
    rate_lanes = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      int spans;
      int symbols;
      spans   = 0;
      symbols = 0;
      read_value("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay_before);
      for (int index = 0; index < built_ids.size(); index++) begin
        send_q[lane].push_back(built_ids[index]);
        wait_drained($sformatf("lane %0d alone", lane), 2000);
        spans   += last_window;
        symbols += cand_length[built_ids[index]];
      end
      read_value("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay_after);
      if (spans != symbols + int'(overlay_after - overlay_before))
        error($sformatf("lane %0d alone: %0d descriptors took %0d cycles with %0d overlay conflicts",
                        lane, symbols, spans, overlay_after - overlay_before));
    end
  endtask

  // ------------------------------------------------------------------------
  // conflicts
  // ------------------------------------------------------------------------
  task automatic run_conflicts();
    logic [31:0] bank;
    logic [31:0] overlay;
    watchdog_cycles = 40000;
    delay_limit     = 200;
    run_case("conflicts", "conflicts", 10000);
    show_conflicts(bank, overlay);
    if (bank == 0) error("conflicts case gave no bank conflict");

    // Each pass first runs a different number of the case's own candidates on
    // every lane, so the bank and token pointers meet it in another phase.
    // Even passes replay the case beat for beat, odd ones re-pack it.
    read_case("deadlock", 0);
    load_image_now(case_image);
    for (int pass = 0; pass < 6; pass++) begin
      pack_mode = PACK_FULL;
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < (pass + lane) % LANES; index++)
          send_q[lane].push_back(case_cands[lane % 2][(pass + index) % case_cands[lane % 2].size()]);
      wait_drained("deadlock warm-up", 2000);
      if (pass % 2 == 0) begin
        pack_mode = PACK_FILE;
        queue_case_as_file();
      end else begin
        queue_case();
      end
      wait_drained($sformatf("deadlock pass %0d", pass), 5000);
    end
    pack_mode = PACK_FULL;
    $display("INFO: worst delay from last descriptor to result %0d cycles", worst_delay);
  endtask

  // ------------------------------------------------------------------------
  // limits
  // ------------------------------------------------------------------------
  task automatic run_limits();
    logic [31:0] expected;
    int          top_image;
    watchdog_cycles = 40000;
    run_case("limits", "limits", 10000);
    run_case("saturate", "saturate", 25000);
    $display("INFO: results with overflow %0d, saturated %0d, range %0d",
             flag_counts[0], flag_counts[1], flag_counts[2]);
    if (flag_counts[0] == 0 || flag_counts[1] == 0 || flag_counts[2] == 0)
      error("limits and saturate cases did not give every flag");
    expected = errors_expected | flag_errors();
    read_check("ERRORS", REG_ERRORS, expected, 32'hFFFF_FFFF);
    if (expected[4:2] != 3'b111) error("ERRORS bits 2 to 4 not all expected");

    // write one to clear, bit by bit
    write_check("ERRORS", REG_ERRORS, 32'h0000_0004);
    read_check("ERRORS", REG_ERRORS, expected & ~32'h4, 32'hFFFF_FFFF);
    write_check("ERRORS", REG_ERRORS, 32'h0000_0000);
    read_check("ERRORS", REG_ERRORS, expected & ~32'h4, 32'hFFFF_FFFF);
    write_check("ERRORS", REG_ERRORS, 32'h0000_0018);
    read_check("ERRORS", REG_ERRORS, expected & ~32'h1C, 32'hFFFF_FFFF);

    // HEVC contexts loaded at pStateIdx 63, on every lane
    top_image = image_with_top_states(state_image);
    if (top_image < 0) begin
      error("bench: no room for another load image");
    end else begin
      load_image_now(top_image);
      build_top_states(top_image);
      queue_built_everywhere();
      wait_drained("HEVC contexts at pStateIdx 63", 2000);
    end
  endtask

  // ------------------------------------------------------------------------
  // backpressure
  // ------------------------------------------------------------------------
  task automatic run_backpressure();
    watchdog_cycles = 60000;
    read_case("random", 0);
    load_image_now(case_image);
    pack_mode     = PACK_GREEDY;
    ready_mode    = READY_STRETCH;
    ready_percent = 50;
    queue_case();
    traffic_on = 1;
    wait_drained("backpressure", 50000);
    $display("INFO: %0d stretches of res_ready low checked", stretches_checked);
    if (stretches_checked == 0) error("no long stretch of res_ready low with traffic queued");
    if (stretches_missed != 0)
      error($sformatf("desc_ready stayed high through %0d stretches of held results", stretches_missed));
  endtask

  // ------------------------------------------------------------------------
  // loads
  // ------------------------------------------------------------------------
  task automatic keep_queued(input int minimum);
    if (queued_descriptors() < minimum) queue_case();
  endtask

  task automatic swap_load(input int image, input int arm, input int extra_cycles, input string where);
    request_load(image, LOAD_BEATS, arm);
    while (load_state == LOAD_ARMED) @(posedge clk);
    wait_cycles(extra_cycles);
    pause_new = 1;
    wait_load(where, 4 * LOAD_BEATS);
    pause_new = 0;
  endtask

  task automatic run_loads();
    int          image_a;
    int          image_b;
    int          taken_at_start;
    int unsigned paused_at;
    logic [31:0] value;
    watchdog_cycles = 60000;

    // (a) load_valid against one descriptor beat into an idle block, the beat
    // from one cycle ahead of load_valid to three cycles after it
    read_case("loadswap", 1);
    image_a = case_image;
    image_b = case_image2;
    load_image_now(image_a);
    pack_mode = PACK_FULL;
    queue_case();
    traffic_on = 1;
    wait_cycles(20);
    for (int offset = -1; offset <= 3; offset++) begin
      int unsigned beats;
      pause_new = 1;
      wait_quiet("pause ahead of a load", 2000);
      wait_cycles(4);
      for (int lane = 0; lane < LANES; lane++) lane_start_at[lane] = cycle + 1 + ((offset < 0) ? 0 : offset);
      beats = beats_taken;
      request_load((offset % 2 == 0) ? image_b : image_a, LOAD_BEATS, (offset < 0) ? ARM_AFTER_BEAT : ARM_NOW);
      pause_new = 0;
      while (beats_taken == beats && !beat_held) @(posedge clk);
      pause_new = 1;
      wait_load($sformatf("load with a beat %0d cycles after load_valid", offset), 4 * LOAD_BEATS);
      pause_new = 0;
      wait_cycles(12);
    end
    for (int lane = 0; lane < LANES; lane++) lane_start_at[lane] = 0;

    keep_queued(400);
    pack_mode   = PACK_RANDOM;
    gap_percent = 30;
    swap_load(image_b, ARM_WITH_BEAT, 12, "load with a beat in traffic");
    wait_cycles(20);
    swap_load(image_a, ARM_AFTER_BEAT, 7, "load after a beat in traffic");
    pack_mode   = PACK_FULL;
    gap_percent = 0;
    wait_drained("loadswap", 10000);

    // (b) load waiting in a gap inside a candidate
    read_case("gap", 1);
    if (state_image != case_image) load_image_now(case_image);
    queue_case();
    taken_at_start = lane_taken[0];
    lane_stop_at[0] = taken_at_start + GAP_HELD;
    traffic_on = 1;
    while (lane_taken[0] < taken_at_start + GAP_HELD) @(posedge clk);
    pause_new = 1;
    wait_cycles(3);
    load_ready_forbidden = 1;
    request_load(case_image2, LOAD_BEATS, ARM_NOW);
    wait_cycles(40);
    if (load_index != 0) error("load taken while a candidate was open");
    lane_stop_at[0] = -1;
    while (lane_open[0]) @(posedge clk);
    load_ready_forbidden = 0;
    wait_load("load after the gap", 4 * LOAD_BEATS);
    pause_new = 0;
    wait_drained("gap", 5000);

    // (c) load offered during continuous traffic
    read_case("loadswap", 1);
    load_image_now(image_b);
    queue_case();
    queue_case();
    traffic_on = 1;
    wait_cycles(30);
    request_load(image_a, LOAD_BEATS, ARM_NOW);
    wait_cycles(20);
    read_check("STATUS while a load waits", REG_STATUS, 32'h9, 32'hD);
    wait_cycles(40);
    if (load_index != 0) error("load taken during continuous traffic");
    pause_new = 1;
    wait_quiet("pause for load", 2000);
    paused_at = cycle;
    while (load_index == 0 && cycle < paused_at + 100) @(posedge clk);
    if (load_index == 0) error("load not taken within 100 cycles of the block going idle");
    wait_load("load in traffic", 4 * LOAD_BEATS);
    pause_new = 0;
    wait_drained("loadswap after load", 10000);

    // (d) short and long loads
    read_check("STATUS", REG_STATUS, 32'h3, 32'hF);
    request_load(image_a, 100, ARM_NOW);
    wait_load("short load", 1000);
    read_check("STATUS", REG_STATUS, 32'h2, 32'hF);
    read_check("ERRORS", REG_ERRORS, 32'h1, 32'h3);
    queue_case();
    pack_mode  = PACK_RANDOM;
    traffic_on = 1;
    wait_cycles(50);
    if (desc_total != 0 && lane_taken[0] + lane_taken[1] + lane_taken[2] + lane_taken[3] != desc_total)
      error("bench bookkeeping out of step");
    request_load(image_a, LOAD_BEATS + 4, ARM_NOW);
    wait_load("long load", 2000);
    read_check("ERRORS", REG_ERRORS, 32'h3, 32'h3);
    wait_cycles(50);
    read_check("STATUS", REG_STATUS, 32'h0, 32'h1);
    load_gap_percent = 10;
    request_load(image_a, LOAD_BEATS, ARM_NOW);
    while (load_index < 50) @(posedge clk);
    read_value("STATUS", REG_STATUS, value);
    if (load_index > LOAD_BEATS - 16)
      error("bench: STATUS read outlasted the load");
    else if ((value & 32'hD) !== 32'h4)
      error($sformatf("STATUS reads %08h in the middle of a load after a failed one, expected LOADING without LOADED", value));
    wait_load("complete load after failed ones", 4 * LOAD_BEATS);
    load_gap_percent = 0;
    pack_mode = PACK_FULL;
    wait_drained("traffic after loads", 10000);

    // sequence numbers wrap at 256
    for (int pass = 0; pass < 3; pass++) queue_case();
    wait_drained("loadswap to wrap the sequence numbers", 10000);
    if (lane_seq[0] <= 256) error("bench: sequence numbers did not wrap");

    read_check("LOADS", REG_LOADS, loads_complete, 32'hFFFF_FFFF);
    read_check("LOAD_WAIT", REG_LOAD_WAIT, load_wait_count, 32'hFFFF_FFFF);
    read_check("ERRORS", REG_ERRORS, errors_expected | flag_errors(), 32'hFFFF_FFFF);
    write_check("ERRORS", REG_ERRORS, 32'h3);
    read_check("ERRORS", REG_ERRORS, flag_errors(), 32'hFFFF_FFFF);
    check_counters("loads");
  endtask

  // ------------------------------------------------------------------------
  // core_reset
  // ------------------------------------------------------------------------
  task automatic run_core_reset();
    logic [31:0] value;
    bit          slverr;
    bit          done;
    int          tries;
    int          image;
    int unsigned fall;
    watchdog_cycles = 40000;

    read_case("random", 0);
    load_image_now(case_image);
    queue_case();
    traffic_on = 1;
    wait_cycles(150);
    if (results_total == 0 || all_sent()) error("core reset not in the middle of traffic");

    // reset in mid-traffic, with APB working
    core_reset_hold = 1;
    wait_cycles(4);
    fall = reset_fall;
    apb_read(REG_ID, value, slverr);
    if (slverr || value !== ID_VALUE)
      error($sformatf("ID read during core reset: %08h pslverr %0b", value, slverr));
    apb_read(REG_STATUS, value, slverr);
    if (!slverr || value !== 32'd0)
      error($sformatf("STATUS read during core reset: %08h pslverr %0b, expected pslverr and 0", value, slverr));
    while (cycle < fall + 20 || rst_n !== 1'b0) @(posedge clk);
    if (!reset_flushed) error("bench did not flush after the core reset");

    // load and STATUS read in the first cycle after the reset
    read_case("reset", 0);
    image = case_image;
    core_reset_hold = 0;
    while (rst_n !== 1'b1) @(posedge clk);
    request_load(image, LOAD_BEATS, ARM_NOW);
    apb_read(REG_STATUS, value, slverr);
    if (!slverr || value !== 32'd0)
      error($sformatf("STATUS read started as the core reset ended: %08h pslverr %0b, expected pslverr and 0",
                      value, slverr));
    done  = 0;
    tries = 0;
    while (!done && tries < 20) begin
      apb_read(REG_STATUS, value, slverr);
      tries++;
      if (!slverr) begin
        done = 1;
        if (!loaded && value[0]) error("STATUS.LOADED set before the load was complete");
      end
    end
    if (!done) error("core-reset flag never cleared: every STATUS read ends with pslverr");
    wait_load("load after core reset", 4 * LOAD_BEATS);

    // reset case, sequence numbers from 0
    queue_case();
    traffic_on = 1;
    wait_drained("reset case", 10000);
    check_counters("after core reset");

    // core reset of the shortest allowed length during a core-register access
    fork
      begin
        apb_read(REG_CONTROL, value, slverr);
      end
      begin
        while (!(psel === 1'b1 && penable === 1'b1)) @(posedge clk);
        core_reset_hold = 1;
        wait_cycles(RESET_MIN_CYCLES);
        core_reset_hold = 0;
      end
    join
    if (!slverr || value !== 32'd0)
      error($sformatf("CONTROL read across a short core reset: %08h pslverr %0b, expected pslverr and 0",
                      value, slverr));
    repeat (10) @(negedge pclk);
    read_check("CONTROL", REG_CONTROL, 32'h1, 32'hFFFF_FFFF);
    read_check("STATUS", REG_STATUS, 32'h2, 32'hF);

    // Core resets falling at every clk phase over three pclk cycles ahead of
    // the setup of a CONTROL read. A read that ends without pslverr must
    // return CONTROL, and the flag must clear after each reset.
    for (int offset = 0; offset < 24; offset++) begin
      @(negedge pclk);
      fork
        begin
          repeat (2) @(negedge pclk);
          apb_read(REG_CONTROL, value, slverr);
        end
        begin
          wait_cycles(offset);
          core_reset_hold = 1;
          wait_cycles(RESET_MIN_CYCLES);
          core_reset_hold = 0;
        end
      join
      if (slverr ? value !== 32'd0 : value !== 32'h1)
        error($sformatf("CONTROL read with a core reset %0d clk cycles into it: %08h pslverr %0b",
                        offset, value, slverr));
      done  = 0;
      tries = 0;
      while (!done && tries < 20) begin
        apb_read(REG_CONTROL, value, slverr);
        tries++;
        done = !slverr;
      end
      if (!done || value !== 32'h1)
        error($sformatf("core-reset flag not cleared after a core reset %0d clk cycles into a read", offset));
    end

    // recovery
    load_image_now(image);
    queue_case();
    wait_drained("reset case again", 10000);
    check_counters("after short core reset");
  endtask

  // ------------------------------------------------------------------------
  // apb_reset
  // ------------------------------------------------------------------------
  // An access set up in the same pclk cycle in which presetn rises
  task automatic access_at_release(input logic [11:0] address, output logic [31:0] rdata,
                                   output bit slverr);
    int access_cycles;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    paddr   = address;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable       = 1'b1;
    access_cycles = 1;
    while (pready !== 1'b1 && access_cycles <= APB_TIMEOUT) begin
      @(negedge pclk);
      access_cycles++;
    end
    if (access_cycles > APB_TIMEOUT) error("access after APB reset never completed");
    rdata  = prdata;
    slverr = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Writes of ones to the read-only registers, with COUNT_EN clear, must
  // change neither the counters nor CONTROL
  task automatic write_read_only(input string where);
    logic [11:0] addresses [8];
    logic [31:0] bank;
    logic [31:0] overlay;
    addresses = '{REG_ID, REG_STATUS, REG_SYMBOLS, REG_CANDIDATES, REG_BANK_CONF,
                  REG_OVER_CONF, REG_LOAD_WAIT, REG_LOADS};
    read_value("BANK_CONFLICTS", REG_BANK_CONF, bank);
    read_value("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay);
    foreach (addresses[index])
      write_check($sformatf("read-only register %03h", addresses[index]), addresses[index], 32'hFFFF_FFFE);
    read_check("CONTROL", REG_CONTROL, 32'h1, 32'hFFFF_FFFF);
    read_check("STATUS", REG_STATUS, 32'h3, 32'hFFFF_FFFF);
    read_check("BANK_CONFLICTS", REG_BANK_CONF, bank, 32'hFFFF_FFFF);
    read_check("OVERLAY_CONFLICTS", REG_OVER_CONF, overlay, 32'hFFFF_FFFF);
    read_check("LOADS", REG_LOADS, loads_complete, 32'hFFFF_FFFF);
    read_check("LOAD_WAIT", REG_LOAD_WAIT, load_wait_count, 32'hFFFF_FFFF);
    check_counters(where);
  endtask

  task automatic check_one_cycle(input string name, input bit write, input logic [11:0] address,
                                 input bit expect_error, input logic [31:0] expected);
    logic [31:0] rdata;
    bit          slverr;
    int          access_cycles;
    apb_transfer(write, address, 32'hFFFF_FFFF, rdata, slverr, access_cycles);
    if (access_cycles != 1)
      error($sformatf("%s took %0d access cycles, not 1", name, access_cycles));
    if (slverr != expect_error)
      error($sformatf("%s pslverr %0b, expected %0b", name, slverr, expect_error));
    if (!write && !expect_error && rdata !== expected)
      error($sformatf("%s reads %08h, expected %08h", name, rdata, expected));
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    bit          slverr;
    int unsigned sent;
    int unsigned taken;
    watchdog_cycles = 60000;

    read_case("workload", 0);
    load_image_now(case_image);

    // register map
    check_one_cycle("ID read", 0, REG_ID, 0, ID_VALUE);
    check_one_cycle("ID read at byte offset 3", 0, REG_ID + 12'h3, 0, ID_VALUE);
    check_one_cycle("unmapped read 0x028", 0, 12'h028, 1, 32'd0);
    check_one_cycle("unmapped read 0x800", 0, 12'h800, 1, 32'd0);
    check_one_cycle("unmapped write 0xFFC", 1, 12'hFFC, 1, 32'd0);
    check_one_cycle("unmapped write 0x028", 1, 12'h028, 1, 32'd0);
    check_one_cycle("ID write", 1, REG_ID, 0, 32'd0);
    check_one_cycle("ID read after write", 0, REG_ID, 0, ID_VALUE);
    read_check("CONTROL", REG_CONTROL, 32'h1, 32'hFFFF_FFFF);
    read_check("STATUS", REG_STATUS, 32'h3, 32'hFFFF_FFFF);
    read_check("ERRORS", REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
    read_check("LOADS", REG_LOADS, 32'd1, 32'hFFFF_FFFF);
    write_check("STATUS", REG_STATUS, 32'hFFFF_FFFF);
    write_check("SYMBOLS", REG_SYMBOLS, 32'h0000_1234);
    write_check("CANDIDATES", REG_CANDIDATES, 32'h0000_1234);
    write_check("LOADS", REG_LOADS, 32'h0000_0000);
    write_check("LOAD_WAIT", REG_LOAD_WAIT, 32'h0000_1234);
    read_check("STATUS", REG_STATUS, 32'h3, 32'hFFFF_FFFF);
    read_check("SYMBOLS", REG_SYMBOLS, 32'd0, 32'hFFFF_FFFF);
    read_check("CANDIDATES", REG_CANDIDATES, 32'd0, 32'hFFFF_FFFF);
    read_check("LOADS", REG_LOADS, 32'd1, 32'hFFFF_FFFF);
    read_check("LOAD_WAIT", REG_LOAD_WAIT, load_wait_count, 32'hFFFF_FFFF);
    read_check("CONTROL", REG_CONTROL, 32'h1, 32'hFFFF_FFFF);

    // APB resets in mid-traffic
    pack_mode = PACK_FULL;
    queue_case();
    queue_case();
    traffic_on = 1;
    wait_cycles(100);
    access_at_release(REG_ID, value, slverr);
    if (slverr || value !== ID_VALUE)
      error($sformatf("ID read set up as presetn rose: %08h pslverr %0b", value, slverr));
    access_at_release(REG_CONTROL, value, slverr);
    if (slverr || value !== 32'h1)
      error($sformatf("CONTROL read set up as presetn rose: %08h pslverr %0b", value, slverr));

    // APB reset abandoning a core-register access
    @(negedge pclk);
    paddr   = REG_SYMBOLS;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    read_value("CANDIDATES", REG_CANDIDATES, value);
    if (value > results_total)
      error($sformatf("CANDIDATES reads %0d after an APB reset, only %0d results taken", value, results_total));
    if (all_sent()) error("APB resets did not fall in the middle of traffic");

    // A one-cycle APB reset at each cycle of a SYMBOLS read, with a CONTROL
    // read set up in the cycle after presetn rises, once the reset has acted.
    // The CONTROL read must not complete on the acknowledge of the abandoned
    // one.
    for (int at = 0; at < 6; at++) begin
      int access_cycles;
      @(negedge pclk);
      paddr   = REG_SYMBOLS;
      pwrite  = 1'b0;
      psel    = 1'b1;
      penable = 1'b0;
      @(negedge pclk);
      penable       = 1'b1;
      access_cycles = 0;
      while (access_cycles < at && pready !== 1'b1) begin
        @(negedge pclk);
        access_cycles++;
      end
      if (pready === 1'b1) @(negedge pclk);
      presetn = 1'b0;
      psel    = 1'b0;
      penable = 1'b0;
      @(negedge pclk);
      presetn = 1'b1;
      @(negedge pclk);
      paddr   = REG_CONTROL;
      psel    = 1'b1;
      @(negedge pclk);
      penable       = 1'b1;
      access_cycles = 1;
      while (pready !== 1'b1 && access_cycles <= APB_TIMEOUT) begin
        @(negedge pclk);
        access_cycles++;
      end
      if (access_cycles > APB_TIMEOUT || pslverr !== 1'b0 || prdata !== 32'h1)
        error($sformatf("CONTROL read after an APB reset in cycle %0d of a SYMBOLS read: %08h pslverr %b, %0d access cycles",
                        at, prdata, pslverr, access_cycles));
      @(negedge pclk);
      psel    = 1'b0;
      penable = 1'b0;
    end
    wait_drained("traffic across APB resets", 20000);
    check_counters("after APB resets");
    write_read_only("after writes to read-only registers");

    // CLEAR
    write_check("CONTROL", REG_CONTROL, 32'h3);
    read_check("CONTROL", REG_CONTROL, 32'h1, 32'hFFFF_FFFF);
    read_check("SYMBOLS", REG_SYMBOLS, 32'd0, 32'hFFFF_FFFF);
    read_check("CANDIDATES", REG_CANDIDATES, 32'd0, 32'hFFFF_FFFF);
    read_check("BANK_CONFLICTS", REG_BANK_CONF, 32'd0, 32'hFFFF_FFFF);
    read_check("OVERLAY_CONFLICTS", REG_OVER_CONF, 32'd0, 32'hFFFF_FFFF);
    read_check("LOAD_WAIT", REG_LOAD_WAIT, 32'd0, 32'hFFFF_FFFF);
    read_check("LOADS", REG_LOADS, 32'd0, 32'hFFFF_FFFF);

    // COUNT_EN low stops the counters
    write_check("CONTROL", REG_CONTROL, 32'h0);
    read_check("CONTROL", REG_CONTROL, 32'h0, 32'hFFFF_FFFF);
    count_enable = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 4 && index < case_cands[lane].size(); index++)
        send_q[lane].push_back(case_cands[lane][index]);
    wait_drained("traffic with COUNT_EN low", 5000);
    read_check("SYMBOLS", REG_SYMBOLS, 32'd0, 32'hFFFF_FFFF);
    read_check("CANDIDATES", REG_CANDIDATES, 32'd0, 32'hFFFF_FFFF);

    write_check("CONTROL", REG_CONTROL, 32'h1);
    count_enable = 1;
    sent  = desc_total;
    taken = results_total;
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 4; index < 8 && index < case_cands[lane].size(); index++)
        send_q[lane].push_back(case_cands[lane][index]);
    wait_drained("traffic with COUNT_EN high", 5000);
    read_check("SYMBOLS", REG_SYMBOLS, desc_total - sent, 32'hFFFF_FFFF);
    read_check("CANDIDATES", REG_CANDIDATES, results_total - taken, 32'hFFFF_FFFF);

    // write one to clear on ERRORS
    request_load(case_image, 10, ARM_NOW);
    wait_load("short load", 1000);
    read_check("ERRORS", REG_ERRORS, 32'h1, 32'hFFFF_FFFF);
    write_check("ERRORS", REG_ERRORS, 32'h2);
    read_check("ERRORS", REG_ERRORS, 32'h1, 32'hFFFF_FFFF);
    write_check("ERRORS", REG_ERRORS, 32'h1);
    read_check("ERRORS", REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
    errors_expected = 0;
    load_image_now(case_image);
    read_check("STATUS", REG_STATUS, 32'h3, 32'hFFFF_FFFF);
  endtask

  // ------------------------------------------------------------------------
  // random
  // ------------------------------------------------------------------------
  task automatic run_random();
    logic [11:0] addresses [8];
    logic [31:0] last_symbols;
    logic [31:0] last_candidates;
    bit          stop;
    watchdog_cycles = 60000;
    addresses = '{REG_ID, REG_STATUS, REG_SYMBOLS, REG_CANDIDATES, REG_BANK_CONF,
                  REG_OVER_CONF, REG_LOAD_WAIT, REG_LOADS};

    read_case("random", 0);
    load_gap_percent = 20;
    load_image_now(case_image);
    load_gap_percent = 0;
    pack_mode          = PACK_RANDOM;
    gap_percent        = 15;
    empty_beat_percent = 5;
    scramble           = 1;
    ready_mode         = READY_RANDOM;
    ready_percent      = 70;
    queue_case();
    traffic_on      = 1;
    stop            = 0;
    last_symbols    = 0;
    last_candidates = 0;
    fork
      begin
        wait_drained("random", 40000);
        stop = 1;
      end
      begin
        while (!stop) begin
          logic [11:0] address;
          logic [31:0] value;
          bit          slverr;
          int unsigned taken_before;
          address      = addresses[random_below(8)];
          taken_before = results_total;
          apb_read(address, value, slverr);
          if (slverr) error($sformatf("read of %03h in traffic ended with pslverr", address));
          case (address)
            REG_ID: if (value !== ID_VALUE) error($sformatf("ID reads %08h", value));
            REG_SYMBOLS: begin
              if (value < last_symbols || value > desc_total)
                error($sformatf("SYMBOLS reads %0d: last read %0d, %0d sent", value, last_symbols, desc_total));
              last_symbols = value;
            end
            REG_CANDIDATES: begin
              if (value < last_candidates || value > results_total || value + 2 < taken_before)
                error($sformatf("CANDIDATES reads %0d: last read %0d, %0d to %0d taken",
                                value, last_candidates, taken_before, results_total));
              last_candidates = value;
            end
            REG_LOADS: if (value !== 32'd1) error($sformatf("LOADS reads %0d, expected 1", value));
            default: ;
          endcase
          repeat (random_below(6)) @(negedge pclk);
        end
      end
    join

    // bench-built AV1 candidates, each on every lane
    build_alternating(case_image, 16, 128);
    queue_built_everywhere();
    wait_drained("alternating AV1 candidates", 20000);
    check_counters("random");
  endtask

  initial begin
    int unsigned seed;
    errors        = 0;
    cycle         = 0;
    image_count   = 0;
    test_name     = "none";
    seed          = 1;
    watchdog_cycles = 200000;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      abort_run("no +test given");
    end
    $display("INFO: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    start_up();
    case (test_name)
      "workload":     run_workload();
      "burst":        run_burst();
      "latency":      run_latency();
      "rotation":     run_rotation();
      "reuse":        run_reuse();
      "conflicts":    run_conflicts();
      "limits":       run_limits();
      "backpressure": run_backpressure();
      "loads":        run_loads();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "random":       run_random();
      default:        abort_run($sformatf("unknown test %s", test_name));
    endcase

    wait_drained("end of run", 5000);
    traffic_on = 0;
    wait_cycles(20);
    if (errors == 0) begin
      $display("INFO: %0d descriptors, %0d results, %0d cycles", desc_total, results_total, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
