`timescale 1ns/1ps

module fourstate_tb;

  localparam real FEC_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real MIN_RESET_LENGTH = 120.0;
  localparam int  MAX_SAMPLES = 65536;
  localparam int  REPORT_LIMIT = 20;
  localparam int  STATUS_INTERVAL = 100;
  localparam int  TRAFFIC_CYCLES = 16000;
  localparam logic [7:0] NODE = 8'd5;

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
  // +reset_at_zero starts the resets low through their initial values, so they never rise or fall before
  // the release and every asynchronous reset sees a level only
  logic        rst_dsp_n = !$test$plusargs("reset_at_zero");
  logic        rst_fec_n = !$test$plusargs("reset_at_zero");
  logic        rst_ring_n = !$test$plusargs("reset_at_zero");
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_sop;
  logic        dec_ready = 1'b1;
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
    .dec_ready      (dec_ready),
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

  // clocks
  initial begin
    // Each edge is placed from time zero: a half period such as 3.3335 ns is rounded to the picosecond,
    // and relative delays would add that error up cycle by cycle.
    for (longint cycle = 0; ; cycle++) begin
      #(0.370 + cycle * dsp_period - $realtime);
      clk_dsp = 1'b1;
      #(0.370 + (cycle + 0.5) * dsp_period - $realtime);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    #3.050;
    forever begin
      clk_fec = 1'b1;
      #(FEC_PERIOD / 2.0);
      clk_fec = 1'b0;
      #(FEC_PERIOD / 2.0);
    end
  end

  initial begin
    #11.700;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // check bookkeeping
  int passed = 0;
  int failed = 0;
  int glitches = 0;

  // $isunknown of a concatenation is not reliable in this simulator, so an xor reduction is used
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  int unknown_scan_out = 0;
  int unknown_dec_valid = 0;
  int unknown_dec_sop = 0;
  int unknown_dec_data = 0;
  int unknown_ring_valid = 0;
  int unknown_ring_data = 0;
  int bad_reads = 0;
  int missing_traffic = 0;

  task automatic check(input bit ok, input string what, inout int misses);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      misses++;
      if (failed <= REPORT_LIMIT || misses == 1)
        $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // resets
  string skip_reset;
  bit    reset_at_zero = $test$plusargs("reset_at_zero");
  real   reset_length;
  bit    dsp_released = 0;
  bit    fec_released = 0;
  bit    ring_released = 0;
  int    bad_resets = 0;
  real   dsp_release;
  real   fec_release;
  real   ring_release;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip_reset))
      skip_reset = "none";
    if (!$value$plusargs("reset_length=%f", reset_length))
      reset_length = reset_at_zero ? MIN_RESET_LENGTH : RESET_LENGTH;
    $display("resets at 0 ns: rst_dsp_n %b rst_fec_n %b rst_ring_n %b", rst_dsp_n, rst_fec_n, rst_ring_n);
    $strobe("resets at the end of 0 ns: rst_dsp_n %b rst_fec_n %b rst_ring_n %b", rst_dsp_n, rst_fec_n, rst_ring_n);

    if (reset_at_zero) begin
      check(reset_length >= MIN_RESET_LENGTH && skip_reset == "none",
            $sformatf("reset held %0.1f ns with skip_reset %0s", reset_length, skip_reset), bad_resets);
      check({rst_dsp_n, rst_fec_n, rst_ring_n} === 3'b000, "resets not low at 0 ns", bad_resets);
      #(reset_length);
    end else begin
      #10.0;
      if (skip_reset != "dsp")
        rst_dsp_n = 1'b0;
      if (skip_reset != "fec")
        rst_fec_n = 1'b0;
      if (skip_reset != "ring")
        rst_ring_n = 1'b0;
      #(reset_length);
    end

    // each release 1 ns after its own clock edge, well ahead of the next
    fork
      begin
        @(posedge clk_dsp);
        #1.0;
        rst_dsp_n = 1'b1;
        dsp_released = 1'b1;
        dsp_release = $realtime;
      end
      begin
        @(posedge clk_fec);
        #1.0;
        rst_fec_n = 1'b1;
        fec_released = 1'b1;
        fec_release = $realtime;
      end
      begin
        @(posedge clk_ring);
        #5.0;
        rst_ring_n = 1'b1;
        ring_released = 1'b1;
        ring_release = $realtime;
      end
    join
  end

  always @(rst_dsp_n or rst_fec_n or rst_ring_n) begin
    if (reset_at_zero && !(dsp_released || fec_released || ring_released)) begin
      check(1'b0, $sformatf("reset changed before the release (rst_dsp_n %b rst_fec_n %b rst_ring_n %b)",
                            rst_dsp_n, rst_fec_n, rst_ring_n), bad_resets);
    end
  end

  // samples from E0 + 2 on, zero before and after the file
  logic [67:0] samples [0:MAX_SAMPLES-1];
  logic [31:0] meta [0:5];
  int          sample_count;
  int          dsp_edges = 0;
  int          cycles;

  initial begin
    string dir;

    if (!$value$plusargs("case=%s", dir))
      dir = "tests/cases/workload";
    $readmemh({dir, "/meta.hex"}, meta);
    sample_count = meta[0];
    if (sample_count > MAX_SAMPLES)
      sample_count = MAX_SAMPLES;
    $readmemh({dir, "/samples.hex"}, samples, 0, sample_count - 1);
  end

  always @(posedge clk_dsp) if (dsp_released) begin
    int index;

    dsp_edges++;
    index = dsp_edges - 2;
    #1.0;
    if (index >= 0 && index < sample_count) begin
      smp_valid = samples[index][64];
      smp_data = samples[index][63:0];
    end else begin
      smp_valid = 1'b0;
      smp_data = '0;
    end
  end

  // control outputs, sampled mid-cycle
  bit  dec_seen = 0;
  real first_valid = 0.0;
  int dec_words = 0;
  int codewords = 0;

  // Once the chains are stitched, scan_out is the last chain flop's Q, which in func mode holds data
  // (an SRAM word that nothing has written yet reads unknown), so it is counted but fails nothing.
  bit scan_out_data = $test$plusargs("scan_out_data");
  int scan_out_data_unknown = 0;

  always @(negedge clk_dsp) if (dsp_released) begin
    if (scan_out_data)
      scan_out_data_unknown += unknown(scan_out);
    else
      check(!unknown(scan_out), $sformatf("scan_out is %b", scan_out), unknown_scan_out);
  end

  always @(negedge clk_fec) if (fec_released) begin
    check(!unknown(dec_valid), $sformatf("dec_valid is %b", dec_valid), unknown_dec_valid);
    check(!unknown(dec_sop), $sformatf("dec_sop is %b", dec_sop), unknown_dec_sop);
    if (dec_valid === 1'b1 && !dec_seen) begin
      dec_seen = 1'b1;
      first_valid = $realtime;
    end
    if (dec_seen)
      check(!unknown(dec_data), $sformatf("dec_data is %h", dec_data), unknown_dec_data);
    if (dec_valid === 1'b1 && dec_ready) begin
      dec_words++;
      if (dec_sop === 1'b1)
        codewords++;
    end
  end

  always @(negedge clk_ring) if (ring_released) begin
    check(!unknown(ring_out_valid), $sformatf("ring_out_valid is %b", ring_out_valid), unknown_ring_valid);
    if (ring_out_valid === 1'b1)
      check(!unknown(ring_out_data), $sformatf("ring_out_data is %h with ring_out_valid", ring_out_data),
            unknown_ring_data);
  end

  // an unknown between the samples is a failure as well
  int scan_glitches = 0;

  always @(dec_valid or dec_sop or ring_out_valid) begin
    if ((fec_released && unknown({dec_valid, dec_sop})) || (ring_released && unknown(ring_out_valid))) begin
      glitches++;
      failed++;
      if (failed <= REPORT_LIMIT)
        $display("FAIL at %0.3f ns: control output unknown (dec_valid %b dec_sop %b ring_out_valid %b)",
                 $realtime, dec_valid, dec_sop, ring_out_valid);
    end
  end

  always @(scan_out) begin
    if (dsp_released && !scan_out_data && unknown(scan_out)) begin
      scan_glitches++;
      failed++;
      if (failed <= REPORT_LIMIT)
        $display("FAIL at %0.3f ns: scan_out changed to %b", $realtime, scan_out);
    end
  end

  // ring packets coming back
  logic [7:0] returned [4];
  int         returned_bytes = 0;
  int         packets = 0;
  int         status_reads = 0;
  logic [7:0] expected_header;
  logic [7:0] expected_address;
  logic [15:0] expected_data;
  bit          check_data;
  logic [15:0] last_status = 'x;

  always @(negedge clk_ring) if (ring_released) begin
    if (ring_out_valid === 1'b1) begin
      returned[returned_bytes] = ring_out_data;
      returned_bytes++;
      if (returned_bytes == 4) begin
        returned_bytes = 0;
        packets++;
        check(returned[0] === expected_header && returned[1] === expected_address,
              $sformatf("packet returned with header %h address %h", returned[0], returned[1]), bad_reads);
        check(!unknown({returned[2], returned[3]}),
              $sformatf("read of %h returned %h%h", returned[1], returned[2], returned[3]), bad_reads);
        if (check_data)
          check({returned[2], returned[3]} === expected_data,
                $sformatf("read of %h returned %h%h, expected %h", returned[1], returned[2], returned[3],
                          expected_data), bad_reads);
        if (expected_address == 8'h10) begin
          status_reads++;
          last_status = {returned[2], returned[3]};
        end
      end
    end else begin
      returned_bytes = 0;
    end
  end

  // A packet to this node comes back with the done bit set: a read with the register's value, a
  // write with the data written.
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [15:0] data,
                             input bit known_value, input logic [15:0] value);
    logic [7:0] packet [4];

    packet = '{header, address, data[15:8], data[7:0]};
    expected_header = header | 8'h40;
    expected_address = address;
    expected_data = value;
    check_data = known_value;
    for (int index = 0; index < 4; index++) begin
      @(posedge clk_ring);
      #5.0;
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(posedge clk_ring);
    #5.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // wait for the packet to pass before the next one
    repeat (4) @(posedge clk_ring);
  endtask

  task automatic ring_read(input logic [7:0] address, input bit known_value, input logic [15:0] value);
    ring_packet(8'h80 | NODE, address, 16'h0000, known_value, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_packet(NODE, address, data, 1'b1, data);
  endtask

  // +ap_off (release 1.1 on): CONTROL written three times during the traffic, each write read back.
  // Apertures 0 and 2 are removed, then all four, then all are restored, so that the AP_OFF
  // registers, their transfer to the dsp domain and the aperture selects carry both values while
  // the outputs are checked for unknowns. All four stay removed for about four windows.
  bit          ap_off = $test$plusargs("ap_off");
  int          ap_off_writes = 0;
  int          ap_off_at [3] = '{4000, 8000, 9000};
  logic [15:0] ap_off_control [3] = '{16'h0053, 16'h00F3, 16'h0003};

  // run
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 16000;
    $display("four-state run: %0d clk_dsp cycles after reset, skipped reset %0s, resets %0s", cycles, skip_reset,
             reset_at_zero ? "low from 0 ns" : "falling at 10 ns");
    $display("clk_dsp period %0.3f ns", dsp_period);

    wait (dsp_released && fec_released && ring_released);

    while (dsp_edges < cycles) begin
      repeat (STATUS_INTERVAL) @(posedge clk_ring);
      ring_read(8'h10, 1'b0, 16'h0000);
      if (ap_off && ap_off_writes < 3 && dsp_edges >= ap_off_at[ap_off_writes]) begin
        $display("CONTROL written %h after %0d clk_dsp cycles", ap_off_control[ap_off_writes], dsp_edges);
        ring_write(8'h01, ap_off_control[ap_off_writes]);
        ring_read(8'h01, 1'b1, ap_off_control[ap_off_writes]);
        ap_off_writes++;
      end
    end
    if (ap_off)
      check(ap_off_writes == 3, $sformatf("%0d of 3 CONTROL writes made in %0d cycles", ap_off_writes, cycles),
            bad_reads);

    // every register once, defaults where nothing in the run changes them
    ring_read(8'h00, 1'b1, 16'hD3A4);
    ring_read(8'h01, 1'b1, 16'h0003);
    ring_read(8'h02, 1'b1, 16'h0001);
    ring_read(8'h03, 1'b1, 16'h0003);
    ring_read(8'h04, 1'b1, 16'h4000);
    ring_read(8'h05, 1'b1, 16'h0033);
    ring_read(8'h10, 1'b0, 16'h0000);
    ring_read(8'h11, 1'b0, 16'h0000);
    ring_read(8'h12, 1'b0, 16'h0000);
    ring_read(8'h13, 1'b0, 16'h0000);
    ring_read(8'h14, 1'b0, 16'h0000);

    check(status_reads > 0, "no STATUS read came back", bad_reads);

    // A block that never leaves reset can keep every output known, so a full-length run must also
    // deliver a codeword and read STATUS locked.
    if (cycles >= TRAFFIC_CYCLES) begin
      check(codewords > 0, "no codeword at the decoder port", missing_traffic);
      check(last_status[0] === 1'b1, $sformatf("last STATUS read %h, not locked", last_status), missing_traffic);
    end
    check(packets > 0 && returned_bytes == 0, $sformatf("%0d packets, %0d stray bytes", packets, returned_bytes),
          bad_reads);

    $display("%0d clk_dsp cycles after reset, %0d codewords and %0d words taken at the decoder port",
             dsp_edges, codewords, dec_words);
    if (dec_seen)
      $display("first dec_valid at %0.1f ns, last STATUS read %h", first_valid, last_status);
    else
      $display("no dec_valid, last STATUS read %h", last_status);
    $display("%0d ring packets returned, %0d of them STATUS reads", packets, status_reads);
    $display("unknowns between samples: control outputs %0d, scan_out %0d", glitches, scan_glitches);
    if (scan_out_data)
      $display("scan_out is chain data here and was unknown in %0d samples, not counted as failures", scan_out_data_unknown);
    $display("failed samples: dec_valid %0d, dec_sop %0d, dec_data %0d, ring_out_valid %0d, ring_out_data %0d, %0s %0d",
             unknown_dec_valid, unknown_dec_sop, unknown_dec_data, unknown_ring_valid, unknown_ring_data,
             "scan_out", unknown_scan_out);
    $display("failed ring reads: %0d", bad_reads);
    if (cycles >= TRAFFIC_CYCLES)
      $display("failed traffic checks: %0d", missing_traffic);
    if (reset_at_zero)
      $display("resets low from 0 ns, released at dsp %0.3f fec %0.3f ring %0.3f ns, %0d failed reset checks",
               dsp_release, fec_release, ring_release, bad_resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed == 0)
      $fatal(1, "four-state run failed");
    $finish;
  end

endmodule
