Release 1.1: a reader takes the segment being written as its head once its chain is empty,
and reads each 128-bit word from the cycle after its write was issued (Specification,
Stream group). Applied by make to a copy of rtl/ in build/r11.

--- a/rtl/group/buffer_manager.sv
+++ b/rtl/group/buffer_manager.sv
@@ -12,6 +12,7 @@
   input  logic [4:0]      line_word_index,
   input  logic [1:0]      line_stream,
   input  logic [3:0]      flush,
+  input  logic [3:0]      stream_error,
 
   output logic [7:0]      bank_ce,
   output logic [7:0]      bank_we,
@@ -67,6 +68,16 @@
   logic [3:0][4:0]       chain_count;
   logic [3:0][4:0]       chain_count_next;
   logic [3:0][5:0]       head_segment;
+  logic [3:0][5:0]       chained_head;
+
+  // segment being written
+  logic                  filling;
+  logic [1:0]            fill_stream;
+  logic [4:0]            words_written;
+  logic [3:0]            filling_here;
+  logic [3:0]            present;
+  logic [3:0]            chained_ready;
+  logic [3:0]            partial_ready;
 
   // readers
   read_mode_t [3:0]      mode;
@@ -203,10 +214,52 @@
     end
   end
 
+  // line burst being written
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      filling <= 1'b0;
+    end else if (line_burst_start) begin
+      filling <= 1'b1;
+    end else if (line_burst_end) begin
+      filling <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      fill_stream <= 2'd0;
+    end else if (line_burst_start) begin
+      fill_stream <= line_stream;
+    end
+  end
+
+  // The count of words written is taken a cycle late, off the ingress counter's long paths. A
+  // word is then readable from the second cycle after its write was issued.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      words_written <= 5'd0;
+    end else begin
+      words_written <= line_word_index;
+    end
+  end
+
+  // With its chain empty a reader takes the segment being written as its head, and reads
+  // only words whose write was issued in an earlier cycle. A write and a later read pass the
+  // same bank register, so the write reaches the bank first.
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      filling_here[s] = filling & (fill_stream == 2'(s)) & !stream_error[s];
+      present[s] = (chain_count[s] != 5'd0) | filling_here[s];
+      chained_ready[s] = (chain_count[s] != 5'd0) & !(line_write & (chained_head[s][5:3] == write_bank));
+      partial_ready[s] = (chain_count[s] == 5'd0) & filling_here[s] & (offset[s] < {1'b0, words_written}) & !line_write;
+    end
+  end
+
   // chains
   always_comb begin
     for (int s = 0; s < 4; s++) begin
-      head_segment[s] = chain_mem[s][chain_head[s]];
+      chained_head[s] = chain_mem[s][chain_head[s]];
+      head_segment[s] = (chain_count[s] == 5'd0) ? write_segment : chained_head[s];
       chain_count_next[s] = chain_count[s];
       if (line_burst_end && !line_discard && line_stream == 2'(s)) begin
         chain_count_next[s] = chain_count_next[s] + 5'd1;
@@ -250,11 +303,10 @@
       read_request[s] = !inflight[s]
                       & !flush[s]
                       & (flush_left[s] == 5'd0)
-                      & (chain_count[s] != 5'd0)
                       & !offset[s][5]
                       & !fifo_full[s]
                       & ((mode[s] == READ_HEADER) | ((mode[s] == READ_BODY) & !stale_skip[s]))
-                      & !(line_write & (head_segment[s][5:3] == write_bank));
+                      & (chained_ready[s] | partial_ready[s]);
     end
   end
 
@@ -340,7 +392,7 @@
                     & (queued[s] == 3'd0)
                     & !inflight[s]
                     & (record_index[s] < play_index[s])
-                    & (chain_count[s] != 5'd0)
+                    & present[s]
                     & !offset[s][5]
                     & (flush_left[s] == 5'd0);
       stale_far[s] = play_index[s] - record_index[s] >= 10'(segment_room[s]);
@@ -488,7 +540,7 @@
           end else if (mode[s] == READ_SKIP) begin
             if (body_left[s] == 10'd0) begin
               mode[s] <= READ_HEADER;
-            end else if (chain_count[s] != 5'd0 && !offset[s][5] && flush_left[s] == 5'd0) begin
+            end else if (present[s] && !offset[s][5] && flush_left[s] == 5'd0) begin
               if (body_left[s] >= 10'(segment_room[s])) begin
                 offset[s] <= 6'd32;
                 body_left[s] <= body_left[s] - 10'(segment_room[s]);
--- a/rtl/group/stream_group.sv
+++ b/rtl/group/stream_group.sv
@@ -166,6 +166,7 @@
     .line_word_index(line_word_index),
     .line_stream(word_stream),
     .flush(flush),
+    .stream_error(stream_error),
     .bank_ce(line_ce),
     .bank_we(line_we),
     .bank_addr(line_addr),
