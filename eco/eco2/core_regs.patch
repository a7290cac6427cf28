--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -55,9 +55,13 @@
     wire xreq_sync;
     reg  xreq_seen;
 
+    // The request synchronizer, xack and the answer are never cleared by
+    // the datapath reset. An answer that apb_regs may still take is held
+    // across the reset, and the held xack keeps the request from being
+    // performed again after it.
     sync_2ff u_xreq_sync (
         .clk   (clk),
-        .rst_n (rst_n),
+        .rst_n (1'b1),
         .d     (xreq),
         .q     (xreq_sync)
     );
@@ -79,13 +83,13 @@
         if (!rst_n)
             access <= 1'b0;
         else
-            access <= request_seen;
+            access <= request_seen & ~xack;
     end
 
+    // An access cycle in which the reset acts has no effect and is not
+    // acknowledged, so the request is performed once the reset has ended.
     always @(posedge clk) begin
-        if (!rst_n)
-            xack <= 1'b0;
-        else if (access)
+        if (access & rst_n)
             xack <= 1'b1;
         else if (!xreq_sync)
             xack <= 1'b0;
@@ -308,13 +312,11 @@
             read_value = {5'd0, bist_fail_mask, 13'd0, bist_fail, bist_done, bist_busy};
     end
 
+    // qualified by xack, so no reset
     always @(posedge clk) begin
-        if (!rst_n) begin
-            xrdata <= 32'd0;
-            xerr   <= 1'b0;
-        end else if (access) begin
-            xrdata <= xwrite ? 32'd0 : read_value;
-            xerr   <= refused;
+        if (access) begin
+            xrdata <= (xwrite | ~rst_n) ? 32'd0 : read_value;
+            xerr   <= refused & rst_n;
         end
     end
 
