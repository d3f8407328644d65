module dsp_path #(
  parameter int EQ_TAPS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [63:0]         smp_data,
  input  logic                smp_valid,
  input  demod_pkg::dsp_cfg_t cfg,
  output logic                x0_men,
  output logic                x0_wen,
  output logic                x0_ren,
  output logic [7:0]          x0_addr,
  output logic [63:0]         x0_din,
  input  logic [63:0]         x0_dout,
  output logic                x1_men,
  output logic                x1_wen,
  output logic                x1_ren,
  output logic [7:0]          x1_addr,
  output logic [63:0]         x1_din,
  input  logic [63:0]         x1_dout,
  output logic                y0_men,
  output logic                y0_wen,
  output logic                y0_ren,
  output logic [7:0]          y0_addr,
  output logic [31:0]         y0_din,
  input  logic [31:0]         y0_dout,
  output logic                y1_men,
  output logic                y1_wen,
  output logic                y1_ren,
  output logic [7:0]          y1_addr,
  output logic [31:0]         y1_din,
  input  logic [31:0]         y1_dout,
  output logic [3:0]          sym_soft,
  output logic                sym_valid,
  output logic                phase
);

  logic [63:0]      x;
  logic             x_live;
  logic             x_ok;
  logic [8:0]       x_pos;
  logic [19:0]      y;
  logic             y_live;
  logic             y_ok;
  logic [19:0]      z;
  logic             z_live;
  logic             selected;
  logic [3:0][19:0] active;
  logic [3:0][19:0] shadow;

  // the framer takes the sync fields itself
  logic unused_bits;
  assign unused_bits = ^{cfg.sync_thr, cfg.sync_loss};

  smp_in u_smp_in (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .ap_off(cfg.ap_off),
    .x(x),
    .x_live(x_live),
    .x_ok(x_ok),
    .x_pos(x_pos)
  );

  combiner u_combiner (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .x(x),
    .x_live(x_live),
    .x_ok(x_ok),
    .x_index(x_pos[7:0]),
    .shadow(shadow),
    .active(active),
    .y(y),
    .y_live(y_live),
    .y_ok(y_ok)
  );

  estimator u_estimator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .est_en(cfg.est_en),
    .est_mu(cfg.est_mu),
    .x(x),
    .x_live(x_live),
    .x_ok(x_ok),
    .x_pos(x_pos),
    .y(y),
    .y_live(y_live),
    .active(active),
    .shadow(shadow),
    .x0_men(x0_men),
    .x0_wen(x0_wen),
    .x0_ren(x0_ren),
    .x0_addr(x0_addr),
    .x0_din(x0_din),
    .x0_dout(x0_dout),
    .x1_men(x1_men),
    .x1_wen(x1_wen),
    .x1_ren(x1_ren),
    .x1_addr(x1_addr),
    .x1_din(x1_din),
    .x1_dout(x1_dout),
    .y0_men(y0_men),
    .y0_wen(y0_wen),
    .y0_ren(y0_ren),
    .y0_addr(y0_addr),
    .y0_din(y0_din),
    .y0_dout(y0_dout),
    .y1_men(y1_men),
    .y1_wen(y1_wen),
    .y1_ren(y1_ren),
    .y1_addr(y1_addr),
    .y1_din(y1_din),
    .y1_dout(y1_dout)
  );

  equalizer #(
    .EQ_TAPS(EQ_TAPS)
  ) u_equalizer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .y(y),
    .y_live(y_live),
    .y_ok(y_ok),
    .selected(selected),
    .eq_en(cfg.eq_en),
    .eq_mu(cfg.eq_mu),
    .eq_radius(cfg.eq_radius),
    .z(z),
    .z_live(z_live)
  );

  detector u_detector (
    .clk(clk),
    .rst_n(rst_n),
    .z(z),
    .z_live(z_live),
    .sym_soft(sym_soft),
    .sym_valid(sym_valid),
    .phase(phase),
    .selected(selected)
  );

endmodule
