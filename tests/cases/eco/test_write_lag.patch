--- a/rtl/group/buffer_manager.sv
+++ b/rtl/group/buffer_manager.sv
@@ -80,6 +80,9 @@
   logic [3:0][2:0]       queued;
   logic [3:0][4:0]       flush_left;
 
+  // writes in flight per stream
+  logic [3:0][1:0] write_lag;
+
   // arbitration
   logic [3:0] read_request;
   logic [3:0] read_grant;
@@ -241,6 +244,20 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      write_lag <= '0;
+    end else begin
+      for (int s = 0; s < 4; s++) begin
+        if (line_write && line_stream == 2'(s)) begin
+          write_lag[s] <= 2'd3;
+        end else if (write_lag[s] != 2'd0) begin
+          write_lag[s] <= write_lag[s] - 2'd1;
+        end
+      end
+    end
+  end
+
   // the write owns its bank, and one read goes to another bank
   assign write_bank = write_segment[5:3];
   assign write_addr = {write_segment[2:0], line_word_index};
@@ -254,7 +271,8 @@
                       & !offset[s][5]
                       & !fifo_full[s]
                       & ((mode[s] == READ_HEADER) | ((mode[s] == READ_BODY) & !stale_skip[s]))
-                      & !(line_write & (head_segment[s][5:3] == write_bank));
+                      & !(line_write & (head_segment[s][5:3] == write_bank))
+                      & (write_lag[s] != 2'd3);
     end
   end
 
@@ -488,7 +506,7 @@
           end else if (mode[s] == READ_SKIP) begin
             if (body_left[s] == 10'd0) begin
               mode[s] <= READ_HEADER;
-            end else if (chain_count[s] != 5'd0 && !offset[s][5] && flush_left[s] == 5'd0) begin
+            end else if (chain_count[s] != 5'd0 && !offset[s][5] && flush_left[s] == 5'd0 && write_lag[s] != 2'd3) begin
               if (body_left[s] >= 10'(segment_room[s])) begin
                 offset[s] <= 6'd32;
                 body_left[s] <= body_left[s] - 10'(segment_room[s]);
