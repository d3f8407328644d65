`timescale 1ns/1ps

module occ_monitor #(
  parameter logic [1:0] DOMAIN = 2'b01,
  parameter real        SCAN_PERIOD = 40.0,
  parameter real        TOLERANCE = 0.01,
  parameter int         REPORT_LIMIT = 10
) (
  input real        period,
  input logic       armed,
  input logic       clk,
  input logic       clk_out,
  input logic       scan_clk,
  input logic       scan_en,
  input logic       test_mode,
  input logic [1:0] test_occ_sel
);

  localparam real NEVER = 1.0e12;

  int passed = 0;
  int failed = 0;
  int width_checks = 0;
  int captures = 0;
  int shifts = 0;
  int func_edges = 0;
  real latest_capture_end = 0.0;
  int  width_failed = 0;
  int  capture_failed = 0;
  int  shift_failed = 0;
  int  func_failed = 0;
  int  edge_failed = 0;

  real last_out_rise = -1.0;
  real last_out_fall = -1.0;
  real last_clk_rise = -1.0;
  real last_scan_rise = -1.0;

  // windows
  real func_start = NEVER;
  real func_end = NEVER;
  real idle_start = NEVER;
  bit  idle_open = 0;
  bit  shift_open = 0;
  bit  capture_open = 0;
  bit  func_pending = 0;
  int  shift_out_rises;
  int  shift_scan_rises;
  int  capture_rises;
  real capture_first;
  real capture_second;
  real capture_start;
  logic [1:0] capture_sel;

  function automatic real min_width();
    return ((period < SCAN_PERIOD) ? period : SCAN_PERIOD) / 2.0 - TOLERANCE;
  endfunction

  function automatic real gap(real a, real b);
    return (a > b) ? a - b : b - a;
  endfunction

  task automatic check(input bit ok, input string what, inout int misses);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      misses++;
      if (failed <= REPORT_LIMIT || misses == 1)
        $display("FAIL at %0.3f ns, domain %b: %s", $realtime, DOMAIN, what);
    end
  endtask

  task automatic close_capture;
    if (capture_open) begin
      captures++;
      if (capture_sel == DOMAIN) begin
        check(capture_rises == 2, $sformatf("%0d capture pulses, expected 2", capture_rises), capture_failed);
        if (capture_rises == 2) begin
          check(gap(capture_second - capture_first, period) <= TOLERANCE,
                $sformatf("capture pulses %0.3f ns apart", capture_second - capture_first), capture_failed);
          if (capture_second + period / 2.0 - capture_start > latest_capture_end)
            latest_capture_end = capture_second + period / 2.0 - capture_start;
        end
      end else begin
        check(capture_rises == 0,
              $sformatf("%0d capture pulses with test_occ_sel %b", capture_rises, capture_sel), capture_failed);
      end
    end
    capture_open = 0;
  endtask

  task automatic close_shift;
    if (shift_open) begin
      shifts++;
      check(shift_scan_rises > 0 && shift_out_rises == shift_scan_rises,
            $sformatf("%0d output edges in shift for %0d scan_clk edges", shift_out_rises, shift_scan_rises),
            shift_failed);
    end
    shift_open = 0;
  endtask

  task automatic report(input string name);
    $display("%0s: %0d captures, %0d shifts, %0d width checks, %0d func edges, last capture edge +%0.1f ns",
             name, captures, shifts, width_checks, func_edges, latest_capture_end);
    $display("%0s: %0d passed, %0d failed (width %0d, capture %0d, shift %0d, func %0d, other edges %0d)",
             name, passed, failed, width_failed, capture_failed, shift_failed, func_failed, edge_failed);
  endtask

  // window bookkeeping from the pins
  always @(posedge armed) begin
    func_start = $realtime + 2.0 * period;
    func_end = NEVER;
  end

  always @(posedge test_mode) if (armed) begin
    func_end = $realtime + 2.0 * period;
    idle_start = $realtime;
    idle_open = 1;
  end

  always @(negedge test_mode) if (armed) begin
    idle_open = 0;
    close_shift();
    close_capture();
    func_start = $realtime + 4.0 * period;
    func_end = NEVER;
  end

  always @(posedge scan_en) if (armed && test_mode) begin
    idle_open = 0;
    close_capture();
    shift_open = 1;
    shift_out_rises = 0;
    shift_scan_rises = 0;
  end

  always @(negedge scan_en) if (armed) begin
    close_shift();
    if (test_mode) begin
      capture_open = 1;
      capture_rises = 0;
      capture_sel = test_occ_sel;
      capture_start = $realtime;
    end
  end

  // functional clock passed in func
  always @(posedge clk) begin
    last_clk_rise = $realtime;
    if (armed && $realtime >= func_start - TOLERANCE && $realtime <= func_end + TOLERANCE)
      func_pending = 1;
  end

  always @(negedge clk) if (func_pending) begin
    func_pending = 0;
    func_edges++;
    check(gap(last_out_rise, last_clk_rise) <= TOLERANCE,
          $sformatf("clock edge at %0.3f ns not passed in func", last_clk_rise), func_failed);
  end

  always @(posedge scan_clk) begin
    last_scan_rise = $realtime;
    if (shift_open)
      shift_scan_rises++;
  end

  // output edges
  always @(clk_out) if (armed) begin
    check(clk_out === 1'b0 || clk_out === 1'b1, $sformatf("output is %b", clk_out), edge_failed);
  end

  always @(posedge clk_out) begin
    if (armed && last_out_fall >= 0.0) begin
      width_checks++;
      check($realtime - last_out_fall >= min_width(),
            $sformatf("low time %0.3f ns", $realtime - last_out_fall), width_failed);
    end
    last_out_rise = $realtime;

    if (armed) begin
      if (shift_open) begin
        shift_out_rises++;
        check(scan_clk === 1'b1 && gap($realtime, last_scan_rise) <= TOLERANCE,
              "output edge in shift without a scan_clk edge", shift_failed);
      end else begin
        check(clk === 1'b1 && gap($realtime, last_clk_rise) <= TOLERANCE,
              "output edge without a clock edge", edge_failed);
      end

      if (capture_open) begin
        capture_rises++;
        if (capture_rises == 1)
          capture_first = $realtime;
        if (capture_rises == 2)
          capture_second = $realtime;
      end

      // the gate is closed three clock edges after test_mode rises
      if (idle_open)
        check($realtime <= idle_start + 3.0 * period + TOLERANCE,
              $sformatf("output edge %0.3f ns after test_mode rose", $realtime - idle_start), edge_failed);
    end
  end

  always @(negedge clk_out) begin
    if (armed && last_out_rise >= 0.0) begin
      width_checks++;
      check($realtime - last_out_rise >= min_width(),
            $sformatf("high time %0.3f ns", $realtime - last_out_rise), width_failed);
    end
    last_out_fall = $realtime;
  end

endmodule
