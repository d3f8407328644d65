module deinterleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        partner_rst_n,
  input  logic [3:0]  cw_soft,
  input  logic        cw_valid,
  input  logic        cw_first,
  input  logic        full,
  output logic [2:0]  wr,
  output logic [2:0]  wr_gray,
  output logic [3:0]  mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_din,
  output logic [31:0] mem_mask,
  output logic [15:0] drop_count,
  output logic        drop_event
);

  logic        writing;
  logic [10:0] symbol;
  logic        start;
  logic        accept;
  logic        last;
  logic        advance;
  logic [2:0]  wr_next;

  assign start = cw_valid & cw_first;
  assign accept = cw_valid & (start ? ~full : writing);
  assign last = accept & (symbol == 11'h7ff) & ~start;
  assign wr_next = wr + 3'd1;

  // codeword in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      symbol <= '0;
      drop_count <= '0;
      drop_event <= 1'b0;
    end else if (!partner_rst_n) begin
      writing <= 1'b0;
      symbol <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= 1'b0;
      if (start) begin
        symbol <= 11'd1;
        writing <= ~full;
        if (full) begin
          drop_count <= drop_count + 16'd1;
          drop_event <= 1'b1;
        end
      end else if (accept) begin
        symbol <= symbol + 11'd1;
        if (last) begin
          writing <= 1'b0;
        end
      end
    end
  end

  // port A registers at the frame buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      mem_din <= '0;
      mem_mask <= '0;
    end else if (!partner_rst_n) begin
      mem_enable <= '0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= '0;
      mem_write <= accept;
      if (accept) begin
        mem_enable[wr[1:0]] <= 1'b1;
        mem_addr <= start ? 8'd0 : symbol[7:0];
        mem_din <= {8{cw_soft}};
        mem_mask <= 32'hf << {(start ? 3'd0 : symbol[10:8]), 2'b00};
      end
    end
  end

  // write pointer moves once the last word is in the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      wr <= '0;
      wr_gray <= '0;
    end else if (!partner_rst_n) begin
      advance <= 1'b0;
      wr <= '0;
      wr_gray <= '0;
    end else begin
      advance <= last;
      if (advance) begin
        wr <= wr_next;
        wr_gray <= wr_next ^ (wr_next >> 1);
      end
    end
  end

endmodule
