module clock_controller #(
  parameter logic [1:0] DOMAIN = 2'b01
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] test_occ_sel,
  output logic       clk_out
);

  logic       test_mode_sync;
  logic       scan_en_sync;
  logic [1:0] occ_sel_sync;
  logic       scan_en_last;
  logic       capture_start;
  logic       second_pulse;
  logic       hold;
  logic       gated_clk;
  logic       shift_select;
  logic       control_rst_n;

  // a reset pin pulsed in test mode must not open the gate, so the
  // controller ignores its reset while test_mode is high
  assign control_rst_n = rst_n | test_mode;

  // test pins into the functional clock
  sync_2ff u_test_mode_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  sync_2ff u_scan_en_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  sync_2ff #(.WIDTH(2)) u_occ_sel_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (test_occ_sel),
    .q     (occ_sel_sync)
  );

  // pulse generator
  assign capture_start = test_mode_sync & scan_en_last & ~scan_en_sync & (occ_sel_sync == DOMAIN);

  // the gate latches its enable while clk is low, so an enable raised at edge k
  // passes the edges k+1 and k+2 and no other
  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      scan_en_last <= 1'b0;
      second_pulse <= 1'b0;
      hold <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;
      second_pulse <= capture_start;
      hold <= test_mode_sync & ~capture_start & ~second_pulse;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // shift clock select straight from the pins
  assign shift_select = test_mode & scan_en;

  clock_mux u_mux (
    .a      (gated_clk),
    .b      (scan_clk),
    .select (shift_select),
    .y      (clk_out)
  );

endmodule
