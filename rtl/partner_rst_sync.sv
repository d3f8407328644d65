module partner_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_rst_in_n,
  output logic partner_rst_n
);

  logic synced_n;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (partner_rst_in_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // one register of the receiving clock, so the partner reset acts on its edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_rst_n <= 1'b0;
    end else begin
      partner_rst_n <= synced_n;
    end
  end

endmodule
