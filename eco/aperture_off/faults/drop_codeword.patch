deliberate test bug: the deinterleaver silently drops one codeword in twenty (the fifth after reset),
so the workload run must miss its sample_rate_pct figure (on the copy patched for aperture_off)

--- a/rtl/deinterleaver.sv	2026-12-23 17:14:11.378171428 +0000
+++ b/rtl/deinterleaver.sv	2026-12-23 17:14:11.496434003 +0000
@@ -24,6 +24,7 @@
   logic        last;
   logic        advance;
   logic [2:0]  wr_next;
+  logic [4:0]  fault_count;
 
   assign start = cw_valid & cw_first;
   assign accept = cw_valid & (start ? ~full : writing);
@@ -37,6 +38,7 @@
       symbol <= '0;
       drop_count <= '0;
       drop_event <= 1'b0;
+      fault_count <= '0;
     end else if (!partner_rst_n) begin
       writing <= 1'b0;
       symbol <= '0;
@@ -45,7 +47,8 @@
       drop_event <= 1'b0;
       if (start) begin
         symbol <= 11'd1;
-        writing <= ~full;
+        writing <= ~full & (fault_count != 5'd4);
+        fault_count <= (fault_count == 5'd19) ? 5'd0 : fault_count + 5'd1;
         if (full) begin
           drop_count <= drop_count + 16'd1;
           drop_event <= 1'b1;
