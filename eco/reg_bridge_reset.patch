Release 1.1: the register half holds its request level only while the core reset status is
high, and the core half raises no acknowledge for an access whose request level fell before
it ended (Specification, Resets). Applied by make to a copy of rtl/ in build/r11.

--- a/rtl/top/reg_bridge.sv
+++ b/rtl/top/reg_bridge.sv
@@ -57,8 +57,9 @@
   );
 
   // core_ready comes from a reset synchronizer in this clock, which clears at once with the
-  // core reset. An acknowledge that meets it is dropped and the request made again, so a
-  // transfer in progress when the core reset falls is performed after the reset.
+  // core reset. The request level is held only while it is high, so that the core never takes
+  // a level raised before or during its reset. A transfer cut by a core reset is requested
+  // again from idle and performed after the reset.
 
   // The request fields are copied one cycle before the request level rises, and stay until the
   // core has dropped its acknowledge, so the core never samples them while they move.
@@ -77,14 +78,17 @@
             port_state <= PORT_HOLD;
         end
         PORT_HOLD: begin
-          request_level <= 1'b1;
-          port_state <= PORT_REQUEST;
+          request_level <= core_ready;
+          port_state <= core_ready ? PORT_REQUEST : PORT_IDLE;
         end
         PORT_REQUEST: begin
-          if (acknowledge_seen) begin
+          if (!core_ready) begin
             request_level <= 1'b0;
-            reg_ack <= core_ready;
-            port_state <= core_ready ? PORT_ACK : PORT_IDLE;
+            port_state <= PORT_IDLE;
+          end else if (acknowledge_seen) begin
+            request_level <= 1'b0;
+            reg_ack <= 1'b1;
+            port_state <= PORT_ACK;
           end
         end
         default: begin
@@ -124,6 +128,7 @@
   // core side
   logic request_seen;
   logic core_busy;
+  logic dropped;
   logic capture_clk;
   logic capture_load;
 
@@ -135,9 +140,12 @@
 
   assign capture_load = request_seen && !acknowledge_level && !core_busy;
 
+  // An access whose request level falls before it ends was dropped by a register reset. It
+  // gets no acknowledge, which could otherwise answer the next request.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       core_busy <= 1'b0;
+      dropped <= 1'b0;
       host_request <= 1'b0;
       acknowledge_level <= 1'b0;
     end else begin
@@ -148,7 +156,12 @@
       else if (host_done)
         core_busy <= 1'b0;
 
-      if (host_done)
+      if (capture_load || host_done)
+        dropped <= 1'b0;
+      else if (core_busy && !request_seen)
+        dropped <= 1'b1;
+
+      if (host_done && !dropped && request_seen)
         acknowledge_level <= 1'b1;
       else if (!request_seen && !core_busy)
         acknowledge_level <= 1'b0;
