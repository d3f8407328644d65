`timescale 1ns/1ps

module controller_tb;

  localparam real FEC_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real TOLERANCE = 0.01;
  localparam real STEP = 0.1;

  // one pattern: test_mode rises at its start, four shift and capture pairs, test_mode falls,
  // then func; the pattern length is a whole number of clk_ring and clk_fec periods plus one step
  localparam real PATTERN = 4640.0;
  localparam real FIRST_PATTERN = 1000.0;
  localparam real SHIFT_START = 400.0;
  localparam real SHIFT_LENGTH = 440.0;
  localparam real CAPTURE_LENGTH = 520.0;
  localparam int  SCAN_PULSES = 11;
  localparam int  CAPTURES = 4;

  // test_occ_sel changes in each shift between the scan_en rise and SELECT_SETUP before the fall,
  // at a stride through that window that walks the change across the phases of every clock
  localparam real SELECT_SETUP = 320.0;
  localparam int  SELECT_OFFSETS = 1200;
  localparam real SELECT_SKEW = 0.5;

  localparam int CLOCKS = 3;
  localparam int EDGE_KINDS = 5;
  localparam int MAX_BINS = 400;
  localparam int SCAN_OFFSETS = 199;

  function automatic real period_arg(input string name, input real fallback);
    real value;

    if (!$value$plusargs({name, "=%f"}, value))
      value = fallback;
    return value;
  endfunction

  // clk_dsp period of the level; +dsp_clock_ns runs the clock at another period than the checks expect,
  // which the capture and width checks must catch
  real dsp_period = period_arg("dsp_period_ns", 7.518);
  real dsp_clock = period_arg("dsp_clock_ns", dsp_period);
  real first_rises [CLOCKS] = '{0.370, 3.050, 11.700};

  logic       clk_dsp = 1'b0;
  logic       clk_fec = 1'b0;
  logic       clk_ring = 1'b0;
  logic       scan_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] test_occ_sel = 2'b00;
  logic       armed = 1'b0;
  logic [2:0] clk_out;

  // free-running clocks with unrelated first edges
  initial begin
    // Each edge is placed from time zero: a half period such as 3.3335 ns is rounded to the picosecond,
    // and relative delays would add that error up cycle by cycle.
    for (longint cycle = 0; ; cycle++) begin
      #(first_rises[0] + cycle * dsp_clock - $realtime);
      clk_dsp = 1'b1;
      #(first_rises[0] + (cycle + 0.5) * dsp_clock - $realtime);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    #(first_rises[1]);
    forever begin
      clk_fec = 1'b1;
      #(FEC_PERIOD / 2.0);
      clk_fec = 1'b0;
      #(FEC_PERIOD / 2.0);
    end
  end

  initial begin
    #(first_rises[2]);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // controllers
  clock_controller #(.DOMAIN(2'b01)) occ_dsp (
    .clk          (clk_dsp),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel),
    .clk_out      (clk_out[0])
  );

  clock_controller #(.DOMAIN(2'b10)) occ_fec (
    .clk          (clk_fec),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel),
    .clk_out      (clk_out[1])
  );

  clock_controller #(.DOMAIN(2'b11)) occ_ring (
    .clk          (clk_ring),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel),
    .clk_out      (clk_out[2])
  );

  // monitors
  occ_monitor #(.DOMAIN(2'b01), .SCAN_PERIOD(SCAN_PERIOD), .TOLERANCE(TOLERANCE)) monitor_dsp (
    .period       (dsp_period),
    .armed        (armed),
    .clk          (clk_dsp),
    .clk_out      (clk_out[0]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel)
  );

  occ_monitor #(.DOMAIN(2'b10), .SCAN_PERIOD(SCAN_PERIOD), .TOLERANCE(TOLERANCE)) monitor_fec (
    .period       (FEC_PERIOD),
    .armed        (armed),
    .clk          (clk_fec),
    .clk_out      (clk_out[1]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel)
  );

  occ_monitor #(.DOMAIN(2'b11), .SCAN_PERIOD(SCAN_PERIOD), .TOLERANCE(TOLERANCE)) monitor_ring (
    .period       (RING_PERIOD),
    .armed        (armed),
    .clk          (clk_ring),
    .clk_out      (clk_out[2]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel)
  );

  // phase coverage of the test pin edges
  real periods [CLOCKS] = '{dsp_period, FEC_PERIOD, RING_PERIOD};
  real last_rise [CLOCKS] = '{-1.0, -1.0, -1.0};
  bit  phase_hit [EDGE_KINDS][CLOCKS][MAX_BINS];
  bit  capture_hit [CLOCKS][MAX_BINS];
  bit  scan_hit [2][SCAN_OFFSETS + 1];
  int  coverage_passed = 0;
  int  coverage_failed = 0;

  always @(posedge clk_dsp) last_rise[0] = $realtime;
  always @(posedge clk_fec) last_rise[1] = $realtime;
  always @(posedge clk_ring) last_rise[2] = $realtime;

  function automatic int phase_bin(input int clock);
    real phase;
    int  slot;
    int  bin_count;

    // an edge on the clock edge itself may be seen before the clock's own process has run
    phase = $realtime - last_rise[clock];
    if (phase > periods[clock] - 0.0005)
      phase = 0.0;

    bin_count = $rtoi(periods[clock] / STEP + 0.001);
    slot = $rtoi(phase / STEP + 0.001);
    if (slot >= bin_count)
      slot = bin_count - 1;
    return slot;
  endfunction

  task automatic mark_edge(input int kind);
    if (armed)
      for (int clock = 0; clock < CLOCKS; clock++)
        phase_hit[kind][clock][phase_bin(clock)] = 1'b1;
  endtask

  always @(posedge test_mode) mark_edge(0);
  always @(negedge test_mode) mark_edge(1);
  always @(posedge scan_en) mark_edge(2);

  always @(negedge scan_en) begin
    mark_edge(3);
    if (armed && test_mode && test_occ_sel != 2'b00)
      capture_hit[test_occ_sel - 1][phase_bin(test_occ_sel - 1)] = 1'b1;
  end

  always @(test_occ_sel) if (test_mode) mark_edge(4);

  // select changes against the scan_en edges
  real last_scan_en_rise = -1.0;
  real last_select_change = -1.0;
  real least_setup = 1.0e12;
  real least_after_rise = 1.0e12;
  int  select_changes = 0;
  int  select_outside = 0;

  always @(posedge scan_en) last_scan_en_rise = $realtime;

  always @(test_occ_sel) if (armed && test_mode) begin
    select_changes++;
    last_select_change = $realtime;
    if (scan_en !== 1'b1)
      select_outside++;
    else if ($realtime - last_scan_en_rise < least_after_rise)
      least_after_rise = $realtime - last_scan_en_rise;
  end

  always @(negedge scan_en) if (armed && test_mode && last_select_change > last_scan_en_rise) begin
    if ($realtime - last_select_change < least_setup)
      least_setup = $realtime - last_select_change;
  end

  // domains that pulse in each capture, against the select at the fall of scan_en
  bit         capture_window = 0;
  logic [1:0] window_select;
  int         window_pulses [CLOCKS];
  int         windows = 0;
  int         single_domain = 0;
  int         no_domain = 0;
  int         several_domains = 0;
  int         other_domain = 0;
  int         capture_passed = 0;
  int         capture_failed = 0;

  task automatic close_window;
    int domains;
    int pulsed;

    if (capture_window) begin
      windows++;
      domains = 0;
      pulsed = 0;
      for (int clock = 0; clock < CLOCKS; clock++)
        if (window_pulses[clock] > 0) begin
          domains++;
          pulsed = clock + 1;
        end

      if (domains == 0)
        no_domain++;
      else if (domains == 1)
        single_domain++;
      else
        several_domains++;
      if (domains == 1 && pulsed != window_select)
        other_domain++;

      if ((window_select == 2'b00 && domains == 0) ||
          (domains == 1 && pulsed == window_select && window_pulses[pulsed - 1] == 2)) begin
        capture_passed++;
      end else begin
        capture_failed++;
        if (capture_failed <= 10 || (domains > 1 && several_domains <= 10))
          $display("FAIL at %0.3f ns: test_occ_sel %b, capture pulses dsp %0d fec %0d ring %0d",
                   $realtime, window_select, window_pulses[0], window_pulses[1], window_pulses[2]);
      end
    end
    capture_window = 0;
  endtask

  always @(negedge scan_en) if (armed && test_mode) begin
    close_window();
    capture_window = 1;
    window_select = test_occ_sel;
    window_pulses = '{0, 0, 0};
  end

  always @(posedge scan_en) close_window();
  always @(negedge test_mode) close_window();

  always @(posedge clk_out[0]) if (capture_window) window_pulses[0]++;
  always @(posedge clk_out[1]) if (capture_window) window_pulses[1]++;
  always @(posedge clk_out[2]) if (capture_window) window_pulses[2]++;

  task automatic coverage_check(input bit ok, input string what);
    if (ok) begin
      coverage_passed++;
    end else begin
      coverage_failed++;
      $display("FAIL coverage: %s", what);
    end
  endtask

  function automatic int bins_missed(input int kind, input int clock, input bit capture);
    int missed;
    int bin_count;

    missed = 0;
    bin_count = $rtoi(periods[clock] / STEP + 0.001);
    for (int slot = 0; slot < bin_count; slot++)
      if (!(capture ? capture_hit[clock][slot] : phase_hit[kind][clock][slot]))
        missed++;
    return missed;
  endfunction

  // Stride 7 reaches every phase bin of the clocks at 7.518 ns but misses two bins of clk_dsp at 6.667 ns,
  // so the stride is the first from 7 on, prime to the window, whose changes land in every bin of each clock.
  function automatic int select_stride(input int pattern_count);
    bit hit [MAX_BINS];
    real when;
    real phase;
    int bin_count;
    int slot;
    int missed;

    for (int stride = 7; stride < SELECT_OFFSETS; stride += 2) begin
      if (stride % 3 == 0 || stride % 5 == 0)
        continue;
      missed = 0;
      for (int clock = 0; clock < CLOCKS; clock++) begin
        bin_count = $rtoi(periods[clock] / STEP + 0.001);
        for (int slot = 0; slot < bin_count; slot++)
          hit[slot] = 1'b0;
        for (int index = 0; index < pattern_count; index++)
          for (int capture = 0; capture < CAPTURES; capture++) begin
            when = FIRST_PATTERN + index * (PATTERN + STEP) + SHIFT_START + capture * (SHIFT_LENGTH + CAPTURE_LENGTH)
                   + STEP * (1 + (index * CAPTURES + capture) * stride % SELECT_OFFSETS);
            phase = when - first_rises[clock] - periods[clock] * $floor((when - first_rises[clock]) / periods[clock]);
            if (phase > periods[clock] - 0.0005)
              phase = 0.0;
            slot = $rtoi(phase / STEP + 0.001);
            hit[slot < bin_count ? slot : bin_count - 1] = 1'b1;
          end
        for (int slot = 0; slot < bin_count; slot++)
          missed += !hit[slot];
      end
      if (missed == 0)
        return stride;
    end
    return 7;
  endfunction

  // tester
  int    stride;
  string violation;
  int    patterns;
  real   base;
  real   scan_offset;
  real   shift_start;
  real   capture_start;

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  event burst;
  real  burst_rise;
  event select_change;
  real  select_time;
  logic [1:0] select_next;

  always @(select_change) begin
    wait_until(select_time);
    test_occ_sel = select_next;
  end

  always @(burst) begin
    for (int pulse = 0; pulse < SCAN_PULSES; pulse++) begin
      wait_until(burst_rise + pulse * SCAN_PERIOD);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("violate=%s", violation))
      violation = "none";
    // reset pins may pulse in test mode; the controller must keep its gate shut
    if ($test$plusargs("reset_pulse"))
      violation = "reset";
    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 400;
    $display("controller sweep: %0d patterns, %0.1f ns step, violation %0s", patterns, STEP, violation);
    stride = select_stride(patterns);
    $display("clk_dsp period %0.3f ns, clock run at %0.3f ns, test_occ_sel stride %0d", dsp_period, dsp_clock, stride);

    #203.3;
    rst_n = 1'b1;
    #300.0;
    armed = 1'b1;

    for (int index = 0; index < patterns; index++) begin
      base = FIRST_PATTERN + index * (PATTERN + STEP);
      scan_offset = STEP * (1 + index % SCAN_OFFSETS);

      wait_until(base);
      test_mode = 1'b1;

      for (int capture = 0; capture < CAPTURES; capture++) begin
        shift_start = base + SHIFT_START + capture * (SHIFT_LENGTH + CAPTURE_LENGTH);
        capture_start = shift_start + SHIFT_LENGTH;

        // scan_en moves only while scan_clk is low, scan_offset ahead of its rise or after its fall
        wait_until(shift_start);
        scan_en = 1'b1;
        burst_rise = shift_start + scan_offset;
        -> burst;

        // the select for this capture, within the protocol or a moment after the fall of scan_en
        select_next = 2'((index + capture) % 4);
        if (violation == "select")
          select_time = capture_start + SELECT_SKEW;
        else
          select_time = shift_start + STEP * (1 + (index * CAPTURES + capture) * stride % SELECT_OFFSETS);
        -> select_change;
        if (violation == "test_mode" && capture == CAPTURES - 1) begin
          wait_until(shift_start + 90.0);
          test_mode = 1'b0;
        end
        wait_until(capture_start);
        scan_en = 1'b0;

        if (violation == "capture" && capture < CAPTURES - 1) begin
          wait_until(capture_start + 40.0);
          scan_en = 1'b1;
        end

        // the protocol says nothing of the reset pins in test mode
        if (violation == "reset" && capture == 0) begin
          wait_until(capture_start + 250.0);
          rst_n = 1'b0;
          #120.0;
          rst_n = 1'b1;
        end
      end

      wait_until(capture_start + CAPTURE_LENGTH);
      test_mode = 1'b0;
    end

    wait_until(base + PATTERN);
    scan_clk = 1'b0;
    test_mode = 1'b0;
    #100.0;
    finish_run();
  end

  // scan_en rises and falls at the same offset within the scan_clk low phase
  always @(scan_en) if (armed && test_mode && violation == "none")
    scan_hit[scan_en][$rtoi(scan_offset / STEP + 0.5)] = 1'b1;

  task automatic finish_run;
    string kinds [EDGE_KINDS] = '{"test_mode rise", "test_mode fall", "scan_en rise", "scan_en fall",
                                  "test_occ_sel change"};
    string names [CLOCKS] = '{"clk_dsp", "clk_fec", "clk_ring"};
    int missed;
    int passed;
    int failed;

    for (int kind = 0; kind < EDGE_KINDS; kind++)
      for (int clock = 0; clock < CLOCKS; clock++) begin
        missed = bins_missed(kind, clock, 0);
        coverage_check(missed == 0, $sformatf("%0s: %0d of the 0.1 ns phase bins of %0s not reached",
                                              kinds[kind], missed, names[clock]));
      end

    for (int clock = 0; clock < CLOCKS; clock++) begin
      missed = bins_missed(0, clock, 1);
      coverage_check(missed == 0, $sformatf("capture in %0s: %0d of its 0.1 ns phase bins not reached",
                                            names[clock], missed));
    end

    if (violation == "none")
      for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
        missed = 0;
        for (int offset = 1; offset <= SCAN_OFFSETS; offset++)
          if (!scan_hit[edge_kind][offset])
            missed++;
        coverage_check(missed == 0, $sformatf("scan_en %0s: %0d of the %0d scan_clk low-phase offsets not reached",
                                              edge_kind ? "rise" : "fall", missed, SCAN_OFFSETS));
      end

    if (violation == "none") begin
      coverage_check(select_changes == patterns * CAPTURES - 1 && select_outside == 0,
                     $sformatf("%0d test_occ_sel changes, %0d of them with scan_en low", select_changes,
                               select_outside));
      coverage_check(least_setup >= SELECT_SETUP - TOLERANCE && least_setup <= SELECT_SETUP + STEP / 2.0,
                     $sformatf("least test_occ_sel setup to the scan_en fall %0.3f ns", least_setup));
      coverage_check(least_after_rise <= STEP + TOLERANCE,
                     $sformatf("earliest test_occ_sel change %0.3f ns after the scan_en rise", least_after_rise));
    end

    $display("select: %0d changes, %0d with scan_en low, least setup %0.3f ns, earliest %0.3f ns after the rise",
             select_changes, select_outside, least_setup, least_after_rise);
    $display("captures: %0d, one domain %0d, none %0d, two or more domains %0d, unselected domain %0d",
             windows, single_domain, no_domain, several_domains, other_domain);
    $display("captures: %0d passed, %0d failed", capture_passed, capture_failed);
    monitor_dsp.report("dsp");
    monitor_fec.report("fec");
    monitor_ring.report("ring");
    $display("coverage: %0d passed, %0d failed", coverage_passed, coverage_failed);

    passed = monitor_dsp.passed + monitor_fec.passed + monitor_ring.passed + coverage_passed + capture_passed;
    failed = monitor_dsp.failed + monitor_fec.failed + monitor_ring.failed + coverage_failed + capture_failed;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed == 0)
      $fatal(1, "controller sweep failed");
    $finish;
  endtask

endmodule
