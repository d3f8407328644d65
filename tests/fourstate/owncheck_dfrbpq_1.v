`timescale 1ns/1ps

// kit flop with a 0.1 ns clock-to-output delay, so that a flop on a gated clock, whose clock arrives
// through more zero-delay gates, never takes data launched on the same edge
module owncheck_dfrbpq_1 (Q, CLK, D, RESET_B);

  output Q;
  input  CLK, D, RESET_B;

  wire cell_q;

  sg13g2_dfrbpq_1 u_cell (
    .Q       (cell_q),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = cell_q;

endmodule
