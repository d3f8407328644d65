module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // scan modes take the reset from the pin
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
