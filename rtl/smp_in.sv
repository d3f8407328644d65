module smp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic [63:0] x,
  output logic        x_live,
  output logic        x_ok,
  output logic [8:0]  x_pos
);

  // an invalid cycle enters a zero sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      x_live <= 1'b0;
      x_ok <= 1'b1;
      x_pos <= '0;
    end else begin
      x <= smp_valid ? smp_data : 64'd0;
      x_live <= 1'b1;
      x_ok <= smp_valid;
      if (x_live) begin
        x_pos <= x_pos + 9'd1;
      end
    end
  end

endmodule
