module window_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] x,
  input  logic        x_live,
  input  logic        x_ok,
  input  logic [8:0]  x_pos,
  input  logic [19:0] y,
  input  logic        y_live,
  output logic        x0_men,
  output logic        x0_wen,
  output logic        x0_ren,
  output logic [7:0]  x0_addr,
  output logic [63:0] x0_din,
  output logic        x1_men,
  output logic        x1_wen,
  output logic        x1_ren,
  output logic [7:0]  x1_addr,
  output logic [63:0] x1_din,
  output logic        y0_men,
  output logic        y0_wen,
  output logic        y0_ren,
  output logic [7:0]  y0_addr,
  output logic [31:0] y0_din,
  output logic        y1_men,
  output logic        y1_wen,
  output logic        y1_ren,
  output logic [7:0]  y1_addr,
  output logic [31:0] y1_din,
  output logic        read_start,
  output logic        read_bank,
  output logic        read_valid
);

  // the bank of window m is m mod 2; the other bank is read at the same address
  logic       x_bank;
  logic [7:0] x_addr;
  logic [1:0] written;
  logic [1:0] clean;

  assign x_bank = x_pos[8];
  assign x_addr = x_pos[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      clean <= '0;
      x0_men <= 1'b0;
      x0_wen <= 1'b0;
      x0_ren <= 1'b0;
      x0_addr <= '0;
      x0_din <= '0;
      x1_men <= 1'b0;
      x1_wen <= 1'b0;
      x1_ren <= 1'b0;
      x1_addr <= '0;
      x1_din <= '0;
      read_start <= 1'b0;
      read_bank <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (x_live && x_addr == 8'd255) begin
        written[x_bank] <= 1'b1;
      end
      if (x_live) begin
        clean[x_bank] <= x_ok && (x_addr == 8'd0 || clean[x_bank]);
      end
      x0_men <= x_live && (!x_bank || written[0]);
      x0_wen <= x_live && !x_bank;
      x0_ren <= x_live && x_bank && written[0];
      x0_addr <= x_addr;
      x0_din <= x;
      x1_men <= x_live && (x_bank || written[1]);
      x1_wen <= x_live && x_bank;
      x1_ren <= x_live && !x_bank && written[1];
      x1_addr <= x_addr;
      x1_din <= x;
      read_start <= x_live && x_addr == 8'd0;
      read_bank <= !x_bank;
      read_valid <= written[!x_bank] && clean[!x_bank];
    end
  end

  // combined samples follow three cycles later
  logic [8:0] y_pos;
  logic       y_bank;
  logic [9:0] y0_data_i;
  logic [9:0] y0_data_q;
  logic [9:0] y1_data_i;
  logic [9:0] y1_data_q;

  assign y_bank = y_pos[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_pos <= '0;
      y0_men <= 1'b0;
      y0_wen <= 1'b0;
      y0_ren <= 1'b0;
      y0_addr <= '0;
      y0_data_i <= '0;
      y0_data_q <= '0;
      y1_men <= 1'b0;
      y1_wen <= 1'b0;
      y1_ren <= 1'b0;
      y1_addr <= '0;
      y1_data_i <= '0;
      y1_data_q <= '0;
    end else begin
      if (y_live) begin
        y_pos <= y_pos + 9'd1;
      end
      y0_men <= y_live && (!y_bank || written[0]);
      y0_wen <= y_live && !y_bank;
      y0_ren <= y_live && y_bank && written[0];
      y0_addr <= y_pos[7:0];
      y0_data_i <= y[19:10];
      y0_data_q <= y[9:0];
      y1_men <= y_live && (y_bank || written[1]);
      y1_wen <= y_live && y_bank;
      y1_ren <= y_live && !y_bank && written[1];
      y1_addr <= y_pos[7:0];
      y1_data_i <= y[19:10];
      y1_data_q <= y[9:0];
    end
  end

  assign y0_din = {6'd0, y0_data_i, 6'd0, y0_data_q};
  assign y1_din = {6'd0, y1_data_i, 6'd0, y1_data_q};

endmodule
