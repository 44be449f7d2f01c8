Keep hooks for the functional ECO of release 1.1, applied after the RTL patches to a copy
of release 1.1's RTL for the patched synthesis of the ECO match only. They name and keep the
nets that stand for those of the base hooks and change no function.

--- a/rtl/group/buffer_manager.sv
+++ b/rtl/group/buffer_manager.sv
@@ -67,15 +67,18 @@
   logic [3:0][3:0]       chain_tail;
   logic [3:0][4:0]       chain_count;
   logic [3:0][4:0]       chain_count_next;
-  logic [3:0][5:0]       head_segment;
-  logic [3:0][5:0]       chained_head;
+  (* keep *) logic [3:0][5:0] head_segment;
+  (* keep *) logic [3:0][5:0] chained_head;
+  (* keep *) logic [3:0] skip_ready;
+  (* keep *) logic [3:0] chained_any;
+  (* keep *) logic [3:0] skip_free;
 
   // segment being written
   logic                  filling;
   logic [1:0]            fill_stream;
   logic [4:0]            words_written;
   logic [3:0]            filling_here;
-  logic [3:0]            present;
+  (* keep *) logic [3:0] present;
   logic [3:0]            chained_ready;
   logic [3:0]            partial_ready;
 
@@ -93,10 +96,10 @@
 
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
@@ -123,7 +126,7 @@
   logic            previous_valid;
   logic            not_ahead;
   logic [3:0]      stale_return;
-  logic [3:0]      stale_skip;
+  (* keep *) logic [3:0]      stale_skip;
   logic [3:0]      stale_far;
   logic [3:0][5:0] segment_room;
   logic [9:0]      record_words;
@@ -458,6 +461,19 @@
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
+      skip_ready[s] = present[s] & !offset[s][5] & (flush_left[s] == 5'd0);
+    end
+  end
+
   // reader state
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -540,7 +556,7 @@
           end else if (mode[s] == READ_SKIP) begin
             if (body_left[s] == 10'd0) begin
               mode[s] <= READ_HEADER;
-            end else if (present[s] && !offset[s][5] && flush_left[s] == 5'd0) begin
+            end else if (skip_ready[s]) begin
               if (body_left[s] >= 10'(segment_room[s])) begin
                 offset[s] <= 6'd32;
                 body_left[s] <= body_left[s] - 10'(segment_room[s]);
