# ==========================================================================
# rtl.patch
# Candidate count in the result word, release 1.1
# ==========================================================================

--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -34,7 +34,7 @@
   input  logic        core_reset_flag
 );
 
-  localparam logic [31:0] ID         = 32'h444B_0001 + 32'h100 * 32'(LANES);
+  localparam logic [31:0] ID         = 32'h444B_0002 + 32'h100 * 32'(LANES);
   localparam int          LAST_INDEX = 9;
 
   // --------------------------------------------------------------------------
--- a/rtl/cost_accumulator.sv
+++ b/rtl/cost_accumulator.sv
@@ -22,7 +22,8 @@
   output logic [7:0]  result_sequence,
   output logic        result_overflow,
   output logic        result_saturated,
-  output logic        result_range
+  output logic        result_range,
+  output logic [15:0] result_count
 );
 
   logic [31:0] total;
@@ -33,6 +34,8 @@
   logic [31:0] clamped;
   logic        saturated;
   logic        result_load;
+  logic [15:0] count;
+  logic [15:0] count_next;
   logic        result_clk;
 
   // Accumulate
@@ -54,6 +57,19 @@
     end
   end
 
+  // Descriptor count
+  assign count_next = (&count) ? count : count + 16'd1;
+
+  // The count runs on the free clock, because stage A's registers tick only
+  // after a descriptor and would miss the clear of a one-descriptor candidate.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= '0;
+    end else if (valid) begin
+      count <= last ? '0 : count_next;
+    end
+  end
+
   // Result
   assign result_load = valid && last;
 
@@ -71,6 +87,10 @@
     result_range     <= total_range || range;
   end
 
+  always_ff @(posedge result_clk) begin
+    result_count <= count_next;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       result_valid    <= 1'b0;
--- a/rtl/drawknife.sv
+++ b/rtl/drawknife.sv
@@ -91,6 +91,7 @@
   logic [LANES-1:0]                  lane_result_overflow;
   logic [LANES-1:0]                  lane_result_saturated;
   logic [LANES-1:0]                  lane_result_range;
+  logic [LANES-1:0][15:0]            lane_result_count;
 
   logic [LANES-1:0]                  lane_idle;
   logic [LANES-1:0]                  lane_issue_event;
@@ -147,6 +148,7 @@
       .result_overflow   (lane_result_overflow[l]),
       .result_saturated  (lane_result_saturated[l]),
       .result_range      (lane_result_range[l]),
+      .result_count      (lane_result_count[l]),
       .idle              (lane_idle[l]),
       .issue_event       (lane_issue_event[l]),
       .bank_wait_event   (lane_bank_wait_event[l]),
@@ -321,6 +323,7 @@
     .result_overflow (lane_result_overflow),
     .result_saturated(lane_result_saturated),
     .result_range    (lane_result_range),
+    .result_count    (lane_result_count),
     .last_issue      (lane_last_issue),
     .room_one        (room_one),
     .room_two        (room_two),
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -44,6 +44,7 @@
   output logic                   result_overflow,
   output logic                   result_saturated,
   output logic                   result_range,
+  output logic [15:0]            result_count,
 
   // Status and events
   output logic                   idle,
@@ -766,7 +767,8 @@
     .result_sequence (result_sequence),
     .result_overflow (result_overflow),
     .result_saturated(result_saturated),
-    .result_range    (result_range)
+    .result_range    (result_range),
+    .result_count    (result_count)
   );
 
   // Pipeline valid bits
--- a/rtl/result_merge.sv
+++ b/rtl/result_merge.sv
@@ -15,6 +15,7 @@
   input  logic [LANES-1:0]       result_overflow,
   input  logic [LANES-1:0]       result_saturated,
   input  logic [LANES-1:0]       result_range,
+  input  logic [LANES-1:0][15:0] result_count,
 
   input  logic [LANES-1:0]       last_issue,
   output logic                   room_one,
@@ -36,14 +37,17 @@
 
   logic        incoming_valid;
   logic [45:0] incoming_word;
+  logic [15:0] incoming_count;
 
   always_comb begin
     incoming_valid = |result_valid;
     incoming_word  = '0;
+    incoming_count = '0;
     for (int l = 0; l < LANES; l++) begin
       if (result_valid[l]) begin
-        incoming_word = incoming_word | {result_range[l], result_saturated[l], result_overflow[l],
-                                         result_sequence[l], 3'(l), result_cost[l]};
+        incoming_word  = incoming_word | {result_range[l], result_saturated[l], result_overflow[l],
+                                          result_sequence[l], 3'(l), result_cost[l]};
+        incoming_count = incoming_count | result_count[l];
       end
     end
   end
@@ -53,6 +57,7 @@
   // --------------------------------------------------------------------------
 
   logic [ENTRIES-1:0][45:0] entry;
+  logic [ENTRIES-1:0][15:0] entry_count;
   logic [2:0]               read_pointer;
   logic [2:0]               write_pointer;
   logic [3:0]               occupied;
@@ -76,6 +81,12 @@
   end
 
   always_ff @(posedge clk) begin
+    if (push) begin
+      entry_count[write_pointer] <= incoming_count;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst) begin
       read_pointer  <= '0;
       write_pointer <= '0;
@@ -105,9 +116,9 @@
 
   always_ff @(posedge clk) begin
     if (pop) begin
-      res_data <= {18'd0, entry[read_pointer]};
+      res_data <= {2'd0, entry_count[read_pointer], entry[read_pointer]};
     end else if (straight) begin
-      res_data <= {18'd0, incoming_word};
+      res_data <= {2'd0, incoming_count, incoming_word};
     end
   end
 
