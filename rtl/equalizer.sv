module equalizer #(
  parameter int EQ_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [19:0] y,
  input  logic        y_live,
  input  logic        y_ok,
  input  logic        selected,
  input  logic        eq_en,
  input  logic [3:0]  eq_mu,
  input  logic [15:0] eq_radius,
  output logic [19:0] z,
  output logic        z_live
);

  // the taps update only on the selected samples, so with three or more T/2 taps the outer taps are
  // held by half of the samples and walk on a clean channel; two taps are supported
  if (EQ_TAPS != 2) begin : g_taps_check
    $error("equalizer: EQ_TAPS is %0d, only 2 is supported", EQ_TAPS);
  end

  localparam int CENTRE = EQ_TAPS / 2;
  localparam int SUM_W = 22 + $clog2(EQ_TAPS);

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

  // lms update of one sample, straight from the formulas, for the loop check; the sign rule of the
  // gradient and the step reads EQ_RADIUS one edge after the error does, and leak_v is the side tap's leak
  function automatic logic signed [31:0] lms_update(input logic [19:0] z_word, input logic [19:0] y_word,
                                                    input logic [15:0] radius, input logic [15:0] far_radius,
                                                    input logic [3:0] mu, input logic enable, input logic imag,
                                                    input int leak_v);
    int zi;
    int zq;
    int modulus;
    int err;
    int gi;
    int gq;
    int ri;
    int rq;
    int v;
    logic far;
    logic low;
    zi = int'($signed(z_word[19:10]));
    zq = int'($signed(z_word[9:0]));
    modulus = zi * zi + zq * zq;
    err = sat((int'(radius) - modulus + 32) >>> 6, 12);
    low = err >= int'(far_radius[15:8]);
    far = low || -err >= int'(far_radius[15:8]);
    gi = low ? sat(demod_pkg::rnz(zi * err, 12), 10) : sat((zi * err + 2048) >>> 12, 10);
    gq = low ? sat(demod_pkg::rnz(zq * err, 12), 10) : sat((zq * err + 2048) >>> 12, 10);
    ri = sat((int'($signed(y_word[19:10])) + 8) >>> 4, 6);
    rq = sat((int'($signed(y_word[9:0])) + 8) >>> 4, 6);
    v = (imag ? gq * ri - gi * rq : gi * ri + gq * rq) - leak_v;
    if (!enable) begin
      return 0;
    end else if (mu == 4'd0) begin
      return v;
    end else if (far) begin
      return demod_pkg::rnz(v, int'(mu));
    end
    return (v + (1 <<< (int'(mu) - 1))) >>> mu;
  endfunction

  // while the output modulus is far from the radius, a step that rounds to 0 keeps the sign of its
  // product; the product rounds to 0 exactly when its bits from EQ_MU - 1 up are all equal, which is
  // tested on the product beside the adder
  function automatic logic signed [16:0] shifted_step(input logic signed [17:0] full, input logic signed [17:0] raw,
                                                     input logic [3:0] mu, input logic far);
    logic [17:0] upper;
    logic        vanishes;
    upper = mu == 4'd0 ? 18'h3FFFF : 18'h3FFFF << (mu - 4'd1);
    vanishes = (raw & upper) == 18'd0 || (raw & upper) == upper;
    if (far && mu != 4'd0 && vanishes && raw != 18'sd0) begin
      return raw < 0 ? -17'sd1 : 17'sd1;
    end
    return 17'(full >>> mu);
  endfunction

  // while the output modulus is below the radius by a quarter of it or more, a gradient that rounds to
  // 0 keeps the sign of its product; it rounds to 0 exactly when bits 21 to 11 are all equal
  function automatic logic signed [9:0] gradient(input logic signed [21:0] held, input logic low);
    logic vanishes;
    vanishes = held[21:11] == '0 || held[21:11] == '1;
    if (low && vanishes && held != '0) begin
      return held < 0 ? -10'sd1 : 10'sd1;
    end
    return 10'(sat((32'(held) + 32'sd2048) >>> 12, 10));
  endfunction

  // a side tap's leak, rnd(acc, EQ_LEAK) in units of the update product: the update's rounding would
  // otherwise walk the side tap along directions that the signal hardly constrains
  localparam int EQ_LEAK = 11;

  function automatic logic signed [5:0] leak(input logic signed [15:0] acc);
    return 6'((32'(acc) + (32'sd1 <<< (EQ_LEAK - 1))) >>> EQ_LEAK);
  endfunction

  // delay line, one entry per tap plus one for the product stage
  logic signed [9:0] line_i [EQ_TAPS+1];
  logic signed [9:0] line_q [EQ_TAPS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= EQ_TAPS; i++) begin
        line_i[i] <= '0;
        line_q[i] <= '0;
      end
    end else begin
      line_i[0] <= y[19:10];
      line_q[0] <= y[9:0];
      for (int i = 1; i <= EQ_TAPS; i++) begin
        line_i[i] <= line_i[i-1];
        line_q[i] <= line_q[i-1];
      end
    end
  end

  // valid flags of the delay line
  logic [EQ_TAPS-1:0] line_ok;
  logic [6:0]         clean;
  logic               selected_held;
  logic               update_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ok <= '1;
      clean <= '1;
    end else begin
      line_ok <= {line_ok[EQ_TAPS-2:0], y_ok};
      clean <= {clean[5:0], &line_ok};
    end
  end

  // update enable of z[n]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_held <= 1'b0;
      update_en <= 1'b0;
    end else begin
      selected_held <= selected;
      update_en <= clean[6] && selected_held;
    end
  end

  // rounded samples for the update, taken from the end of the delay line
  // entry 6 - EQ_TAPS + i holds y[n-i] when g[n] is registered
  logic signed [5:0] round_i [6];
  logic signed [5:0] round_q [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 6; p++) begin
        round_i[p] <= '0;
        round_q[p] <= '0;
      end
    end else begin
      round_i[0] <= 6'(sat((32'(line_i[EQ_TAPS]) + 32'sd8) >>> 4, 6));
      round_q[0] <= 6'(sat((32'(line_q[EQ_TAPS]) + 32'sd8) >>> 4, 6));
      for (int p = 1; p < 6; p++) begin
        round_i[p] <= round_i[p-1];
        round_q[p] <= round_q[p-1];
      end
    end
  end

  // filter products
  logic signed [15:0] acc_i [EQ_TAPS];
  logic signed [15:0] acc_q [EQ_TAPS];
  logic signed [20:0] prod_1 [EQ_TAPS];
  logic signed [20:0] prod_2 [EQ_TAPS];
  logic signed [20:0] prod_3 [EQ_TAPS];

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_filter
    logic signed [9:0]  coef_i;
    logic signed [9:0]  coef_q;
    logic signed [9:0]  pre_coef;
    logic signed [10:0] pre_diff;
    logic signed [10:0] pre_sum;
    logic signed [10:0] pre_sample;

    assign coef_i = acc_i[i][15:6];
    assign coef_q = acc_q[i][15:6];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pre_coef <= '0;
        pre_diff <= '0;
        pre_sum <= '0;
        pre_sample <= '0;
        prod_1[i] <= '0;
        prod_2[i] <= '0;
        prod_3[i] <= '0;
      end else begin
        pre_coef <= coef_i;
        pre_diff <= 11'(coef_q) - 11'(coef_i);
        pre_sum <= 11'(coef_i) + 11'(coef_q);
        pre_sample <= 11'(line_i[i]) + 11'(line_q[i]);
        prod_1[i] <= pre_coef * pre_sample;
        prod_2[i] <= line_i[i+1] * pre_diff;
        prod_3[i] <= line_q[i+1] * pre_sum;
      end
    end
  end

  // tap sum and rounding
  // the sums are exact in SUM_W bits, so the partial sums may wrap
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  always_comb begin
    sum_i = SUM_W'(128);
    sum_q = SUM_W'(128);
    for (int i = 0; i < EQ_TAPS; i++) begin
      sum_i = sum_i + SUM_W'(prod_1[i]) - SUM_W'(prod_3[i]);
      sum_q = sum_q + SUM_W'(prod_1[i]) + SUM_W'(prod_2[i]);
    end
  end

  // modulus error and gradient
  logic signed [9:0]  z_i;
  logic signed [9:0]  z_q;
  logic [18:0]        z_square_i;
  logic [18:0]        z_square_q;
  logic [18:0]        square_i;
  logic [18:0]        square_q;
  logic signed [9:0]  err_z_i;
  logic signed [9:0]  err_z_q;
  logic signed [9:0]  grad_z_i;
  logic signed [9:0]  grad_z_q;
  logic signed [11:0] err_a;
  logic signed [11:0] err_b;
  logic signed [20:0] radius_error;
  logic signed [21:0] grad_prod_i;
  logic signed [21:0] grad_prod_q;
  logic signed [21:0] grad_held_i;
  logic signed [21:0] grad_held_q;
  logic signed [9:0]  grad_i;
  logic signed [9:0]  grad_q;
  logic [3:0]         live;

  assign z_square_i = z_i * z_i;
  assign z_square_q = z_q * z_q;
  assign radius_error = $signed({5'd0, eq_radius}) - $signed({2'd0, square_i}) - $signed({2'd0, square_q});
  assign grad_prod_i = grad_z_i * err_a;
  assign grad_prod_q = grad_z_q * err_b;

  // the error is far from 0 when the output modulus is off the radius by a quarter of it or more
  logic [11:0] far_limit;
  logic        far_grad;
  logic        low_grad;
  logic        far_g;
  logic        far_prod;

  assign far_limit = {4'd0, eq_radius[15:8]};
  assign grad_i = gradient(grad_held_i, low_grad);
  assign grad_q = gradient(grad_held_q, low_grad);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= '0;
      z_q <= '0;
      square_i <= '0;
      square_q <= '0;
      err_z_i <= '0;
      err_z_q <= '0;
      err_a <= '0;
      err_b <= '0;
      grad_z_i <= '0;
      grad_z_q <= '0;
      grad_held_i <= '0;
      grad_held_q <= '0;
      far_grad <= 1'b0;
      low_grad <= 1'b0;
      far_g <= 1'b0;
      far_prod <= 1'b0;
      live <= '0;
    end else begin
      z_i <= 10'(sat(32'(sum_i >>> 8), 10));
      z_q <= 10'(sat(32'(sum_q >>> 8), 10));
      square_i <= z_square_i;
      square_q <= z_square_q;
      err_z_i <= z_i;
      err_z_q <= z_q;
      err_a <= 12'(sat((32'(radius_error) + 32'sd32) >>> 6, 12));
      err_b <= 12'(sat((32'(radius_error) + 32'sd32) >>> 6, 12));
      grad_z_i <= err_z_i;
      grad_z_q <= err_z_q;
      grad_held_i <= grad_prod_i;
      grad_held_q <= grad_prod_q;
      far_grad <= err_a >= $signed(far_limit) || err_a <= -$signed(far_limit);
      low_grad <= err_a >= $signed(far_limit);
      far_g <= far_grad;
      far_prod <= far_g;
      live <= {live[2:0], y_live};
    end
  end

  assign z = {z_i, z_q};

  // the loop check looks back ten edges, to an update that takes eleven, so it waits for sixteen
  // edges in func after reset or test mode, because scan loads the taps and the pipeline
  logic checking;

  func_history #(.EDGES(16)) u_history (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_func   (checking)
  );

  assign z_live = live[3];

  // update products, step and saturating accumulate
  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_update
    localparam int P = 6 - EQ_TAPS + i;
    localparam logic signed [15:0] ACC_RESET = (i == CENTRE) ? 16'sd16384 : 16'sd0;
    localparam bit LEAKS = i != CENTRE;

    logic signed [9:0]  g_i;
    logic signed [9:0]  g_q;
    logic signed [16:0] upd_prod_1;
    logic signed [16:0] upd_prod_2;
    logic signed [16:0] upd_prod_3;
    logic signed [16:0] step_i;
    logic signed [16:0] step_q;
    logic signed [10:0] g_sum;
    logic signed [6:0]  r_sum;
    logic signed [6:0]  r_diff;
    logic signed [17:0] half_step;
    logic signed [17:0] raw_i;
    logic signed [17:0] raw_q;
    logic signed [17:0] full_i;
    logic signed [17:0] full_q;
    logic signed [16:0] shifted_i;
    logic signed [16:0] shifted_q;
    logic signed [5:0]  leak_i;
    logic signed [5:0]  leak_q;

    assign half_step = eq_mu == 4'd0 ? 18'sd0 : 18'sd1 <<< (eq_mu - 4'd1);
    assign raw_i = 18'(upd_prod_1) - 18'(upd_prod_3);
    assign raw_q = 18'(upd_prod_1) - 18'(upd_prod_2);
    assign full_i = raw_i + half_step;
    assign full_q = raw_q + half_step;

    assign shifted_i = shifted_step(full_i, raw_i, eq_mu, far_prod);
    assign shifted_q = shifted_step(full_q, raw_q, eq_mu, far_prod);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        g_i <= '0;
        g_q <= '0;
        g_sum <= '0;
        r_sum <= '0;
        r_diff <= '0;
        upd_prod_1 <= '0;
        upd_prod_2 <= '0;
        upd_prod_3 <= '0;
        step_i <= '0;
        step_q <= '0;
        leak_i <= '0;
        leak_q <= '0;
        acc_i[i] <= ACC_RESET;
        acc_q[i] <= '0;
      end else begin
        g_i <= grad_i;
        g_q <= grad_q;
        g_sum <= 11'(grad_i) + 11'(grad_q);

        // the operand sums are formed a stage early, so each update product is a multiply alone
        r_sum <= 7'(round_i[P-1]) + 7'(round_q[P-1]);
        r_diff <= 7'(round_i[P-1]) - 7'(round_q[P-1]);
        // the leak is registered from the accumulator and added to the products that the step
        // subtracts, so the step path keeps its depth
        leak_i <= LEAKS ? leak(acc_i[i]) : 6'sd0;
        leak_q <= LEAKS ? leak(acc_q[i]) : 6'sd0;
        upd_prod_1 <= round_i[P] * g_sum;
        upd_prod_2 <= g_i * r_sum + 17'(leak_q);
        upd_prod_3 <= g_q * r_diff + 17'(leak_i);
        step_i <= eq_en && update_en ? shifted_i : 17'sd0;
        step_q <= eq_en && update_en ? shifted_q : 17'sd0;
        acc_i[i] <= 16'(sat(32'(acc_i[i]) + 32'(step_i), 16));
        acc_q[i] <= 16'(sat(32'(acc_q[i]) + 32'(step_q), 16));
      end
    end

    // the update from z[n] reaches the tap eleven edges after y[n] enters the delay line
    lms_loop_i : assert property (@(posedge clk) disable iff (!checking || test_mode)
      acc_i[i] == 16'(sat(32'($past(acc_i[i])) + lms_update($past(z, 7), {$past(line_i[i], 10), $past(line_q[i], 10)},
                                                            $past(eq_radius, 6), $past(eq_radius, 5), $past(eq_mu, 2),
                                                            $past(eq_en, 2) && $past(selected, 4) && &$past(line_ok, 10),
                                                            1'b0, LEAKS ? int'(leak($past(acc_i[i], 4))) : 0), 16)));
    lms_loop_q : assert property (@(posedge clk) disable iff (!checking || test_mode)
      acc_q[i] == 16'(sat(32'($past(acc_q[i])) + lms_update($past(z, 7), {$past(line_i[i], 10), $past(line_q[i], 10)},
                                                            $past(eq_radius, 6), $past(eq_radius, 5), $past(eq_mu, 2),
                                                            $past(eq_en, 2) && $past(selected, 4) && &$past(line_ok, 10),
                                                            1'b1, LEAKS ? int'(leak($past(acc_q[i], 4))) : 0), 16)));
  end

endmodule
