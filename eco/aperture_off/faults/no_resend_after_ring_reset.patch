deliberate test bug: after its own reset (rst_ring_n) the ring side of cfg_sync no longer sends the whole
configuration, while a partner reset still does. The ports cannot show it; the configuration monitor of the
config_resend run (make monitor-sims) must.

--- a/rtl/cfg_sync.sv	2026-12-24 15:10:01.219132516 +0000
+++ b/rtl/cfg_sync.sv	2026-12-24 15:10:07.619479724 +0000
@@ -34,17 +34,23 @@
 
   assign start = ring_partner_rst_n & (req == ack_ring) & (pending | (bus != cfg_in));
 
+  logic             own_reset;
+
   // a reset on either side leaves a whole transfer pending
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       req <= 1'b0;
-      pending <= 1'b1;
+      pending <= 1'b0;
+      own_reset <= 1'b1;
     end else if (!ring_partner_rst_n) begin
       req <= 1'b0;
-      pending <= 1'b1;
-    end else if (start) begin
-      req <= ~req;
-      pending <= 1'b0;
+      pending <= ~own_reset;
+    end else begin
+      own_reset <= 1'b0;
+      if (start) begin
+        req <= ~req;
+        pending <= 1'b0;
+      end
     end
   end
 
