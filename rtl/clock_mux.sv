module clock_mux (
  input  logic a,
  input  logic b,
  input  logic select,
  output logic y
);

  sg13g2_mux2_2 u_mux (
    .A0 (a),
    .A1 (b),
    .S  (select),
    .X  (y)
  );

endmodule
