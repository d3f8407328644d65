`timescale 1ns / 1ps

`define CHECK(cond, msg) begin checks++; if (!(cond)) fail($sformatf msg); end

module hermippe_demod_tb;

  localparam int WORDS = 256;
  localparam int FRAME_SAMPLES = 4160;
  localparam int CODEWORD_SAMPLES = 4096;
  localparam int MAX_SAMPLES = 1 << 17;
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
  logic [31:0] meta [0:7];
  int sample_count = 0;
  int codeword_count = 0;
  int first_marker_end = 0;

  // clocks
  real dsp_period = 7.518;
  real dsp_t0 = 0.37;
  real fec_t0 = 3.05;
  real ring_t0 = 11.7;
  real scan_t0 = 25.3;
  bit scan_running = 1'b0;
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
        if (abandon_ok)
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
      ADDR_CONTROL: return 16'h0007;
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
    for (int i = 0; i < 8; i++)
      meta[i] = '0;
    $readmemh({dir, "/meta.hex"}, meta);
    sample_count = meta[0];
    codeword_count = meta[1];
    first_marker_end = meta[3];
    if (meta[5] != 0)
      note($sformatf("case %0s runs with SYNC_CFG %04h", name, meta[5]));
    if (sample_count > MAX_SAMPLES || codeword_count > MAX_CODEWORDS || codeword_count == 0) begin
      fail($sformatf("case %0s: %0d samples and %0d codewords do not fit the bench", name, sample_count, codeword_count));
      finish_run();
    end
    $readmemh({dir, "/samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({dir, "/codewords.hex"}, expected, 0, codeword_count * WORDS - 1);
    for (int i = 0; i < MAX_CODEWORDS; i++)
      delivered[i] = 1'b0;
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
    spacing_mode = 1;
    power_up();
    ring_read_check(ADDR_ID, BLOCK_ID);
    if (meta[5] != 0)
      ring_write(ADDR_SYNC_CFG, 16'(meta[5]));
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
    ring_read_check(ADDR_LOSS_COUNT, 16'h0000);
    ring_read(ADDR_STATUS, value);
    `CHECK(value[0] == 1'b1 && value[3:2] == 2'd2 && value[15:4] == '0,
           ("STATUS reads %04h after the last codeword, expected locked in LOCK", value))
    ring_read_check(ADDR_EVENT, 16'h0000);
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
    finish_run();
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
        if ($urandom_range(0, 1) == 1)
          ring_write(ADDR_EVENT, 16'($urandom));
      end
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
    finish_run();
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
    ring_write(ADDR_EQ_STEP, 16'h000A);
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
    finish_run();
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
      status_across_reset(RESET_DSP, ADDR_STATUS, k, 0.3 + real'(k) * RING_PERIOD / 16.0, value);
      `CHECK(value == 16'h0000, ("STATUS reads %04h 40 clk_ring cycles after rst_dsp_n pulse %0d", value, k))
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
    finish_run();
  endtask

  // dec_valid after rst_ring_n releases DEC_HOLD, counted in clk_fec rising edges from the fall of rst_ring_n
  localparam int RING_RELEASE_EDGE = 8;

  // One rst_ring_n pulse per offset after a clk_fec edge, each with DEC_HOLD set and codewords queued. The
  // offsets keep 0.8 ns clear of the edges on either side.
  task automatic run_reset_ring_edge();
    real offsets [6] = '{0.8, 2.5, 4.2, 5.8, 7.5, 9.2};
    int rises [$];
    load_case("workload");
    ready_mode = READY_PATTERN;
    spacing_mode = 0;
    stream_restart = 1'b1;
    sb_skip_budget = MAX_CODEWORDS;
    power_up();
    ring_write(ADDR_CONTROL, 16'h0007);
    wait_until(sample_time(marker_end(3) + CODEWORD_SAMPLES + 1000));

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
    `CHECK(unexpected == 0, ("%0d unexpected codewords", unexpected))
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
      '{16'h0003, 16'h0004, 16'h000A, 16'h2800, 16'h0025},
      '{16'h0007, 16'h0001, 16'h0003, 16'h4000, 16'h0033},
      '{16'h0006, 16'h0002, 16'h0004, 16'h3800, 16'h0034},
      '{16'h0003, 16'h0001, 16'h0003, 16'h4000, 16'h0033},
      '{16'h0002, 16'h0003, 16'h0005, 16'h1234, 16'h0044}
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
        ring_write(ADDR_CONTROL, 16'h0006);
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
      "workload", "gaps", "reset_ring", "syncloss": watchdog = 2.0e6;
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
        finish_run();
      end
      "reset_dsp": run_reset_dsp();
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
        finish_run();
      end
      "ring": run_ring();
      "config": run_config();
      "reset_transfer": run_reset_transfer();
      "reset_ring_edge": run_reset_ring_edge();
      "power_up": run_power_up();
      "config_resend": run_config_resend();
      default: begin
        fail($sformatf("unknown test %0s", test));
        finish_run();
      end
    endcase
  end

endmodule
