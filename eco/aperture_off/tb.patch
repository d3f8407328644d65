diff -ruN a/tb/demod_monitors.sv b/tb/demod_monitors.sv
--- a/tb/demod_monitors.sv
+++ b/tb/demod_monitors.sv
@@ -168,3 +168,198 @@
   .partner_rst_n      (partner_rst_n),
   .cfg_out            (cfg_out)
 );
+
+// AP_OFF latency, in clk_dsp rising edges from the clk_ring edge on which the ring register changes to the edge
+// on which the sample registers load with the new mask. The ring side records the change, the dsp side counts.
+localparam int AP_OFF_LATENCY_LIMIT = 12;
+
+// The transfer that carries the change starts on the next clk_ring edge, or, behind a transfer still in flight,
+// on the edge after its acknowledgement and at most this many edges after the change. From the edge it starts on,
+// the mask reaches the sample registers on the fourth clk_dsp edge, the fifth with a late synchronizer.
+localparam int AP_OFF_START_LIMIT = 4;
+localparam int AP_OFF_FROM_START_LIMIT = 5;
+
+// the clk_ring edges on which the dsp configuration transfer starts
+module ap_off_transfer_monitor (
+  input logic ring_clk,
+  input logic ring_rst_n,
+  input logic start
+);
+
+  bit dsp_side = 1'b0;
+  string name;
+
+  initial begin
+    name = $sformatf("%m");
+    for (int i = 0; i + 9 <= name.len(); i++)
+      if (name.substr(i, i + 8) == "u_cfg_dsp")
+        dsp_side = 1'b1;
+    if (dsp_side)
+      hermippe_demod_tb.ap_off_transfer_monitors++;
+  end
+
+  // start is read before the edge, as req takes it
+  always @(posedge ring_clk)
+    if (dsp_side && ring_rst_n === 1'b1 && start === 1'b1) begin
+      hermippe_demod_tb.ap_off_start_edge = hermippe_demod_tb.ring_edges;
+      hermippe_demod_tb.ap_off_start_time = hermippe_demod_tb.ring_rise_time;
+    end
+
+endmodule
+
+bind cfg_sync ap_off_transfer_monitor u_ap_off_transfer_monitor (
+  .ring_clk   (ring_clk),
+  .ring_rst_n (ring_rst_n),
+  .start      (start)
+);
+
+module ap_off_ring_monitor (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [3:0] ap_off
+);
+
+  logic [3:0] last = '0;
+
+  initial hermippe_demod_tb.ap_off_monitors++;
+
+  // a ring reset clears the register without a transfer to time
+  always @(negedge clk or negedge rst_n)
+    if (!rst_n) begin
+      hermippe_demod_tb.ap_off_pending = 1'b0;
+      hermippe_demod_tb.ap_off_ring = '0;
+      last = '0;
+    end else if (ap_off !== last) begin
+      hermippe_demod_tb.ap_off_ring = ap_off;
+      hermippe_demod_tb.ap_off_pending = 1'b1;
+      hermippe_demod_tb.ap_off_target = ap_off;
+      hermippe_demod_tb.ap_off_change_time = hermippe_demod_tb.ring_rise_time;
+      hermippe_demod_tb.ap_off_change_edge = hermippe_demod_tb.ring_edges;
+      last = ap_off;
+    end
+
+endmodule
+
+bind ring_node ap_off_ring_monitor u_ap_off_ring_monitor (
+  .clk    (clk),
+  .rst_n  (rst_n),
+  .ap_off (ap_off)
+);
+
+module ap_off_sample_monitor (
+  input logic        clk,
+  input logic        rst_n,
+  input logic [3:0]  ap_off,
+  input logic        smp_valid,
+  input logic [63:0] smp_data,
+  input logic [63:0] x,
+  input logic        x_ok
+);
+
+  int edges = 0;
+  longint start_delay = 0;
+  int from_start = 0;
+  bit resend = 1'b0;
+  bit judge = 1'b0;
+  bit valid_then = 1'b0;
+  logic [63:0] data_then;
+  logic [3:0] mask_then;
+
+  initial hermippe_demod_tb.ap_off_monitors++;
+
+  // after rst_dsp_n the copy holds no aperture removed until the resend
+  always @(posedge clk)
+    if (!rst_n) begin
+      hermippe_demod_tb.ap_off_pending = 1'b0;
+      resend = 1'b1;
+    end else if (resend && hermippe_demod_tb.ap_off_ring == 4'h0) begin
+      resend = 1'b0;
+    end else if (resend && ap_off === hermippe_demod_tb.ap_off_ring) begin
+      resend = 1'b0;
+      hermippe_demod_tb.ap_off_resends++;
+      if (hermippe_demod_tb.dsp_edges - hermippe_demod_tb.feed_base_edge > hermippe_demod_tb.ap_off_resend_sample)
+        hermippe_demod_tb.ap_off_resend_sample = int'(hermippe_demod_tb.dsp_edges - hermippe_demod_tb.feed_base_edge);
+    end
+
+  // the mask is read before the edge, as the sample registers take it
+  always @(posedge clk)
+    if (rst_n && hermippe_demod_tb.ap_off_pending) begin
+      edges = int'(hermippe_demod_tb.dsp_edges - hermippe_demod_tb.dsp_count_at(hermippe_demod_tb.ap_off_change_time));
+      if (ap_off === hermippe_demod_tb.ap_off_target) begin
+        start_delay = hermippe_demod_tb.ap_off_start_edge - hermippe_demod_tb.ap_off_change_edge;
+        from_start = int'(hermippe_demod_tb.dsp_edges - hermippe_demod_tb.dsp_count_at(hermippe_demod_tb.ap_off_start_time));
+        hermippe_demod_tb.ap_off_pending = 1'b0;
+        hermippe_demod_tb.checks += 2;
+        if (start_delay < 1 || start_delay > AP_OFF_START_LIMIT)
+          hermippe_demod_tb.fail($sformatf("%m: the transfer of AP_OFF %b started %0d clk_ring edges after the ring write, not 1 to %0d",
+                                           ap_off, start_delay, AP_OFF_START_LIMIT));
+        if (from_start > AP_OFF_FROM_START_LIMIT)
+          hermippe_demod_tb.fail($sformatf("%m: AP_OFF %b reached the sample registers %0d clk_dsp edges after its transfer started, more than %0d",
+                                           ap_off, from_start, AP_OFF_FROM_START_LIMIT));
+        if (start_delay == 1) begin
+          hermippe_demod_tb.checks++;
+          if (edges > AP_OFF_LATENCY_LIMIT)
+            hermippe_demod_tb.fail($sformatf("%m: AP_OFF %b reached the sample registers %0d clk_dsp edges after the ring write, more than %0d",
+                                             ap_off, edges, AP_OFF_LATENCY_LIMIT));
+        end else begin
+          // behind a transfer in flight
+          hermippe_demod_tb.ap_off_flights++;
+          if (start_delay > hermippe_demod_tb.ap_off_flight_start_max)
+            hermippe_demod_tb.ap_off_flight_start_max = int'(start_delay);
+          if (edges > hermippe_demod_tb.ap_off_flight_latency_max)
+            hermippe_demod_tb.ap_off_flight_latency_max = edges;
+        end
+        if (from_start < hermippe_demod_tb.ap_off_from_start_min)
+          hermippe_demod_tb.ap_off_from_start_min = from_start;
+        if (from_start > hermippe_demod_tb.ap_off_from_start_max)
+          hermippe_demod_tb.ap_off_from_start_max = from_start;
+        // the latency from the ring write is counted where no transfer was in flight
+        if (start_delay == 1) begin
+          if (edges < hermippe_demod_tb.ap_off_latency_min)
+            hermippe_demod_tb.ap_off_latency_min = edges;
+          hermippe_demod_tb.ap_off_latencies++;
+          if (edges > hermippe_demod_tb.ap_off_latency_max)
+            hermippe_demod_tb.ap_off_latency_max = edges;
+          if (ap_off == 4'hF && smp_valid) begin
+            if (edges < hermippe_demod_tb.x_ok_latency_min)
+              hermippe_demod_tb.x_ok_latency_min = edges;
+            hermippe_demod_tb.x_ok_latencies++;
+            if (edges > hermippe_demod_tb.x_ok_latency_max)
+              hermippe_demod_tb.x_ok_latency_max = edges;
+          end
+        end
+        judge = 1'b1;
+        valid_then = smp_valid;
+        data_then = smp_data;
+        mask_then = ap_off;
+      end else if (edges > 4 * AP_OFF_LATENCY_LIMIT) begin
+        hermippe_demod_tb.ap_off_pending = 1'b0;
+        hermippe_demod_tb.fail($sformatf("%m: AP_OFF %b never reached the sample registers", hermippe_demod_tb.ap_off_target));
+      end
+    end
+
+  // on the edge that takes the new mask, removed apertures load zero and the rest load the port
+  always @(negedge clk)
+    if (judge) begin
+      judge = 1'b0;
+      hermippe_demod_tb.checks++;
+      for (int k = 0; k < 4; k++)
+        if (x[16*k +: 16] !== ((valid_then && !mask_then[k]) ? data_then[16*k +: 16] : 16'h0000))
+          hermippe_demod_tb.fail($sformatf("%m: aperture %0d holds %04h after the edge that took AP_OFF %b (smp_valid %b)",
+                                           k, x[16*k +: 16], mask_then, valid_then));
+      if (x_ok !== (valid_then && mask_then != 4'hF))
+        hermippe_demod_tb.fail($sformatf("%m: x_ok is %b after the edge that took AP_OFF %b (smp_valid %b)", x_ok, mask_then,
+                                         valid_then));
+    end
+
+endmodule
+
+bind smp_in ap_off_sample_monitor u_ap_off_sample_monitor (
+  .clk       (clk),
+  .rst_n     (rst_n),
+  .ap_off    (ap_off),
+  .smp_valid (smp_valid),
+  .smp_data  (smp_data),
+  .x         (x),
+  .x_ok      (x_ok)
+);
diff -ruN a/tb/hermippe_demod_tb.sv b/tb/hermippe_demod_tb.sv
--- a/tb/hermippe_demod_tb.sv
+++ b/tb/hermippe_demod_tb.sv
@@ -137,6 +137,36 @@
   int codeword_count = 0;
   int first_marker_end = 0;
 
+  // aperture removal: AP_OFF segments of a case, marker ends of its codewords, and the latency monitors
+  localparam int MAX_SEGMENTS = 8;
+  int segment_count = 0;
+  longint segment_first [MAX_SEGMENTS];
+  logic [3:0] segment_mask [MAX_SEGMENTS];
+  logic [31:0] marker_ends [0:MAX_CODEWORDS-1];
+  real ap_off_edge_time = 0.0;
+  int ap_off_monitors = 0;
+  int ap_off_latencies = 0;
+  int ap_off_latency_min = 1 << 30;
+  int ap_off_latency_max = 0;
+  int x_ok_latencies = 0;
+  int x_ok_latency_min = 1 << 30;
+  int x_ok_latency_max = 0;
+  bit ap_off_pending = 1'b0;
+  logic [3:0] ap_off_target = '0;
+  real ap_off_change_time = 0.0;
+  longint ap_off_change_edge = 0;
+  logic [3:0] ap_off_ring = '0;
+  int ap_off_resends = 0;
+  int ap_off_resend_sample = -1000;
+  int ap_off_transfer_monitors = 0;
+  longint ap_off_start_edge = 0;
+  real ap_off_start_time = 0.0;
+  int ap_off_flights = 0;
+  int ap_off_flight_start_max = 0;
+  int ap_off_flight_latency_max = 0;
+  int ap_off_from_start_min = 1 << 30;
+  int ap_off_from_start_max = 0;
+
   // clocks
   real dsp_period = 7.518;
   real dsp_t0 = 0.37;
@@ -610,7 +640,7 @@
 
   function automatic logic [15:0] rw_mask(logic [7:0] address);
     case (address)
-      ADDR_CONTROL: return 16'h0007;
+      ADDR_CONTROL: return 16'h00F7;
       ADDR_EST_STEP: return 16'h0007;
       ADDR_EQ_STEP: return 16'h000F;
       ADDR_EQ_RADIUS: return 16'hFFFF;
@@ -945,6 +975,7 @@
     $readmemh({dir, "/codewords.hex"}, expected, 0, codeword_count * WORDS - 1);
     for (int i = 0; i < MAX_CODEWORDS; i++)
       delivered[i] = 1'b0;
+    load_segments(dir);
     note($sformatf("case %0s: %0d samples, %0d expected codewords from frame %0d, first marker ends at sample %0d",
                    name, sample_count, codeword_count, meta[2], first_marker_end));
   endtask
@@ -972,6 +1003,7 @@
                ("frame buffer monitor %0s checked %0d writes and %0d reads, although the decoder port read fbuf%0d",
                 fbuf_names[i], fbuf_writes[i], fbuf_reads[i], buffer))
     end
+    report_ap_off_monitors();
     for (int i = 0; i < cfg_monitors; i++) begin
       $display("configuration monitor %0s: %0d whole transfers after a reset, %0d transfers, %0d copies checked",
                cfg_names[i], cfg_resends[i], cfg_transfers[i], cfg_copies[i]);
@@ -1020,11 +1052,14 @@
     logic [15:0] value;
     load_case(name);
     ready_mode = READY_PATTERN;
-    spacing_mode = 1;
+    spacing_mode = meta[7] != 0 ? 2 : 1;
     power_up();
     ring_read_check(ADDR_ID, BLOCK_ID);
     if (meta[5] != 0)
       ring_write(ADDR_SYNC_CFG, 16'(meta[5]));
+    if (meta[6] != 0)
+      apertures_from_reset();
+    follow_segments();
     if ($test$plusargs("poll"))
       poll_status(sample_time(sample_count));
     wait_delivered(codeword_count - 1, sample_time(sample_count) - $realtime + 60000.0);
@@ -1040,11 +1075,17 @@
     `CHECK(spacing_checked == codeword_count - 1, ("%0d of %0d codeword spacings checked", spacing_checked, codeword_count - 1))
     ring_read_check(ADDR_CW_COUNT, 16'(received));
     ring_read_check(ADDR_DROP_COUNT, 16'h0000);
-    ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
+    ring_read_check(ADDR_LOSS_COUNT, 16'(meta[7]));
     ring_read(ADDR_STATUS, value);
     `CHECK(value[0] == 1'b1 && value[3:2] == 2'd2 && value[15:4] == '0,
            ("STATUS reads %04h after the last codeword, expected locked in LOCK", value))
-    ring_read_check(ADDR_EVENT, 16'h0000);
+    ring_read_check(ADDR_EVENT, meta[7] != 0 ? 16'h0001 : 16'h0000);
+    if (meta[7] != 0)
+      `CHECK(spacing_gaps == int'(meta[7]), ("%0d gaps between delivered codewords, %0d sync losses expected",
+                                             spacing_gaps, meta[7]))
+    check_recovery();
+    if (meta[6] != 0)
+      check_resend();
     note($sformatf("stream %0s: %0d codewords received, %0d matched, %0d missing, %0d unexpected", name, received,
                    matched, missing, unexpected));
   endtask
@@ -1349,6 +1390,7 @@
       int frames = $urandom_range(0, 3);
       int choice = $urandom_range(0, 2);
       int pulses = 0;
+      bit removed = 1'b0;
 
       // random traffic
       ready_mode = ready_t'($urandom_range(0, 4));
@@ -1362,9 +1404,14 @@
       for (int i = 0; i < 6; i++) begin
         logic [7:0] address = 8'($urandom_range(1, 5));
         ring_write(address, 16'($urandom));
+        if (model[ADDR_CONTROL][7:4] != 4'h0)
+          removed = 1'b1;
         if ($urandom_range(0, 1) == 1)
           ring_write(ADDR_EVENT, 16'($urandom));
       end
+      // removed apertures change the codewords of this stream, which are then not judged until the resets
+      if (removed)
+        sb_mismatch_budget += frames + 2;
       #(real'(frames) * real'(FRAME_SAMPLES) * dsp_period + real'($urandom_range(0, 20000)));
 
       // assert in random order, release in random order, every pulse at least the minimum length
@@ -1910,6 +1957,7 @@
     wait_delivered(1, codeword_timeout(1));
     `CHECK(delivered[0] && delivered[1], ("codewords 0 and 1 held or lost after rst_ring_n met a transfer"))
     `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
+    ap_off_in_traffic();
     finish_run();
   endtask
 
@@ -2012,6 +2060,8 @@
     wait_valid(2.0 * real'(FRAME_SAMPLES) * dsp_period, seen);
     `CHECK(seen, ("no codeword offered after the rst_fec_n series"))
     `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
+    ring_reset_in_ap_off_transfer();
+    dsp_reset_in_ap_off_transfer();
     finish_run();
   endtask
 
@@ -2039,11 +2089,11 @@
   // that follows each release, the ports only what the registers and DEC_HOLD show
   task automatic run_config_resend();
     logic [15:0] settings [5][5] = '{
-      '{16'h0003, 16'h0004, 16'h000A, 16'h2800, 16'h0025},
-      '{16'h0007, 16'h0001, 16'h0003, 16'h4000, 16'h0033},
-      '{16'h0006, 16'h0002, 16'h0004, 16'h3800, 16'h0034},
+      '{16'h0093, 16'h0004, 16'h000A, 16'h2800, 16'h0025},
+      '{16'h00F7, 16'h0001, 16'h0003, 16'h4000, 16'h0033},
+      '{16'h0036, 16'h0002, 16'h0004, 16'h3800, 16'h0034},
       '{16'h0003, 16'h0001, 16'h0003, 16'h4000, 16'h0033},
-      '{16'h0002, 16'h0003, 16'h0005, 16'h1234, 16'h0044}
+      '{16'h00F2, 16'h0003, 16'h0005, 16'h1234, 16'h0044}
     };
     load_case("workload");
     ready_mode = READY_PATTERN;
@@ -2076,7 +2126,7 @@
       // a write while the transfer after the release may still be in flight
       if (k == 4) begin
         wait_ring_cycles(3);
-        ring_write(ADDR_CONTROL, 16'h0006);
+        ring_write(ADDR_CONTROL, 16'h0086);
       end
       wait_ring_cycles(40);
       check_registers();
@@ -2091,6 +2141,303 @@
     finish_run();
   endtask
 
+  // aperture removal
+
+  // the last byte of an AP_OFF write is aimed this many samples into the gap around a mask change
+  localparam int AP_OFF_AIM = 8;
+
+  // windows from the restore of the apertures to the end of the marker of the first codeword that matches again
+  localparam int RECOVERY_WINDOWS = 23;
+
+  task automatic load_segments(string dir);
+    logic [31:0] values [0:2*MAX_SEGMENTS];
+    int fd;
+    segment_count = 0;
+    fd = $fopen({dir, "/segments.hex"}, "r");
+    if (fd == 0)
+      return;
+    $fclose(fd);
+    for (int i = 0; i <= 2 * MAX_SEGMENTS; i++)
+      values[i] = '0;
+    $readmemh({dir, "/segments.hex"}, values);
+    if (values[0] < 1 || values[0] > MAX_SEGMENTS) begin
+      fail($sformatf("%0s/segments.hex gives %0d segments", dir, values[0]));
+      finish_run();
+    end
+    segment_count = values[0];
+    for (int i = 0; i < segment_count; i++) begin
+      segment_first[i] = values[1 + 2 * i];
+      segment_mask[i] = values[2 + 2 * i][3:0];
+    end
+    $readmemh({dir, "/markers.hex"}, marker_ends, 0, codeword_count - 1);
+  endtask
+
+  function automatic longint gap_start_of(longint n);
+    while (n > 0 && !samples[n - 1][64])
+      n--;
+    return n;
+  endfunction
+
+  function automatic longint gap_end_of(longint n);
+    while (n < sample_count && !samples[n][64])
+      n++;
+    return n;
+  endfunction
+
+  // a write of CONTROL that changes AP_OFF alone, its last byte taken on the first clk_ring edge at or after when
+  task automatic write_ap_off(logic [3:0] mask, real when);
+    logic [15:0] data = {8'h00, mask, model[ADDR_CONTROL][3:0]};
+    logic [7:0] response [$];
+    bit complete;
+    int tag;
+    longint last_edge;
+    ring_drain();
+    last_edge = ring_count_at(when);
+    if (ring_rise(last_edge) < when)
+      last_edge++;
+    wait_until(ring_rise(last_edge - 3) - RING_PERIOD + 4.0);
+    ring_push('{NODE_WRITE, ADDR_CONTROL, data[15:8], data[7:0]}, tag);
+    ring_drain();
+    ring_collect(ring_tag_edge[tag], 4, response, complete);
+    ap_off_edge_time = ring_rise(ring_tag_edge[tag] + 3);
+    if (ap_off_monitors > 0 && mask != model[ADDR_CONTROL][7:4])
+      `CHECK(ap_off_change_edge == ring_tag_edge[tag] + 3,
+             ("AP_OFF register changed on clk_ring edge %0d, the last byte was taken on edge %0d", ap_off_change_edge,
+              ring_tag_edge[tag] + 3))
+    `CHECK(complete && bytes_equal(response, '{NODE_WRITE | DONE_BIT, ADDR_CONTROL, data[15:8], data[7:0]}),
+           ("write of AP_OFF %b answered %0s", mask, bytes_text(response, complete)))
+    model[ADDR_CONTROL] = data & rw_mask(ADDR_CONTROL);
+  endtask
+
+  // The ring node keeps CONTROL through rst_dsp_n and resends it, so the stream restarts with the apertures
+  // of the case removed. Its first samples are invalid and cover the resend.
+  task automatic apertures_from_reset();
+    ring_write(ADDR_CONTROL, 16'(meta[6]));
+    ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
+    note($sformatf("rst_dsp_n with CONTROL %04h", model[ADDR_CONTROL]));
+    pulse(RESET_DSP, RESET_WIDTH);
+  endtask
+
+  // the monitors give the last sample of the restarted stream that was taken before the resend
+  function automatic void check_resend();
+    if (ap_off_resends > 0)
+      `CHECK(ap_off_resend_sample < gap_end_of(0), ("AP_OFF resent at sample %0d after rst_dsp_n, after the lead gap of %0d",
+                                                     ap_off_resend_sample, gap_end_of(0)))
+  endfunction
+
+  // each change of the case's mask is written alone into the gap of smp_valid low that holds it and read back;
+  // the codewords then match the model only if the datapath took the new mask inside the gap
+  task automatic follow_segments();
+    for (int i = 1; i < segment_count; i++) begin
+      longint first = gap_start_of(segment_first[i]);
+      longint last = gap_end_of(segment_first[i]);
+      `CHECK(samples[segment_first[i]][64] == 1'b0,
+             ("AP_OFF change at sample %0d of the case is outside a gap", segment_first[i]))
+      write_ap_off(segment_mask[i], sample_time(first + AP_OFF_AIM));
+      `CHECK(ap_off_edge_time >= sample_time(first) && ap_off_edge_time < sample_time(last - 32),
+             ("AP_OFF %b taken at %0.1f ns, outside the gap of samples %0d to %0d", segment_mask[i], ap_off_edge_time,
+              first, last - 1))
+      note($sformatf("AP_OFF %b taken at %0.1f ns, %0.1f clk_dsp cycles into the gap of samples %0d to %0d",
+                     segment_mask[i], ap_off_edge_time, (ap_off_edge_time - sample_time(first)) / dsp_period, first,
+                     last - 1));
+      ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
+    end
+  endtask
+
+  // E1: after all four apertures were removed, the first codeword whose marker ends after the restore must
+  // match the model
+  task automatic check_recovery();
+    for (int i = 1; i < segment_count; i++)
+      if (segment_mask[i - 1] == 4'hF && segment_mask[i] != 4'hF) begin
+        int first = -1;
+        longint windows;
+        for (int c = 0; c < codeword_count && first < 0; c++)
+          if (longint'(marker_ends[c]) > segment_first[i])
+            first = c;
+        `CHECK(first >= 0 && delivered[first],
+               ("codeword %0d, the first after the apertures were restored at sample %0d, did not match", first,
+                segment_first[i]))
+        if (first >= 0 && delivered[first]) begin
+          windows = (longint'(marker_ends[first]) - segment_first[i] + WORDS - 1) / WORDS;
+          note($sformatf("apertures restored at sample %0d, codeword %0d matches again, its marker ends %0d windows later",
+                         segment_first[i], first, windows));
+          `CHECK(windows <= RECOVERY_WINDOWS, ("case recovers after %0d windows, more than %0d", windows,
+                                               RECOVERY_WINDOWS))
+        end
+      end
+  endtask
+
+  // AP_OFF changed alone in mid-traffic, each change inside a gap
+  task automatic ap_off_in_traffic();
+    clear_scoreboard();
+    stream_restart = 1'b1;
+    sb_old_tolerant = 1'b0;
+    sb_skip_budget = 0;
+    sb_mismatch_budget = 0;
+    run_stream("ap_off_switch", 1'b0);
+  endtask
+
+  // rst_ring_n at offsets after the req toggle of a write that sets AP_OFF, all inside a gap: the dsp copy must
+  // fall back to no aperture removed, so every codeword equals the model's with all four in use
+  task automatic ring_reset_in_ap_off_transfer();
+    logic [3:0] masks [6] = '{4'hF, 4'h1, 4'h6, 4'h8, 4'hF, 4'h5};
+    clear_scoreboard();
+    load_case("ap_off_reset");
+    ready_mode = READY_PATTERN;
+    spacing_mode = 1;
+    stream_restart = 1'b1;
+    sb_old_tolerant = 1'b0;
+    sb_skip_budget = 0;
+    sb_mismatch_budget = 0;
+    power_up();
+    wait_delivered(0, codeword_timeout(0));
+    foreach (masks[k]) begin
+      int tag;
+      longint first = dsp_count_at($realtime) - feed_base_edge + 100;
+      longint last;
+      logic [15:0] data = {8'h00, masks[k], 4'h3};
+      real offset = 0.3 + 7.0 * real'(k);
+      while (first < sample_count && !samples[first][64])
+        first++;
+      while (first < sample_count && samples[first][64])
+        first++;
+      last = gap_end_of(first);
+      `CHECK(last - first >= 64, ("no gap left in the case for rst_ring_n pulse %0d", k))
+      if (last - first < 64)
+        break;
+      ring_drain();
+      wait_until(ring_rise(ring_count_at(sample_time(first + 2)) + 1) - RING_PERIOD + 4.0);
+      ring_push('{NODE_WRITE, ADDR_CONTROL, data[15:8], data[7:0]}, tag);
+      do
+        @(posedge clk_ring);
+      while (ring_tag_edge[tag] < 0);
+      wait_until(ring_rise(ring_tag_edge[tag] + TOGGLE_LAG) + offset);
+      note($sformatf("rst_ring_n %0.1f ns after the req toggle of AP_OFF %b, in the gap of samples %0d to %0d", offset,
+                     masks[k], first, last - 1));
+      pulse(RESET_RING, RESET_WIDTH);
+      `CHECK($realtime + 4.0 * RING_PERIOD < sample_time(last),
+             ("rst_ring_n pulse %0d ended %0.1f ns before the gap, too late for the resend", k, sample_time(last) - $realtime))
+      wait_ring_cycles(40);
+      check_registers();
+    end
+    wait_delivered(codeword_count - 1, sample_time(sample_count) - $realtime + 60000.0);
+    check_all_delivered();
+    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords across rst_ring_n in AP_OFF transfers",
+                                             unexpected, missing))
+  endtask
+
+  // rst_dsp_n at offsets after the req toggle of a write that removes the noisy aperture of ap_off_noise: the
+  // whole configuration is resent after the release, so the restarted stream matches the model with it removed
+  task automatic dsp_reset_in_ap_off_transfer();
+    real offsets [3] = '{0.3, 9.0, 17.5};
+    clear_scoreboard();
+    load_case("ap_off_noise");
+    ready_mode = READY_PATTERN;
+    spacing_mode = 0;
+    stream_restart = 1'b1;
+    sb_old_tolerant = 1'b1;
+    sb_skip_budget = 0;
+    sb_mismatch_budget = 0;
+    power_up();
+    foreach (offsets[k]) begin
+      int tag;
+      int matched_before;
+      logic [15:0] data = 16'(meta[6]);
+      if (model[ADDR_CONTROL] != 16'h0003) begin
+        ring_write(ADDR_CONTROL, 16'h0003);
+        wait_ring_cycles(4);
+      end
+      ring_drain();
+      ring_push('{NODE_WRITE, ADDR_CONTROL, data[15:8], data[7:0]}, tag);
+      do
+        @(posedge clk_ring);
+      while (ring_tag_edge[tag] < 0);
+      wait_until(ring_rise(ring_tag_edge[tag] + TOGGLE_LAG) + offsets[k]);
+      model[ADDR_CONTROL] = data & rw_mask(ADDR_CONTROL);
+      matched_before = matched;
+      note($sformatf("rst_dsp_n %0.1f ns after the req toggle of CONTROL %04h", offsets[k], data));
+      pulse(RESET_DSP, RESET_WIDTH);
+      wait_ring_cycles(40);
+      check_registers();
+      check_resend();
+      wait_delivered(1, codeword_timeout(1));
+      `CHECK(matched - matched_before >= 2, ("%0d codewords matched after rst_dsp_n pulse %0d met an AP_OFF transfer",
+                                             matched - matched_before, k))
+    end
+    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
+  endtask
+
+  // Extra bench: AP_OFF writes at phases that step through the clk_dsp period, for the latency monitors.
+  // Each write follows the last by an odd number of clk_ring cycles and a fraction of a clk_dsp period.
+  task automatic run_ap_off_latency();
+    logic [3:0] masks [4] = '{4'h2, 4'hF, 4'h9, 4'h0};
+    load_case("workload");
+    ready_mode = READY_PATTERN;
+    spacing_mode = 0;
+    sb_old_tolerant = 1'b1;
+    sb_skip_budget = MAX_CODEWORDS;
+    sb_mismatch_budget = MAX_CODEWORDS;
+    power_up();
+    for (int k = 0; k < 48; k++) begin
+      write_ap_off(masks[k % 4], $realtime + real'(8 + 2 * (k % 5)) * RING_PERIOD + real'(k % 16) * dsp_period / 16.0);
+      wait_ring_cycles(6);
+    end
+    ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
+    `CHECK(!$test$plusargs("monitors") || ap_off_monitors == 0 || (ap_off_latencies >= 40 && x_ok_latencies >= 10),
+           ("latency monitors measured %0d AP_OFF and %0d x_ok changes", ap_off_latencies, x_ok_latencies))
+    ap_off_in_flight();
+    finish_run();
+  endtask
+
+  // Extra bench: AP_OFF written while the whole configuration sent after a rst_dsp_n is in flight. The last byte
+  // is taken on the clk_ring edge on which that transfer starts, or one or two edges later; the first pulse finds
+  // that edge. Each mask differs from the one before and from the reset value, so that the monitors time the
+  // write and not the resend.
+  task automatic ap_off_in_flight();
+    longint lag = -1;
+    for (int k = 0; k < 13; k++) begin
+      real release_time;
+      logic [3:0] mask = model[ADDR_CONTROL][7:4] == 4'h5 ? 4'hA : 4'h5;
+      ring_drain();
+      release_time = $realtime + RESET_WIDTH;
+      if (lag < 0) begin
+        pulse(RESET_DSP, RESET_WIDTH);
+        wait_ring_cycles(8);
+        lag = ap_off_start_edge - ring_count_at(release_time);
+        note($sformatf("the resend after rst_dsp_n starts %0d clk_ring edges after the one before the release", lag));
+        continue;
+      end
+      fork
+        pulse(RESET_DSP, RESET_WIDTH);
+        write_ap_off(mask, ring_rise(ring_count_at(release_time) + lag + (k - 1) % 3));
+      join
+      wait_ring_cycles(8);
+    end
+    ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
+    `CHECK(!$test$plusargs("monitors") || ap_off_monitors == 0 || (ap_off_transfer_monitors == 1 && ap_off_flights >= 6),
+           ("%0d transfer monitors bound, %0d writes measured behind a transfer in flight", ap_off_transfer_monitors,
+            ap_off_flights))
+  endtask
+
+  function automatic void report_ap_off_monitors();
+    if ($test$plusargs("monitors"))
+      `CHECK(ap_off_monitors == 0 || ap_off_monitors == 2, ("%0d AP_OFF latency monitors bound, expected 2", ap_off_monitors))
+    if (ap_off_latencies > 0)
+      $display("AP_OFF latency: %0d changes, sample register zero %0d to %0d clk_dsp edges after the clk_ring edge of the last byte",
+               ap_off_latencies, ap_off_latency_min, ap_off_latency_max);
+    if (ap_off_resends > 0)
+      $display("AP_OFF resend: %0d rst_dsp_n releases, the mask applies from sample %0d of the restarted stream at the latest",
+               ap_off_resends, ap_off_resend_sample);
+    if (x_ok_latencies > 0)
+      $display("AP_OFF latency: %0d removals of all four, x_ok low %0d to %0d clk_dsp edges after the clk_ring edge of the last byte",
+               x_ok_latencies, x_ok_latency_min, x_ok_latency_max);
+    if (ap_off_flights > 0)
+      $display("AP_OFF behind a transfer in flight: %0d changes, transfer started up to %0d clk_ring edges after the last byte, sample register zero up to %0d clk_dsp edges after it",
+               ap_off_flights, ap_off_flight_start_max, ap_off_flight_latency_max);
+    if (ap_off_from_start_max > 0)
+      $display("AP_OFF latency from the transfer's start: %0d to %0d clk_dsp edges", ap_off_from_start_min, ap_off_from_start_max);
+  endfunction
+
   initial begin
     real watchdog;
     void'($value$plusargs("test=%s", test));
@@ -2138,6 +2485,10 @@
         run_stream("gaps", 1'b0);
         clear_scoreboard();
         run_stream("lost_sample", 1'b0);
+        clear_scoreboard();
+        run_stream("ap_off_noise", 1'b0);
+        clear_scoreboard();
+        run_stream("ap_off_stuck", 1'b0);
         finish_run();
       end
       "reset_dsp": run_reset_dsp();
@@ -2151,6 +2502,8 @@
         run_syncloss();
         clear_scoreboard();
         run_stream("lock_miss", 1'b0);
+        clear_scoreboard();
+        run_stream("ap_off_all", 1'b0);
         finish_run();
       end
       "ring": run_ring();
@@ -2158,6 +2511,7 @@
       "reset_transfer": run_reset_transfer();
       "power_up": run_power_up();
       "config_resend": run_config_resend();
+      "ap_off_latency": run_ap_off_latency();
       default: begin
         fail($sformatf("unknown test %0s", test));
         finish_run();
