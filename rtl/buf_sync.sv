module buf_sync (
  input  logic       dsp_clk,
  input  logic       dsp_rst_n,
  input  logic [2:0] wr,
  input  logic [2:0] wr_gray,
  output logic       full,
  input  logic       fec_clk,
  input  logic       fec_rst_n,
  input  logic [2:0] rd,
  input  logic [2:0] rd_gray,
  output logic       available
);

  logic [2:0] rd_gray_dsp;
  logic [2:0] rd_dsp;
  logic [2:0] wr_gray_fec;
  logic [2:0] wr_fec;

  // read pointer into dsp
  sync_2ff #(.WIDTH(3)) u_rd_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_dsp)
  );

  assign rd_dsp = {rd_gray_dsp[2], rd_gray_dsp[2] ^ rd_gray_dsp[1], ^rd_gray_dsp};

  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      full <= 1'b0;
    end else begin
      full <= (wr - rd_dsp) == 3'd4;
    end
  end

  // write pointer into fec
  sync_2ff #(.WIDTH(3)) u_wr_sync (
    .clk   (fec_clk),
    .rst_n (fec_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_fec)
  );

  assign wr_fec = {wr_gray_fec[2], wr_gray_fec[2] ^ wr_gray_fec[1], ^wr_gray_fec};

  always_ff @(posedge fec_clk or negedge fec_rst_n) begin
    if (!fec_rst_n) begin
      available <= 1'b0;
    end else begin
      available <= rd != wr_fec;
    end
  end

endmodule
