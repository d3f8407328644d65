module estimator (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                est_en,
  input  logic [2:0]          est_mu,
  input  logic [63:0]         x,
  input  logic                x_live,
  input  logic                x_ok,
  input  logic [8:0]          x_pos,
  input  logic [19:0]         y,
  input  logic                y_live,
  input  logic [3:0][19:0]    active,
  output logic [3:0][19:0]    shadow,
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
  input  logic [31:0]         y1_dout
);

  logic             read_start;
  logic             read_bank;
  logic             read_valid;
  logic [3:0][41:0] corr;
  logic             corr_valid;
  logic             boundary;

  // same edge as the active weight load in the combiner
  assign boundary = x_live && x_pos[7:0] == 8'd0;

  window_writer u_window_writer (
    .clk(clk),
    .rst_n(rst_n),
    .x(x),
    .x_live(x_live),
    .x_ok(x_ok),
    .x_pos(x_pos),
    .y(y),
    .y_live(y_live),
    .x0_men(x0_men),
    .x0_wen(x0_wen),
    .x0_ren(x0_ren),
    .x0_addr(x0_addr),
    .x0_din(x0_din),
    .x1_men(x1_men),
    .x1_wen(x1_wen),
    .x1_ren(x1_ren),
    .x1_addr(x1_addr),
    .x1_din(x1_din),
    .y0_men(y0_men),
    .y0_wen(y0_wen),
    .y0_ren(y0_ren),
    .y0_addr(y0_addr),
    .y0_din(y0_din),
    .y1_men(y1_men),
    .y1_wen(y1_wen),
    .y1_ren(y1_ren),
    .y1_addr(y1_addr),
    .y1_din(y1_din),
    .read_start(read_start),
    .read_bank(read_bank),
    .read_valid(read_valid)
  );

  correlator u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_start(read_start),
    .read_bank(read_bank),
    .read_valid(read_valid),
    .boundary(boundary),
    .x0_dout(x0_dout),
    .x1_dout(x1_dout),
    .y0_dout(y0_dout),
    .y1_dout(y1_dout),
    .corr(corr),
    .corr_valid(corr_valid)
  );

  weight_update u_weight_update (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .est_en(est_en),
    .est_mu(est_mu),
    .corr(corr),
    .corr_valid(corr_valid),
    .active(active),
    .shadow(shadow)
  );

endmodule
