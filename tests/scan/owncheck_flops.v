`timescale 1ns/1ps

// kit flops with a 0.1 ns clock-to-output delay, so that a flop whose clock passes more zero-delay
// buffers and clock gates never takes data launched on the same edge

module owncheck_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);

  output Q, Q_N;
  input  CLK, D, RESET_B;

  wire cell_q, cell_q_n;

  sg13g2_dfrbp_1 u_cell (
    .Q       (cell_q),
    .Q_N     (cell_q_n),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;

endmodule

module owncheck_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);

  output Q, Q_N;
  input  CLK, D, RESET_B;

  wire cell_q, cell_q_n;

  sg13g2_dfrbp_2 u_cell (
    .Q       (cell_q),
    .Q_N     (cell_q_n),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;

endmodule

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

module owncheck_dfrbpq_2 (Q, CLK, D, RESET_B);

  output Q;
  input  CLK, D, RESET_B;

  wire cell_q;

  sg13g2_dfrbpq_2 u_cell (
    .Q       (cell_q),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = cell_q;

endmodule

module owncheck_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;

  wire cell_q, cell_q_n;

  sg13g2_sdfrbp_1 u_cell (
    .Q       (cell_q),
    .Q_N     (cell_q_n),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;

endmodule

module owncheck_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;

  wire cell_q, cell_q_n;

  sg13g2_sdfrbp_2 u_cell (
    .Q       (cell_q),
    .Q_N     (cell_q_n),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;

endmodule

module owncheck_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire cell_q;

  sg13g2_sdfrbpq_1 u_cell (
    .Q       (cell_q),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = cell_q;

endmodule

module owncheck_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input  CLK, D, RESET_B, SCD, SCE;

  wire cell_q;

  sg13g2_sdfrbpq_2 u_cell (
    .Q       (cell_q),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = cell_q;

endmodule
