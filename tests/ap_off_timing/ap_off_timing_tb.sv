`timescale 1ns/1ps

module ap_off_timing_tb;

  localparam real FEC_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real DSP_FIRST = 0.370;
  localparam real FEC_FIRST = 3.050;
  localparam real RING_FIRST = 11.700;
  localparam real RESET_WIDTH = 120.0;
  localparam real RELEASE_LEAD = 1.5;
  localparam real TOLERANCE = 0.002;
  localparam logic [7:0] NODE = 8'd5;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam int  HISTORY = 4096;
  localparam int  WATCHED_SAMPLES = 48;
  localparam int  REPORT_LIMIT = 10;
  localparam real RESET_PHASE_GAP = 1.0;
  localparam real WRITE_PHASE_GAP = 0.5;

  function automatic real real_arg(input string name, input real fallback);
    real value;

    if (!$value$plusargs({name, "=%f"}, value))
      value = fallback;
    return value;
  endfunction

  function automatic int int_arg(input string name, input int fallback);
    int value;

    if (!$value$plusargs({name, "=%d"}, value))
      value = fallback;
    return value;
  endfunction

  real dsp_period = real_arg("dsp_period_ns", 7.518);
  int  reset_events = int_arg("resets", 48);
  int  write_events = int_arg("writes", 48);
  int  late_edges = int_arg("late_edges", 1);
  int  narrow_samples = int_arg("narrow_samples", 0);
  real narrow_ns = real_arg("narrow_ns", 0.0);

  // limits from the period
  int  first_zero_min;
  int  first_zero_max;
  int  first_zero_last;
  real latency_min;
  real latency_max;
  real latency_last;

  // The internal reset leaves on E0 + 1, the ring takes it on the next clk_ring edge R, and the resend
  // toggles req on R + 3. The first clk_dsp edge after that, D1, lies 3 to 4 ring periods plus up to one
  // dsp period after E0 + 1, and the zero enters on D1 + 3, which presents sample D1 + 1 - E0.
  initial begin
    first_zero_min = $rtoi($floor(3.0 * RING_PERIOD / dsp_period)) + 3 + narrow_samples;
    first_zero_last = $rtoi($floor(4.0 * RING_PERIOD / dsp_period)) + 3;
    first_zero_max = first_zero_last - narrow_samples + late_edges;
    latency_min = RING_PERIOD + 3.0 * dsp_period + narrow_ns;
    latency_last = RING_PERIOD + 4.0 * dsp_period;
    latency_max = latency_last - narrow_ns + late_edges * dsp_period;
  end

  logic        clk_dsp = 1'b0;
  logic        clk_fec = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_dsp_n = 1'b1;
  logic        rst_fec_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b1;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_sop;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [9:0]  scan_out;

  hermippe_demod dut (
    .clk_dsp        (clk_dsp),
    .clk_fec        (clk_fec),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_fec_n      (rst_fec_n),
    .rst_ring_n     (rst_ring_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_sop        (dec_sop),
    .dec_ready      (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .test_occ_sel   (2'b00),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // clocks
  longint dsp_count = -1;

  function automatic real dsp_rise(input longint index);
    return DSP_FIRST + index * dsp_period;
  endfunction

  initial begin
    for (longint cycle = 0; ; cycle++) begin
      wait_until(dsp_rise(cycle));
      dsp_count = cycle;
      clk_dsp = 1'b1;
      wait_until(dsp_rise(cycle) + dsp_period / 2.0);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    #(FEC_FIRST);
    forever begin
      clk_fec = 1'b1;
      #(FEC_PERIOD / 2.0);
      clk_fec = 1'b0;
      #(FEC_PERIOD / 2.0);
    end
  end

  // A ring clock low phase may be stretched while the ring is idle, to set its phase against clk_dsp: at
  // 6.667 ns six dsp periods are within 2 ps of a ring period, so the phase hardly drifts by itself.
  real ring_next = RING_FIRST;
  real ring_hold = 0.0;

  initial begin
    forever begin
      if (ring_hold > ring_next)
        ring_next = ring_hold;
      wait_until(ring_next);
      clk_ring = 1'b1;
      wait_until(ring_next + RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      ring_next += RING_PERIOD;
    end
  end

  // called in the high phase, so that the next rising edge is the first that can move
  task automatic align_ring(input real when);
    ring_hold = when - RING_PERIOD * $floor((when - ring_next - RING_PERIOD) / RING_PERIOD);
  endtask

  real ring_rises [HISTORY];
  longint ring_count = -1;

  always @(posedge clk_ring) begin
    ring_count++;
    ring_rises[ring_count % HISTORY] = $realtime;
  end

  function automatic real ring_rise_after(input real when);
    for (longint index = ring_count > HISTORY - 1 ? ring_count - HISTORY + 1 : 0; index <= ring_count; index++)
      if (ring_rises[index % HISTORY] > when + TOLERANCE / 2.0)
        return ring_rises[index % HISTORY];
    return -1.0;
  endfunction

  // samples: aperture k of sample n holds {1, k, n}, never zero, so a zero in the sample register is a
  // removed aperture and any other value names the sample it took
  longint e0 = -1;
  bit     release_seen = 0;

  function automatic logic [15:0] sample_word(input int aperture, input longint sample);
    return {1'b1, 2'(aperture), 13'(sample)};
  endfunction

  always @(posedge rst_dsp_n) release_seen = 1;

  always @(posedge clk_dsp) begin
    longint edge_index;
    longint sample;

    edge_index = dsp_count;
    if (release_seen) begin
      release_seen = 0;
      e0 = edge_index;
    end
    #1.0;
    sample = e0 < 0 ? 8191 : edge_index + 1 - (e0 + 2);
    for (int k = 0; k < 4; k++)
      smp_data[16*k +: 16] = sample_word(k, sample < 0 ? 8191 : sample);
  end

  // sample register as taken on each edge
  logic [63:0] taken [HISTORY];
  real         taken_at [HISTORY];

  always @(posedge clk_dsp) begin
    longint edge_index;

    edge_index = dsp_count;
    #0.5;
    taken[edge_index % HISTORY] = dut.u_dsp.u_smp_in.x;
    taken_at[edge_index % HISTORY] = $realtime - 0.5;
  end

  function automatic logic [15:0] taken_word(input longint edge_index, input int aperture);
    logic [63:0] word;

    word = taken[edge_index % HISTORY];
    return word[16*aperture +: 16];
  endfunction

  // CONTROL writes at the ring port, timed on the edge that takes byte 3
  logic [7:0] bytes [4];
  int         byte_count = 0;
  real        write_edge = -1.0;
  logic [3:0] written_mask;
  int         writes_seen = 0;

  always @(posedge clk_ring) begin
    if (ring_in_valid === 1'b1) begin
      bytes[byte_count] = ring_in_data;
      byte_count++;
      if (byte_count == 4) begin
        byte_count = 0;
        if (bytes[0] == NODE && bytes[1] == ADDR_CONTROL) begin
          write_edge = $realtime;
          written_mask = bytes[3][7:4];
          writes_seen++;
        end
      end
    end else begin
      byte_count = 0;
    end
  end

  // check bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT)
        $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // ring packets
  logic [3:0] mask = 4'b0000;

  task automatic write_control(input logic [3:0] new_mask, input real last_byte_edge);
    logic [7:0] packet [4];

    packet = '{NODE, ADDR_CONTROL, 8'h00, {new_mask, 4'b0011}};
    @(posedge clk_ring);
    align_ring(last_byte_edge);
    for (int index = 3; index >= 0; index--) begin
      wait_until(last_byte_edge - (index + 1) * RING_PERIOD + 5.0);
      ring_in_valid = 1'b1;
      ring_in_data = packet[3 - index];
    end
    wait_until(last_byte_edge + 5.0);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    mask = new_mask;
  endtask

  // a removed aperture reads zero, a used one the sample presented on that edge
  function automatic bit in_use(input longint edge_index, input int aperture, output bit wrong);
    logic [15:0] word;

    word = taken_word(edge_index, aperture);
    wrong = word != 16'd0 && word != sample_word(aperture, edge_index - (e0 + 2));
    return word != 16'd0;
  endfunction

  // resend after rst_dsp_n
  int  first_zero_seen_min = 1 << 30;
  int  first_zero_seen_max = -1;
  int  first_zero_count [64];
  int  resets_checked = 0;
  int  late_resets = 0;
  real reset_phases [$];

  task automatic reset_event(input real phase);
    longint start;
    real    released;
    int     first_zero;
    int     zero_at [4];
    int     wrong;
    bit     bad;
    bit     used;
    real    ring_edge;

    // E0 at least 200 ns ahead, and the first ring edge after E0 + 1 placed at the given phase
    @(posedge clk_ring);
    start = longint'($ceil(($realtime + 200.0 + RESET_WIDTH - DSP_FIRST) / dsp_period));
    align_ring(dsp_rise(start + 1) + phase);
    wait_until(dsp_rise(start) - RELEASE_LEAD - RESET_WIDTH);
    rst_dsp_n = 1'b0;
    wait_until(dsp_rise(start) - RELEASE_LEAD);
    rst_dsp_n = 1'b1;
    released = $realtime;
    wait_until(dsp_rise(start + 2 + WATCHED_SAMPLES) + 1.0);

    check(e0 == start, $sformatf("rst_dsp_n released at %0.3f ns, E0 at edge %0d, expected %0d", released, e0, start));
    ring_edge = ring_rise_after(taken_at[(e0 + 1) % HISTORY]);
    reset_phases.push_back(ring_edge - taken_at[(e0 + 1) % HISTORY]);

    wrong = 0;
    bad = 0;
    for (int k = 0; k < 4; k++) begin
      zero_at[k] = -1;
      for (int sample = 0; sample < WATCHED_SAMPLES; sample++) begin
        used = in_use(e0 + 2 + sample, k, bad);
        wrong += bad;
        if (!used && zero_at[k] < 0)
          zero_at[k] = sample;
        if (used && zero_at[k] >= 0)
          wrong++;
      end
    end

    first_zero = -1;
    for (int k = 0; k < 4; k++)
      if (mask[k])
        first_zero = zero_at[k];
    check(wrong == 0, $sformatf("reset at %0.3f ns: %0d samples neither taken as presented nor zero, or taken after a zero",
                                released, wrong));
    for (int k = 0; k < 4; k++)
      check(mask[k] ? zero_at[k] == first_zero && first_zero >= 0 : zero_at[k] < 0,
            $sformatf("reset at %0.3f ns: aperture %0d (%0s) first zero at sample %0d, removed apertures from %0d",
                      released, k, mask[k] ? "removed" : "in use", zero_at[k], first_zero));
    check(first_zero >= first_zero_min && first_zero <= first_zero_max,
          $sformatf("reset at %0.3f ns, ring edge %0.3f ns after E0 + 1: first zero at sample %0d, allowed %0d to %0d",
                    released, reset_phases[$], first_zero, first_zero_min, first_zero_max));

    resets_checked++;
    if (first_zero >= 0 && first_zero < 64)
      first_zero_count[first_zero]++;
    if (first_zero > first_zero_last)
      late_resets++;
    if (first_zero >= 0 && first_zero < first_zero_seen_min)
      first_zero_seen_min = first_zero;
    if (first_zero > first_zero_seen_max)
      first_zero_seen_max = first_zero;
  endtask

  // AP_OFF writes
  real latency_seen_min = 1.0e9;
  real latency_seen_max = -1.0;
  int  writes_checked = 0;
  int  late_writes = 0;
  real write_phases [$];

  task automatic write_event(input logic [3:0] new_mask, input real phase);
    logic [3:0] old_mask;
    longint     target;
    longint     first_edge;
    longint     switch_edge;
    real        last_byte_edge;
    real        latency;
    int         switched_at [4];
    int         wrong;
    bit         bad;
    bit         used;
    real        ring_edge;

    // the clk_ring edge after the last byte falls the given phase after a clk_dsp edge
    old_mask = mask;
    target = longint'($ceil(($realtime + 8.0 * RING_PERIOD - DSP_FIRST) / dsp_period));
    last_byte_edge = dsp_rise(target) + phase - RING_PERIOD;
    write_control(new_mask, last_byte_edge);
    wait_until(last_byte_edge + 2.0 * RING_PERIOD + 12.0 * dsp_period);

    check(writes_seen > 0 && write_edge - last_byte_edge < TOLERANCE && last_byte_edge - write_edge < TOLERANCE && written_mask == new_mask,
          $sformatf("CONTROL write %h seen at %0.3f ns with mask %b, sent for %0.3f ns", new_mask, write_edge,
                    written_mask, last_byte_edge));
    ring_edge = ring_rise_after(write_edge);
    write_phases.push_back(ring_edge - dsp_rise(longint'($floor((ring_edge - DSP_FIRST) / dsp_period))));

    first_edge = longint'($ceil((write_edge - DSP_FIRST) / dsp_period - 1.0e-6));
    wrong = 0;
    for (int k = 0; k < 4; k++) begin
      switched_at[k] = -1;
      for (longint edge_index = first_edge; edge_index < dsp_count; edge_index++) begin
        used = in_use(edge_index, k, bad);
        wrong += bad;
        if (used == old_mask[k] && switched_at[k] < 0)
          switched_at[k] = int'(edge_index - first_edge);
        if (used != (switched_at[k] >= 0 ? old_mask[k] : !old_mask[k]))
          wrong++;
      end
    end
    check(wrong == 0, $sformatf("write at %0.3f ns: %0d samples neither taken as presented nor zero, or switched back",
                                write_edge, wrong));

    switch_edge = -1;
    for (int k = 0; k < 4; k++)
      if (old_mask[k] != new_mask[k])
        switch_edge = first_edge + switched_at[k];
    for (int k = 0; k < 4; k++)
      check(old_mask[k] != new_mask[k] ? first_edge + switched_at[k] == switch_edge && switched_at[k] >= 0
                                       : switched_at[k] < 0,
            $sformatf("write %b to %b at %0.3f ns: aperture %0d switched on edge %0d after the write, changed apertures on %0d",
                      old_mask, new_mask, write_edge, k, switched_at[k], switch_edge - first_edge));

    latency = switch_edge < 0 ? -1.0 : taken_at[switch_edge % HISTORY] - write_edge;
    check(latency > latency_min - TOLERANCE && latency < latency_max + TOLERANCE,
          $sformatf("write %b to %b at %0.3f ns: first changed sample %0.3f ns after the clk_ring edge of the last byte, allowed %0.1f to %0.1f ns",
                    old_mask, new_mask, write_edge, latency, latency_min, latency_max));

    writes_checked++;
    if (latency > latency_last + TOLERANCE)
      late_writes++;
    if (latency >= 0.0 && latency < latency_seen_min)
      latency_seen_min = latency;
    if (latency > latency_seen_max)
      latency_seen_max = latency;
  endtask

  // widest gap between sorted phases, across the wrap
  function automatic real widest_gap(input real phases [$], input real span);
    real sorted [$];
    real widest;

    sorted = phases;
    sorted.sort();
    if (sorted.size() == 0)
      return span;
    widest = sorted[0] + span - sorted[sorted.size() - 1];
    for (int index = 1; index < sorted.size(); index++)
      if (sorted[index] - sorted[index - 1] > widest)
        widest = sorted[index] - sorted[index - 1];
    return widest;
  endfunction

  // run
  logic [3:0] masks [4] = '{4'b0101, 4'b1010, 4'b0011, 4'b1100};
  real        gap;

  initial begin
    $display("ap_off timing: clk_dsp period %0.3f ns, %0d rst_dsp_n releases, %0d AP_OFF writes", dsp_period,
             reset_events, write_events);
    $display("allowed: first zero at sample %0d to %0d after rst_dsp_n, %0.1f to %0.1f ns from the last byte (late synchronizer %0d clk_dsp edge)",
             first_zero_min, first_zero_max, latency_min, latency_max, late_edges);

    // power-up as in the top-level testbench
    #20.0;
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_until(220.0);
    rst_ring_n = 1'b1;
    wait_until(253.0);
    rst_fec_n = 1'b1;
    wait_until(dsp_rise(longint'($ceil((284.0 - DSP_FIRST) / dsp_period))) - RELEASE_LEAD);
    rst_dsp_n = 1'b1;
    repeat (20) @(posedge clk_ring);

    for (int index = 0; index < write_events; index++)
      write_event(masks[index % 4], dsp_period * (index + 0.37) / write_events);

    // the resend carries the last mask written, which is never 0000
    for (int index = 0; index < reset_events; index++)
      reset_event(RING_PERIOD * (index + 0.25) / reset_events);

    gap = widest_gap(write_phases, dsp_period);
    check(writes_checked == write_events && gap <= WRITE_PHASE_GAP,
          $sformatf("%0d writes checked, widest gap of the clk_ring edge after the last byte against clk_dsp %0.3f ns",
                    writes_checked, gap));
    check(latency_seen_min < latency_min + WRITE_PHASE_GAP && latency_seen_max > latency_last - WRITE_PHASE_GAP,
          $sformatf("first changed samples %0.3f to %0.3f ns after the last byte do not reach %0.3f to %0.3f ns",
                    latency_seen_min, latency_seen_max, latency_min, latency_last));
    gap = widest_gap(reset_phases, RING_PERIOD);
    check(resets_checked == reset_events && gap <= RESET_PHASE_GAP,
          $sformatf("%0d releases checked, widest gap of the first clk_ring edge after E0 + 1 %0.3f ns", resets_checked,
                    gap));

    $display("AP_OFF writes: %0d checked, first changed sample %0.3f to %0.3f ns after the clk_ring edge of the last byte, %0d in the late allowance",
             writes_checked, latency_seen_min, latency_seen_max, late_writes);
    $display("rst_dsp_n resend: %0d checked, first zero at sample %0d to %0d, %0d in the late allowance", resets_checked,
             first_zero_seen_min, first_zero_seen_max, late_resets);
    for (int sample = 0; sample < 64; sample++)
      if (first_zero_count[sample] > 0)
        $display("  first zero at sample %0d: %0d releases", sample, first_zero_count[sample]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed == 0)
      $fatal(1, "ap_off timing run failed");
    $finish;
  end

endmodule
