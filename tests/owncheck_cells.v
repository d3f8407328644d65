`timescale 1ns/1ps

// flops and latches of the kit with a 0.1 ns delay at the outputs, so that a flop whose clock passes
// more zero-delay buffers and clock gates never takes data launched on the same edge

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

module owncheck_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);

  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;

  wire cell_q, cell_q_n;

  sg13g2_sdfbbp_1 u_cell (
    .Q       (cell_q),
    .Q_N     (cell_q_n),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE),
    .SET_B   (SET_B)
  );

  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;

endmodule

module owncheck_dlhq_1 (Q, D, GATE);

  output Q;
  input  D, GATE;

  wire cell_q;

  sg13g2_dlhq_1 u_cell (
    .Q    (cell_q),
    .D    (D),
    .GATE (GATE)
  );

  assign #0.1 Q = cell_q;

endmodule

module owncheck_dlhr_1 (Q, Q_N, D, GATE, RESET_B);

  output Q, Q_N;
  input  D, GATE, RESET_B;

  wire cell_q, cell_q_n;

  sg13g2_dlhr_1 u_cell (
    .Q       (cell_q),
    .Q_N     (cell_q_n),
    .D       (D),
    .GATE    (GATE),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;

endmodule

module owncheck_dlhrq_1 (Q, D, GATE, RESET_B);

  output Q;
  input  D, GATE, RESET_B;

  wire cell_q;

  sg13g2_dlhrq_1 u_cell (
    .Q       (cell_q),
    .D       (D),
    .GATE    (GATE),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = cell_q;

endmodule

module owncheck_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);

  output Q, Q_N;
  input  D, GATE_N, RESET_B;

  wire cell_q, cell_q_n;

  sg13g2_dllr_1 u_cell (
    .Q       (cell_q),
    .Q_N     (cell_q_n),
    .D       (D),
    .GATE_N  (GATE_N),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = cell_q;
  assign #0.1 Q_N = cell_q_n;

endmodule

module owncheck_dllrq_1 (Q, D, GATE_N, RESET_B);

  output Q;
  input  D, GATE_N, RESET_B;

  wire cell_q;

  sg13g2_dllrq_1 u_cell (
    .Q       (cell_q),
    .D       (D),
    .GATE_N  (GATE_N),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = cell_q;

endmodule

// clock gates delay the enable instead of the gated clock, because a later gated clock would let the
// flops behind it take data launched on the same edge

module owncheck_lgcp_1 (GCLK, CLK, GATE);

  output GCLK;
  input  CLK, GATE;

  wire gate_delayed;

  assign #0.1 gate_delayed = GATE;

  sg13g2_lgcp_1 u_cell (
    .GCLK (GCLK),
    .CLK  (CLK),
    .GATE (gate_delayed)
  );

endmodule

module owncheck_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE, CLK, SCE;

  wire gate_delayed, scan_enable_delayed;

  assign #0.1 gate_delayed = GATE;
  assign #0.1 scan_enable_delayed = SCE;

  sg13g2_slgcp_1 u_cell (
    .GCLK (GCLK),
    .GATE (gate_delayed),
    .CLK  (CLK),
    .SCE  (scan_enable_delayed)
  );

endmodule
