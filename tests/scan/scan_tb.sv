`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS = 10;
  localparam real FEC_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam int  REPORT_LIMIT = 5;
  localparam int  WALK = 16;
  localparam int  TOGGLE = 32;
  localparam int  MIN_COMPARED = 64;
  localparam int  MAX_CYCLES = 32768;
  localparam int  CODE_BITS = 16;

  function automatic real period_arg(input real fallback);
    real value;

    if (!$value$plusargs("dsp_period_ns=%f", value))
      value = fallback;
    return value;
  endfunction

  // clk_dsp period of the level
  real dsp_period = period_arg(7.518);

  logic        clk_dsp = 1'b0;
  logic        clk_fec = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clocks_on = 1'b1;
  logic        rst_dsp_n = 1'b0;
  logic        rst_fec_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  pattern_in = '0;
  logic [9:0]  scan_out;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_sop;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  hermippe_demod dut (
    .clk_dsp        (clk_dsp),
    .clk_fec        (clk_fec),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_fec_n      (rst_fec_n),
    .rst_ring_n     (rst_ring_n),
    .smp_data       (64'd0),
    .smp_valid      (1'b0),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_sop        (dec_sop),
    .dec_ready      (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_occ_sel   (2'b00),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // functional clocks, stopped low while clocks_on is clear
  initial begin
    // Each edge is placed from time zero: a half period such as 3.3335 ns is rounded to the picosecond,
    // and relative delays would add that error up cycle by cycle.
    for (longint cycle = 0; ; cycle++) begin
      #(0.370 + cycle * dsp_period - $realtime);
      clk_dsp = clocks_on;
      #(0.370 + (cycle + 0.5) * dsp_period - $realtime);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    #3.050;
    forever begin
      clk_fec = clocks_on;
      #(FEC_PERIOD / 2.0);
      clk_fec = 1'b0;
      #(FEC_PERIOD / 2.0);
    end
  end

  initial begin
    #11.700;
    forever begin
      clk_ring = clocks_on;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // a swap of two scan inputs, for the failing run
  int swap_a = -1;
  int swap_b = -1;

  always_comb begin
    scan_in = pattern_in;
    if (swap_a >= 0 && swap_b >= 0) begin
      scan_in[swap_a] = pattern_in[swap_b];
      scan_in[swap_b] = pattern_in[swap_a];
    end
  end

  // traced chains
  string domain_name [3] = '{"dsp", "fec", "ring"};
  int    listed [CHAINS];
  int    traced [CHAINS];
  int    length [CHAINS];
  int    parity [CHAINS];
  int    in_domain [CHAINS][3];
  int    other_domain [CHAINS];
  int    controller [CHAINS];
  int    sync_faults [CHAINS];
  int    scan_flops = -1;
  int    unstitched = -1;
  int    twice = -1;
  int    longest = 0;

  // chains of the STIL file, with the position and polarity of every cell
  int stil_listed [CHAINS];
  int stil_ports [CHAINS];
  int stil_length [CHAINS];
  int stil_cells [CHAINS];
  int stil_inversion [CHAINS];
  int stil_domain [CHAINS];
  int stil_offset [CHAINS];
  int stil_total = 0;

  `include "stil_cells.svh"

  int passed = 0;
  int failed = 0;

  function automatic int expected_domain(int chain);
    return chain < 8 ? 0 : chain == 8 ? 1 : 2;
  endfunction

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    items;
    int    dsp;
    int    fec;
    int    ring;
    string word;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return;
    end
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "total") begin
        items = $fscanf(file, "%d %d %d", scan_flops, unstitched, twice);
      end else begin
        chain = word.atoi();
        if (chain < 0 || chain >= CHAINS) continue;
        listed[chain] = 1;
        items = $fscanf(file, "%d %d %d %d %d %d %d %d %d", traced[chain], length[chain], parity[chain],
                        dsp, fec, ring, other_domain[chain], controller[chain], sync_faults[chain]);
        in_domain[chain][0] = dsp;
        in_domain[chain][1] = fec;
        in_domain[chain][2] = ring;
        if (length[chain] > longest) longest = length[chain];
      end
    end
    $fclose(file);
  endtask

  task automatic read_stil_chains(input string path);
    int file;
    int chain;
    int ports;
    int declared;
    int cells;
    int inversion;
    int domain;
    int offset;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return;
    end
    while ($fscanf(file, "%d %d %d %d %d %d %d", chain, ports, declared, cells, inversion, domain, offset) == 7) begin
      stil_total += cells;
      if (chain < 0 || chain >= CHAINS) begin
        $display("STIL chain with scan_in index %0d", chain);
        continue;
      end
      stil_listed[chain]++;
      stil_ports[chain] = ports;
      stil_length[chain] = declared;
      stil_cells[chain] = cells;
      stil_inversion[chain] = inversion;
      stil_domain[chain] = domain;
      stil_offset[chain] = offset;
      if (declared > longest) longest = declared;
      if (cells > longest) longest = cells;
    end
    $fclose(file);
  endtask

  // shift data, pattern and response of one run
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int                cycles;
  int                flush;
  int                code_bits;
  int                code_at [MAX_CYCLES];
  int                code_seen [STIL_CELLS];

  // zeros for the flush, a walking 1 at a different place in each chain, 0011, then random bits
  task automatic make_pattern(input int seed);
    int state;

    flush = longest + 8;
    cycles = flush + WALK + TOGGLE + 2 * longest + 16;
    if (cycles > MAX_CYCLES) $fatal(1, "chains longer than the pattern store");
    state = seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < flush) begin
          sent[cycle][chain] = 1'b0;
        end else if (cycle < flush + WALK) begin
          sent[cycle][chain] = (cycle - flush == chain);
        end else if (cycle < flush + WALK + TOGGLE) begin
          sent[cycle][chain] = ((cycle - flush - WALK) % 4) >= 2;
        end else begin
          sent[cycle][chain] = $urandom(state) & 1;
          state = state * 1103515245 + 12345 + chain;
        end
      end
    end
  endtask

  // Position code: after load b, the cell at position k from scan_in of chain c holds bit b of
  // c * longest + k, so over all loads each cell spells the chain and position it really has.
  task automatic make_code;
    code_bits = 1;
    while ((1 << code_bits) < CHAINS * longest) code_bits++;
    if (code_bits > CODE_BITS) $fatal(1, "chains longer than the position code");
    cycles = code_bits * longest + 1;
    if (cycles > MAX_CYCLES) $fatal(1, "chains longer than the pattern store");
    for (int cycle = 0; cycle < cycles; cycle++) code_at[cycle] = -1;
    for (int bit_index = 0; bit_index < code_bits; bit_index++) begin
      code_at[(bit_index + 1) * longest] = bit_index;
      for (int position = 0; position < longest; position++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          sent[(bit_index + 1) * longest - 1 - position][chain] = ((chain * longest + position) >> bit_index) & 1;
        end
      end
    end
    sent[cycles - 1] = '0;
    for (int member = 0; member < STIL_CELLS; member++) code_seen[member] = 0;
  endtask

  task automatic read_code(input int bit_index);
    logic [STIL_CELLS-1:0] state;

    state = stil_q ^ stil_parity;
    for (int member = 0; member < stil_total && member < STIL_CELLS; member++) begin
      if (state[member] === 1'b1) begin
        code_seen[member] |= 1 << bit_index;
      end else if (state[member] !== 1'b0) begin
        code_seen[member] |= 1 << CODE_BITS;
      end
    end
  endtask

  // scan_in moves 2 ns after the fall of scan_clk and scan_out is sampled 2 ns before its rise
  task automatic shift_all(input bit with_code);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.0;
      pattern_in = sent[cycle];
      #16.0;
      seen[cycle] = scan_out;
      if (with_code && code_at[cycle] >= 0) read_code(code_at[cycle]);
      #2.0;
      scan_clk = 1'b1;
      #20.0;
      scan_clk = 1'b0;
    end
  endtask

  function automatic int mismatches(input int chain, input int delay, input int invert, input int from);
    int count = 0;
    for (int cycle = from; cycle + delay < cycles; cycle++) begin
      if (seen[cycle + delay][chain] !== (sent[cycle][chain] ^ invert[0])) count++;
    end
    return count;
  endfunction

  // the delay and polarity at which scan_out repeats the data, from the walking 1 on
  task automatic measure(input int chain, output string result);
    result = "none";
    for (int delay = 0; flush + delay + MIN_COMPARED <= cycles; delay++) begin
      if (mismatches(chain, delay, 0, flush) == 0) begin
        result = $sformatf("%0d", delay);
        return;
      end
      if (mismatches(chain, delay, 1, flush) == 0) begin
        result = $sformatf("%0d inverted", delay);
        return;
      end
    end
  endtask

  string shift_result [CHAINS][2];
  string measured_delay [CHAINS][2];

  task automatic check_shift(input int run, input string label);
    int                bad;
    int                unknown;
    int                chain_length;
    int                inversion;
    logic [CHAINS-1:0] word;
    string             text;

    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, text);
      measured_delay[chain][run] = text;
      if (stil_listed[chain] != 1) begin
        shift_result[chain][run] = "no chain";
        check(1'b0, $sformatf("chain %0d, %s: no chain in the STIL file to compare with, scan_out repeats at delay %s",
                              chain, label, measured_delay[chain][run]));
        continue;
      end
      chain_length = stil_length[chain];
      inversion = stil_inversion[chain];
      bad = mismatches(chain, chain_length, inversion, 0);
      unknown = 0;
      for (int cycle = chain_length; cycle < cycles; cycle++) begin
        word = seen[cycle];
        if ($isunknown(word[chain])) unknown++;
      end
      shift_result[chain][run] = "pass";
      if (bad != 0) shift_result[chain][run] = $sformatf("%0d wrong", bad);
      text = $sformatf("%0d of %0d bits wrong, %0d unknown", bad, cycles - chain_length, unknown);
      check(bad == 0, $sformatf("chain %0d, %s: %s, STIL length %0d, scan_out repeats at delay %s",
                                chain, label, text, chain_length, measured_delay[chain][run]));
      if (bad != 0) begin
        int shown = 0;
        for (int cycle = 0; cycle + chain_length < cycles && shown < REPORT_LIMIT; cycle++) begin
          if (seen[cycle + chain_length][chain] !== (sent[cycle][chain] ^ inversion[0])) begin
            $display("  chain %0d bit %0d: sent %b, scan_out %b at shift %0d", chain, cycle,
                     sent[cycle][chain], seen[cycle + chain_length][chain], cycle + chain_length);
            shown++;
          end
        end
      end
    end
  endtask

  // every cell of the STIL file at the position it is listed at
  string order_result [CHAINS];

  task automatic check_order;
    int wrong;
    int member;
    int shown;

    for (int chain = 0; chain < CHAINS; chain++) begin
      order_result[chain] = "not run";
      if (stil_listed[chain] != 1) continue;
      wrong = 0;
      shown = 0;
      for (int position = 0; position < stil_cells[chain]; position++) begin
        member = stil_offset[chain] + position;
        if (code_seen[member] != chain * longest + position) begin
          wrong++;
          if (shown++ < REPORT_LIMIT) begin
            if (code_seen[member] >= (1 << CODE_BITS)) begin
              $display("  chain %0d: %s listed at %0d holds unknown values", chain, stil_name[member], position);
            end else begin
              $display("  chain %0d: %s listed at %0d sits at %0d of chain %0d", chain, stil_name[member], position,
                       code_seen[member] % longest, code_seen[member] / longest);
            end
          end
        end
      end
      order_result[chain] = "pass";
      if (wrong != 0) order_result[chain] = $sformatf("%0d wrong", wrong);
      check(wrong == 0, $sformatf("chain %0d: %0d of %0d cells of the STIL file not at their listed position",
                                  chain, wrong, stil_cells[chain]));
    end
  endtask

  initial begin
    string chains_file;
    string stil_file;
    string swap;
    int    domain;
    real   started;

    if (!$value$plusargs("chains=%s", chains_file)) chains_file = "build/owncheck/scan/chains.txt";
    if (!$value$plusargs("stil_chains=%s", stil_file)) stil_file = "build/owncheck/scan/stil_chains.txt";
    if ($value$plusargs("swap=%s", swap)) begin
      void'($sscanf(swap, "%d,%d", swap_a, swap_b));
      $display("scan_in[%0d] and scan_in[%0d] swapped", swap_a, swap_b);
    end
    $display("clk_dsp period %0.3f ns", dsp_period);
    read_chains(chains_file);
    read_stil_chains(stil_file);

    // static checks of the trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      domain = expected_domain(chain);
      check(listed[chain] && traced[chain] && length[chain] > 0,
            $sformatf("chain %0d not traced from scan_in to scan_out", chain));
      check(listed[chain] && in_domain[chain][domain] == length[chain],
            $sformatf("chain %0d: %0d flops of %0d in %s, dsp %0d fec %0d ring %0d other %0d", chain,
                      in_domain[chain][domain], length[chain], domain_name[domain], in_domain[chain][0],
                      in_domain[chain][1], in_domain[chain][2], other_domain[chain]));
      check(listed[chain] && controller[chain] == 0,
            $sformatf("chain %0d: %0d controller flops on the chain", chain, controller[chain]));
      check(listed[chain] && sync_faults[chain] == 0,
            $sformatf("chain %0d: %0d synchronizer first stages not followed by their second stage",
                      chain, sync_faults[chain]));
    end
    check(scan_flops > 0 && unstitched == 0 && twice == 0,
          $sformatf("%0d scan flops, %0d on no chain, %0d on two chains", scan_flops, unstitched, twice));

    // the STIL file against the trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      domain = expected_domain(chain);
      check(stil_listed[chain] == 1 && stil_ports[chain] == 1,
            $sformatf("chain %0d: %0d STIL chains from scan_in[%0d], scan_out %s", chain, stil_listed[chain], chain,
                      stil_ports[chain] ? "agrees" : "differs"));
      check(stil_length[chain] == stil_cells[chain],
            $sformatf("chain %0d: STIL ScanLength %0d with %0d ScanCells", chain, stil_length[chain],
                      stil_cells[chain]));
      check(listed[chain] && stil_length[chain] == length[chain],
            $sformatf("chain %0d: STIL ScanLength %0d, traced length %0d", chain, stil_length[chain], length[chain]));
      check(listed[chain] && stil_inversion[chain] == parity[chain],
            $sformatf("chain %0d: STIL ScanInversion %0d, traced parity %0d", chain, stil_inversion[chain],
                      parity[chain]));
      check(stil_domain[chain] == domain,
            $sformatf("chain %0d: STIL domain %0d, not %0d (%s)", chain, stil_domain[chain], domain,
                      domain_name[domain]));
    end
    check(stil_total == scan_flops, $sformatf("%0d STIL cells for %0d scan flops", stil_total, scan_flops));

    // reset in func with the clocks running, then held high
    #200.0;
    rst_dsp_n = 1'b1;
    rst_fec_n = 1'b1;
    rst_ring_n = 1'b1;
    #200.0;
    test_mode = 1'b1;
    #400.0;
    scan_en = 1'b1;
    #20.0;

    if (longest > 0) begin
      started = $realtime;
      make_pattern(7);
      shift_all(1'b0);
      check_shift(0, "clocks running");
      $display("shift with the functional clocks running: %0d cycles, %0.1f us", cycles,
               ($realtime - started) / 1000.0);

      clocks_on = 1'b0;
      #(2 * RING_PERIOD);
      started = $realtime;
      make_pattern(1234567);
      shift_all(1'b0);
      check_shift(1, "clocks stopped");
      $display("shift with the functional clocks stopped: %0d cycles, %0.1f us", cycles,
               ($realtime - started) / 1000.0);

      started = $realtime;
      make_code();
      shift_all(1'b1);
      check_order();
      $display("position code of %0d loads: %0d cycles, %0.1f us", code_bits, cycles, ($realtime - started) / 1000.0);
    end

    #20.0;
    scan_en = 1'b0;
    #400.0;
    test_mode = 1'b0;

    $display("");
    $display("chain domain traced STIL   parity delay running  delay stopped  clocks running  clocks stopped  order");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %-6s %6d %6d %6d %-14s %-14s %-15s %-15s %s", chain, domain_name[expected_domain(chain)],
               length[chain], stil_length[chain], parity[chain], measured_delay[chain][0], measured_delay[chain][1],
               shift_result[chain][0], shift_result[chain][1], order_result[chain]);
    end
    $display("");
    if (longest == 0) begin
      check(1'b0, "no chain was shifted");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
