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
