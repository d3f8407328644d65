module combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      x,
  input  logic             x_live,
  input  logic             x_ok,
  input  logic [7:0]       x_index,
  input  logic [3:0][19:0] shadow,
  output logic [3:0][19:0] active,
  output logic [19:0]      y,
  output logic             y_live,
  output logic             y_ok
);

  function automatic logic signed [9:0] sat10(input logic signed [31:0] v);
    if (v > 32'sd511) begin
      return 10'sh1ff;
    end else if (v < -32'sd512) begin
      return 10'sh200;
    end
    return v[9:0];
  endfunction

  // active weights, with the sums of the three-multiply product
  logic              load_active;
  logic              active_clk;
  logic signed [9:0]  weight_i [4];
  logic signed [9:0]  weight_q [4];
  logic signed [10:0] weight_diff [4];
  logic signed [10:0] weight_sum [4];

  assign load_active = x_live && x_index == 8'd0;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(load_active),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_active
    logic signed [9:0] shadow_i;
    logic signed [9:0] shadow_q;

    assign shadow_i = shadow[k][19:10];
    assign shadow_q = shadow[k][9:0];

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_i[k] <= 10'sd64;
        weight_q[k] <= 10'sd0;
        weight_diff[k] <= -11'sd64;
        weight_sum[k] <= 11'sd64;
      end else begin
        weight_i[k] <= shadow_i;
        weight_q[k] <= shadow_q;
        weight_diff[k] <= 11'(shadow_q) - 11'(shadow_i);
        weight_sum[k] <= 11'(shadow_i) + 11'(shadow_q);
      end
    end

    assign active[k] = {weight_i[k], weight_q[k]};
  end

  // pre-add and product stages
  logic signed [7:0]  sample_i [4];
  logic signed [7:0]  sample_q [4];
  logic signed [8:0]  sample_sum [4];
  logic signed [18:0] prod_1 [4];
  logic signed [18:0] prod_2 [4];
  logic signed [18:0] prod_3 [4];
  logic [2:0]         live;
  logic [2:0]         ok;

  for (genvar k = 0; k < 4; k++) begin : g_product
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_i[k] <= '0;
        sample_q[k] <= '0;
        sample_sum[k] <= '0;
        prod_1[k] <= '0;
        prod_2[k] <= '0;
        prod_3[k] <= '0;
      end else begin
        sample_i[k] <= x[16*k+15 -: 8];
        sample_q[k] <= x[16*k+7 -: 8];
        sample_sum[k] <= 9'($signed(x[16*k+15 -: 8])) + 9'($signed(x[16*k+7 -: 8]));
        prod_1[k] <= weight_i[k] * sample_sum[k];
        prod_2[k] <= weight_diff[k] * sample_i[k];
        prod_3[k] <= weight_sum[k] * sample_q[k];
      end
    end
  end

  // sum over apertures, rounding and saturation
  // the sums are exact in 20 bits, so the partial sums may wrap
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  always_comb begin
    sum_i = 20'sd128;
    sum_q = 20'sd128;
    for (int k = 0; k < 4; k++) begin
      sum_i = sum_i + 20'(prod_1[k]) - 20'(prod_3[k]);
      sum_q = sum_q + 20'(prod_1[k]) + 20'(prod_2[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      live <= '0;
      ok <= '1;
    end else begin
      y <= {sat10(32'(sum_i >>> 8)), sat10(32'(sum_q >>> 8))};
      live <= {live[1:0], x_live};
      ok <= {ok[1:0], x_ok};
    end
  end

  assign y_live = live[2];
  assign y_ok = ok[2];

endmodule
