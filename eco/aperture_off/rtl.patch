--- a/rtl/demod_pkg.sv
+++ b/rtl/demod_pkg.sv
@@ -12,6 +12,7 @@
 
   // configuration used in the dsp domain
   typedef struct packed {
+    logic [3:0]  ap_off;
     logic        est_en;
     logic        eq_en;
     logic [2:0]  est_mu;
@@ -27,6 +28,7 @@
   } fec_cfg_t;
 
   localparam dsp_cfg_t DSP_CFG_DEFAULT = '{
+    ap_off:    4'b0000,
     est_en:    1'b1,
     eq_en:     1'b1,
     est_mu:    3'd1,
--- a/rtl/dsp_path.sv
+++ b/rtl/dsp_path.sv
@@ -58,6 +58,7 @@
     .rst_n(rst_n),
     .smp_data(smp_data),
     .smp_valid(smp_valid),
+    .ap_off(cfg.ap_off),
     .x(x),
     .x_live(x_live),
     .x_ok(x_ok),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -42,6 +42,7 @@
   logic [1:0]  event_bits;
   logic [1:0]  event_clear;
   logic        radius_write;
+  logic [3:0]  ap_off;
   logic        est_en;
   logic        eq_en;
   logic        dec_hold;
@@ -90,7 +91,7 @@
   always_comb begin
     case (ring_in_data)
       ADDR_ID: register_value = BLOCK_ID;
-      ADDR_CONTROL: register_value = {13'd0, dec_hold, eq_en, est_en};
+      ADDR_CONTROL: register_value = {8'd0, ap_off, 1'b0, dec_hold, eq_en, est_en};
       ADDR_EST_STEP: register_value = {13'd0, est_mu};
       ADDR_EQ_STEP: register_value = {12'd0, eq_mu};
       ADDR_EQ_RADIUS: register_value = eq_radius;
@@ -135,6 +136,7 @@
   // configuration registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      ap_off <= DSP_CFG_DEFAULT.ap_off;
       est_en <= DSP_CFG_DEFAULT.est_en;
       eq_en <= DSP_CFG_DEFAULT.eq_en;
       dec_hold <= FEC_CFG_DEFAULT.dec_hold;
@@ -148,6 +150,7 @@
           est_en <= write_data[0];
           eq_en <= write_data[1];
           dec_hold <= write_data[2];
+          ap_off <= write_data[7:4];
         end
         ADDR_EST_STEP: est_mu <= write_data[2:0];
         ADDR_EQ_STEP: eq_mu <= write_data[3:0];
@@ -172,6 +175,7 @@
   );
 
   assign dsp_cfg = '{
+    ap_off:    ap_off,
     est_en:    est_en,
     eq_en:     eq_en,
     est_mu:    est_mu,
--- a/rtl/smp_in.sv
+++ b/rtl/smp_in.sv
@@ -3,13 +3,18 @@
   input  logic        rst_n,
   input  logic [63:0] smp_data,
   input  logic        smp_valid,
+  input  logic [3:0]  ap_off,
   output logic [63:0] x,
   output logic        x_live,
   output logic        x_ok,
   output logic [8:0]  x_pos
 );
 
-  // an invalid cycle enters a zero sample
+  logic [3:0] in_use;
+
+  // an invalid cycle or a removed aperture enters a zero sample
+  assign in_use = {4{smp_valid}} & ~ap_off;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       x <= '0;
@@ -17,9 +22,12 @@
       x_ok <= 1'b1;
       x_pos <= '0;
     end else begin
-      x <= smp_valid ? smp_data : 64'd0;
+      for (int k = 0; k < 4; k++) begin
+        x[16*k +: 16] <= in_use[k] ? smp_data[16*k +: 16] : 16'd0;
+      end
       x_live <= 1'b1;
-      x_ok <= smp_valid;
+      // with every aperture removed the windows are not clean, so the weights hold
+      x_ok <= smp_valid & ~&ap_off;
       if (x_live) begin
         x_pos <= x_pos + 9'd1;
       end
