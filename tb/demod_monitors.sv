`timescale 1ns / 1ps

// Port A of a frame buffer is written on the rising edge of clk_dsp, port B read on the rising edge of
// clk_fec. The macro cell is kept in the flat netlists of the mutant runs, so this binds there as well.
module frame_buffer_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_REN
);

  int index;

  initial begin
    index = hermippe_demod_tb.fbuf_monitors;
    hermippe_demod_tb.fbuf_monitors++;
    hermippe_demod_tb.fbuf_names[index] = $sformatf("%m");
  end

  // the first wrong edge of each port is reported, and every one is counted
  // edges before the first clock edge come from the start values
  always @(posedge A_CLK)
    if (A_MEN === 1'b1 && A_WEN === 1'b1 && hermippe_demod_tb.dsp_edges > 0) begin
      hermippe_demod_tb.fbuf_writes[index]++;
      hermippe_demod_tb.checks++;
      if (!(hermippe_demod_tb.clk_dsp === 1'b1 && $realtime == hermippe_demod_tb.dsp_rise_time))
        if (hermippe_demod_tb.fbuf_bad_writes[index]++ != 0)
          hermippe_demod_tb.errors++;
        else
          hermippe_demod_tb.fail($sformatf("%m: port A write at %0.3f ns is not on a clk_dsp rising edge (last at %0.3f ns)",
                                         $realtime, hermippe_demod_tb.dsp_rise_time));
    end

  always @(posedge B_CLK)
    if (B_MEN === 1'b1 && B_REN === 1'b1 && hermippe_demod_tb.fec_edges > 0) begin
      hermippe_demod_tb.fbuf_reads[index]++;
      hermippe_demod_tb.checks++;
      if (!(hermippe_demod_tb.clk_fec === 1'b1 && $realtime == hermippe_demod_tb.fec_rise_time))
        if (hermippe_demod_tb.fbuf_bad_reads[index]++ != 0)
          hermippe_demod_tb.errors++;
        else
          hermippe_demod_tb.fail($sformatf("%m: port B read at %0.3f ns is not on a clk_fec rising edge (last at %0.3f ns)",
                                         $realtime, hermippe_demod_tb.fec_rise_time));
    end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist frame_buffer_monitor u_frame_buffer_monitor (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .B_CLK (B_CLK),
  .B_MEN (B_MEN),
  .B_REN (B_REN)
);

// After every release of the ring reset, and of the partner reset on the ring side, the ring node sends its
// whole configuration once: one req toggle, with the held bus equal to the ring registers, taken whole into
// the copy. Any later toggle needs a configuration that differs from the one last sent. All ring-side values
// are sampled on the falling edge of clk_ring, when they are settled.
module config_resend_monitor #(
  parameter int WIDTH = 8
) (
  input logic             ring_clk,
  input logic             ring_rst_n,
  input logic             ring_partner_rst_n,
  input logic [WIDTH-1:0] cfg_in,
  input logic [WIDTH-1:0] bus,
  input logic             req,
  input logic             ack,
  input logic             rst_n,
  input logic             partner_rst_n,
  input logic [WIDTH-1:0] cfg_out
);

  // the toggle comes on the second clk_ring edge after both resets are released, and the copy is taken
  // within two more
  localparam int SEND_LIMIT = 2;
  localparam int TAKE_LIMIT = 4;

  int index;
  bit primed = 1'b0;
  bit owed = 1'b1;
  bit sent_valid = 1'b0;
  bit in_flight = 1'b0;
  int owed_cycles = 0;
  int flight_cycles = 0;
  logic             req_last;
  logic             ring_rst_last;
  logic             partner_last;
  logic [WIDTH-1:0] cfg_last;
  logic [WIDTH-1:0] sent;

  initial begin
    index = hermippe_demod_tb.cfg_monitors;
    hermippe_demod_tb.cfg_monitors++;
    hermippe_demod_tb.cfg_names[index] = $sformatf("%m");
  end

  function automatic void fail(string what);
    hermippe_demod_tb.fail($sformatf("%m: %0s", what));
  endfunction

  always @(negedge ring_clk) begin
    bit toggled;
    toggled = primed && req !== req_last && ring_rst_last === 1'b1 && partner_last === 1'b1;

    if (ring_rst_n !== 1'b1 || ring_partner_rst_n !== 1'b1) begin
      owed = 1'b1;
      owed_cycles = 0;
      in_flight = 1'b0;
    end else if (toggled) begin
      hermippe_demod_tb.cfg_transfers[index]++;
      hermippe_demod_tb.checks++;
      if (bus !== cfg_last)
        fail($sformatf("transfer carries %h, the ring registers hold %h", bus, cfg_last));
      if (owed)
        hermippe_demod_tb.cfg_resends[index]++;
      else if (sent_valid && cfg_last === sent)
        fail($sformatf("second transfer of %h with no change since the last one", cfg_last));
      owed = 1'b0;
      sent = bus;
      sent_valid = 1'b1;
      in_flight = 1'b1;
      flight_cycles = 0;
    end else if (owed && hermippe_demod_tb.test_mode === 1'b0) begin
      owed_cycles++;
      if (owed_cycles == SEND_LIMIT + 1)
        fail($sformatf("no configuration transfer within %0d clk_ring cycles after the ring reset ended", SEND_LIMIT));
    end

    // the receiving side takes the transfer whole
    if (in_flight && !toggled) begin
      flight_cycles++;
      if (rst_n !== 1'b1 || partner_rst_n !== 1'b1) begin
        in_flight = 1'b0;
      end else if (ack === req) begin
        in_flight = 1'b0;
        hermippe_demod_tb.cfg_copies[index]++;
        hermippe_demod_tb.checks++;
        if (cfg_out !== sent)
          fail($sformatf("copy holds %h after taking the transfer of %h", cfg_out, sent));
      end else if (flight_cycles == TAKE_LIMIT + 1) begin
        fail($sformatf("transfer of %h not taken within %0d clk_ring cycles", sent, TAKE_LIMIT));
      end
    end

    primed = 1'b1;
    req_last = req;
    ring_rst_last = ring_rst_n;
    partner_last = ring_partner_rst_n;
    cfg_last = cfg_in;
  end

endmodule

bind cfg_sync config_resend_monitor #(.WIDTH(WIDTH)) u_config_resend_monitor (
  .ring_clk           (ring_clk),
  .ring_rst_n         (ring_rst_n),
  .ring_partner_rst_n (ring_partner_rst_n),
  .cfg_in             (cfg_in),
  .bus                (bus),
  .req                (req),
  .ack                (ack),
  .rst_n              (rst_n),
  .partner_rst_n      (partner_rst_n),
  .cfg_out            (cfg_out)
);

// AP_OFF latency, in clk_dsp rising edges from the clk_ring edge on which the ring register changes to the edge
// on which the sample registers load with the new mask. The ring side records the change, the dsp side counts.
localparam int AP_OFF_LATENCY_LIMIT = 12;

// The transfer that carries the change starts on the next clk_ring edge, or, behind a transfer still in flight,
// on the edge after its acknowledgement and at most this many edges after the change. From the edge it starts on,
// the mask reaches the sample registers on the fourth clk_dsp edge, the fifth with a late synchronizer.
localparam int AP_OFF_START_LIMIT = 4;
localparam int AP_OFF_FROM_START_LIMIT = 5;

// the clk_ring edges on which the dsp configuration transfer starts
module ap_off_transfer_monitor (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic start
);

  bit dsp_side = 1'b0;
  string name;

  initial begin
    name = $sformatf("%m");
    for (int i = 0; i + 9 <= name.len(); i++)
      if (name.substr(i, i + 8) == "u_cfg_dsp")
        dsp_side = 1'b1;
    if (dsp_side)
      hermippe_demod_tb.ap_off_transfer_monitors++;
  end

  // start is read before the edge, as req takes it
  always @(posedge ring_clk)
    if (dsp_side && ring_rst_n === 1'b1 && start === 1'b1) begin
      hermippe_demod_tb.ap_off_start_edge = hermippe_demod_tb.ring_edges;
      hermippe_demod_tb.ap_off_start_time = hermippe_demod_tb.ring_rise_time;
    end

endmodule

bind cfg_sync ap_off_transfer_monitor u_ap_off_transfer_monitor (
  .ring_clk   (ring_clk),
  .ring_rst_n (ring_rst_n),
  .start      (start)
);

module ap_off_ring_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] ap_off
);

  logic [3:0] last = '0;

  initial hermippe_demod_tb.ap_off_monitors++;

  // a ring reset clears the register without a transfer to time
  always @(negedge clk or negedge rst_n)
    if (!rst_n) begin
      hermippe_demod_tb.ap_off_pending = 1'b0;
      hermippe_demod_tb.ap_off_ring = '0;
      last = '0;
    end else if (ap_off !== last) begin
      hermippe_demod_tb.ap_off_ring = ap_off;
      hermippe_demod_tb.ap_off_pending = 1'b1;
      hermippe_demod_tb.ap_off_target = ap_off;
      hermippe_demod_tb.ap_off_change_time = hermippe_demod_tb.ring_rise_time;
      hermippe_demod_tb.ap_off_change_edge = hermippe_demod_tb.ring_edges;
      last = ap_off;
    end

endmodule

bind ring_node ap_off_ring_monitor u_ap_off_ring_monitor (
  .clk    (clk),
  .rst_n  (rst_n),
  .ap_off (ap_off)
);

module ap_off_sample_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  ap_off,
  input logic        smp_valid,
  input logic [63:0] smp_data,
  input logic [63:0] x,
  input logic        x_ok
);

  int edges = 0;
  longint start_delay = 0;
  int from_start = 0;
  bit resend = 1'b0;
  bit judge = 1'b0;
  bit valid_then = 1'b0;
  logic [63:0] data_then;
  logic [3:0] mask_then;

  initial hermippe_demod_tb.ap_off_monitors++;

  // after rst_dsp_n the copy holds no aperture removed until the resend
  always @(posedge clk)
    if (!rst_n) begin
      hermippe_demod_tb.ap_off_pending = 1'b0;
      resend = 1'b1;
    end else if (resend && hermippe_demod_tb.ap_off_ring == 4'h0) begin
      resend = 1'b0;
    end else if (resend && ap_off === hermippe_demod_tb.ap_off_ring) begin
      resend = 1'b0;
      hermippe_demod_tb.ap_off_resends++;
      if (hermippe_demod_tb.dsp_edges - hermippe_demod_tb.feed_base_edge > hermippe_demod_tb.ap_off_resend_sample)
        hermippe_demod_tb.ap_off_resend_sample = int'(hermippe_demod_tb.dsp_edges - hermippe_demod_tb.feed_base_edge);
    end

  // the mask is read before the edge, as the sample registers take it
  always @(posedge clk)
    if (rst_n && hermippe_demod_tb.ap_off_pending) begin
      edges = int'(hermippe_demod_tb.dsp_edges - hermippe_demod_tb.dsp_count_at(hermippe_demod_tb.ap_off_change_time));
      if (ap_off === hermippe_demod_tb.ap_off_target) begin
        start_delay = hermippe_demod_tb.ap_off_start_edge - hermippe_demod_tb.ap_off_change_edge;
        from_start = int'(hermippe_demod_tb.dsp_edges - hermippe_demod_tb.dsp_count_at(hermippe_demod_tb.ap_off_start_time));
        hermippe_demod_tb.ap_off_pending = 1'b0;
        hermippe_demod_tb.checks += 2;
        if (start_delay < 1 || start_delay > AP_OFF_START_LIMIT)
          hermippe_demod_tb.fail($sformatf("%m: the transfer of AP_OFF %b started %0d clk_ring edges after the ring write, not 1 to %0d",
                                           ap_off, start_delay, AP_OFF_START_LIMIT));
        if (from_start > AP_OFF_FROM_START_LIMIT)
          hermippe_demod_tb.fail($sformatf("%m: AP_OFF %b reached the sample registers %0d clk_dsp edges after its transfer started, more than %0d",
                                           ap_off, from_start, AP_OFF_FROM_START_LIMIT));
        if (start_delay == 1) begin
          hermippe_demod_tb.checks++;
          if (edges > AP_OFF_LATENCY_LIMIT)
            hermippe_demod_tb.fail($sformatf("%m: AP_OFF %b reached the sample registers %0d clk_dsp edges after the ring write, more than %0d",
                                             ap_off, edges, AP_OFF_LATENCY_LIMIT));
        end else begin
          // behind a transfer in flight
          hermippe_demod_tb.ap_off_flights++;
          if (start_delay > hermippe_demod_tb.ap_off_flight_start_max)
            hermippe_demod_tb.ap_off_flight_start_max = int'(start_delay);
          if (edges > hermippe_demod_tb.ap_off_flight_latency_max)
            hermippe_demod_tb.ap_off_flight_latency_max = edges;
        end
        if (from_start < hermippe_demod_tb.ap_off_from_start_min)
          hermippe_demod_tb.ap_off_from_start_min = from_start;
        if (from_start > hermippe_demod_tb.ap_off_from_start_max)
          hermippe_demod_tb.ap_off_from_start_max = from_start;
        // the latency from the ring write is counted where no transfer was in flight
        if (start_delay == 1) begin
          if (edges < hermippe_demod_tb.ap_off_latency_min)
            hermippe_demod_tb.ap_off_latency_min = edges;
          hermippe_demod_tb.ap_off_latencies++;
          if (edges > hermippe_demod_tb.ap_off_latency_max)
            hermippe_demod_tb.ap_off_latency_max = edges;
          if (ap_off == 4'hF && smp_valid) begin
            if (edges < hermippe_demod_tb.x_ok_latency_min)
              hermippe_demod_tb.x_ok_latency_min = edges;
            hermippe_demod_tb.x_ok_latencies++;
            if (edges > hermippe_demod_tb.x_ok_latency_max)
              hermippe_demod_tb.x_ok_latency_max = edges;
          end
        end
        judge = 1'b1;
        valid_then = smp_valid;
        data_then = smp_data;
        mask_then = ap_off;
      end else if (edges > 4 * AP_OFF_LATENCY_LIMIT) begin
        hermippe_demod_tb.ap_off_pending = 1'b0;
        hermippe_demod_tb.fail($sformatf("%m: AP_OFF %b never reached the sample registers", hermippe_demod_tb.ap_off_target));
      end
    end

  // on the edge that takes the new mask, removed apertures load zero and the rest load the port
  always @(negedge clk)
    if (judge) begin
      judge = 1'b0;
      hermippe_demod_tb.checks++;
      for (int k = 0; k < 4; k++)
        if (x[16*k +: 16] !== ((valid_then && !mask_then[k]) ? data_then[16*k +: 16] : 16'h0000))
          hermippe_demod_tb.fail($sformatf("%m: aperture %0d holds %04h after the edge that took AP_OFF %b (smp_valid %b)",
                                           k, x[16*k +: 16], mask_then, valid_then));
      if (x_ok !== (valid_then && mask_then != 4'hF))
        hermippe_demod_tb.fail($sformatf("%m: x_ok is %b after the edge that took AP_OFF %b (smp_valid %b)", x_ok, mask_then,
                                         valid_then));
    end

endmodule

bind smp_in ap_off_sample_monitor u_ap_off_sample_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .ap_off    (ap_off),
  .smp_valid (smp_valid),
  .smp_data  (smp_data),
  .x         (x),
  .x_ok      (x_ok)
);
