module correlator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_start,
  input  logic             read_bank,
  input  logic             read_valid,
  input  logic             boundary,
  input  logic [63:0]      x0_dout,
  input  logic [63:0]      x1_dout,
  input  logic [31:0]      y0_dout,
  input  logic [31:0]      y1_dout,
  output logic [3:0][41:0] corr,
  output logic             corr_valid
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

  // control follows the read data; index k is the stage after read issue k
  logic [9:2] start;
  logic [6:2] bank;
  logic [9:2] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
      bank <= '0;
      valid <= '0;
    end else begin
      start <= {start[8:2], read_start};
      bank <= {bank[5:2], read_bank};
      valid <= {valid[8:2], read_valid};
    end
  end

  // read registers, straight from the macro outputs
  logic [63:0] x0_read;
  logic [63:0] x1_read;
  logic [19:0] y0_read;
  logic [19:0] y1_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_read <= '0;
      x1_read <= '0;
      y0_read <= '0;
      y1_read <= '0;
    end else begin
      x0_read <= x0_dout;
      x1_read <= x1_dout;
      y0_read <= {y0_dout[25:16], y0_dout[9:0]};
      y1_read <= {y1_dout[25:16], y1_dout[9:0]};
    end
  end

  logic unused_bits;
  assign unused_bits = ^{y0_dout[31:26], y0_dout[15:10], y1_dout[31:26], y1_dout[15:10]};

  // rounded samples, delayed to meet the combined samples read three cycles later
  logic [63:0] x_word;
  logic [11:0] y0_round;
  logic [11:0] y1_round;
  logic signed [5:0] xr_i [3][4];
  logic signed [5:0] xr_q [3][4];
  logic signed [5:0] yr_i;
  logic signed [5:0] yr_q;

  assign x_word = bank[3] ? x1_read : x0_read;

  // both banks are rounded and the bank select comes last, since it fans out to every bit
  assign y0_round = {6'(sat(demod_pkg::rnz(32'($signed(y0_read[19:10])), 4), 6)),
                     6'(sat(demod_pkg::rnz(32'($signed(y0_read[9:0])), 4), 6))};
  assign y1_round = {6'(sat(demod_pkg::rnz(32'($signed(y1_read[19:10])), 4), 6)),
                     6'(sat(demod_pkg::rnz(32'($signed(y1_read[9:0])), 4), 6))};
  assign {yr_i, yr_q} = bank[6] ? y1_round : y0_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 3; d++) begin
        for (int k = 0; k < 4; k++) begin
          xr_i[d][k] <= '0;
          xr_q[d][k] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        xr_i[0][k] <= 6'(sat((32'($signed(x_word[16*k+15 -: 8])) + 32'sd2) >>> 2, 6));
        xr_q[0][k] <= 6'(sat((32'($signed(x_word[16*k+7 -: 8])) + 32'sd2) >>> 2, 6));
      end
      for (int d = 1; d < 3; d++) begin
        xr_i[d] <= xr_i[d-1];
        xr_q[d] <= xr_q[d-1];
      end
    end
  end

  // per aperture: operands, three registered products, the product terms and the accumulators
  logic       acc_valid;
  logic       result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else if (start[9]) begin
      acc_valid <= valid[9];
    end
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(start[9] && acc_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // The valid flag changes at the window boundary, ahead of the result load. The shadow weights
  // computed before the load in a window would otherwise keep an update from the previous result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else if (boundary) begin
      corr_valid <= acc_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_aperture
    logic signed [5:0]  op_a;
    logic signed [5:0]  op_b;
    logic signed [6:0]  op_ab;
    logic signed [5:0]  op_c;
    logic signed [6:0]  op_cd_sum;
    logic signed [6:0]  op_cd_diff;
    logic signed [12:0] prod_1;
    logic signed [12:0] prod_2;
    logic signed [12:0] prod_3;
    logic signed [12:0] held_1;
    logic signed [12:0] held_2;
    logic signed [12:0] held_3;
    logic signed [13:0] term_i;
    logic signed [13:0] term_q;
    logic signed [20:0] acc_i;
    logic signed [20:0] acc_q;
    logic signed [20:0] base_i;
    logic signed [20:0] base_q;

    assign prod_1 = op_c * op_ab;
    assign prod_2 = op_a * op_cd_sum;
    assign prod_3 = op_b * op_cd_diff;
    assign base_i = start[9] ? 21'sd0 : acc_i;
    assign base_q = start[9] ? 21'sd0 : acc_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_a <= '0;
        op_b <= '0;
        op_ab <= '0;
        op_c <= '0;
        op_cd_sum <= '0;
        op_cd_diff <= '0;
        held_1 <= '0;
        held_2 <= '0;
        held_3 <= '0;
        term_i <= '0;
        term_q <= '0;
        acc_i <= '0;
        acc_q <= '0;
      end else begin
        op_a <= xr_i[2][k];
        op_b <= xr_q[2][k];
        op_ab <= 7'(xr_i[2][k]) + 7'(xr_q[2][k]);
        op_c <= yr_i;
        op_cd_sum <= 7'(yr_i) + 7'(yr_q);
        op_cd_diff <= 7'(yr_i) - 7'(yr_q);
        held_1 <= prod_1;
        held_2 <= prod_2;
        held_3 <= prod_3;
        term_i <= 14'(held_1) - 14'(held_3);
        term_q <= 14'(held_1) - 14'(held_2);
        acc_i <= base_i + 21'(term_i);
        acc_q <= base_q + 21'(term_q);
      end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        corr[k] <= '0;
      end else begin
        corr[k] <= {acc_i, acc_q};
      end
    end
  end

endmodule
