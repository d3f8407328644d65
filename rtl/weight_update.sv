module weight_update (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             est_en,
  input  logic [2:0]       est_mu,
  input  logic [3:0][41:0] corr,
  input  logic             corr_valid,
  input  logic [3:0][19:0] active,
  output logic [3:0][19:0] shadow
);

  function automatic logic signed [31:0] sat(input logic signed [31:0] v, input int width);
    logic signed [31:0] high;
    logic signed [31:0] low;
    high = (32'sd1 <<< (width - 1)) - 32'sd1;
    low = -(32'sd1 <<< (width - 1));
    if (v > high) begin
      return high;
    end else if (v < low) begin
      return low;
    end
    return v;
  endfunction

  // phase in the low bits, aperture in the high bits
  logic [3:0] u;
  logic [1:0] aperture;
  logic       load_operand;

  assign aperture = u[3:2];
  assign load_operand = u[1:0] == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u <= '0;
    end else begin
      u <= u + 4'd1;
    end
  end

  // common exponent of the four results
  logic [19:0] magnitude;
  logic [3:0]  exponent;
  logic [2:0]  scale_up;

  always_comb begin
    magnitude = '0;
    for (int k = 0; k < 4; k++) begin
      magnitude = magnitude | (corr[k][41] ? ~corr[k][40:21] : corr[k][40:21]);
      magnitude = magnitude | (corr[k][20] ? ~corr[k][19:0] : corr[k][19:0]);
    end
    exponent = '0;
    for (int b = 8; b < 20; b++) begin
      if (magnitude[b]) begin
        exponent = 4'(b - 7);
      end
    end
    scale_up = '0;
    if (magnitude[19:8] == '0) begin
      for (int b = 0; b < 8; b++) begin
        if (magnitude[b]) begin
          scale_up = 3'(7 - b);
        end
      end
    end
  end

  // operand register, the only source of the update path
  logic               operand_clk;
  logic signed [20:0] op_corr_i;
  logic signed [20:0] op_corr_q;
  logic [3:0]         op_exponent;
  logic [2:0]         op_scale_up;
  logic               op_valid;
  logic signed [9:0]  op_weight_i;
  logic signed [9:0]  op_weight_q;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(load_operand),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_corr_i <= '0;
      op_corr_q <= '0;
      op_exponent <= '0;
      op_scale_up <= '0;
      op_valid <= 1'b0;
      op_weight_i <= '0;
      op_weight_q <= '0;
    end else begin
      op_corr_i <= corr[aperture][41:21];
      op_corr_q <= corr[aperture][20:0];
      op_exponent <= exponent;
      op_scale_up <= scale_up;
      op_valid <= corr_valid && magnitude != '0;
      op_weight_i <= active[aperture][19:10];
      op_weight_q <= active[aperture][9:0];
    end
  end

  // new weight, a multicycle path of three cycles to the shadow registers
  logic signed [21:0] conj_q;
  logic signed [9:0]  target_i;
  logic signed [9:0]  target_q;
  logic signed [10:0] delta_i;
  logic signed [10:0] delta_q;
  logic signed [9:0]  new_i;
  logic signed [9:0]  new_q;

  assign conj_q = -22'(op_corr_q);
  assign target_i = 10'(sat(32'(op_corr_i >>> op_exponent) <<< op_scale_up, 10));
  assign target_q = 10'(sat(32'(conj_q >>> op_exponent) <<< op_scale_up, 10));
  assign delta_i = 11'(target_i) - 11'(op_weight_i);
  assign delta_q = 11'(target_q) - 11'(op_weight_q);
  assign new_i = 10'(sat(32'(op_weight_i) + 32'(delta_i >>> est_mu), 10));
  assign new_q = 10'(sat(32'(op_weight_q) + 32'(delta_q >>> est_mu), 10));

  // shadow weights, one aperture per slot
  for (genvar k = 0; k < 4; k++) begin : g_shadow
    logic        shadow_clk;
    logic [19:0] weight;

    clock_gate u_shadow_gate (
      .clk(clk),
      .enable(u == {2'(k), 2'd3} && op_valid && est_en),
      .test_enable(scan_en),
      .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight <= {10'sd64, 10'sd0};
      end else begin
        weight <= {new_i, new_q};
      end
    end

    assign shadow[k] = weight;
  end

  // the checks wait for sixteen edges in func after reset or test mode, because scan loads the
  // operand and shadow registers and the counter
  logic checking;

  func_history #(.EDGES(16)) u_history (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_func   (checking)
  );

  operand_loads_at_phase_0 : assert property (@(posedge clk) disable iff (!checking || test_mode)
    {op_corr_i, op_corr_q, op_exponent, op_scale_up, op_valid, op_weight_i, op_weight_q}
      != $past({op_corr_i, op_corr_q, op_exponent, op_scale_up, op_valid, op_weight_i, op_weight_q}) |-> $past(u[1:0]) == 2'd0);

  operand_holds_before_shadow : assert property (@(posedge clk) disable iff (!checking || test_mode)
    u[1:0] == 2'd3 |-> $stable({op_corr_i, op_corr_q, op_exponent, op_scale_up, op_valid, op_weight_i, op_weight_q})
      && $past($stable({op_corr_i, op_corr_q, op_exponent, op_scale_up, op_valid, op_weight_i, op_weight_q})));

  for (genvar k = 0; k < 4; k++) begin : g_shadow_check
    shadow_loads_in_own_slot : assert property (@(posedge clk) disable iff (!checking || test_mode)
      shadow[k] != $past(shadow[k]) |-> $past(u) == {2'(k), 2'd3});
  end

endmodule
