module smp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic [3:0]  ap_off,
  output logic [63:0] x,
  output logic        x_live,
  output logic        x_ok,
  output logic [8:0]  x_pos
);

  logic [3:0] in_use;

  // an invalid cycle or a removed aperture enters a zero sample
  assign in_use = {4{smp_valid}} & ~ap_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      x_live <= 1'b0;
      x_ok <= 1'b1;
      x_pos <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        x[16*k +: 16] <= in_use[k] ? smp_data[16*k +: 16] : 16'd0;
      end
      x_live <= 1'b1;
      // with every aperture removed the windows are not clean, so the weights hold
      x_ok <= smp_valid & ~&ap_off;
      if (x_live) begin
        x_pos <= x_pos + 9'd1;
      end
    end
  end

endmodule
