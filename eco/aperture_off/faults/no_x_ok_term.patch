deliberate test bug: x_ok follows smp_valid alone, so windows with every aperture removed count as clean
and the weights decay towards 0 or -1 (finding E1); the syncloss run must fail to match the codewords
after the apertures are restored

--- a/rtl/smp_in.sv
+++ b/rtl/smp_in.sv
@@ -27,7 +27,7 @@
       end
       x_live <= 1'b1;
       // with every aperture removed the windows are not clean, so the weights hold
-      x_ok <= smp_valid & ~&ap_off;
+      x_ok <= smp_valid;
       if (x_live) begin
         x_pos <= x_pos + 9'd1;
       end
