module detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] z,
  input  logic        z_live,
  output logic [3:0]  sym_soft,
  output logic        sym_valid,
  output logic        phase,
  output logic        selected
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

  // rounded output and its copies two samples back
  logic signed [5:0]  zr_i;
  logic signed [5:0]  zr_q;
  logic signed [5:0]  zr1_i;
  logic signed [5:0]  zr1_q;
  logic signed [5:0]  zr2_i;
  logic signed [5:0]  zr2_q;
  logic signed [12:0] diff;
  logic signed [12:0] diff_now;
  logic signed [12:0] diff_prev;
  logic [11:0]        diff_abs;
  logic [2:0]         live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zr_i <= '0;
      zr_q <= '0;
      zr1_i <= '0;
      zr1_q <= '0;
      zr2_i <= '0;
      zr2_q <= '0;
      diff <= '0;
      diff_now <= '0;
      diff_abs <= '0;
      diff_prev <= '0;
      live <= '0;
    end else begin
      zr_i <= 6'(sat((32'($signed(z[19:10])) + 32'sd8) >>> 4, 6));
      zr_q <= 6'(sat((32'($signed(z[9:0])) + 32'sd8) >>> 4, 6));
      zr1_i <= zr_i;
      zr1_q <= zr_q;
      zr2_i <= zr1_i;
      zr2_q <= zr1_q;
      diff <= zr_i * zr2_i + zr_q * zr2_q;
      diff_now <= diff;
      diff_abs <= 12'(diff < 0 ? -diff : diff);
      diff_prev <= diff_now;
      live <= {live[1:0], z_live};
    end
  end

  // phase sums and symbol choice
  logic [7:0]         index;
  logic [18:0]        sum_even;
  logic [18:0]        sum_odd;
  logic [18:0]        sum_odd_last;
  logic signed [12:0] chosen;

  assign sum_odd_last = sum_odd + 19'(diff_abs);
  assign chosen = phase ? diff_now : diff_prev;

  // the sample that the phase picks, while diff_now holds d[index]
  assign selected = index[0] == phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      sum_even <= '0;
      sum_odd <= '0;
      phase <= 1'b0;
      sym_soft <= '0;
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= live[2] && index[0];
      if (live[2] && index[0]) begin
        sym_soft <= 4'(sat(32'(chosen) >>> 4, 4));
      end
      if (live[2]) begin
        index <= index + 8'd1;
        if (index == 8'd255) begin
          sum_even <= '0;
          sum_odd <= '0;
          if (sum_odd_last > sum_even) begin
            phase <= 1'b1;
          end else if (sum_odd_last < sum_even) begin
            phase <= 1'b0;
          end
        end else if (index[0]) begin
          sum_odd <= sum_odd_last;
        end else begin
          sum_even <= sum_even + 19'(diff_abs);
        end
      end
    end
  end

endmodule
