Keep hooks for the functional ECO of release 1.1, applied to a copy of release 1.0's RTL for
the reference synthesis of the ECO match only. They name and keep nets of the buffer manager
and change no function.

--- a/rtl/group/buffer_manager.sv
+++ b/rtl/group/buffer_manager.sv
@@ -66,7 +66,11 @@
   logic [3:0][3:0]       chain_tail;
   logic [3:0][4:0]       chain_count;
   logic [3:0][4:0]       chain_count_next;
-  logic [3:0][5:0]       head_segment;
+  (* keep *) logic [3:0][5:0] head_segment;
+  (* keep *) logic [3:0][5:0] chained_head;
+  (* keep *) logic [3:0] skip_ready;
+  (* keep *) logic [3:0] chained_any;
+  (* keep *) logic [3:0] skip_free;
 
   // readers
   read_mode_t [3:0]      mode;
@@ -82,10 +86,10 @@
 
   // arbitration
   logic [3:0] read_request;
-  logic [3:0] read_grant;
+  (* keep *) logic [3:0] read_grant;
   logic [1:0] read_pointer;
-  logic       read_any;
-  logic [1:0] read_select;
+  (* keep *) logic       read_any;
+  (* keep *) logic [1:0] read_select;
   logic [2:0] write_bank;
   logic [7:0] write_addr;
   logic [2:0] grant_bank;
@@ -112,7 +116,7 @@
   logic            previous_valid;
   logic            not_ahead;
   logic [3:0]      stale_return;
-  logic [3:0]      stale_skip;
+  (* keep *) logic [3:0]      stale_skip;
   logic [3:0]      stale_far;
   logic [3:0][5:0] segment_room;
   logic [9:0]      record_words;
@@ -206,7 +210,8 @@
   // chains
   always_comb begin
     for (int s = 0; s < 4; s++) begin
-      head_segment[s] = chain_mem[s][chain_head[s]];
+      chained_head[s] = chain_mem[s][chain_head[s]];
+      head_segment[s] = chained_head[s];
       chain_count_next[s] = chain_count[s];
       if (line_burst_end && !line_discard && line_stream == 2'(s)) begin
         chain_count_next[s] = chain_count_next[s] + 5'd1;
@@ -406,6 +411,19 @@
     end
   end
 
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      chained_any[s] = chain_count[s] != 5'd0;
+      skip_free[s] = !offset[s][5] & (flush_left[s] == 5'd0);
+    end
+  end
+
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      skip_ready[s] = (chain_count[s] != 5'd0) & !offset[s][5] & (flush_left[s] == 5'd0);
+    end
+  end
+
   // reader state
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -488,7 +506,7 @@
           end else if (mode[s] == READ_SKIP) begin
             if (body_left[s] == 10'd0) begin
               mode[s] <= READ_HEADER;
-            end else if (chain_count[s] != 5'd0 && !offset[s][5] && flush_left[s] == 5'd0) begin
+            end else if (skip_ready[s]) begin
               if (body_left[s] >= 10'(segment_room[s])) begin
                 offset[s] <= 6'd32;
                 body_left[s] <= body_left[s] - 10'(segment_room[s]);
