`timescale 1ns / 1ps

`define CHECK(cond, msg) begin checks++; if (!(cond)) fail($sformatf msg); end

module hermippe_demod_tb;

  localparam int WORDS = 256;
  localparam int FRAME_SAMPLES = 4160;
  localparam int CODEWORD_SAMPLES = 4096;
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_CODEWORDS = 64;
  localparam int LOG_SIZE = 4096;

  localparam real FEC_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_WIDTH = 120.0;
  localparam real RING_HOLD_WIDTH = 2000.0;

  // allowed distance between consecutive codeword starts and a multiple of the frame time
  localparam real SPACING_TOLERANCE = 2.0 * FEC_PERIOD;

  // ring packets
  localparam logic [7:0] NODE_WRITE = 8'h05;
  localparam logic [7:0] NODE_READ = 8'h85;
  localparam logic [7:0] DONE_BIT = 8'h40;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_EST_STEP = 8'h02;
  localparam logic [7:0] ADDR_EQ_STEP = 8'h03;
  localparam logic [7:0] ADDR_EQ_RADIUS = 8'h04;
  localparam logic [7:0] ADDR_SYNC_CFG = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_CW_COUNT = 8'h11;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h12;
  localparam logic [7:0] ADDR_LOSS_COUNT = 8'h13;
  localparam logic [7:0] ADDR_EVENT = 8'h14;

  localparam logic [15:0] BLOCK_ID = 16'hD3A4;

  typedef enum int {FEED_ZERO, FEED_FILE, FEED_NOISE} feed_t;
  typedef enum int {READY_LOW, READY_HIGH, READY_PATTERN, READY_SLOW, READY_RANDOM} ready_t;
  typedef enum int {RESET_DSP, RESET_FEC, RESET_RING} reset_t;

  // ports
  logic        clk_dsp = 1'b0;
  logic        clk_fec = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_fec_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_sop;
  logic        dec_ready = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  test_occ_sel = 2'b00;
  logic [9:0]  scan_in = '0;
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
    .dec_ready      (dec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_occ_sel   (test_occ_sel),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run bookkeeping
  string test = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  bit verbose = 1'b0;
  int checks = 0;
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("NOTE at %0.3f ns: %s", $realtime, what);
  endfunction

  // Monitors bound inside the design (tb/demod_monitors.sv, extra bench only) register here and count their
  // checks, since the testbench itself never looks inside dut.
  localparam int MONITOR_SLOTS = 8;
  int fbuf_monitors = 0;
  string fbuf_names [MONITOR_SLOTS];
  longint fbuf_writes [MONITOR_SLOTS] = '{default: 0};
  longint fbuf_reads [MONITOR_SLOTS] = '{default: 0};
  longint fbuf_bad_writes [MONITOR_SLOTS] = '{default: 0};
  longint fbuf_bad_reads [MONITOR_SLOTS] = '{default: 0};
  int cfg_monitors = 0;
  string cfg_names [MONITOR_SLOTS];
  int cfg_resends [MONITOR_SLOTS] = '{default: 0};
  int cfg_transfers [MONITOR_SLOTS] = '{default: 0};
  int cfg_copies [MONITOR_SLOTS] = '{default: 0};

  // frame buffers read at the decoder port, from rd = 0 after each pointer reset
  bit buffer_used [4] = '{default: 1'b0};
  int pointer_reads = 0;

  // vectors
  logic [67:0] samples [0:MAX_SAMPLES-1];
  logic [31:0] expected [0:MAX_CODEWORDS*WORDS-1];
  logic [31:0] meta [0:9];
  int sample_count = 0;
  int codeword_count = 0;
  int first_marker_end = 0;

  // aperture removal: AP_OFF segments of a case, marker ends of its codewords, and the latency monitors
  localparam int MAX_SEGMENTS = 8;
  int segment_count = 0;
  longint segment_first [MAX_SEGMENTS];
  logic [3:0] segment_mask [MAX_SEGMENTS];
  logic [31:0] marker_ends [0:MAX_CODEWORDS-1];
  real ap_off_edge_time = 0.0;
  int ap_off_monitors = 0;
  int ap_off_latencies = 0;
  int ap_off_latency_min = 1 << 30;
  int ap_off_latency_max = 0;
  int x_ok_latencies = 0;
  int x_ok_latency_min = 1 << 30;
  int x_ok_latency_max = 0;
  bit ap_off_pending = 1'b0;
  logic [3:0] ap_off_target = '0;
  real ap_off_change_time = 0.0;
  longint ap_off_change_edge = 0;
  logic [3:0] ap_off_ring = '0;
  int ap_off_resends = 0;
  int ap_off_resend_sample = -1000;
  int ap_off_transfer_monitors = 0;
  longint ap_off_start_edge = 0;
  real ap_off_start_time = 0.0;
  int ap_off_flights = 0;
  int ap_off_flight_start_max = 0;
  int ap_off_flight_latency_max = 0;
  int ap_off_from_start_min = 1 << 30;
  int ap_off_from_start_max = 0;

  // clocks
  real dsp_period = 7.518;
  real dsp_t0 = 0.37;
  real fec_t0 = 3.05;
  real ring_t0 = 11.7;
  real scan_t0 = 25.3;
  bit scan_running = 1'b0;
  longint scan_pulses = 0;
  longint dsp_edges = 0;
  longint fec_edges = 0;
  longint ring_edges = 0;
  real dsp_rise_time = -1000.0;
  real fec_rise_time = -1000.0;
  real ring_rise_time = -1000.0;

  function automatic real dsp_rise(longint k);
    return dsp_t0 + real'(k - 1) * dsp_period;
  endfunction

  function automatic longint dsp_count_at(real t);
    if (t < dsp_t0)
      return 0;
    return longint'($rtoi((t - dsp_t0) / dsp_period + 1.0e-6)) + 1;
  endfunction

  function automatic real ring_rise(longint k);
    return ring_t0 + real'(k - 1) * RING_PERIOD;
  endfunction

  function automatic longint ring_count_at(real t);
    if (t < ring_t0)
      return 0;
    return longint'($rtoi((t - ring_t0) / RING_PERIOD + 1.0e-6)) + 1;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge clk_ring);
  endtask

  // The testbench follows each clock controller from the test pins as the specification gives it: two-flop
  // synchronizers, a gate closed one edge after the synchronized test_mode, and opened for exactly the two
  // edges after a synchronized fall of scan_en in the selected domain. The sample feed and the decoder port
  // monitor skip the edges that this model holds back, so a domain that gets any other edges is put out of
  // step with its data. Index 0 is the dsp controller, index 1 the fec controller.
  logic [1:0] occ_mode_meta = '0;
  logic [1:0] occ_mode_sync = '0;
  logic [1:0] occ_enable_meta = '0;
  logic [1:0] occ_enable_sync = '0;
  logic [1:0] occ_enable_last = '0;
  logic [1:0] occ_second = '0;
  logic [1:0] occ_hold = '0;
  logic [1:0] occ_select_meta [2] = '{2'b00, 2'b00};
  logic [1:0] occ_select_sync [2] = '{2'b00, 2'b00};
  longint occ_held [2] = '{0, 0};
  bit fec_passes = 1'b1;

  function automatic bit occ_passes(int domain);
    return !occ_hold[domain] && !(test_mode && scan_en);
  endfunction

  function automatic void occ_step(int domain);
    logic [1:0] select = domain == 0 ? 2'b01 : 2'b10;
    logic start = occ_mode_sync[domain] && occ_enable_last[domain] && !occ_enable_sync[domain]
                  && occ_select_sync[domain] == select;
    if (!occ_passes(domain))
      occ_held[domain]++;
    occ_hold[domain] = occ_mode_sync[domain] && !start && !occ_second[domain];
    occ_second[domain] = start;
    occ_enable_last[domain] = occ_enable_sync[domain];
    occ_mode_sync[domain] = occ_mode_meta[domain];
    occ_mode_meta[domain] = test_mode;
    occ_enable_sync[domain] = occ_enable_meta[domain];
    occ_enable_meta[domain] = scan_en;
    occ_select_sync[domain] = occ_select_meta[domain];
    occ_select_meta[domain] = test_occ_sel;
  endfunction

  // sample feed
  feed_t feed_mode = FEED_ZERO;
  longint feed_base_edge = 0;

  function automatic real sample_time(longint n);
    return dsp_rise(feed_base_edge + n);
  endfunction

  function automatic void drive_sample();
    longint n = dsp_edges + 1 - feed_base_edge;
    logic [67:0] word = '0;
    case (feed_mode)
      FEED_FILE: if (n >= 0 && n < sample_count) word = samples[n];
      FEED_NOISE: word = {3'b000, 1'($urandom), $urandom, $urandom};
      default: word = '0;
    endcase
    smp_valid = word[64];
    smp_data = word[63:0];
  endfunction

  task automatic dsp_clock();
    #(dsp_t0);
    forever begin
      dsp_edges++;
      if (!occ_passes(0))
        feed_base_edge++;
      occ_step(0);
      dsp_rise_time = $realtime;
      clk_dsp = 1'b1;
      #1.0;
      drive_sample();
      #(dsp_period / 2.0 - 1.0);
      clk_dsp = 1'b0;
      #(dsp_period / 2.0);
    end
  endtask

  // decoder ready
  ready_t ready_mode = READY_LOW;
  longint ready_force_until = 0;

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: dec_ready = 1'b1;
      READY_PATTERN: dec_ready = (fec_edges % 8) != 5;
      READY_SLOW: dec_ready = (fec_edges % 4) == 0;
      READY_RANDOM: dec_ready = $urandom_range(0, 3) != 0;
      default: dec_ready = 1'b0;
    endcase
    if (fec_edges < ready_force_until)
      dec_ready = 1'b1;
  endfunction

  task automatic fec_clock();
    #(fec_t0 - 0.1);
    forever begin
      fec_passes = occ_passes(1);
      fec_monitor();
      #0.1;
      occ_step(1);
      fec_edges++;
      fec_rise_time = $realtime;
      clk_fec = 1'b1;
      #1.0;
      drive_ready();
      #4.0;
      clk_fec = 1'b0;
      #4.9;
    end
  endtask

  // ring byte driver and output log
  logic [8:0] ring_tx [$];
  int ring_tx_tag [$];
  longint ring_tag_edge [0:255];
  int ring_next_tag = 0;
  logic [8:0] ring_log [0:LOG_SIZE-1];

  function automatic void drive_ring();
    logic [8:0] entry = '0;
    int tag = -1;
    if (ring_tx.size() != 0) begin
      entry = ring_tx.pop_front();
      tag = ring_tx_tag.pop_front();
      if (tag >= 0)
        ring_tag_edge[tag] = ring_edges + 1;
    end
    ring_in_valid = entry[8];
    ring_in_data = entry[7:0];
  endfunction

  function automatic void ring_monitor();
    ring_log[(ring_edges + 1) % LOG_SIZE] = {ring_out_valid, ring_out_data};
  endfunction

  task automatic ring_clock();
    #(ring_t0 - 0.2);
    forever begin
      ring_monitor();
      #0.2;
      ring_edges++;
      ring_rise_time = $realtime;
      clk_ring = 1'b1;
      #5.0;
      drive_ring();
      #15.0;
      clk_ring = 1'b0;
      #19.8;
    end
  endtask

  task automatic scan_clock();
    #(scan_t0);
    forever begin
      scan_clk = scan_running;
      if (scan_running)
        scan_pulses++;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  // decoder port monitor and scoreboard
  bit monitor_on = 1'b0;
  int fec_reset_strobes = 0;
  int dsp_reset_strobes = 0;
  int quiet_strobes = 0;
  bit previous_wait = 1'b0;
  logic previous_sop = 1'b0;
  logic [31:0] previous_data = '0;
  bit sop_seen = 1'b0;
  real sop_present_time = 0.0;
  logic [31:0] words [0:WORDS-1];
  int word_count = 0;
  bit abandon_ok = 1'b0;
  bit codeword_dead = 1'b0;
  real codeword_sop_time = 0.0;
  longint valid_strobes = 0;
  longint transfers = 0;
  int abandoned = 0;
  int completed_since_fec_reset = 0;
  int sops_since_mark = 0;

  int sb_next = 0;
  real sb_epoch_time = 0.0;
  int sb_skip_budget = 0;
  int sb_mismatch_budget = 0;
  bit sb_expect_differ = 1'b0;
  bit sb_old_tolerant = 1'b0;
  int matched = 0;
  int missing = 0;
  int unexpected = 0;
  int tolerated = 0;
  int received = 0;
  int old_accepted = 0;
  int beyond_file = 0;
  int differing = 0;
  bit delivered [0:MAX_CODEWORDS-1];
  real delivered_sop [0:MAX_CODEWORDS-1];
  int last_index = -1;
  real last_sop_time = 0.0;
  bit spacing_valid = 1'b0;
  int spacing_mode = 0;
  int spacing_gaps = 0;
  int spacing_checked = 0;

  function automatic bit codeword_equal(int index);
    for (int w = 0; w < WORDS; w++)
      if (words[w] !== expected[index * WORDS + w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_difference(int index);
    int differences = 0;
    int first = -1;
    for (int w = 0; w < WORDS; w++)
      if (words[w] !== expected[index * WORDS + w]) begin
        differences++;
        if (first < 0)
          first = w;
      end
    if (first >= 0)
      $display("  against expected codeword %0d: %0d words differ, first word %0d seen %08h expected %08h",
               index, differences, first, words[first], expected[index * WORDS + first]);
  endfunction

  function automatic void check_spacing(int index);
    real frame = real'(FRAME_SAMPLES) * dsp_period;
    real delta;
    int multiple;
    if (spacing_mode == 0 || !spacing_valid || last_index < 0 || index != last_index + 1)
      return;
    delta = codeword_sop_time - last_sop_time;
    multiple = $rtoi(delta / frame + 0.5);
    if (multiple > 1)
      spacing_gaps++;
    spacing_checked++;
    `CHECK(multiple >= 1 && (spacing_mode == 2 || multiple == 1)
           && delta - real'(multiple) * frame <= SPACING_TOLERANCE
           && real'(multiple) * frame - delta <= SPACING_TOLERANCE,
           ("codeword %0d starts %0.3f ns after codeword %0d, expected %0s of %0.3f ns within %0.1f ns",
            index, delta, last_index, spacing_mode == 2 ? "a multiple" : "exactly one frame", frame,
            SPACING_TOLERANCE))
  endfunction

  function automatic void score_codeword();
    int found = -1;
    received++;

    // begun before the last stream restart
    if (codeword_sop_time < sb_epoch_time) begin
      old_accepted++;
      if (sb_old_tolerant)
        return;
      for (int i = 0; i < codeword_count && found < 0; i++)
        if (codeword_equal(i))
          found = i;
      `CHECK(found >= 0 || sb_mismatch_budget > 0,
             ("codeword begun at %0.3f ns before the restart matches no expected codeword", codeword_sop_time))
      if (found < 0 && sb_mismatch_budget > 0) begin
        sb_mismatch_budget--;
        tolerated++;
      end
      return;
    end

    for (int i = sb_next; i < codeword_count && found < 0; i++)
      if (codeword_equal(i))
        found = i;

    if (sb_expect_differ) begin
      `CHECK(found < 0, ("codeword begun at %0.3f ns equals expected codeword %0d although a non-default configuration is in use",
                         codeword_sop_time, found))
      differing++;
      return;
    end

    // the framer stays locked past the end of the vectors and may deliver a codeword of the zero samples after it
    if (found < 0 && feed_mode == FEED_FILE && codeword_sop_time > sample_time(sample_count)) begin
      beyond_file++;
      note($sformatf("codeword offered at %0.1f ns, after the end of the sample file, is not judged", codeword_sop_time));
      spacing_valid = 1'b0;
      return;
    end

    if (found < 0) begin
      if (sb_mismatch_budget > 0) begin
        sb_mismatch_budget--;
        tolerated++;
        note($sformatf("codeword begun at %0.3f ns differs from the expectation and is tolerated", codeword_sop_time));
        spacing_valid = 1'b0;
        return;
      end
      unexpected++;
      fail($sformatf("codeword begun at %0.3f ns matches no expected codeword from index %0d on", codeword_sop_time, sb_next));
      if (sb_next < codeword_count)
        report_difference(sb_next);
      checks++;
      return;
    end

    checks++;
    if (found > sb_next) begin
      missing += found - sb_next;
      `CHECK(found - sb_next <= sb_skip_budget,
             ("codewords %0d to %0d never arrived before codeword %0d", sb_next, found - 1, found))
      sb_skip_budget = (found - sb_next > sb_skip_budget) ? 0 : sb_skip_budget - (found - sb_next);
      spacing_valid = 1'b0;
    end
    check_spacing(found);
    if (verbose)
      note($sformatf("expected codeword %0d arrived, offered from %0.1f ns", found, codeword_sop_time));
    delivered[found] = 1'b1;
    delivered_sop[found] = codeword_sop_time;
    matched++;
    last_index = found;
    last_sop_time = codeword_sop_time;
    spacing_valid = 1'b1;
    sb_next = found + 1;
  endfunction

  function automatic void fec_monitor();
    bit transfer;
    if (!rst_fec_n)
      fec_reset_strobes++;
    else
      fec_reset_strobes = 0;
    if (!rst_dsp_n)
      dsp_reset_strobes++;
    else
      dsp_reset_strobes = 0;
    if (!rst_fec_n || !rst_dsp_n)
      quiet_strobes = 0;
    else
      quiet_strobes++;
    if (!monitor_on || !fec_passes)
      return;

    // no word offered while the reader is in reset
    if (fec_reset_strobes >= 1)
      `CHECK(dec_valid === 1'b0, ("dec_valid is %b during rst_fec_n", dec_valid))
    if (dsp_reset_strobes >= 3)
      `CHECK(dec_valid === 1'b0, ("dec_valid is %b while rst_dsp_n has been low for %0d clk_fec cycles",
                                  dec_valid, dsp_reset_strobes))
    if ((fec_reset_strobes >= 1 || dsp_reset_strobes >= 3) && word_count != 0)
      codeword_dead = 1'b1;

    // an offered word holds until taken
    if (previous_wait && quiet_strobes >= 4)
      `CHECK(dec_valid === 1'b1 && dec_sop === previous_sop && dec_data === previous_data,
             ("offered word changed before it was taken: valid %b sop %b data %08h, held sop %b data %08h",
              dec_valid, dec_sop, dec_data, previous_sop, previous_data))
    previous_wait = dec_valid === 1'b1 && dec_ready === 1'b0;
    previous_sop = dec_sop;
    previous_data = dec_data;

    if (dec_valid === 1'b1)
      valid_strobes++;
    if (dec_valid !== 1'b1)
      sop_seen = 1'b0;
    else if (dec_sop === 1'b1 && !sop_seen) begin
      sop_seen = 1'b1;
      sop_present_time = $realtime;
    end

    transfer = dec_valid === 1'b1 && dec_ready === 1'b1;
    if (!transfer)
      return;
    transfers++;
    if (dec_sop === 1'b1) begin
      sops_since_mark++;
      buffer_used[pointer_reads % 4] = 1'b1;
      if (word_count != 0) begin
        if (abandon_ok || codeword_dead)
          abandoned++;
        else
          fail($sformatf("codeword begun at %0.3f ns cut short after %0d words by a new dec_sop", codeword_sop_time, word_count));
      end
      word_count = 0;
      codeword_dead = 1'b0;
      abandon_ok = 1'b0;
      codeword_sop_time = sop_present_time;
      sop_seen = 1'b0;
    end else if (word_count == 0 || codeword_dead) begin
      fail($sformatf("word %08h taken without a codeword in progress (dec_sop low)", dec_data));
      return;
    end
    words[word_count] = dec_data;
    word_count++;
    if (word_count == WORDS) begin
      completed_since_fec_reset++;
      pointer_reads++;
      score_codeword();
      word_count = 0;
    end
  endfunction

  // outputs change only just after their own clock edge, or when their own reset asserts
  real fec_reset_fall = -1.0;
  real ring_reset_fall = -1.0;
  bit edge_checks_on = 1'b0;
  longint output_edge_checks = 0;

  always @(dec_valid or dec_sop or dec_data) begin
    if (edge_checks_on && $realtime != fec_reset_fall) begin
      output_edge_checks++;
      if ($realtime - fec_rise_time > 1.0)
        fail($sformatf("dec_ outputs changed %0.3f ns after the last clk_fec rise (valid %b sop %b data %08h)",
                       $realtime - fec_rise_time, dec_valid, dec_sop, dec_data));
    end
  end

  always @(ring_out_valid or ring_out_data) begin
    if (edge_checks_on && $realtime != ring_reset_fall) begin
      output_edge_checks++;
      if ($realtime - ring_rise_time > 1.0)
        fail($sformatf("ring outputs changed %0.3f ns after the last clk_ring rise", $realtime - ring_rise_time));
    end
  end

  // register model
  logic [15:0] model [0:255];
  int ring_latency = 0;
  int ring_first_cycle_taken = 0;
  int ring_first_cycle_ignored = 0;

  function automatic bit is_rw(logic [7:0] address);
    return address >= ADDR_CONTROL && address <= ADDR_SYNC_CFG;
  endfunction

  function automatic logic [15:0] rw_mask(logic [7:0] address);
    case (address)
      ADDR_CONTROL: return 16'h00F7;
      ADDR_EST_STEP: return 16'h0007;
      ADDR_EQ_STEP: return 16'h000F;
      ADDR_EQ_RADIUS: return 16'hFFFF;
      ADDR_SYNC_CFG: return 16'h0077;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void model_defaults();
    for (int a = 0; a < 256; a++)
      model[a] = 16'h0000;
    model[ADDR_ID] = BLOCK_ID;
    model[ADDR_CONTROL] = 16'h0003;
    model[ADDR_EST_STEP] = 16'h0001;
    model[ADDR_EQ_STEP] = 16'h0003;
    model[ADDR_EQ_RADIUS] = 16'h4000;
    model[ADDR_SYNC_CFG] = 16'h0033;
  endfunction

  // ring transactions
  task automatic ring_push(input logic [7:0] bytes [$], output int tag);
    tag = ring_next_tag;
    ring_next_tag = (ring_next_tag + 1) % 256;
    ring_tag_edge[tag] = -1;
    foreach (bytes[i]) begin
      ring_tx.push_back({1'b1, bytes[i]});
      ring_tx_tag.push_back(i == 0 ? tag : -1);
    end
    ring_tx.push_back(9'h000);
    ring_tx_tag.push_back(-1);
  endtask

  task automatic ring_drain();
    while (ring_tx.size() != 0)
      @(posedge clk_ring);
  endtask

  // collect the bytes forwarded for a burst whose first byte the node sampled at edge first
  task automatic ring_collect(input longint first, input int count, output logic [7:0] bytes [$], output bit complete);
    bytes = {};
    while (ring_edges < first + 3 + count + 1)
      @(posedge clk_ring);
    #1;
    if (ring_latency == 0) begin
      for (int latency = 1; latency <= 3 && ring_latency == 0; latency++)
        if (ring_log[(first + latency) % LOG_SIZE][8])
          ring_latency = latency;
      if (ring_latency != 0)
        note($sformatf("ring node forwards a byte %0d clk_ring cycle(s) after sampling it", ring_latency));
    end
    complete = ring_latency != 0;
    for (int i = 0; i < count; i++) begin
      logic [8:0] entry = ring_latency != 0 ? ring_log[(first + ring_latency + i) % LOG_SIZE] : 9'h000;
      if (!entry[8])
        complete = 1'b0;
      bytes.push_back(entry[7:0]);
    end
    if (ring_latency != 0 && ring_log[(first + ring_latency + count) % LOG_SIZE][8])
      complete = 1'b0;
  endtask

  task automatic ring_burst(input logic [7:0] bytes [$], output logic [7:0] response [$], output bit complete);
    int tag;
    ring_drain();
    ring_push(bytes, tag);
    ring_drain();
    ring_collect(ring_tag_edge[tag], bytes.size(), response, complete);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [7:0] response [$];
    bit complete;
    ring_burst('{NODE_WRITE, address, data[15:8], data[7:0]}, response, complete);
    `CHECK(complete && response[0] == (NODE_WRITE | DONE_BIT) && response[1] == address
           && response[2] == data[15:8] && response[3] == data[7:0],
           ("write of %04h to register %02h answered %0s", data, address, bytes_text(response, complete)))
    if (is_rw(address))
      model[address] = data & rw_mask(address);
    if (address == ADDR_EVENT)
      model[ADDR_EVENT] = model[ADDR_EVENT] & ~data;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [7:0] response [$];
    bit complete;
    ring_burst('{NODE_READ, address, 8'h00, 8'h00}, response, complete);
    `CHECK(complete && response[0] == (NODE_READ | DONE_BIT) && response[1] == address,
           ("read of register %02h answered %0s", address, bytes_text(response, complete)))
    data = {response[2], response[3]};
  endtask

  task automatic ring_read_check(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] data;
    ring_read(address, data);
    `CHECK(data === value, ("register %02h reads %04h, expected %04h", address, data, value))
  endtask

  task automatic check_registers();
    ring_read_check(ADDR_ID, BLOCK_ID);
    for (int a = ADDR_CONTROL; a <= ADDR_SYNC_CFG; a++)
      ring_read_check(8'(a), model[a]);
  endtask

  function automatic bit bytes_equal(logic [7:0] seen [$], logic [7:0] wanted [$]);
    if (seen.size() != wanted.size())
      return 1'b0;
    foreach (wanted[i])
      if (seen[i] !== wanted[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string bytes_text(logic [7:0] bytes [$], bit complete);
    string text = complete ? "" : "(incomplete) ";
    foreach (bytes[i])
      text = {text, $sformatf("%02h ", bytes[i])};
    return text;
  endfunction

  // resets
  bit stream_restart = 1'b1;

  task automatic assert_reset(reset_t which);
    case (which)
      RESET_DSP: begin
        rst_dsp_n = 1'b0;
        pointer_reads = 0;
        feed_mode = FEED_ZERO;
        abandon_ok = 1'b1;
        spacing_valid = 1'b0;
        if (stream_restart) begin
          sb_next = 0;
          sb_epoch_time = $realtime;
        end
      end
      RESET_FEC: begin
        fec_reset_fall = $realtime;
        rst_fec_n = 1'b0;
        pointer_reads = 0;
        abandon_ok = 1'b1;
        spacing_valid = 1'b0;
        sb_skip_budget += 2;
        completed_since_fec_reset = 0;
      end
      default: begin
        ring_reset_fall = $realtime;
        rst_ring_n = 1'b0;
        model_defaults();
      end
    endcase
  endtask

  // keeps the rise of rst_dsp_n at least 1 ns before a clk_dsp edge, then restarts the sample stream
  task automatic release_dsp(feed_t mode);
    longint count = dsp_count_at($realtime);
    real next_rise = dsp_rise(count + 1);
    if (next_rise - $realtime < 1.0)
      wait_until(next_rise + 0.5);
    else if ($realtime - dsp_rise(count) < 0.05)
      #0.5;
    rst_dsp_n = 1'b1;
    feed_base_edge = dsp_count_at($realtime) + 3;
    feed_mode = mode;
  endtask

  task automatic release_reset(reset_t which, feed_t mode);
    case (which)
      RESET_DSP: release_dsp(mode);
      RESET_FEC: rst_fec_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
    ready_force_until = fec_edges + 9;
  endtask

  // reset pulse with an optional ring packet whose first byte is sampled at the first clk_ring rise after the release
  longint reset_packet_edge = 0;

  task automatic pulse_reset(reset_t which, real width, input logic [7:0] packet [$], output logic [7:0] response [$],
                             output bit complete);
    real release_time;
    real push_time;
    longint next_ring;
    int tag = -1;
    response = {};
    complete = 1'b0;
    ring_drain();
    assert_reset(which);
    release_time = $realtime + width;
    next_ring = ring_count_at(release_time) + 1;
    push_time = ring_rise(next_ring) - RING_PERIOD + 4.0;
    if (packet.size() != 0) begin
      wait_until(push_time);
      ring_push(packet, tag);
    end
    wait_until(release_time);
    release_reset(which, FEED_FILE);
    if (tag >= 0) begin
      ring_drain();
      reset_packet_edge = ring_tag_edge[tag];
      ring_collect(ring_tag_edge[tag], packet.size(), response, complete);
    end
  endtask

  task automatic pulse(reset_t which, real width);
    logic [7:0] response [$];
    logic [7:0] none [$];
    bit complete;
    pulse_reset(which, width, none, response, complete);
  endtask

  // reset with a read or write in the first ring cycle after it ends; the ring itself is not reset here
  task automatic pulse_with_access(reset_t which, logic [7:0] header, logic [7:0] address, logic [15:0] data);
    logic [7:0] response [$];
    bit complete;
    logic [15:0] expect_data = header[7] ? model[address] : data;
    pulse_reset(which, RESET_WIDTH, '{header, address, data[15:8], data[7:0]}, response, complete);
    `CHECK(complete && response[0] == (header | DONE_BIT) && response[1] == address,
           ("access in the first ring cycle after a %0s reset answered %0s", which.name(), bytes_text(response, complete)))
    if (!header[7] && is_rw(address))
      model[address] = data & rw_mask(address);
    if (header[7] && is_rw(address))
      `CHECK({response[2], response[3]} == expect_data,
             ("register %02h read right after a %0s reset gives %02h%02h, expected %04h", address, which.name(),
              response[2], response[3], expect_data))
  endtask

  feed_t power_up_feed = FEED_FILE;

  task automatic power_up();
    // the resets fall 20 ns in, so that asynchronous resets see an edge as they would leaving X
    if (!$test$plusargs("reset_at_zero")) begin
      rst_dsp_n = 1'b1;
      rst_fec_n = 1'b1;
      rst_ring_n = 1'b1;
      #20.0;
    end
    rst_dsp_n = 1'b0;
    rst_fec_n = 1'b0;
    rst_ring_n = 1'b0;
    model_defaults();

    // +short_power_up releases all three after the minimum width
    if ($test$plusargs("short_power_up")) begin
      #(RESET_WIDTH);
      rst_ring_n = 1'b1;
      rst_fec_n = 1'b1;
    end else begin
      #200.0;
      rst_ring_n = 1'b1;
      #33.0;
      rst_fec_n = 1'b1;
      #31.0;
    end
    release_dsp(power_up_feed);
    monitor_on = 1'b1;
    #100.0;
    $asserton;
    edge_checks_on = 1'b1;
    ring_read_check(ADDR_ID, BLOCK_ID);
  endtask

  // positions in the sample stream
  real sop_latency = -1.0;

  function automatic longint marker_end(int index);
    return longint'(first_marker_end) + longint'(index) * FRAME_SAMPLES;
  endfunction

  // time at which symbol nibble*256+128 of codeword index enters the block
  function automatic real nibble_time(int index, int nibble);
    return sample_time(marker_end(index) + 1 + 2 * (256 * nibble + 128));
  endfunction

  // the pointer advance is placed 60 ns ahead of the codeword's predicted dec_sop, which allows for the
  // pointer synchronizer and the read register
  function automatic real advance_time(int index);
    return sample_time(marker_end(index)) + sop_latency - 60.0;
  endfunction

  task automatic measure_sop_latency(int index);
    if (!delivered[index]) begin
      fail($sformatf("codeword %0d not delivered, latency unknown", index));
      sop_latency = real'(CODEWORD_SAMPLES) * dsp_period + 100.0;
      return;
    end
    sop_latency = delivered_sop[index] - sample_time(marker_end(index));
    note($sformatf("dec_sop of codeword %0d is offered %0.1f ns (%0.1f clk_dsp cycles) after its marker ends",
                   index, sop_latency, sop_latency / dsp_period));
  endtask

  // waits until expected codeword index of the current stream has arrived
  task automatic wait_delivered(int index, real timeout);
    real limit = $realtime + timeout;
    while (sb_next <= index && $realtime < limit)
      #200.0;
    `CHECK(sb_next > index, ("expected codeword %0d did not arrive within %0.0f ns", index, timeout))
  endtask

  function automatic real codeword_timeout(int index);
    return sample_time(marker_end(index) + CODEWORD_SAMPLES + 3000) - $realtime + 5000.0;
  endfunction

  task automatic wait_valid(real timeout, output bit seen);
    real limit = $realtime + timeout;
    while (dec_valid !== 1'b1 && $realtime < limit)
      #50.0;
    seen = dec_valid === 1'b1;
  endtask

  task automatic load_case(string name);
    string dir = {case_root, "/", name};
    int fd;
    fd = $fopen({dir, "/meta.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("vector case %0s not found", dir));
      finish_run();
    end
    $fclose(fd);
    for (int i = 0; i < 10; i++)
      meta[i] = '0;
    $readmemh({dir, "/meta.hex"}, meta);
    sample_count = meta[0];
    codeword_count = meta[1];
    first_marker_end = meta[3];
    if (meta[5] != 0)
      note($sformatf("case %0s runs with SYNC_CFG %04h", name, meta[5]));
    if (meta[9] != 0)
      note($sformatf("case %0s runs with EQ_STEP %04h", name, meta[9]));
    if (sample_count > MAX_SAMPLES || codeword_count > MAX_CODEWORDS || codeword_count == 0) begin
      fail($sformatf("case %0s: %0d samples and %0d codewords do not fit the bench", name, sample_count, codeword_count));
      finish_run();
    end
    $readmemh({dir, "/samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({dir, "/codewords.hex"}, expected, 0, codeword_count * WORDS - 1);
    for (int i = 0; i < MAX_CODEWORDS; i++)
      delivered[i] = 1'b0;
    load_segments(dir);
    note($sformatf("case %0s: %0d samples, %0d expected codewords from frame %0d, first marker ends at sample %0d",
                   name, sample_count, codeword_count, meta[2], first_marker_end));
  endtask

  function automatic int buffer_of(string name);
    for (int i = 0; i + 4 < name.len(); i++)
      if (name.substr(i, i + 3) == "fbuf" && name[i + 4] >= "0" && name[i + 4] <= "3")
        return name[i + 4] - "0";
    return -1;
  endfunction

  // every frame buffer that the decoder port shows in use must have had its writes and reads checked
  function automatic void report_monitors();
    if ($test$plusargs("monitors"))
      `CHECK(fbuf_monitors == 4 && (cfg_monitors == 0 || cfg_monitors == 2),
             ("%0d frame buffer monitors and %0d configuration monitors bound, expected 4 and 2 (or 0 in a flat netlist)",
              fbuf_monitors, cfg_monitors))
    for (int i = 0; i < fbuf_monitors; i++) begin
      int buffer = buffer_of(fbuf_names[i]);
      $display("frame buffer monitor %0s: %0d writes and %0d reads checked, %0d writes off the clk_dsp rising edge, %0d reads off the clk_fec rising edge",
               fbuf_names[i], fbuf_writes[i], fbuf_reads[i], fbuf_bad_writes[i], fbuf_bad_reads[i]);
      `CHECK(buffer >= 0, ("frame buffer monitor %0s is bound to no frame buffer", fbuf_names[i]))
      if (buffer >= 0 && buffer_used[buffer])
        `CHECK(fbuf_writes[i] > 0 && fbuf_reads[i] > 0,
               ("frame buffer monitor %0s checked %0d writes and %0d reads, although the decoder port read fbuf%0d",
                fbuf_names[i], fbuf_writes[i], fbuf_reads[i], buffer))
    end
    report_ap_off_monitors();
    for (int i = 0; i < cfg_monitors; i++) begin
      $display("configuration monitor %0s: %0d whole transfers after a reset, %0d transfers, %0d copies checked",
               cfg_names[i], cfg_resends[i], cfg_transfers[i], cfg_copies[i]);
      `CHECK(cfg_resends[i] > 0, ("configuration monitor %0s saw no transfer after a reset", cfg_names[i]))
    end
  endfunction

  task automatic finish_run();
    report_monitors();
    $display("run %0s: %0d codewords received, %0d matched, %0d missing, %0d unexpected, %0d abandoned, %0d transfers",
             test, received, matched, missing, unexpected, abandoned, transfers);
    $display("run %0s: %0d checks, %0d output edge checks, %0d errors", test, checks, output_edge_checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // a run of several parts: each part but the last clears the scoreboard for the next
  bit more_parts = 1'b0;

  task automatic end_part();
    if (more_parts) begin
      more_parts = 1'b0;
      clear_scoreboard();
    end else begin
      finish_run();
    end
  endtask

  task automatic wait_feed_end(real margin);
    wait_until(sample_time(sample_count) + margin);
  endtask

  task automatic check_all_delivered();
    for (int i = 0; i < codeword_count; i++)
      `CHECK(delivered[i], ("expected codeword %0d never arrived", i))
  endtask

  // framer state and phase changes, for diagnosis
  task automatic poll_status(real end_time);
    logic [15:0] value;
    logic [15:0] previous = 16'hFFFF;
    while ($realtime < end_time) begin
      ring_read(ADDR_STATUS, value);
      if (value != previous)
        note($sformatf("STATUS %04h at sample %0d", value, dsp_count_at($realtime) - feed_base_edge));
      previous = value;
      #2000.0;
    end
  endtask

  // sustained workload, gaps and lost samples
  task automatic run_stream(string name, bit figure);
    real percent;
    int in_order = 0;
    logic [15:0] value;
    load_case(name);
    ready_mode = READY_PATTERN;
    spacing_mode = meta[7] != 0 ? 2 : 1;
    power_up();
    ring_read_check(ADDR_ID, BLOCK_ID);
    if (meta[5] != 0)
      ring_write(ADDR_SYNC_CFG, 16'(meta[5]));
    if (meta[6] != 0 || meta[9] != 0)
      config_from_reset();
    follow_segments();
    if ($test$plusargs("poll"))
      poll_status(sample_time(sample_count));
    wait_delivered(codeword_count - 1, sample_time(sample_count) - $realtime + 60000.0);
    wait_ring_cycles(30);
    for (int i = 0; i < codeword_count; i++)
      if (delivered[i])
        in_order++;
    percent = 100.0 * real'(in_order) / real'(codeword_count);
    if (figure)
      $display("FIGURE sample_rate_pct %0.2f", percent);
    `CHECK(in_order == codeword_count, ("%0d of %0d expected codewords arrived complete and in order", in_order, codeword_count))
    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords", unexpected, missing))
    `CHECK(spacing_checked == codeword_count - 1, ("%0d of %0d codeword spacings checked", spacing_checked, codeword_count - 1))
    ring_read_check(ADDR_CW_COUNT, 16'(received));
    ring_read_check(ADDR_DROP_COUNT, 16'h0000);
    ring_read_check(ADDR_LOSS_COUNT, 16'(meta[7]));
    ring_read(ADDR_STATUS, value);
    `CHECK(value[0] == 1'b1 && value[3:2] == 2'd2 && value[15:4] == '0,
           ("STATUS reads %04h after the last codeword, expected locked in LOCK", value))
    ring_read_check(ADDR_EVENT, meta[7] != 0 ? 16'h0001 : 16'h0000);
    if (meta[7] != 0)
      `CHECK(spacing_gaps == int'(meta[7]), ("%0d gaps between delivered codewords, %0d sync losses expected",
                                             spacing_gaps, meta[7]))
    check_recovery();
    if (meta[8] != 0)
      check_clean_frames();
    if (meta[6] != 0)
      check_resend();
    note($sformatf("stream %0s: %0d codewords received, %0d matched, %0d missing, %0d unexpected", name, received,
                   matched, missing, unexpected));
  endtask

  // scoreboard and monitors cleared ahead of a second power-up
  task automatic clear_scoreboard();
    monitor_on = 1'b0;
    edge_checks_on = 1'b0;
    feed_mode = FEED_ZERO;
    word_count = 0;
    codeword_dead = 1'b0;
    abandon_ok = 1'b0;
    sop_seen = 1'b0;
    previous_wait = 1'b0;
    valid_strobes = 0;
    transfers = 0;
    abandoned = 0;
    completed_since_fec_reset = 0;
    sops_since_mark = 0;
    sb_next = 0;
    sb_epoch_time = $realtime;
    sb_skip_budget = 0;
    sb_mismatch_budget = 0;
    matched = 0;
    missing = 0;
    unexpected = 0;
    tolerated = 0;
    received = 0;
    old_accepted = 0;
    beyond_file = 0;
    differing = 0;
    last_index = -1;
    last_sop_time = 0.0;
    spacing_valid = 1'b0;
    spacing_gaps = 0;
    spacing_checked = 0;
  endtask

  // each reset alone at the first, middle and last nibble and at the pointer advance
  task automatic run_reset_dsp();
    logic [15:0] value;
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 1;
    power_up();
    wait_delivered(1, codeword_timeout(1));
    measure_sop_latency(0);
    for (int position = 0; position < 4; position++) begin
      real target = position < 3 ? nibble_time(2, position == 0 ? 0 : (position == 1 ? 4 : 7)) : advance_time(2);
      int count_before = matched;
      wait_until(target);
      note($sformatf("rst_dsp_n pulse %0d", position));
      pulse_with_access(RESET_DSP, NODE_READ, ADDR_CONTROL, 16'h0000);
      wait_ring_cycles(40);
      ring_read(ADDR_STATUS, value);
      `CHECK(value[0] == 1'b0 && value[3:2] == 2'd0, ("STATUS reads %04h just after rst_dsp_n, expected SEARCH", value))
      ring_read_check(ADDR_DROP_COUNT, 16'h0000);
      ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
      wait_delivered(1, codeword_timeout(1));
      `CHECK(matched - count_before >= 2, ("only %0d codewords matched after rst_dsp_n pulse %0d", matched - count_before, position))
    end
    if (codeword_count > 2)
      wait_delivered(2, codeword_timeout(2));
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
    end_part();
  endtask

  // CW_COUNT against the codewords completed at the port, with rst_dsp_n falling just before the clk_fec
  // edge F1 that takes word 254 or word 0, or that first offers word 0. Every release is placed a whole
  // number of 5,000 clk_dsp periods (37.59 us, also 3,759 clk_fec periods) after the power-up release, so
  // codeword 0 of each restarted stream is first offered on the same clk_fec edge relative to its release.
  localparam longint ALIGN_EDGES = 5000;
  longint offer_base = 0;
  real offer_time = 0.0;

  function automatic real predicted_offer();
    return offer_time + dsp_rise(feed_base_edge) - dsp_rise(offer_base);
  endfunction

  // polls after every clk_fec edge until word is offered for the next edge, and returns that edge
  task automatic wait_offered(int word, output real edge_time);
    real limit = $realtime + codeword_timeout(0);
    bit found = 1'b0;
    while (!found && $realtime < limit) begin
      @(posedge clk_fec);
      #0.5;
      found = dec_valid === 1'b1 && (word == 0 ? dec_sop === 1'b1 : dec_sop === 1'b0 && word_count == word);
    end
    `CHECK(found, ("word %0d of codeword 0 was not offered after the restart", word))
    edge_time = fec_rise_time + FEC_PERIOD;
  endtask

  task automatic release_aligned(real earliest);
    longint count = offer_base - 3;
    while (dsp_rise(count) + 0.5 < earliest)
      count += ALIGN_EDGES;
    wait_until(dsp_rise(count) + 0.5);
    release_reset(RESET_DSP, FEED_FILE);
    `CHECK((feed_base_edge - offer_base) % ALIGN_EDGES == 0,
           ("stream restarted at clk_dsp edge %0d, not aligned with edge %0d", feed_base_edge, offer_base))
  endtask

  int count_read = 0;
  int count_completed = 0;

  // CW_COUNT must rise across the pulse by the codewords that the port completed across it
  task automatic count_across_dsp_reset(string what, real edge_time, real lead);
    logic [15:0] value;
    wait_until(edge_time - lead);
    assert_reset(RESET_DSP);
    release_aligned($realtime + RESET_WIDTH);
    wait_ring_cycles(40);
    ring_read(ADDR_CW_COUNT, value);
    note($sformatf("%0s, rst_dsp_n %0.0f ns before F1: codeword %0s, CW_COUNT %04h", what, lead,
                   completed_since_fec_reset > count_completed ? "completed" : $sformatf("cut after %0d words", word_count),
                   value));
    `CHECK(16'(value - count_read) == 16'(completed_since_fec_reset - count_completed),
           ("%0s, rst_dsp_n %0.0f ns before F1: CW_COUNT rose by %0d, the port completed %0d codewords", what, lead,
            16'(value - count_read), completed_since_fec_reset - count_completed))
    count_read = value;
    count_completed = completed_since_fec_reset;
  endtask

  task automatic run_count_at_reset();
    real leads [3] = '{1.0, 5.0, 9.0};
    real edge_time;
    real offer;
    load_case("workload");
    ready_mode = READY_HIGH;
    spacing_mode = 0;
    sb_skip_budget = MAX_CODEWORDS;
    power_up();
    offer_base = feed_base_edge;
    ring_read_check(ADDR_CW_COUNT, 16'h0000);
    foreach (leads[k]) begin
      wait_offered(254, edge_time);
      offer = codeword_sop_time - FEC_PERIOD + 0.1;
      if (k == 0)
        offer_time = offer;
      else
        `CHECK(offer - predicted_offer() < 0.01 && predicted_offer() - offer < 0.01,
               ("codeword 0 first offered at %0.3f ns, predicted %0.3f ns", offer, predicted_offer()))
      count_across_dsp_reset("word 254 taken on F1", edge_time, leads[k]);

      wait_offered(0, edge_time);
      offer = edge_time - FEC_PERIOD;
      `CHECK(offer - predicted_offer() < 0.01 && predicted_offer() - offer < 0.01,
             ("codeword 0 first offered at %0.3f ns, predicted %0.3f ns", offer, predicted_offer()))
      count_across_dsp_reset("word 0 taken on F1", edge_time, leads[k]);

      edge_time = predicted_offer();
      wait_until(edge_time - FEC_PERIOD + 0.5);
      `CHECK(dec_valid === 1'b0, ("codeword 0 offered before the predicted edge %0.3f ns", edge_time))
      count_across_dsp_reset("word 0 first offered on F1", edge_time, leads[k]);
      `CHECK(codeword_sop_time < edge_time || codeword_sop_time - edge_time - FEC_PERIOD + 0.1 < 0.01,
             ("word 0 first offered at %0.3f ns, after the predicted edge %0.3f ns", codeword_sop_time - FEC_PERIOD + 0.1,
              edge_time))
    end
    ring_read_check(ADDR_CW_COUNT, 16'(completed_since_fec_reset));
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
    finish_run();
  endtask

  task automatic run_reset_fec();
    int targets [4] = '{1, 3, 5, 7};
    int nibbles [3] = '{0, 4, 7};
    logic [15:0] value;
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 1;
    stream_restart = 1'b0;
    power_up();
    wait_delivered(0, codeword_timeout(0));
    measure_sop_latency(0);
    if (targets[3] > codeword_count - 1)
      targets[3] = codeword_count - 1;
    for (int position = 0; position < 4; position++) begin
      int index = targets[position];
      wait_until(position < 3 ? nibble_time(index, nibbles[position]) : advance_time(index));
      note($sformatf("rst_fec_n pulse %0d in codeword %0d", position, index));
      pulse_with_access(RESET_FEC, NODE_WRITE, ADDR_CONTROL, 16'h0003);
      wait_ring_cycles(60);
      ring_read_check(ADDR_CW_COUNT, 16'(completed_since_fec_reset));
      ring_read(ADDR_STATUS, value);
      `CHECK(value[0] == 1'b1 && value[3:2] == 2'd2, ("STATUS reads %04h after rst_fec_n, the framer must stay locked", value))
    end
    wait_until(sample_time(sample_count) + 40000.0);
    wait_ring_cycles(30);
    ring_read_check(ADDR_CW_COUNT, 16'(completed_since_fec_reset));

    // the codeword after each nibble pulse must arrive, and so must every codeword after the last pulse but one
    for (int position = 0; position < 3; position++)
      `CHECK(delivered[targets[position] + 1], ("codeword %0d after rst_fec_n pulse %0d did not arrive",
                                                targets[position] + 1, position))
    for (int i = targets[3] + 1; i < codeword_count; i++)
      `CHECK(delivered[i], ("codeword %0d after the last rst_fec_n pulse did not arrive", i))
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
    note($sformatf("%0d codewords lost around the four rst_fec_n pulses", missing));
    finish_run();
  endtask

  task automatic run_reset_ring();
    int targets [4] = '{1, 2, 3, 4};
    int nibbles [3] = '{0, 4, 7};
    logic [7:0] response [$];
    bit complete;
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 1;
    power_up();
    wait_delivered(0, codeword_timeout(0));
    measure_sop_latency(0);
    for (int position = 0; position < 4; position++) begin
      int index = targets[position];
      wait_until(position < 3 ? nibble_time(index, nibbles[position]) : advance_time(index));
      note($sformatf("rst_ring_n pulse %0d in codeword %0d", position, index));
      pulse_reset(RESET_RING, RESET_WIDTH, '{NODE_READ, ADDR_ID, 8'h00, 8'h00}, response, complete);
      check_first_ring_packet(response, complete);
      wait_ring_cycles(8);
      check_registers();
      ring_read_check(ADDR_EVENT, 16'h0000);
    end
    wait_delivered(codeword_count - 1, sample_time(sample_count) - $realtime + 60000.0);
    check_all_delivered();
    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords across rst_ring_n", unexpected, missing))
    note($sformatf("reads sent in the first cycle after rst_ring_n: %0d taken, %0d ignored", ring_first_cycle_taken,
                   ring_first_cycle_ignored));

    // a fresh stream held by DEC_HOLD until four codewords wait, then the release edge at six offsets; the
    // queue may overflow here, so skipped codewords and irregular spacing are allowed from now on
    spacing_mode = 0;
    sb_skip_budget = MAX_CODEWORDS;
    pulse(RESET_DSP, RESET_WIDTH);
    ring_write(ADDR_CONTROL, 16'h0007);
    wait_until(sample_time(marker_end(3) + CODEWORD_SAMPLES + 1000));
    ring_release_edges();
    `CHECK(unexpected == 0, ("%0d unexpected codewords after the fresh stream", unexpected))
    finish_run();
  endtask

  // dec_valid after rst_ring_n releases DEC_HOLD, counted in clk_fec rising edges from the fall of rst_ring_n
  localparam int RING_RELEASE_EDGE = 8;

  // One rst_ring_n pulse per offset after a clk_fec edge, each with DEC_HOLD set and codewords queued. The
  // offsets keep 0.8 ns clear of the edges on either side.
  task automatic ring_release_edges();
    real offsets [6] = '{0.8, 2.5, 4.2, 5.8, 7.5, 9.2};
    int rises [$];
    foreach (offsets[k]) begin
      longint fall_edge;
      int rise_edge = -1;
      `CHECK(dec_valid === 1'b0, ("dec_valid is high before rst_ring_n pulse %0d although DEC_HOLD is set", k))
      wait_until(fec_rise_time + FEC_PERIOD + offsets[k]);
      fall_edge = fec_edges;
      note($sformatf("rst_ring_n falls %0.1f ns after a clk_fec edge", $realtime - fec_rise_time));
      assert_reset(RESET_RING);
      fork
        begin
          #(RESET_WIDTH);
          release_reset(RESET_RING, FEED_FILE);
        end
        while (fec_edges - fall_edge < 20) begin
          @(posedge clk_fec);
          #0.5;
          if (rise_edge < 0 && dec_valid === 1'b1)
            rise_edge = int'(fec_edges - fall_edge);
        end
      join
      rises.push_back(rise_edge);
      `CHECK(rise_edge == RING_RELEASE_EDGE,
             ("dec_valid rose on clk_fec edge %0d after rst_ring_n fell %0.1f ns after an edge, expected edge %0d",
              rise_edge, offsets[k], RING_RELEASE_EDGE))

      // hold the reader again; the codeword just started finishes first
      wait_ring_cycles(4);
      ring_write(ADDR_CONTROL, 16'h0007);
      wait_ring_cycles(8);
      check_registers();
      wait_until($realtime + 0.5 * real'(FRAME_SAMPLES) * dsp_period);
    end
    foreach (rises[k])
      note($sformatf("rst_ring_n %0.1f ns after a clk_fec edge: dec_valid rose on edge %0d", offsets[k], rises[k]));
  endtask

  // the read of ID sent in the first cycle after rst_ring_n may be taken or ignored, but never misread
  function automatic void check_first_ring_packet(logic [7:0] response [$], bit complete);
    logic [7:0] sent [4] = '{NODE_READ, ADDR_ID, 8'h00, 8'h00};
    logic [7:0] answer [4] = '{NODE_READ | DONE_BIT, ADDR_ID, BLOCK_ID[15:8], BLOCK_ID[7:0]};
    bit taken = complete;
    for (int i = 0; i < response.size() && i < 4; i++)
      if (response[i] !== answer[i])
        taken = 1'b0;
    if (taken)
      ring_first_cycle_taken++;
    else
      ring_first_cycle_ignored++;
    if (!taken)
      for (int i = 0; i < 4; i++) begin
        logic [8:0] entry = ring_log[(reset_packet_edge + ring_latency + i) % LOG_SIZE];
        `CHECK(!entry[8] || entry[7:0] == sent[i] || entry[7:0] == answer[i],
               ("byte %0d of the read sent in the first cycle after rst_ring_n left as %02h", i, entry[7:0]))
      end
    else
      checks++;
  endfunction

  // packet p of a burst as forwarded, either passed unchanged or taken by this node
  function automatic bit packet_forwarded(logic [7:0] seen [$], int at, logic [7:0] sent [$], int p, output bit taken);
    logic [7:0] header = sent[4 * p];
    logic [7:0] address = sent[4 * p + 1];
    logic [7:0] answer [4];
    bit passed = 1'b1;
    answer = '{header | DONE_BIT, address, header[7] ? model[address][15:8] : sent[4 * p + 2],
               header[7] ? model[address][7:0] : sent[4 * p + 3]};
    taken = header[5:0] == NODE_WRITE[5:0] && !header[6];
    for (int i = 0; i < 4; i++) begin
      if (seen[at + i] !== sent[4 * p + i])
        passed = 1'b0;
      if (seen[at + i] !== answer[i])
        taken = 1'b0;
    end
    return passed || taken;
  endfunction

  // A burst whose first byte is sampled lead edges before E, with rst_ring_n low for 130 ns and released
  // phase ns after the rise of edge E - 1. Packets begun before or within the first two edges after the
  // release may be dropped, but each must leave whole or not at all, and only a packet that left as taken
  // may change a register.
  task automatic burst_across_ring_release(string name, int lead, real phase, logic [7:0] sent [$]);
    longint target = ring_edges + 8;
    real release_time = ring_rise(target - 1) + phase;
    longint first = target - lead;
    logic [7:0] seen [$];
    longint seen_edge = -1;
    int runs = 0;
    int start;
    int tag;
    bit whole;
    logic [15:0] value;
    wait_until(release_time - 130.0);
    assert_reset(RESET_RING);
    wait_until(ring_rise(first - 1) + 1.0);
    ring_push(sent, tag);
    wait_until(release_time);
    release_reset(RESET_RING, FEED_ZERO);
    ring_drain();
    while (ring_edges < first + sent.size() + 6)
      @(posedge clk_ring);
    #1;
    `CHECK(ring_tag_edge[tag] == first && ring_latency != 0,
           ("%0s: burst sampled from target %0d, meant for %0d, forwarding latency %0d", name, ring_tag_edge[tag], first,
            ring_latency))

    // forwarded bytes, one run of valid bytes at most
    for (longint k = first - 2; k <= first + sent.size() + 5; k++) begin
      logic [8:0] entry = ring_log[k % LOG_SIZE];
      logic [8:0] previous = ring_log[(k - 1) % LOG_SIZE];
      if (entry[8] && (!previous[8] || k == first - 2)) begin
        runs++;
        seen_edge = k;
      end
      if (entry[8])
        seen.push_back(entry[7:0]);
    end
    start = int'(seen_edge - ring_latency - first);
    whole = runs == 0 || (runs == 1 && start >= 0 && start % 4 == 0 && seen.size() % 4 == 0
                          && start + seen.size() <= sent.size());
    for (int p = 0; whole && p < seen.size() / 4; p++) begin
      bit taken;
      whole = packet_forwarded(seen, 4 * p, sent, start / 4 + p, taken);
      if (whole && taken && !sent[start + 4 * p][7] && is_rw(sent[start + 4 * p + 1]))
        model[sent[start + 4 * p + 1]] = {sent[start + 4 * p + 2], sent[start + 4 * p + 3]}
                                         & rw_mask(sent[start + 4 * p + 1]);
    end
    `CHECK(whole, ("%0s, release %0.1f ns after a clk_ring rise: the node forwarded %0s(%0d runs) from byte %0d of the burst",
                   name, phase, bytes_text(seen, 1'b1), runs, start))
    note($sformatf("%0s, release %0.1f ns after a clk_ring rise: forwarded %0s", name, phase,
                   seen.size() == 0 ? "nothing" : bytes_text(seen, 1'b1)));

    // no other effect, and a packet after an idle cycle is taken
    ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
    ring_read_check(ADDR_EQ_RADIUS, model[ADDR_EQ_RADIUS]);
    ring_write(ADDR_EST_STEP, 16'h0006);
    ring_read_check(ADDR_EST_STEP, 16'h0006);
    check_registers();
    wait_ring_cycles(4);
  endtask

  task automatic run_ring_release();
    real phases [3] = '{2.5, 10.5, 17.5};
    load_case("workload");
    ready_mode = READY_HIGH;
    power_up_feed = FEED_ZERO;
    power_up();
    foreach (phases[k]) begin
      burst_across_ring_release("write at E, read at E+4", 0, phases[k],
                                '{NODE_WRITE, ADDR_EQ_RADIUS, 8'h05, 8'h01, NODE_READ, ADDR_CONTROL, 8'h5A, 8'hA5});
      burst_across_ring_release("write at E-1, node 1 write at E+3", 1, phases[k],
                                '{NODE_WRITE, ADDR_EQ_RADIUS, 8'h00, 8'h05, 8'h01, 8'h00, 8'hF3, 8'h00});
    end
    finish_run();
  endtask

  // R8: every reset at 16 offsets within a clk_fec and a clk_dsp period
  function automatic real offset_time(real from, real fec_offset, real dsp_offset);
    longint first = longint'($rtoi((from - fec_t0) / FEC_PERIOD)) + 1;
    real best_time = from;
    real best_error = 1.0e9;
    for (int i = 0; i < 600; i++) begin
      real t = fec_t0 + real'(first + i) * FEC_PERIOD + fec_offset;
      real phase = t - dsp_t0 - $floor((t - dsp_t0) / dsp_period) * dsp_period;
      real distance = phase > dsp_offset ? phase - dsp_offset : dsp_offset - phase;
      if (distance > dsp_period / 2.0)
        distance = dsp_period - distance;
      if (distance < best_error) begin
        best_error = distance;
        best_time = t;
      end
      if (distance < 0.1)
        break;
    end
    return best_time;
  endfunction

  task automatic offset_pulse(reset_t which, int k);
    real fec_offset = real'(k) * FEC_PERIOD / 16.0;
    real dsp_offset = real'((k * 5) % 16) * dsp_period / 16.0;
    wait_until(offset_time($realtime + 20.0, fec_offset, dsp_offset));
    pulse(which, RESET_WIDTH);
  endtask

  task automatic run_reset_offsets();
    bit seen;
    int valid_hits = 0;
    load_case("workload");
    ready_mode = READY_SLOW;
    spacing_mode = 0;
    stream_restart = 1'b1;
    power_up();

    // rst_ring_n while a codeword is offered and held, then rst_fec_n
    ready_mode = READY_LOW;
    for (int k = 0; k < 16; k++) begin
      wait_valid(codeword_timeout(0), seen);
      `CHECK(seen, ("no codeword offered before rst_ring_n pulse %0d", k))
      offset_pulse(RESET_RING, k);
      if (dec_valid === 1'b1)
        valid_hits++;
      `CHECK(dec_valid === 1'b1, ("the codeword offered fell with rst_ring_n pulse %0d", k))
      #200.0;
    end
    wait_ring_cycles(8);
    check_registers();
    ready_mode = READY_SLOW;
    #3000.0;
    sb_skip_budget = 0;
    for (int k = 0; k < 16; k++) begin
      offset_pulse(RESET_FEC, k);
      #300.0;
    end
    sb_skip_budget = 3;
    wait_valid(2.0 * real'(FRAME_SAMPLES) * dsp_period + 20000.0, seen);
    `CHECK(seen, ("no codeword offered after the rst_fec_n series"))

    // rst_dsp_n, each time while a codeword is offered
    for (int k = 0; k < 16; k++) begin
      #1000.0;
      wait_valid(codeword_timeout(0), seen);
      offset_pulse(RESET_DSP, k);
      if (seen)
        valid_hits++;
      `CHECK(seen, ("no codeword offered before rst_dsp_n pulse %0d", k))
      wait_valid(codeword_timeout(0), seen);
      `CHECK(seen, ("no codeword offered after rst_dsp_n pulse %0d", k))
    end
    ready_mode = READY_PATTERN;
    wait_delivered(1, codeword_timeout(1));
    note($sformatf("%0d of the 32 rst_ring_n and rst_dsp_n pulses ended with a codeword offered", valid_hits));
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
    finish_run();
  endtask

  // the resets together from a random state
  task automatic run_reset_random();
    int order [$];
    int rounds = 2;
    reset_t which;
    void'($value$plusargs("rounds=%d", rounds));
    load_case("workload");
    spacing_mode = 1;
    stream_restart = 1'b1;
    sb_old_tolerant = 1'b1;
    power_up();
    for (int round = 0; round < rounds; round++) begin
      int frames = $urandom_range(0, 3);
      int choice = $urandom_range(0, 2);
      int pulses = 0;
      bit removed = 1'b0;

      // random traffic
      ready_mode = ready_t'($urandom_range(0, 4));
      // the codeword in progress when the noise starts is neither noise nor an expected codeword
      if (choice == 0) begin
        feed_mode = FEED_NOISE;
        frames = 1;
        sb_mismatch_budget++;
      end
      note($sformatf("round %0d: %0s for %0d frames, ready mode %0s", round, feed_mode.name(), frames, ready_mode.name()));
      for (int i = 0; i < 6; i++) begin
        logic [7:0] address = 8'($urandom_range(1, 5));
        ring_write(address, 16'($urandom));
        if (model[ADDR_CONTROL][7:4] != 4'h0)
          removed = 1'b1;
        if ($urandom_range(0, 1) == 1)
          ring_write(ADDR_EVENT, 16'($urandom));
      end
      // removed apertures change the codewords of this stream, which are then not judged until the resets
      if (removed)
        sb_mismatch_budget += frames + 2;
      #(real'(frames) * real'(FRAME_SAMPLES) * dsp_period + real'($urandom_range(0, 20000)));

      // assert in random order, release in random order, every pulse at least the minimum length
      order = {0, 1, 2};
      order.shuffle();
      foreach (order[i]) begin
        #(real'($urandom_range(0, 50000)) / 1000.0);
        which = reset_t'(order[i]);
        assert_reset(which);
      end
      #(RESET_WIDTH);
      order.shuffle();
      foreach (order[i]) begin
        #(real'($urandom_range(0, 300000)) / 1000.0);
        which = reset_t'(order[i]);
        note($sformatf("release %0s", which.name()));
        release_reset(which, FEED_FILE);
      end
      sb_mismatch_budget = 0;
      ready_mode = READY_PATTERN;
      wait_ring_cycles(60);
      check_registers();
      ring_read_check(ADDR_CW_COUNT, 16'h0000);
      ring_read_check(ADDR_DROP_COUNT, 16'h0000);
      ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
      ring_read_check(ADDR_EVENT, 16'h0000);
      pulses = matched;
      wait_delivered(1, codeword_timeout(1));
      `CHECK(matched - pulses >= 2, ("round %0d: %0d codewords matched after the resets", round, matched - pulses))
    end
    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords", unexpected, missing))
    finish_run();
  endtask

  // back-pressure, a full queue, and write-1-to-clear against the drop event
  task automatic run_backpressure();
    int drops;
    logic [15:0] value;
    logic [15:0] drop_count;
    logic [15:0] event_value;
    int last_drop_read = 0;
    int set_seen = 0;
    int zone = 0;
    real arrival = 0.0;
    real release_time;
    load_case("workload");
    spacing_mode = 0;
    ready_mode = READY_LOW;
    sb_skip_budget = MAX_CODEWORDS;
    power_up();
    drops = codeword_count - 6;
    if (drops < 1)
      drops = 1;
    release_time = sample_time(marker_end(4 + drops) - 1500);
    note($sformatf("dec_ready held low until %0.0f ns, %0d codewords must be dropped", release_time, drops));

    // the first drop is located by reading DROP_COUNT back to back, four clk_ring cycles apart
    wait_until(sample_time(marker_end(4) - 200));
    while (last_drop_read == 0 && $realtime < sample_time(marker_end(4) + 3000)) begin
      logic [7:0] response [$];
      bit complete;
      int tag;
      logic [7:0] reads [$];
      for (int i = 0; i < 6; i++)
        reads = {reads, NODE_READ, ADDR_DROP_COUNT, 8'h00, 8'h00};
      ring_drain();
      ring_push(reads, tag);
      ring_drain();
      ring_collect(ring_tag_edge[tag], reads.size(), response, complete);
      `CHECK(complete, ("DROP_COUNT reads answered %0s", bytes_text(response, complete)))
      for (int i = 0; i < 6 && last_drop_read == 0; i++)
        if ({response[4 * i + 2], response[4 * i + 3]} != 16'h0000) begin
          last_drop_read = {response[4 * i + 2], response[4 * i + 3]};
          arrival = ring_rise(ring_tag_edge[tag] + 4 * i + 1);
        end
    end
    `CHECK(last_drop_read == 1, ("DROP_COUNT reads %0d after the first codeword that met a full queue", last_drop_read))
    note($sformatf("first drop visible in DROP_COUNT at %0.1f ns, %0.1f ns after its marker ended", arrival,
                   arrival - sample_time(marker_end(4))));
    ring_read(ADDR_EVENT, event_value);
    `CHECK(event_value[1] == 1'b1, ("EVENT reads %04h after a drop", event_value))
    ring_write(ADDR_EVENT, 16'h0002);
    ring_read_check(ADDR_EVENT, 16'h0000);

    // later drops: a write-1-to-clear well after the event, well before it, or swept across its predicted cycle
    for (int k = 1; k < drops; k++) begin
      real predicted = arrival + real'(k) * real'(FRAME_SAMPLES) * dsp_period;
      int kind = k % 3;
      real commit = kind == 1 ? predicted + 40.0 * RING_PERIOD
                  : (kind == 2 ? predicted - 40.0 * RING_PERIOD : predicted + real'((k / 3) % 8 - 4) * RING_PERIOD);
      logic [7:0] response [$];
      bit complete;
      int tag;
      longint commit_edge;
      logic [15:0] count_before;
      logic [15:0] after;
      logic [15:0] event_after;
      logic [15:0] first_after;
      wait_until(commit - 30.0 * RING_PERIOD);
      ring_read(ADDR_DROP_COUNT, count_before);
      wait_until(commit - 7.5 * RING_PERIOD);
      ring_drain();
      ring_push('{NODE_WRITE, ADDR_EVENT, 8'h00, 8'h02, NODE_READ, ADDR_EVENT, 8'h00, 8'h00}, tag);
      ring_drain();
      commit_edge = ring_tag_edge[tag] + 3;
      ring_collect(ring_tag_edge[tag], 8, response, complete);
      `CHECK(complete, ("clear and read around drop %0d answered %0s", k, bytes_text(response, complete)))
      event_after = {response[6], response[7]};
      wait_ring_cycles(30);
      ring_read(ADDR_DROP_COUNT, after);
      first_after = after;
      if (kind == 1 && count_before == 16'(k + 1)) begin
        `CHECK(event_after[1] == 1'b0, ("EVENT reads %04h after a clear that followed drop %0d", event_after, k))
      end else begin
        int waited = 0;
        while (after != 16'(k + 1) && waited < 100) begin
          ring_read(ADDR_DROP_COUNT, after);
          waited++;
        end
        wait_ring_cycles(24);
        ring_read(ADDR_EVENT, event_value);
        if (kind == 2 && first_after == 16'(k))
          `CHECK(event_value[1] == 1'b1, ("drop %0d arrived after the clear, but EVENT bit 1 reads 0", k))
        if (kind == 0) begin
          zone++;
          if (event_value[1])
            set_seen++;
          note($sformatf("drop %0d: clear committed %0d clk_ring cycles from the predicted arrival, EVENT bit 1 then %b",
                         k, (k / 3) % 8 - 4, event_value[1]));
        end
        if (event_value[1])
          ring_write(ADDR_EVENT, 16'h0002);
      end
      `CHECK(after == 16'(k + 1), ("DROP_COUNT reads %0d after drop %0d", after, k))
    end
    note($sformatf("%0d clears swept across a drop, EVENT stayed set after %0d", zone, set_seen));

    // queued codewords arrive intact and in order, then the dropped ones are counted
    wait_until(release_time);
    ready_mode = READY_HIGH;
    wait_delivered(codeword_count - 1, sample_time(sample_count) - $realtime + 60000.0);
    for (int i = 0; i < 4 && i < codeword_count; i++)
      `CHECK(delivered[i], ("queued codeword %0d did not arrive", i))
    ring_read(ADDR_DROP_COUNT, value);
    `CHECK(value == 16'(missing) && missing == drops,
           ("DROP_COUNT reads %0d, the decoder port missed %0d codewords, %0d drops planned", value, missing, drops))
    ring_read_check(ADDR_CW_COUNT, 16'(received));
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
    finish_run();
  endtask

  // sync loss and reacquisition
  task automatic run_syncloss();
    logic [15:0] value;
    logic [1:0] previous_state = 2'd0;
    int transitions = 0;
    int losses_seen = 0;
    bit lock_seen = 1'b0;
    load_case("syncloss");
    ready_mode = READY_PATTERN;
    spacing_mode = 2;
    power_up();
    while (sb_next < codeword_count && $realtime < sample_time(sample_count) + 60000.0) begin
      ring_read(ADDR_STATUS, value);
      `CHECK(value[15:4] == '0 && value[3:2] != 2'd3 && value[0] == (value[3:2] == 2'd2),
             ("STATUS reads %04h, fields disagree", value))
      if (value[3:2] == 2'd2)
        lock_seen = 1'b1;
      if (value[3:2] != previous_state) begin
        transitions++;
        if (previous_state == 2'd2 && value[3:2] == 2'd0)
          losses_seen++;
        note($sformatf("framer state %0d", value[3:2]));
      end
      previous_state = value[3:2];
      #3000.0;
    end
    wait_ring_cycles(30);
    check_all_delivered();
    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords", unexpected, missing))
    `CHECK(spacing_gaps >= 1, ("no gap between delivered frames, the case has no sync loss"))
    ring_read(ADDR_LOSS_COUNT, value);
    `CHECK(value == 16'(spacing_gaps) && losses_seen == spacing_gaps,
           ("LOSS_COUNT reads %0d, %0d gaps between delivered codewords, %0d losses seen in STATUS",
            value, spacing_gaps, losses_seen))
    ring_read(ADDR_STATUS, value);
    `CHECK(value[0] == 1'b1 && value[3:2] == 2'd2, ("STATUS reads %04h after the last codeword, expected LOCK", value))
    ring_read(ADDR_EVENT, value);
    `CHECK(value == 16'h0001, ("EVENT reads %04h after the sync loss, expected bit 0 only", value))
    ring_write(ADDR_EVENT, 16'h0001);
    ring_read_check(ADDR_EVENT, 16'h0000);
    ring_read_check(ADDR_DROP_COUNT, 16'h0000);
  endtask

  // ring protocol
  task automatic run_ring();
    logic [7:0] response [$];
    bit complete;
    logic [15:0] value;
    logic [7:0] reserved [5] = '{8'h06, 8'h0F, 8'h15, 8'h20, 8'hFF};
    load_case("workload");
    scan_running = 1'b1;
    ready_mode = READY_HIGH;
    power_up_feed = FEED_ZERO;
    power_up();

    // identifier and reset values
    check_registers();
    ring_read_check(ADDR_STATUS, 16'h0000);
    ring_read_check(ADDR_CW_COUNT, 16'h0000);
    ring_read_check(ADDR_DROP_COUNT, 16'h0000);
    ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
    ring_read_check(ADDR_EVENT, 16'h0000);

    // every rw register, all ones, all zeros and a pattern
    for (int a = ADDR_CONTROL; a <= ADDR_SYNC_CFG; a++) begin
      ring_write(8'(a), 16'hFFFF);
      ring_read_check(8'(a), rw_mask(8'(a)));
      ring_write(8'(a), 16'h0000);
      ring_read_check(8'(a), 16'h0000);
      ring_write(8'(a), 16'hA5C3 ^ 16'(a * 16'h1111));
      ring_read_check(8'(a), (16'hA5C3 ^ 16'(a * 16'h1111)) & rw_mask(8'(a)));
    end
    check_registers();

    // read-only and reserved addresses
    ring_write(ADDR_ID, 16'h1234);
    ring_write(ADDR_STATUS, 16'hFFFF);
    ring_write(ADDR_CW_COUNT, 16'hFFFF);
    ring_write(ADDR_DROP_COUNT, 16'hFFFF);
    ring_write(ADDR_LOSS_COUNT, 16'hFFFF);
    ring_read_check(ADDR_ID, BLOCK_ID);
    ring_read_check(ADDR_STATUS, 16'h0000);
    ring_read_check(ADDR_CW_COUNT, 16'h0000);
    ring_read_check(ADDR_DROP_COUNT, 16'h0000);
    ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
    foreach (reserved[i]) begin
      ring_write(reserved[i], 16'hFFFF);
      ring_read_check(reserved[i], 16'h0000);
    end
    ring_write(ADDR_EVENT, 16'hFFFF);
    ring_read_check(ADDR_EVENT, 16'h0000);
    check_registers();

    // packets for other nodes, and packets already done, pass unchanged
    foreach (reserved[i]) begin
      logic [7:0] node = reserved[i] == 8'h06 ? 8'h04 : (reserved[i] == 8'h0F ? 8'h06 : (reserved[i] == 8'h15 ? 8'h00 : 8'h3F));
      logic [7:0] header = {i[0], 1'b0, node[5:0]};
      logic [7:0] packet [$] = '{header, ADDR_CONTROL, 8'h00, 8'h04};
      ring_burst(packet, response, complete);
      `CHECK(complete && bytes_equal(response, packet), ("packet for node %0d came back as %0s", node, bytes_text(response, complete)))
    end
    ring_burst('{NODE_WRITE | DONE_BIT, ADDR_CONTROL, 8'h00, 8'h04}, response, complete);
    `CHECK(complete && bytes_equal(response, '{NODE_WRITE | DONE_BIT, ADDR_CONTROL, 8'h00, 8'h04}),
           ("done write came back as %0s", bytes_text(response, complete)))
    ring_burst('{NODE_READ | DONE_BIT, ADDR_ID, 8'h12, 8'h34}, response, complete);
    `CHECK(complete && bytes_equal(response, '{NODE_READ | DONE_BIT, ADDR_ID, 8'h12, 8'h34}),
           ("done read came back as %0s", bytes_text(response, complete)))
    check_registers();

    // back to back: write, read, write, read of one register
    ring_burst('{NODE_WRITE, ADDR_EQ_RADIUS, 8'h12, 8'h34,
                 NODE_READ, ADDR_EQ_RADIUS, 8'h00, 8'h00,
                 NODE_WRITE, ADDR_EQ_RADIUS, 8'hFE, 8'hDC,
                 NODE_READ, ADDR_EQ_RADIUS, 8'h00, 8'h00,
                 NODE_READ, ADDR_ID, 8'h00, 8'h00}, response, complete);
    `CHECK(complete && bytes_equal(response, '{NODE_WRITE | DONE_BIT, ADDR_EQ_RADIUS, 8'h12, 8'h34,
                                               NODE_READ | DONE_BIT, ADDR_EQ_RADIUS, 8'h12, 8'h34,
                                               NODE_WRITE | DONE_BIT, ADDR_EQ_RADIUS, 8'hFE, 8'hDC,
                                               NODE_READ | DONE_BIT, ADDR_EQ_RADIUS, 8'hFE, 8'hDC,
                                               NODE_READ | DONE_BIT, ADDR_ID, BLOCK_ID[15:8], BLOCK_ID[7:0]}),
           ("back-to-back packets came back as %0s", bytes_text(response, complete)))
    model[ADDR_EQ_RADIUS] = 16'hFEDC;
    ring_burst('{NODE_READ, ADDR_SYNC_CFG, 8'h00, 8'h00, 8'h42, ADDR_ID, 8'h00, 8'h00}, response, complete);
    `CHECK(complete && bytes_equal(response, '{NODE_READ | DONE_BIT, ADDR_SYNC_CFG, 8'h00, model[ADDR_SYNC_CFG][7:0],
                                               8'h42, ADDR_ID, 8'h00, 8'h00}),
           ("read followed by a foreign packet came back as %0s", bytes_text(response, complete)))

    // cut-short writes have no effect; the header's done bit may already have left, the rest is forwarded as received
    for (int length = 1; length <= 3; length++) begin
      logic [7:0] packet [$] = '{NODE_WRITE, ADDR_CONTROL, 8'h00, 8'h04};
      packet = packet[0:length-1];
      ring_burst(packet, response, complete);
      `CHECK(complete && (response[0] == NODE_WRITE || response[0] == (NODE_WRITE | DONE_BIT))
             && (length < 2 || response[1] == ADDR_CONTROL) && (length < 3 || response[2] == 8'h00),
             ("write cut after %0d bytes came back as %0s", length, bytes_text(response, complete)))
      ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
    end
    ring_burst('{NODE_WRITE, ADDR_EST_STEP, 8'h00}, response, complete);
    ring_burst('{NODE_WRITE, ADDR_EST_STEP, 8'h00, 8'h05}, response, complete);
    `CHECK(complete && bytes_equal(response, '{NODE_WRITE | DONE_BIT, ADDR_EST_STEP, 8'h00, 8'h05}),
           ("write right after a cut-short packet came back as %0s", bytes_text(response, complete)))
    model[ADDR_EST_STEP] = 16'h0005;
    check_registers();

    // defaults again, then the block must still report idle status with scan_clk running
    for (int a = ADDR_CONTROL; a <= ADDR_SYNC_CFG; a++) begin
      logic [15:0] defaults [6] = '{16'h0000, 16'h0003, 16'h0001, 16'h0003, 16'h4000, 16'h0033};
      ring_write(8'(a), defaults[a]);
    end
    check_registers();
    ring_read(ADDR_STATUS, value);
    `CHECK(value[0] == 1'b0 && value[3:2] == 2'd0, ("STATUS reads %04h without a signal", value))
    `CHECK(received == 0, ("%0d codewords delivered without a signal", received))

    // test mode with scan_clk stopped: no ring register moves until a ring capture, which passes exactly its two pulses
    scan_running = 1'b0;
    wait_ring_cycles(4);
    test_mode = 1'b1;
    wait_ring_cycles(10);
    ring_hold_byte(9'h105, 40);
    `CHECK(ring_out_valid == 1'b0, ("ring outputs moved in test mode with no capture (valid %b data %02h)", ring_out_valid,
                                    ring_out_data))
    ring_drain();
    for (int domain = 0; domain < 3; domain++) begin
      logic [1:0] selects [3] = '{2'b01, 2'b10, 2'b00};
      test_occ_sel = selects[domain];
      ring_capture(9'h147);
      `CHECK(ring_out_valid == 1'b0, ("ring outputs moved in a capture of domain %b (valid %b data %02h)", selects[domain],
                                      ring_out_valid, ring_out_data))
    end
    test_occ_sel = 2'b11;
    ring_capture(9'h147);
    `CHECK(ring_out_valid == 1'b1 && ring_out_data == 8'h47, ("ring capture left valid %b data %02h, expected the byte 47",
                                                             ring_out_valid, ring_out_data))
    ring_hold_byte(9'h148, 40);
    `CHECK(ring_out_valid == 1'b1 && ring_out_data == 8'h47, ("ring outputs moved after the capture (valid %b data %02h)",
                                                             ring_out_valid, ring_out_data))
    ring_drain();
    test_occ_sel = 2'b00;
    wait_ring_cycles(10);
    test_mode = 1'b0;
    wait_ring_cycles(10);
    test_mode_in_stream();
    end_part();
  endtask

  // test pins change 2 ns after a clk_fec edge and at least 0.5 ns from a clk_dsp edge
  task automatic set_test_pins(logic mode, logic enable, logic [1:0] select);
    real phase;
    do begin
      @(posedge clk_fec);
      #2.0;
      phase = $realtime - dsp_t0 - $floor(($realtime - dsp_t0) / dsp_period) * dsp_period;
    end while (phase < 0.5 || dsp_period - phase < 0.5);
    test_mode = mode;
    scan_en = enable;
    test_occ_sel = select;
  endtask

  // Shift with scan_clk stopped, and a capture of each domain, while the workload stream is read with
  // dec_ready high. The dsp capture takes two samples and the fec capture two words at the decoder port.
  task automatic test_mode_in_stream();
    logic [1:0] selects [5] = '{2'b01, 2'b10, 2'b00, 2'b11, 2'b00};
    real limit;
    longint transfers_before;
    longint held_start [2];
    longint held_before [2];
    longint edges_before [2];
    longint dsp_count;
    longint fec_count;
    logic [15:0] value;
    ready_mode = READY_HIGH;
    pulse(RESET_DSP, RESET_WIDTH);
    limit = $realtime + codeword_timeout(0);
    while (!(word_count >= 64 && dec_valid === 1'b1) && $realtime < limit)
      #20.0;
    `CHECK(word_count >= 64, ("codeword 0 not in transfer before test mode (%0d words)", word_count))

    held_start = occ_held;
    set_test_pins(1'b1, 1'b0, 2'b00);
    #400.0;
    set_test_pins(1'b1, 1'b1, 2'b00);
    #400.0;
    for (int i = 0; i < 5; i++) begin
      set_test_pins(1'b1, 1'b1, selects[i]);
      #400.0;
      transfers_before = transfers;
      held_before = occ_held;
      edges_before = '{dsp_edges, fec_edges};
      set_test_pins(1'b1, 1'b0, selects[i]);
      #400.0;
      dsp_count = dsp_edges - edges_before[0] - (occ_held[0] - held_before[0]);
      fec_count = fec_edges - edges_before[1] - (occ_held[1] - held_before[1]);
      note($sformatf("capture %b: the model passes %0d clk_dsp and %0d clk_fec edges, %0d words taken", selects[i],
                     dsp_count, fec_count, transfers - transfers_before));
      if (selects[i] == 2'b10)
        `CHECK(transfers - transfers_before == 2, ("fec capture took %0d words at the decoder port, expected 2",
                                                   transfers - transfers_before))
      else
        `CHECK(transfers == transfers_before, ("capture %b took %0d words at the decoder port", selects[i],
                                               transfers - transfers_before))
      if (i < 4) begin
        set_test_pins(1'b1, 1'b1, selects[i]);
        #400.0;
      end
    end
    set_test_pins(1'b0, 1'b0, 2'b00);
    note($sformatf("test mode in mid-stream: %0d clk_dsp and %0d clk_fec edges held back", occ_held[0] - held_start[0],
                   occ_held[1] - held_start[1]));

    wait_delivered(codeword_count - 1, sample_time(sample_count) - $realtime + 60000.0);
    check_all_delivered();
    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords across test mode", unexpected,
                                             missing))
    ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
    ring_read(ADDR_STATUS, value);
    `CHECK(value[0] == 1'b1 && value[3:2] == 2'd2, ("STATUS reads %04h after test mode, expected LOCK", value))
  endtask

  // Shift and capture with the RTL assertions on, by the tester protocol, then func again. The ring input
  // holds a valid byte from before shift and the ring chain's scan_in is held high, so the ring output
  // register shows that scan_clk clocks the ring domain: without chains (RTL, synthesis netlist) its flops
  // take their functional inputs and scan_out stays low, and with the chains stitched a shift longer than
  // every chain fills the ring chain with ones and the others with zeros, which keeps dec_valid low.
  localparam int SHIFT_CYCLES = 450;
  localparam logic [9:0] RING_CHAIN = 10'h200;
  localparam int RELOAD_CYCLES = 20;

  task automatic shift_cycles(int count);
    scan_running = 1'b1;
    repeat (count) @(posedge scan_clk);
    scan_running = 1'b0;
    @(negedge scan_clk);
    #5.0;
  endtask

  task automatic run_scan_shift();
    logic [1:0] selects [4] = '{2'b01, 2'b10, 2'b11, 2'b00};
    longint pulses_before;
    load_case("workload");
    ready_mode = READY_HIGH;
    power_up_feed = FEED_ZERO;
    power_up();

    // test_mode, then the ring byte once the ring gate has closed
    set_test_pins(1'b1, 1'b0, 2'b00);
    edge_checks_on = 1'b0;
    wait_ring_cycles(5);
    for (int k = 0; k < 1000; k++) begin
      ring_tx.push_back(9'h15C);
      ring_tx_tag.push_back(-1);
    end
    #200.0;
    `CHECK(ring_out_valid === 1'b0, ("ring outputs moved in test mode before shift (valid %b data %02h)", ring_out_valid,
                                     ring_out_data))

    // shift
    set_test_pins(1'b1, 1'b1, 2'b00);
    scan_in = RING_CHAIN;
    #400.0;
    `CHECK(ring_out_valid === 1'b0, ("ring outputs moved with scan_en high and scan_clk stopped (valid %b data %02h)",
                                     ring_out_valid, ring_out_data))
    pulses_before = scan_pulses;
    shift_cycles(SHIFT_CYCLES);
    `CHECK(scan_pulses - pulses_before == SHIFT_CYCLES, ("%0d scan_clk pulses in shift, expected %0d",
                                                        scan_pulses - pulses_before, SHIFT_CYCLES))
    if (scan_out === RING_CHAIN)
      `CHECK(ring_out_valid === 1'b1 && ring_out_data === 8'hFF,
             ("ring outputs valid %b data %02h after %0d scan_clk cycles with the ring chain filled, expected ones",
              ring_out_valid, ring_out_data, SHIFT_CYCLES))
    else
      `CHECK(scan_out === '0 && ring_out_valid === 1'b1 && ring_out_data === 8'h5C,
             ("scan_out %03h, ring outputs valid %b data %02h after %0d scan_clk cycles, expected no chain and the held byte 5C",
              scan_out, ring_out_valid, ring_out_data, SHIFT_CYCLES))

    // a capture of each domain, and of none, each followed by a short reload
    foreach (selects[i]) begin
      set_test_pins(1'b1, 1'b1, selects[i]);
      #400.0;
      set_test_pins(1'b1, 1'b0, selects[i]);
      #400.0;
      if (i < 3) begin
        set_test_pins(1'b1, 1'b1, selects[i]);
        #400.0;
        shift_cycles(RELOAD_CYCLES);
      end
    end
    note($sformatf("%0d scan_clk pulses in test mode", scan_pulses - pulses_before));

    // func again, with all three resets
    set_test_pins(1'b0, 1'b0, 2'b00);
    scan_in = '0;
    ring_tx.delete();
    ring_tx_tag.delete();
    #400.0;
    restart_after_test_mode(1, "test mode");
    finish_run();
  endtask

  // all three resets, then the registers, a write and read-back, and codewords 0 to last after rst_dsp_n
  task automatic restart_after_test_mode(int last, string part);
    assert_reset(RESET_RING);
    assert_reset(RESET_FEC);
    assert_reset(RESET_DSP);
    #(RESET_WIDTH);
    release_reset(RESET_RING, FEED_ZERO);
    release_reset(RESET_FEC, FEED_ZERO);
    release_reset(RESET_DSP, FEED_ZERO);
    wait_ring_cycles(4);
    if (!monitor_on) begin
      clear_scoreboard();
      monitor_on = 1'b1;
    end
    edge_checks_on = 1'b1;
    check_registers();
    ring_write(ADDR_EST_STEP, 16'h0005);
    ring_read_check(ADDR_EST_STEP, 16'h0005);
    ring_write(ADDR_EST_STEP, 16'h0001);
    check_registers();
    pulse(RESET_DSP, RESET_WIDTH);
    wait_delivered(last, codeword_timeout(last));
    wait_ring_cycles(30);
    ring_read_check(ADDR_CW_COUNT, 16'(completed_since_fec_reset));
    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords after %0s", unexpected, missing,
                                             part))
  endtask

  // Short shifts of random scan_in by the tester protocol, each followed by func with no reset while the RTL
  // assertions are on. Scan leaves every domain in an arbitrary state, so nothing at the outputs is judged
  // until all three resets have acted again.
  localparam int RETURN_ROUNDS = 8;
  localparam int RETURN_SHIFT_CYCLES = 16;
  localparam real RETURN_FUNC_TIME = 20000.0;

  function automatic bit clear_of_dsp_edge(real t);
    real phase = t - dsp_t0 - $floor((t - dsp_t0) / dsp_period) * dsp_period;
    return phase >= 0.5 && dsp_period - phase >= 0.5;
  endfunction

  task automatic run_test_mode_return();
    longint pulses_before;
    logic [15:0] radius;
    real start;
    int tag;
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 1;
    stream_restart = 1'b1;
    sb_old_tolerant = 1'b0;
    sb_skip_budget = 0;
    sb_mismatch_budget = 0;
    power_up_feed = FEED_ZERO;
    power_up();
    monitor_on = 1'b0;
    edge_checks_on = 1'b0;

    for (int round = 0; round < RETURN_ROUNDS; round++) begin
      // round start on a scan_clk rise, with every pin change at least 0.5 ns from a clk_dsp edge
      start = scan_t0 + SCAN_PERIOD * $ceil(($realtime + 5.0 - scan_t0) / SCAN_PERIOD);
      while (!(clear_of_dsp_edge(start) && clear_of_dsp_edge(start + 400.0) && clear_of_dsp_edge(start + 1440.0)
               && clear_of_dsp_edge(start + 1500.0)))
        start += SCAN_PERIOD;

      // test_mode, scan_en, then shift with random scan_in
      wait_until(start);
      test_mode = 1'b1;
      wait_until(start + 400.0);
      scan_en = 1'b1;
      wait_until(start + 790.0);
      pulses_before = scan_pulses;
      scan_running = 1'b1;
      for (int k = 0; k < RETURN_SHIFT_CYCLES; k++) begin
        scan_in = 10'($urandom);
        @(posedge scan_clk);
        if (k == RETURN_SHIFT_CYCLES - 1)
          scan_running = 1'b0;
        @(negedge scan_clk);
      end
      `CHECK(scan_pulses - pulses_before == RETURN_SHIFT_CYCLES,
             ("%0d scan_clk pulses in shift of round %0d, expected %0d", scan_pulses - pulses_before, round,
              RETURN_SHIFT_CYCLES))

      // func again, with no reset
      wait_until(start + 1440.0);
      scan_en = 1'b0;
      wait_until(start + 1500.0);
      test_mode = 1'b0;
      note($sformatf("round %0d: test_mode low, %0.0f ns in func follow", round, RETURN_FUNC_TIME));

      // a configuration transfer inside the window, its answer not judged
      wait_until(start + 1500.0 + RETURN_FUNC_TIME / 4.0);
      radius = 16'($urandom);
      ring_push('{NODE_WRITE, ADDR_EQ_RADIUS, radius[15:8], radius[7:0]}, tag);
      wait_until(start + 1500.0 + RETURN_FUNC_TIME);
    end

    // all three resets, then the ring and one codeword
    scan_in = '0;
    ring_drain();
    restart_after_test_mode(0, "the return from test mode");
    end_part();
  endtask

  // one byte offered for a number of ring cycles; returns while it is still offered
  task automatic ring_hold_byte(logic [8:0] entry, int cycles);
    for (int k = 0; k < cycles; k++) begin
      ring_tx.push_back(entry);
      ring_tx_tag.push_back(-1);
    end
    wait_ring_cycles(cycles - 5);
  endtask

  // scan_en high and low again with scan_clk stopped, while a byte is offered at the ring input
  task automatic ring_capture(logic [8:0] entry);
    for (int k = 0; k < 60; k++) begin
      ring_tx.push_back(entry);
      ring_tx_tag.push_back(-1);
    end
    wait_ring_cycles(10);
    scan_en = 1'b1;
    wait_ring_cycles(10);
    scan_en = 1'b0;
    wait_ring_cycles(20);
    ring_drain();
    wait_ring_cycles(4);
  endtask

  // configuration kept and resent across each reset alone, DEC_HOLD, and rst_ring_n during a transfer
  task automatic run_config();
    logic [15:0] value;
    longint valid_before;
    int sops_before;
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 0;
    stream_restart = 1'b1;
    sb_old_tolerant = 1'b1;
    power_up();

    // a write with no reset since the first transfer must still reach the datapath
    ring_write(ADDR_EST_STEP, 16'h0000);
    sb_expect_differ = 1'b1;
    wait_until(sample_time(marker_end(2) + CODEWORD_SAMPLES + 2000));
    `CHECK(differing > 0, ("no codeword differed from the expectation after EST_MU was written without a reset"))
    sb_expect_differ = 1'b0;

    // non-default values everywhere; DEC_HOLD set
    ring_write(ADDR_CONTROL, 16'h0006);
    ring_write(ADDR_EST_STEP, 16'h0004);
    ring_write(ADDR_EQ_STEP, 16'h000F);
    ring_write(ADDR_EQ_RADIUS, 16'h2800);
    ring_write(ADDR_SYNC_CFG, 16'h0025);
    check_registers();

    // rst_dsp_n: registers keep their values and both copies are resent
    pulse_with_access(RESET_DSP, NODE_READ, ADDR_CONTROL, 16'h0000);
    wait_ring_cycles(40);
    check_registers();
    valid_before = valid_strobes;
    wait_until(sample_time(marker_end(1) + CODEWORD_SAMPLES + 2000));
    `CHECK(valid_strobes == valid_before, ("dec_valid rose while DEC_HOLD was set after rst_dsp_n"))
    sb_expect_differ = 1'b1;
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_until(sample_time(marker_end(3) + CODEWORD_SAMPLES + 2000));
    note($sformatf("%0d codewords arrived under the non-default configuration", differing));
    sb_expect_differ = 1'b0;

    // defaults with DEC_HOLD, a fresh stream, then rst_fec_n while codewords wait in the queue
    ring_write(ADDR_CONTROL, 16'h0007);
    ring_write(ADDR_EST_STEP, 16'h0001);
    ring_write(ADDR_EQ_STEP, 16'h0003);
    ring_write(ADDR_EQ_RADIUS, 16'h4000);
    ring_write(ADDR_SYNC_CFG, 16'h0033);
    wait_ring_cycles(40);
    note("rst_dsp_n with the defaults and DEC_HOLD set");
    pulse(RESET_DSP, RESET_WIDTH);
    valid_before = valid_strobes;
    wait_until(nibble_time(2, 4));
    `CHECK(valid_strobes == valid_before, ("dec_valid rose while DEC_HOLD was set"))
    sb_skip_budget = 3;
    note("rst_fec_n with DEC_HOLD set");
    pulse_with_access(RESET_FEC, NODE_READ, ADDR_CONTROL, 16'h0000);
    wait_ring_cycles(40);
    check_registers();
    wait_until(sample_time(marker_end(4) + CODEWORD_SAMPLES + 2000));
    `CHECK(valid_strobes == valid_before, ("dec_valid rose after rst_fec_n although DEC_HOLD was set before it"))

    // DEC_HOLD set while a codeword is read: it finishes, the next one waits
    ready_mode = READY_SLOW;
    note("DEC_HOLD cleared");
    sops_before = sops_since_mark;
    ring_write(ADDR_CONTROL, 16'h0003);
    while (sops_since_mark == sops_before && $realtime < sample_time(marker_end(5)) + 20000.0)
      #50.0;
    `CHECK(sops_since_mark > sops_before, ("no codeword started after DEC_HOLD was cleared"))
    ring_write(ADDR_CONTROL, 16'h0007);
    wait_until(sample_time(marker_end(5) + CODEWORD_SAMPLES + 2000));
    `CHECK(sops_since_mark == sops_before + 1 && word_count == 0,
           ("DEC_HOLD mid-codeword: %0d codewords started, %0d words of the last pending", sops_since_mark - sops_before,
            word_count))
    `CHECK(matched >= 1 && last_index >= 3, ("the codeword read under DEC_HOLD did not arrive intact"))

    // rst_ring_n alone: the copies take the defaults while it is low, so DEC_HOLD is released before the ring
    // node can resend anything, and the queue drains in order
    ready_mode = READY_PATTERN;
    sops_before = sops_since_mark;
    ring_drain();
    assert_reset(RESET_RING);
    #(RING_HOLD_WIDTH);
    `CHECK(sops_since_mark > sops_before, ("queued codewords still held %0.0f ns into rst_ring_n, DEC_HOLD kept in the fec copy",
                                          RING_HOLD_WIDTH))
    release_reset(RESET_RING, FEED_FILE);
    wait_ring_cycles(60);
    check_registers();
    `CHECK(sops_since_mark > sops_before, ("queued codewords still held after rst_ring_n cleared DEC_HOLD"))
    wait_until(sample_time(marker_end(6) + CODEWORD_SAMPLES + 2000));
    `CHECK(delivered[5] && delivered[6], ("codewords 5 and 6 missing after rst_ring_n"))

    // rst_ring_n in each cycle of a configuration transfer carrying DEC_HOLD; the copies must fall back to the
    // defaults whole, so the reader is never left holding
    sb_skip_budget = 0;
    pulse(RESET_DSP, RESET_WIDTH);
    wait_until(nibble_time(0, 1));
    for (int k = 0; k < 10; k++) begin
      int tag;
      ring_drain();
      ring_push('{NODE_WRITE, ADDR_CONTROL, 8'h00, 8'h07}, tag);
      do
        @(posedge clk_ring);
      while (ring_tag_edge[tag] < 0);
      wait_until(ring_rise(ring_tag_edge[tag] + 3) + 7.0 + real'(k) * RING_PERIOD);
      pulse(RESET_RING, RESET_WIDTH);
      wait_ring_cycles(40);
      check_registers();
    end
    wait_delivered(1, codeword_timeout(1));
    `CHECK(delivered[0] && delivered[1], ("codewords 0 and 1 held or lost after rst_ring_n met a transfer"))
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
    ap_off_in_traffic();
    end_part();
  endtask

  // resets during configuration and status transfers; the req toggle of a configuration write comes on
  // the fourth clk_ring edge after the one that samples the packet header
  localparam int TOGGLE_LAG = 4;

  // a read in the first ring cycle after the release and another 40 cycles later; each must give the
  // value before the reset or the reset value, and the later one the reset value
  task automatic status_across_reset(reset_t which, logic [7:0] address, int k, real offset, output logic [15:0] after);
    logic [7:0] response [$];
    logic [15:0] held;
    logic [15:0] first;
    bit complete;
    longint next_edge;
    ring_read(address, held);
    next_edge = ring_count_at($realtime) + 1;
    wait_until(ring_rise(next_edge + (k % 3)) + offset);
    pulse_reset(which, RESET_WIDTH, '{NODE_READ, address, 8'h00, 8'h00}, response, complete);
    first = {response[2], response[3]};
    `CHECK(complete && response[0] == (NODE_READ | DONE_BIT) && response[1] == address
           && (first === held || first === 16'h0000),
           ("register %02h read right after %0s pulse %0d gives %0s, expected %04h or 0000", address, which.name(), k,
            bytes_text(response, complete), held))
    wait_ring_cycles(40);
    ring_read(address, after);
  endtask

  // a fresh sample stream once the file has two frames left
  task automatic restart_near_end();
    if ($realtime > sample_time(sample_count) - 2.0 * real'(FRAME_SAMPLES) * dsp_period) begin
      pulse(RESET_DSP, RESET_WIDTH);
      wait_delivered(0, codeword_timeout(0));
    end
  endtask

  // rst_dsp_n with a STATUS read in the first ring cycle after the release, which gives the value before
  // the reset or 0000, and another read issued when sample STATUS_READ_SAMPLE of the restarted stream is
  // presented. That read returns a snapshot taken inside the first detector window after the reset at
  // every clk_dsp period from 6.667 to 7.518 ns; the verification document (Reset mechanisms) derives
  // the sample from the specification's figures.
  localparam int STATUS_READ_SAMPLE = 173;

  task automatic status_in_first_window(int k, real offset, output logic [15:0] after);
    logic [7:0] response [$];
    logic [15:0] held;
    logic [15:0] first;
    bit complete;
    longint next_edge;
    ring_read(ADDR_STATUS, held);
    next_edge = ring_count_at($realtime) + 1;
    wait_until(ring_rise(next_edge + (k % 3)) + offset);
    pulse_reset(RESET_DSP, RESET_WIDTH, '{NODE_READ, ADDR_STATUS, 8'h00, 8'h00}, response, complete);
    first = {response[2], response[3]};
    `CHECK(complete && response[0] == (NODE_READ | DONE_BIT) && response[1] == ADDR_STATUS
           && (first === held || first === 16'h0000),
           ("STATUS read right after rst_dsp_n pulse %0d gives %0s, expected %04h or 0000", k,
            bytes_text(response, complete), held))
    `CHECK($realtime < sample_time(STATUS_READ_SAMPLE),
           ("the first STATUS read after rst_dsp_n pulse %0d ends after sample %0d", k, STATUS_READ_SAMPLE))
    wait_until(sample_time(STATUS_READ_SAMPLE));
    ring_read(ADDR_STATUS, after);
  endtask

  task automatic run_reset_transfer();
    logic [15:0] value;
    bit seen;
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 0;
    stream_restart = 1'b1;
    power_up();
    wait_delivered(0, codeword_timeout(0));

    // rst_ring_n at 24 offsets after the req toggle of a write that moves both configuration buses; the
    // copies must return to the defaults, so the next codeword starts and equals the expectation. The
    // write clears EST_EN and keeps EQ_EN: a short spell without the estimator leaves the weights as
    // they were, since its update repeats through the window, but one without the equalizer does not.
    for (int k = 0; k < 24; k++) begin
      int tag;
      int matched_before;
      real offset = 0.3 + 1.7 * real'(k);
      ring_drain();
      ring_push('{NODE_WRITE, ADDR_CONTROL, 8'h00, 8'h06}, tag);
      do
        @(posedge clk_ring);
      while (ring_tag_edge[tag] < 0);
      wait_until(ring_rise(ring_tag_edge[tag] + TOGGLE_LAG) + offset);
      pulse(RESET_RING, RESET_WIDTH);
      wait_ring_cycles(40);
      check_registers();
      matched_before = matched;
      while (matched == matched_before && $realtime < sample_time(sample_count) + 40000.0)
        #200.0;
      `CHECK(matched > matched_before, ("no codeword matched after rst_ring_n pulse %0d, %0.1f ns after the req toggle",
                                        k, offset))
      restart_near_end();
    end

    // rst_dsp_n across status transfers, each once the framer has left SEARCH again
    for (int k = 0; k < 16; k++) begin
      real limit = $realtime + codeword_timeout(0);
      do begin
        #1000.0;
        ring_read(ADDR_STATUS, value);
      end while (value == 16'h0000 && $realtime < limit);
      `CHECK(value != 16'h0000, ("STATUS stayed 0000 before rst_dsp_n pulse %0d", k))
      status_in_first_window(k, 0.3 + real'(k) * RING_PERIOD / 16.0, value);
      `CHECK(value === 16'h0000, ("STATUS reads %04h at sample %0d after rst_dsp_n pulse %0d", value,
                                  STATUS_READ_SAMPLE, k))
      ring_read_check(ADDR_DROP_COUNT, 16'h0000);
      ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
    end

    // rst_fec_n across status transfers, each once a codeword has been counted
    for (int k = 0; k < 16; k++) begin
      real limit;
      restart_near_end();
      limit = $realtime + 3.0 * real'(FRAME_SAMPLES) * dsp_period;
      while (completed_since_fec_reset == 0 && $realtime < limit)
        #1000.0;
      `CHECK(completed_since_fec_reset > 0, ("no codeword counted before rst_fec_n pulse %0d", k))
      wait_ring_cycles(30);
      status_across_reset(RESET_FEC, ADDR_CW_COUNT, k, 0.3 + real'(k) * RING_PERIOD / 16.0, value);
      `CHECK(value == 16'(completed_since_fec_reset),
             ("CW_COUNT reads %0d 40 clk_ring cycles after rst_fec_n pulse %0d, %0d codewords completed since", value, k,
              completed_since_fec_reset))
    end
    wait_valid(2.0 * real'(FRAME_SAMPLES) * dsp_period, seen);
    `CHECK(seen, ("no codeword offered after the rst_fec_n series"))
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
    ring_reset_in_ap_off_transfer();
    dsp_reset_in_ap_off_transfer();
    finish_run();
  endtask

  // power-up from any start state with every reset at the minimum width, then a few codewords
  task automatic run_power_up();
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 1;
    power_up();
    check_registers();
    ring_read_check(ADDR_CW_COUNT, 16'h0000);
    ring_read_check(ADDR_DROP_COUNT, 16'h0000);
    ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
    ring_read_check(ADDR_EVENT, 16'h0000);
    wait_delivered(4, codeword_timeout(4));
    for (int i = 0; i < 5; i++)
      `CHECK(delivered[i], ("expected codeword %0d never arrived after power-up", i))
    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords", unexpected, missing))
    wait_ring_cycles(30);
    ring_read_check(ADDR_CW_COUNT, 16'(received));
    finish_run();
  endtask

  // rst_ring_n alone after non-default configurations; the bound configuration monitors check the transfer
  // that follows each release, the ports only what the registers and DEC_HOLD show
  task automatic run_config_resend();
    logic [15:0] settings [5][5] = '{
      '{16'h0093, 16'h0004, 16'h000A, 16'h2800, 16'h0025},
      '{16'h00F7, 16'h0001, 16'h0003, 16'h4000, 16'h0033},
      '{16'h0036, 16'h0002, 16'h0004, 16'h3800, 16'h0034},
      '{16'h0003, 16'h0001, 16'h0003, 16'h4000, 16'h0033},
      '{16'h00F2, 16'h0003, 16'h0005, 16'h1234, 16'h0044}
    };
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 0;
    stream_restart = 1'b1;
    sb_old_tolerant = 1'b1;
    sb_skip_budget = MAX_CODEWORDS;
    sb_mismatch_budget = MAX_CODEWORDS;
    power_up();
    wait_delivered(0, codeword_timeout(0));

    for (int k = 0; k < 6; k++) begin
      bit held;
      int sops_before;
      if (k < 5)
        for (int a = 0; a < 5; a++)
          if (model[ADDR_CONTROL + a] != settings[k][a])
            ring_write(8'(ADDR_CONTROL + a), settings[k][a]);
      wait_ring_cycles(40);
      check_registers();
      held = model[ADDR_CONTROL][2];
      if (held)
        #(real'(FRAME_SAMPLES) * dsp_period);
      sops_before = sops_since_mark;
      note($sformatf("rst_ring_n pulse %0d, CONTROL %04h EST_STEP %04h EQ_STEP %04h EQ_RADIUS %04h SYNC_CFG %04h", k,
                     model[ADDR_CONTROL], model[ADDR_EST_STEP], model[ADDR_EQ_STEP], model[ADDR_EQ_RADIUS],
                     model[ADDR_SYNC_CFG]));
      pulse(RESET_RING, RESET_WIDTH);

      // a write while the transfer after the release may still be in flight
      if (k == 4) begin
        wait_ring_cycles(3);
        ring_write(ADDR_CONTROL, 16'h0086);
      end
      wait_ring_cycles(40);
      check_registers();
      if (held) begin
        real limit = $realtime + 2.0 * real'(FRAME_SAMPLES) * dsp_period;
        while (sops_since_mark == sops_before && $realtime < limit)
          #200.0;
        `CHECK(sops_since_mark > sops_before, ("no codeword started after rst_ring_n pulse %0d cleared DEC_HOLD", k))
      end
    end
    note($sformatf("%0d codewords under non-default settings were not judged", tolerated));
    finish_run();
  endtask

  // aperture removal

  // the last byte of an AP_OFF write is aimed this many samples into the gap around a mask change
  localparam int AP_OFF_AIM = 8;

  // windows from the restore of the apertures to the end of the marker of the first codeword that matches again
  localparam int RECOVERY_WINDOWS = 23;

  task automatic load_segments(string dir);
    logic [31:0] values [0:2*MAX_SEGMENTS];
    int fd;
    segment_count = 0;
    fd = $fopen({dir, "/segments.hex"}, "r");
    if (fd == 0)
      return;
    $fclose(fd);
    for (int i = 0; i <= 2 * MAX_SEGMENTS; i++)
      values[i] = '0;
    $readmemh({dir, "/segments.hex"}, values);
    if (values[0] < 1 || values[0] > MAX_SEGMENTS) begin
      fail($sformatf("%0s/segments.hex gives %0d segments", dir, values[0]));
      finish_run();
    end
    segment_count = values[0];
    for (int i = 0; i < segment_count; i++) begin
      segment_first[i] = values[1 + 2 * i];
      segment_mask[i] = values[2 + 2 * i][3:0];
    end
    $readmemh({dir, "/markers.hex"}, marker_ends, 0, codeword_count - 1);
  endtask

  function automatic longint gap_start_of(longint n);
    while (n > 0 && !samples[n - 1][64])
      n--;
    return n;
  endfunction

  function automatic longint gap_end_of(longint n);
    while (n < sample_count && !samples[n][64])
      n++;
    return n;
  endfunction

  // a write of CONTROL that changes AP_OFF alone, its last byte taken on the first clk_ring edge at or after when
  task automatic write_ap_off(logic [3:0] mask, real when);
    logic [15:0] data = {8'h00, mask, model[ADDR_CONTROL][3:0]};
    logic [7:0] response [$];
    bit complete;
    int tag;
    longint last_edge;
    ring_drain();
    last_edge = ring_count_at(when);
    if (ring_rise(last_edge) < when)
      last_edge++;
    wait_until(ring_rise(last_edge - 3) - RING_PERIOD + 4.0);
    ring_push('{NODE_WRITE, ADDR_CONTROL, data[15:8], data[7:0]}, tag);
    ring_drain();
    ring_collect(ring_tag_edge[tag], 4, response, complete);
    ap_off_edge_time = ring_rise(ring_tag_edge[tag] + 3);
    if (ap_off_monitors > 0 && mask != model[ADDR_CONTROL][7:4])
      `CHECK(ap_off_change_edge == ring_tag_edge[tag] + 3,
             ("AP_OFF register changed on clk_ring edge %0d, the last byte was taken on edge %0d", ap_off_change_edge,
              ring_tag_edge[tag] + 3))
    `CHECK(complete && bytes_equal(response, '{NODE_WRITE | DONE_BIT, ADDR_CONTROL, data[15:8], data[7:0]}),
           ("write of AP_OFF %b answered %0s", mask, bytes_text(response, complete)))
    model[ADDR_CONTROL] = data & rw_mask(ADDR_CONTROL);
  endtask

  // The ring node keeps CONTROL and EQ_STEP through rst_dsp_n and resends them, so the stream restarts with
  // the apertures of the case removed and its step size. Its first samples are invalid and cover the resend.
  task automatic config_from_reset();
    if (meta[6] != 0)
      ring_write(ADDR_CONTROL, 16'(meta[6]));
    if (meta[9] != 0)
      ring_write(ADDR_EQ_STEP, 16'(meta[9]));
    ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
    ring_read_check(ADDR_EQ_STEP, model[ADDR_EQ_STEP]);
    note($sformatf("rst_dsp_n with CONTROL %04h and EQ_STEP %04h", model[ADDR_CONTROL], model[ADDR_EQ_STEP]));
    pulse(RESET_DSP, RESET_WIDTH);
  endtask

  // the monitors give the last sample of the restarted stream that was taken before the resend
  function automatic void check_resend();
    if (ap_off_resends > 0)
      `CHECK(ap_off_resend_sample < gap_end_of(0), ("AP_OFF resent at sample %0d after rst_dsp_n, after the lead gap of %0d",
                                                     ap_off_resend_sample, gap_end_of(0)))
  endfunction

  // each change of the case's mask is written alone into the gap of smp_valid low that holds it and read back;
  // the codewords then match the model only if the datapath took the new mask inside the gap
  task automatic follow_segments();
    for (int i = 1; i < segment_count; i++) begin
      longint first = gap_start_of(segment_first[i]);
      longint last = gap_end_of(segment_first[i]);
      `CHECK(samples[segment_first[i]][64] == 1'b0,
             ("AP_OFF change at sample %0d of the case is outside a gap", segment_first[i]))
      write_ap_off(segment_mask[i], sample_time(first + AP_OFF_AIM));
      `CHECK(ap_off_edge_time >= sample_time(first) && ap_off_edge_time < sample_time(last - 32),
             ("AP_OFF %b taken at %0.1f ns, outside the gap of samples %0d to %0d", segment_mask[i], ap_off_edge_time,
              first, last - 1))
      note($sformatf("AP_OFF %b taken at %0.1f ns, %0.1f clk_dsp cycles into the gap of samples %0d to %0d",
                     segment_mask[i], ap_off_edge_time, (ap_off_edge_time - sample_time(first)) / dsp_period, first,
                     last - 1));
      ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
    end
  endtask

  // E1: after all four apertures were removed, the first codeword whose marker ends after the restore must
  // match the model
  task automatic check_recovery();
    for (int i = 1; i < segment_count; i++)
      if (segment_mask[i - 1] == 4'hF && segment_mask[i] != 4'hF) begin
        int first = -1;
        longint windows;
        for (int c = 0; c < codeword_count && first < 0; c++)
          if (longint'(marker_ends[c]) > segment_first[i])
            first = c;
        `CHECK(first >= 0 && delivered[first],
               ("codeword %0d, the first after the apertures were restored at sample %0d, did not match", first,
                segment_first[i]))
        if (first >= 0 && delivered[first]) begin
          windows = (longint'(marker_ends[first]) - segment_first[i] + WORDS - 1) / WORDS;
          note($sformatf("apertures restored at sample %0d, codeword %0d matches again, its marker ends %0d windows later",
                         segment_first[i], first, windows));
          `CHECK(windows <= RECOVERY_WINDOWS, ("case recovers after %0d windows, more than %0d", windows,
                                               RECOVERY_WINDOWS))
        end
      end
  endtask

  // The expected list of a recovery case must hold a codeword for every frame from meta[8] to the last, so
  // that vectors from a model that stops delivering fail here and not only in the generator.
  task automatic check_clean_frames();
    int count = 0;
    for (int c = 0; c < codeword_count; c++)
      if (int'(meta[2]) + (int'(marker_ends[c]) - int'(marker_ends[0]) + FRAME_SAMPLES / 2) / FRAME_SAMPLES >= int'(meta[8])
          && delivered[c])
        count++;
    `CHECK(count == int'(meta[4]) - int'(meta[8]), ("%0d codewords delivered from frame %0d on, %0d frames sent",
                                                   count, meta[8], meta[4]))
  endtask

  // AP_OFF changed alone in mid-traffic, each change inside a gap
  task automatic ap_off_in_traffic();
    clear_scoreboard();
    stream_restart = 1'b1;
    sb_old_tolerant = 1'b0;
    sb_skip_budget = 0;
    sb_mismatch_budget = 0;
    run_stream("ap_off_switch", 1'b0);
  endtask

  // rst_ring_n at offsets after the req toggle of a write that sets AP_OFF, all inside a gap: the dsp copy must
  // fall back to no aperture removed, so every codeword equals the model's with all four in use
  task automatic ring_reset_in_ap_off_transfer();
    logic [3:0] masks [6] = '{4'hF, 4'h1, 4'h6, 4'h8, 4'hF, 4'h5};
    clear_scoreboard();
    load_case("ap_off_reset");
    ready_mode = READY_PATTERN;
    spacing_mode = 1;
    stream_restart = 1'b1;
    sb_old_tolerant = 1'b0;
    sb_skip_budget = 0;
    sb_mismatch_budget = 0;
    power_up();
    wait_delivered(0, codeword_timeout(0));
    foreach (masks[k]) begin
      int tag;
      longint first = dsp_count_at($realtime) - feed_base_edge + 100;
      longint last;
      logic [15:0] data = {8'h00, masks[k], 4'h3};
      real offset = 0.3 + 7.0 * real'(k);
      while (first < sample_count && !samples[first][64])
        first++;
      while (first < sample_count && samples[first][64])
        first++;
      last = gap_end_of(first);
      `CHECK(last - first >= 64, ("no gap left in the case for rst_ring_n pulse %0d", k))
      if (last - first < 64)
        break;
      ring_drain();
      wait_until(ring_rise(ring_count_at(sample_time(first + 2)) + 1) - RING_PERIOD + 4.0);
      ring_push('{NODE_WRITE, ADDR_CONTROL, data[15:8], data[7:0]}, tag);
      do
        @(posedge clk_ring);
      while (ring_tag_edge[tag] < 0);
      wait_until(ring_rise(ring_tag_edge[tag] + TOGGLE_LAG) + offset);
      note($sformatf("rst_ring_n %0.1f ns after the req toggle of AP_OFF %b, in the gap of samples %0d to %0d", offset,
                     masks[k], first, last - 1));
      pulse(RESET_RING, RESET_WIDTH);
      `CHECK($realtime + 4.0 * RING_PERIOD < sample_time(last),
             ("rst_ring_n pulse %0d ended %0.1f ns before the gap, too late for the resend", k, sample_time(last) - $realtime))
      wait_ring_cycles(40);
      check_registers();
    end
    wait_delivered(codeword_count - 1, sample_time(sample_count) - $realtime + 60000.0);
    check_all_delivered();
    `CHECK(unexpected == 0 && missing == 0, ("%0d unexpected and %0d missing codewords across rst_ring_n in AP_OFF transfers",
                                             unexpected, missing))
  endtask

  // rst_dsp_n at offsets after the req toggle of a write that removes the noisy aperture of ap_off_noise: the
  // whole configuration is resent after the release, so the restarted stream matches the model with it removed
  task automatic dsp_reset_in_ap_off_transfer();
    real offsets [3] = '{0.3, 9.0, 17.5};
    clear_scoreboard();
    load_case("ap_off_noise");
    ready_mode = READY_PATTERN;
    spacing_mode = 0;
    stream_restart = 1'b1;
    sb_old_tolerant = 1'b1;
    sb_skip_budget = 0;
    sb_mismatch_budget = 0;
    power_up();
    foreach (offsets[k]) begin
      int tag;
      int matched_before;
      logic [15:0] data = 16'(meta[6]);
      if (model[ADDR_CONTROL] != 16'h0003) begin
        ring_write(ADDR_CONTROL, 16'h0003);
        wait_ring_cycles(4);
      end
      ring_drain();
      ring_push('{NODE_WRITE, ADDR_CONTROL, data[15:8], data[7:0]}, tag);
      do
        @(posedge clk_ring);
      while (ring_tag_edge[tag] < 0);
      wait_until(ring_rise(ring_tag_edge[tag] + TOGGLE_LAG) + offsets[k]);
      model[ADDR_CONTROL] = data & rw_mask(ADDR_CONTROL);
      matched_before = matched;
      note($sformatf("rst_dsp_n %0.1f ns after the req toggle of CONTROL %04h", offsets[k], data));
      pulse(RESET_DSP, RESET_WIDTH);
      wait_ring_cycles(40);
      check_registers();
      check_resend();
      wait_delivered(1, codeword_timeout(1));
      `CHECK(matched - matched_before >= 2, ("%0d codewords matched after rst_dsp_n pulse %0d met an AP_OFF transfer",
                                             matched - matched_before, k))
    end
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
  endtask

  // Extra bench: AP_OFF writes at phases that step through the clk_dsp period, for the latency monitors.
  // Each write follows the last by an odd number of clk_ring cycles and a fraction of a clk_dsp period.
  task automatic run_ap_off_latency();
    logic [3:0] masks [4] = '{4'h2, 4'hF, 4'h9, 4'h0};
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 0;
    sb_old_tolerant = 1'b1;
    sb_skip_budget = MAX_CODEWORDS;
    sb_mismatch_budget = MAX_CODEWORDS;
    power_up();
    for (int k = 0; k < 48; k++) begin
      write_ap_off(masks[k % 4], $realtime + real'(8 + 2 * (k % 5)) * RING_PERIOD + real'(k % 16) * dsp_period / 16.0);
      wait_ring_cycles(6);
    end
    ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
    `CHECK(!$test$plusargs("monitors") || ap_off_monitors == 0 || (ap_off_latencies >= 40 && x_ok_latencies >= 10),
           ("latency monitors measured %0d AP_OFF and %0d x_ok changes", ap_off_latencies, x_ok_latencies))
    ap_off_in_flight();
    finish_run();
  endtask

  // Extra bench: AP_OFF written while the whole configuration sent after a rst_dsp_n is in flight. The last byte
  // is taken on the clk_ring edge on which that transfer starts, or one or two edges later; the first pulse finds
  // that edge. Each mask differs from the one before and from the reset value, so that the monitors time the
  // write and not the resend.
  task automatic ap_off_in_flight();
    longint lag = -1;
    for (int k = 0; k < 13; k++) begin
      real release_time;
      logic [3:0] mask = model[ADDR_CONTROL][7:4] == 4'h5 ? 4'hA : 4'h5;
      ring_drain();
      release_time = $realtime + RESET_WIDTH;
      if (lag < 0) begin
        pulse(RESET_DSP, RESET_WIDTH);
        wait_ring_cycles(8);
        lag = ap_off_start_edge - ring_count_at(release_time);
        note($sformatf("the resend after rst_dsp_n starts %0d clk_ring edges after the one before the release", lag));
        continue;
      end
      fork
        pulse(RESET_DSP, RESET_WIDTH);
        write_ap_off(mask, ring_rise(ring_count_at(release_time) + lag + (k - 1) % 3));
      join
      wait_ring_cycles(8);
    end
    ring_read_check(ADDR_CONTROL, model[ADDR_CONTROL]);
    `CHECK(!$test$plusargs("monitors") || ap_off_monitors == 0 || (ap_off_transfer_monitors == 1 && ap_off_flights >= 6),
           ("%0d transfer monitors bound, %0d writes measured behind a transfer in flight", ap_off_transfer_monitors,
            ap_off_flights))
  endtask

  function automatic void report_ap_off_monitors();
    if ($test$plusargs("monitors"))
      `CHECK(ap_off_monitors == 0 || ap_off_monitors == 2, ("%0d AP_OFF latency monitors bound, expected 2", ap_off_monitors))
    if (ap_off_latencies > 0)
      $display("AP_OFF latency: %0d changes, sample register zero %0d to %0d clk_dsp edges after the clk_ring edge of the last byte",
               ap_off_latencies, ap_off_latency_min, ap_off_latency_max);
    if (ap_off_resends > 0)
      $display("AP_OFF resend: %0d rst_dsp_n releases, the mask applies from sample %0d of the restarted stream at the latest",
               ap_off_resends, ap_off_resend_sample);
    if (x_ok_latencies > 0)
      $display("AP_OFF latency: %0d removals of all four, x_ok low %0d to %0d clk_dsp edges after the clk_ring edge of the last byte",
               x_ok_latencies, x_ok_latency_min, x_ok_latency_max);
    if (ap_off_flights > 0)
      $display("AP_OFF behind a transfer in flight: %0d changes, transfer started up to %0d clk_ring edges after the last byte, sample register zero up to %0d clk_dsp edges after it",
               ap_off_flights, ap_off_flight_start_max, ap_off_flight_latency_max);
    if (ap_off_from_start_max > 0)
      $display("AP_OFF latency from the transfer's start: %0d to %0d clk_dsp edges", ap_off_from_start_min, ap_off_from_start_max);
  endfunction

  initial begin
    real watchdog;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", dsp_period));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (test == "reset_random") begin
      fec_t0 = 0.2 + real'($urandom_range(0, 9799)) / 1000.0;
      ring_t0 = 0.3 + real'($urandom_range(0, 39699)) / 1000.0;
    end
    model_defaults();

    // From random start values the RTL assertions can fire before any reset has acted, so they are off until
    // the power-up resets have ended.
    $assertoff;
    $display("run %0s, seed %0d, clk_dsp %0.3f ns, first rises: dsp %0.3f fec %0.3f ring %0.3f ns",
             test, seed, dsp_period, dsp_t0, fec_t0, ring_t0);

    case (test)
      "workload", "reset_ring": watchdog = 2.0e6;
      "syncloss", "clean_channels": watchdog = 6.0e6;
      default: watchdog = 4.0e6;
    endcase

    fork
      dsp_clock();
      fec_clock();
      ring_clock();
      scan_clock();
      begin
        #(watchdog);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test)
      "workload": begin
        run_stream("workload", 1'b1);
        finish_run();
      end
      // lost_sample after a full power-up, judged on its own codewords
      "gaps": begin
        run_stream("gaps", 1'b0);
        clear_scoreboard();
        run_stream("lost_sample", 1'b0);
        clear_scoreboard();
        run_stream("ap_off_noise", 1'b0);
        clear_scoreboard();
        run_stream("ap_off_stuck", 1'b0);
        // estimator upsets: a 40 us fade after lock, apertures that cancel from reset, the strong aperture
        // removed for three frames
        clear_scoreboard();
        run_stream("fade", 1'b0);
        clear_scoreboard();
        run_stream("antiphase", 1'b0);
        clear_scoreboard();
        run_stream("restore", 1'b0);
        finish_run();
      end
      "reset_dsp": begin
        more_parts = 1'b1;
        run_reset_dsp();
        run_count_at_reset();
      end
      "reset_fec": run_reset_fec();
      "reset_ring": run_reset_ring();
      "reset_offsets": run_reset_offsets();
      "reset_random": run_reset_random();
      "backpressure": run_backpressure();
      // lock_miss after a full power-up: one missed marker right after VERIFY, with SYNC_LOSS 2
      "syncloss": begin
        run_syncloss();
        clear_scoreboard();
        run_stream("lock_miss", 1'b0);
        clear_scoreboard();
        run_stream("ap_off_all", 1'b0);
        // equalizer gain after a 150 us surge, within full scale and clipped
        clear_scoreboard();
        run_stream("surge", 1'b0);
        clear_scoreboard();
        run_stream("surge_clipped", 1'b0);
        // clean channel
        clear_scoreboard();
        run_stream("clean", 1'b0);
        // step rounding of the centre tap at EQ_MU 14 through a surge
        clear_scoreboard();
        run_stream("surge_slow", 1'b0);
        finish_run();
      end
      // two clean channels of 60 frames (scripts/run_channel_sim.sh)
      "clean_channels": begin
        run_stream("clean_a", 1'b0);
        clear_scoreboard();
        run_stream("clean_b", 1'b0);
        finish_run();
      end
      // weak link through a clipped surge (scripts/run_channel_sim.sh)
      "weak_surge": begin
        run_stream("weak_surge", 1'b0);
        finish_run();
      end
      "ring": begin
        more_parts = 1'b1;
        run_ring();
        run_ring_release();
      end
      "config": begin
        more_parts = 1'b1;
        run_config();
        more_parts = 1'b1;
        run_test_mode_return();
        run_scan_shift();
      end
      "reset_transfer": run_reset_transfer();
      "power_up": run_power_up();
      "config_resend": run_config_resend();
      "ap_off_latency": run_ap_off_latency();
      default: begin
        fail($sformatf("unknown test %0s", test));
        finish_run();
      end
    endcase
  end

endmodule
