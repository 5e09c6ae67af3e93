# ==========================================================================
# tb.patch
# Count checks and count cases in the testbench
# ==========================================================================

--- a/tb/drawknife_tb.sv
+++ b/tb/drawknife_tb.sv
@@ -15,13 +15,15 @@
   localparam int LOAD_BEATS       = 576;
   localparam int MAX_BEATS        = 16384;
   localparam int MAX_RESULTS      = 16384;
-  localparam int MAX_IMAGES       = 4;
+  localparam int MAX_IMAGES       = 8;
   localparam int PORT_LATENCY     = 9;
   localparam int DISPATCH_DELAY   = 3;
   localparam int PIPE_DELAY       = 6;
   localparam int APB_TIMEOUT      = 64;
   localparam int MAX_REPORTS      = 30;
   localparam int RESET_MIN_CYCLES = 16;
+  localparam int COUNT_LIMIT      = 65535;
+  localparam int MAX_REPEAT       = 1 << 20;
 
   // Wide vector words are preset to this pattern, which no file line holds,
   // to find files that are missing or short even in a two-state simulator.
@@ -43,7 +45,7 @@
   localparam logic [11:0] REG_OVER_CONF  = 12'h01C;
   localparam logic [11:0] REG_LOAD_WAIT  = 12'h020;
   localparam logic [11:0] REG_LOADS      = 12'h024;
-  localparam logic [31:0] ID_VALUE       = 32'h444B_0401;
+  localparam logic [31:0] ID_VALUE       = 32'h444B_0402;
 
   localparam int PACK_FULL   = 0;
   localparam int PACK_RANDOM = 1;
@@ -207,7 +209,7 @@
   logic [63:0]  file_expect  [MAX_RESULTS];
   logic [63:0]  file_expect2 [MAX_RESULTS];
   logic [255:0] file_load    [LOAD_BEATS];
-  logic [31:0]  file_counts  [2];
+  logic [31:0]  file_counts  [4];
   logic [255:0] images       [MAX_IMAGES][LOAD_BEATS];
   int           image_count;
 
@@ -232,6 +234,7 @@
   int           case_order   [$];
   int           case_image;
   logic [7:0]   case_plan    [$];
+  logic [255:0] case_fill    [$];
   int           case_image2;
 
   function automatic int find_image();
@@ -276,20 +279,30 @@
     for (int index = 0; index < count; index++) begin
       logic [63:0] word;
       word = second ? file_expect2[index] : file_expect[index];
-      if ($isunknown(word) || word[63:46] != '0) begin
+      if ($isunknown(word) || word[63:62] != '0 || word[61:46] == '0) begin
         error($sformatf("vectors: %s line %0d unreadable", path, index + 1));
         return;
       end
     end
   endtask
 
-  // Reads tests/cases/<name> into the store and case_cands. Each lane's
-  // stream is cut into candidates at every last descriptor, and the lane's
-  // results in expect.hex are matched to them in order.
+  // The release 1.0 cases are read as written with the count, and the
+  // count cases from the committed vectors.
+  function automatic string case_folder(input string name);
+    if (name.len() > 6 && name.substr(0, 5) == "count/") return {"tests/cases/", name, "/"};
+    return {"build/count/cases/", name, "/"};
+  endfunction
+
+  // Reads a case into the store and case_cands. Each lane's stream is cut
+  // into candidates at every last descriptor, and the lane's results in
+  // expect.hex are matched to them in order. counts.hex may name a line of
+  // beats.hex that stands for a number of copies of itself.
   task automatic read_case(input string name, input bit second_state);
     string     folder;
     int        beat_count;
     int        result_count;
+    int        repeat_line;
+    int        repeat_times;
     int        lane;
     logic [31:0] stream   [LANES][$];
     int          stream_beat[LANES][$];
@@ -299,9 +312,8 @@
     logic [63:0] expected [LANES][$];
     logic [63:0] expected2[LANES][$];
 
-    folder = {"tests/cases/", name, "/"};
-    file_counts[0] = '1;
-    file_counts[1] = '1;
+    folder = case_folder(name);
+    for (int index = 0; index < 4; index++) file_counts[index] = '1;
     $readmemh({folder, "counts.hex"}, file_counts);
     beat_count   = int'(file_counts[0]);
     result_count = int'(file_counts[1]);
@@ -310,6 +322,15 @@
         || result_count < 1 || result_count > MAX_RESULTS) begin
       abort_run($sformatf("vectors: %scounts.hex missing or out of range", folder));
     end
+    repeat_line  = -1;
+    repeat_times = 1;
+    if (file_counts[2] !== '1 || file_counts[3] !== '1) begin
+      repeat_line  = int'(file_counts[2]);
+      repeat_times = int'(file_counts[3]);
+      if ($isunknown({file_counts[2], file_counts[3]}) || file_counts[2] >= 32'(beat_count)
+          || file_counts[3] < 1 || file_counts[3] > MAX_REPEAT)
+        abort_run($sformatf("vectors: %scounts.hex repeat line out of range", folder));
+    end
 
     for (int beat = 0; beat < beat_count; beat++) file_beats[beat] = UNREAD;
     $readmemh({folder, "beats.hex"}, file_beats, 0, beat_count - 1);
@@ -321,23 +342,30 @@
       read_image({folder, "load2.hex"}, case_image2);
     end
 
-    // lane streams, and the slot filling of each beat for replay
+    // lane streams, the slot filling of each beat and its empty slots for replay
     case_plan.delete();
+    case_fill.delete();
     for (int beat = 0; beat < beat_count; beat++) begin
-      logic [7:0] plan;
+      logic [7:0]   plan;
+      logic [255:0] fill;
       if ($isunknown(file_beats[beat]) || file_beats[beat] === UNREAD)
         abort_run($sformatf("vectors: %sbeats.hex line %0d unreadable", folder, beat + 1));
-      plan = '0;
-      for (int slot = 0; slot < SLOTS; slot++) begin
-        logic [31:0] descriptor;
-        descriptor = file_beats[beat][32*slot +: 32];
-        if (descriptor[31:30] != 2'd0) begin
-          stream[slot % LANES].push_back(descriptor);
-          stream_beat[slot % LANES].push_back(beat);
-          plan[2 * (slot % LANES) + slot / LANES] = 1'b1;
+      for (int copy = 0; copy < ((beat == repeat_line) ? repeat_times : 1); copy++) begin
+        plan = '0;
+        fill = file_beats[beat];
+        for (int slot = 0; slot < SLOTS; slot++) begin
+          logic [31:0] descriptor;
+          descriptor = file_beats[beat][32*slot +: 32];
+          if (descriptor[31:30] != 2'd0) begin
+            stream[slot % LANES].push_back(descriptor);
+            stream_beat[slot % LANES].push_back(case_plan.size());
+            plan[2 * (slot % LANES) + slot / LANES] = 1'b1;
+            fill[32*slot +: 32] = '0;
+          end
         end
+        case_plan.push_back(plan);
+        case_fill.push_back(fill);
       end
-      case_plan.push_back(plan);
     end
 
     // expected results sorted by lane
@@ -408,7 +436,7 @@
     end
 
     $display("INFO: case %s: %0d beats, %0d results, candidates per lane %0d %0d %0d %0d",
-             name, beat_count, result_count, case_cands[0].size(), case_cands[1].size(),
+             name, case_plan.size(), result_count, case_cands[0].size(), case_cands[1].size(),
              case_cands[2].size(), case_cands[3].size());
   endtask
 
@@ -426,6 +454,7 @@
   bit          scramble;
   int          ready_mode;
   int          ready_percent;
+  bit          result_hold;
   bit          core_reset_hold;
   int          delay_limit;
   int          latency_limit;
@@ -436,6 +465,7 @@
 
   // sender state
   logic [7:0]  plan_q        [$];
+  logic [255:0] fill_q       [$];
   int          pool_q        [$];
   int          send_q        [LANES][$];
   int          send_pos      [LANES];
@@ -656,6 +686,7 @@
     if (pack_mode == PACK_FILE) begin
       offered = 0;
       if (plan_q.size() == 0) return;
+      for (int index = 0; index < SLOTS; index++) slot[index] = fill_q[0][32*index +: 32];
       for (int lane = 0; lane < LANES; lane++) begin
         wanted = int'(plan_q[0][2*lane]) + int'(plan_q[0][2*lane + 1]);
         if (lane_sendable(lane, wanted) != wanted) return;
@@ -713,6 +744,7 @@
       lane_open[lane] = 1;
       if (cand_agree[id]) begin
         word = '0;
+        word[61:46] = cand_expect[id][61:46];
       end else if (state_image >= 0 && state_image == cand_image[id]) begin
         word = cand_expect[id];
       end else if (state_image >= 0 && state_image == cand_image2[id]) begin
@@ -754,7 +786,10 @@
         lane_advance(lane);
       end
     end
-    if (pack_mode == PACK_FILE) void'(plan_q.pop_front());
+    if (pack_mode == PACK_FILE) begin
+      void'(plan_q.pop_front());
+      void'(fill_q.pop_front());
+    end
     beats_taken++;
     if (!first_beat_seen) begin
       first_beat_seen  = 1;
@@ -764,8 +799,8 @@
   endtask
 
   function automatic string result_fields(input logic [63:0] word);
-    return $sformatf("cost %08h lane %0d seq %0d overflow %0b saturated %0b range %0b upper %05h",
-                     word[31:0], word[34:32], word[42:35], word[43], word[44], word[45], word[63:46]);
+    return $sformatf("cost %08h lane %0d seq %0d overflow %0b saturated %0b range %0b count %0d upper %0b",
+                     word[31:0], word[34:32], word[42:35], word[43], word[44], word[45], word[61:46], word[63:62]);
   endfunction
 
   task automatic take_result(input logic [63:0] word, input int unsigned shown_cycle);
@@ -800,6 +835,9 @@
     if (word[43]) flag_counts[0]++;
     if (word[44]) flag_counts[1]++;
     if (word[45]) flag_counts[2]++;
+    if (int'(expected.word[61:46]) != ((expected.symbols > COUNT_LIMIT) ? COUNT_LIMIT : int'(expected.symbols)))
+      error($sformatf("vectors: lane %0d candidate %0d expects count %0d, but %0d descriptors were sent",
+                      lane, expected.candidate, expected.word[61:46], expected.symbols));
     if (cand_agree[expected.candidate]) begin
       int id;
       id = expected.candidate;
@@ -879,6 +917,7 @@
     end
     beat_held       = 0;
     plan_q.delete();
+    fill_q.delete();
     pool_q.delete();
     result_stalled  = 0;
     load_state      = LOAD_IDLE;
@@ -995,7 +1034,7 @@
     endcase
     // Nothing is taken at the result port until the core reset has acted,
     // since the output register holds its power-up value until then.
-    if (!reset_flushed || rst_n !== 1'b1) next_ready = 1'b0;
+    if (!reset_flushed || rst_n !== 1'b1 || result_hold) next_ready = 1'b0;
     res_ready = next_ready;
     take      = (valid_now === 1'b1) && next_ready;
     if (take) take_result(data_now, present_cycle);
@@ -1159,7 +1198,10 @@
   task automatic queue_case_as_file();
     if (!all_sent()) error("bench: beat replay queued behind other traffic");
     queue_case();
-    for (int index = 0; index < case_plan.size(); index++) plan_q.push_back(case_plan[index]);
+    for (int index = 0; index < case_plan.size(); index++) begin
+      plan_q.push_back(case_plan[index]);
+      fill_q.push_back(case_fill[index]);
+    end
   endtask
 
   // ========================================================================
@@ -1191,7 +1233,8 @@
     cand_start.push_back(store_desc.size());
     cand_length.push_back(built_desc.size());
     for (int index = 0; index < built_desc.size(); index++) store_desc.push_back(built_desc[index]);
-    cand_expect.push_back({32'd0, cost});
+    cand_expect.push_back({2'd0, 16'((built_desc.size() > COUNT_LIMIT) ? COUNT_LIMIT : built_desc.size()),
+                           14'd0, cost});
     cand_expect2.push_back('0);
     cand_image.push_back(image);
     cand_image2.push_back(-1);
@@ -1503,6 +1546,7 @@
     scramble        = 0;
     ready_mode      = READY_ALWAYS;
     ready_percent   = 100;
+    result_hold     = 0;
     delay_limit     = 0;
     latency_limit   = 0;
     exact_latency   = 0;
@@ -1527,6 +1571,7 @@
     core_reset_hold = 0;
     @(negedge pclk);
     presetn = 1'b1;
+    read_check("ID, first access after the power-up reset", REG_ID, ID_VALUE, 32'hFFFF_FFFF);
     wait_cycles(8);
   endtask
 
@@ -1879,10 +1924,48 @@
   // ------------------------------------------------------------------------
   // limits
   // ------------------------------------------------------------------------
+  // Candidates of more than 65,535 descriptors on every lane. Their results
+  // are held at the port until every lane has sent its long candidate, so
+  // that they leave through the output buffer, and the short candidates
+  // after them stall at their last descriptors meanwhile.
+  task automatic run_long_candidates();
+    int          start [LANES];
+    int          length[LANES];
+    bit          sent;
+    bit          above;
+    int unsigned waited;
+    read_case("count/long", 0);
+    if (state_image != case_image) load_image_now(case_image);
+    above = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      start[lane]  = int'(lane_taken[lane]);
+      length[lane] = cand_length[case_cands[lane][0]];
+      if (length[lane] > COUNT_LIMIT) above = 1;
+    end
+    if (!above) error("vectors: no candidate of the long case is above the count limit");
+    result_hold = 1;
+    queue_case();
+    traffic_on = 1;
+    sent   = 0;
+    waited = 0;
+    while (!sent && waited < 80000) begin
+      @(posedge clk);
+      waited++;
+      sent = 1;
+      for (int lane = 0; lane < LANES; lane++)
+        if (int'(lane_taken[lane]) < start[lane] + length[lane]) sent = 0;
+    end
+    if (!sent) error("long candidates not sent within 80000 cycles");
+    wait_cycles(60);
+    if (res_valid !== 1'b1) error("long candidates: no result held at the port");
+    result_hold = 0;
+    wait_drained("long candidates", 5000);
+  endtask
+
   task automatic run_limits();
     logic [31:0] expected;
     int          top_image;
-    watchdog_cycles = 40000;
+    watchdog_cycles = 140000;
     run_case("limits", "limits", 10000);
     run_case("saturate", "saturate", 25000);
     $display("INFO: results with overflow %0d, saturated %0d, range %0d",
@@ -1911,6 +1994,17 @@
       queue_built_everywhere();
       wait_drained("HEVC contexts at pStateIdx 63", 2000);
     end
+
+    // counts of flagged candidates, and of candidates among empty slots
+    // replayed beat for beat with the empty slots as written
+    run_case("count/flags", "count with flags", 10000);
+    read_case("count/empty", 0);
+    if (state_image != case_image) load_image_now(case_image);
+    pack_mode = PACK_FILE;
+    queue_case_as_file();
+    wait_drained("count among empty slots", 10000);
+    pack_mode = PACK_FULL;
+    run_long_candidates();
   endtask
 
   // ------------------------------------------------------------------------
@@ -2194,6 +2288,91 @@
     queue_case();
     wait_drained("reset case again", 10000);
     check_counters("after short core reset");
+
+    run_count_resets();
+  endtask
+
+  // After a core reset, ID is the first APB access, and the count case is
+  // sent again from its start, its first beat in the first cycle in which
+  // desc_ready is high. The first result must then leave exactly 9 cycles
+  // later, taken at once, with every count from zero.
+  task automatic resend_after_reset(input string where, input int image);
+    logic [31:0] value;
+    bit          slverr;
+    core_reset_hold = 0;
+    while (rst_n !== 1'b1) @(posedge clk);
+    clear_statistics();
+    pack_mode = PACK_FULL;
+    queue_case();
+    traffic_on = 1;
+    request_load(image, LOAD_BEATS, ARM_NOW);
+    apb_read(REG_ID, value, slverr);
+    if (slverr || value !== ID_VALUE)
+      error($sformatf("%s: ID read as the first access after the core reset: %08h pslverr %0b",
+                      where, value, slverr));
+    wait_load(where, 4 * LOAD_BEATS);
+    wait_drained(where, 5000);
+    if (!first_beat_seen || result_cycles.size() == 0)
+      error($sformatf("%s: no beat or no result after the core reset", where));
+    else if (first_beat_cycle != load_done_cycle + 2)
+      error($sformatf("%s: first beat in cycle %0d, not in the first cycle with desc_ready high (%0d)",
+                      where, first_beat_cycle, load_done_cycle + 2));
+    else if (result_cycles[0] != int'(first_beat_cycle) + PORT_LATENCY)
+      error($sformatf("%s: first result in cycle %0d, %0d cycles after the first beat, not %0d",
+                      where, result_cycles[0], result_cycles[0] - int'(first_beat_cycle), PORT_LATENCY));
+  endtask
+
+  task automatic run_count_resets();
+    int          image;
+    int          stop [LANES];
+    bit          stopped;
+    int unsigned waited;
+    int unsigned beats;
+    read_case("count/reset", 0);
+    image = case_image;
+    load_image_now(image);
+
+    // core reset with every lane inside its second, longest candidate
+    for (int lane = 0; lane < LANES; lane++) begin
+      stop[lane]         = int'(lane_taken[lane]) + cand_length[case_cands[lane][0]] + 5 + 9 * lane;
+      lane_stop_at[lane] = stop[lane];
+    end
+    queue_case();
+    traffic_on = 1;
+    stopped = 0;
+    waited  = 0;
+    while (!stopped && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+      stopped = 1;
+      for (int lane = 0; lane < LANES; lane++)
+        if (int'(lane_taken[lane]) != stop[lane]) stopped = 0;
+    end
+    wait_cycles(30);
+    for (int lane = 0; lane < LANES; lane++)
+      if (!lane_open[lane] || pending_q[lane].size() != 0)
+        error($sformatf("count reset: lane %0d not inside a candidate with its results back", lane));
+    core_reset_hold = 1;
+    wait_cycles(RESET_MIN_CYCLES);
+    for (int lane = 0; lane < LANES; lane++) lane_stop_at[lane] = -1;
+    resend_after_reset("count after a core reset inside candidates", image);
+
+    // core reset while every lane waits at a last descriptor, res_ready low
+    result_hold = 1;
+    repeat (3) queue_case();
+    waited = 0;
+    do begin
+      beats = beats_taken;
+      wait_cycles(50);
+      waited += 50;
+    end while ((beats_taken != beats || res_valid !== 1'b1) && waited < 3000);
+    if (beats_taken != beats || res_valid !== 1'b1 || all_sent())
+      error("count reset: lanes not stalled behind a held result");
+    core_reset_hold = 1;
+    wait_cycles(RESET_MIN_CYCLES);
+    result_hold = 0;
+    resend_after_reset("count after a core reset in a stall", image);
+    check_counters("count reset cases");
   endtask
 
   // ------------------------------------------------------------------------
@@ -2280,6 +2459,9 @@
     check_one_cycle("unmapped write 0x028", 1, 12'h028, 1, 32'd0);
     check_one_cycle("ID write", 1, REG_ID, 0, 32'd0);
     check_one_cycle("ID read after write", 0, REG_ID, 0, ID_VALUE);
+    apb_reset(3);
+    repeat (3) @(negedge pclk);
+    check_one_cycle("ID read, first access after an APB reset", 0, REG_ID, 0, ID_VALUE);
     read_check("CONTROL", REG_CONTROL, 32'h1, 32'hFFFF_FFFF);
     read_check("STATUS", REG_STATUS, 32'h3, 32'hFFFF_FFFF);
     read_check("ERRORS", REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
