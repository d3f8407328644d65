module fec_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        partner_rst_n,
  input  logic        dec_hold,
  input  logic        available,
  output logic [2:0]  rd,
  output logic [2:0]  rd_gray,
  output logic [3:0]  mem_enable,
  output logic [7:0]  mem_addr,
  input  logic [31:0] mem_dout [4],
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_sop,
  input  logic        dec_ready,
  output logic [15:0] cw_count
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FINISH,
    SETTLE
  } state_t;

  typedef struct packed {
    logic        sop;
    logic        last;
    logic [31:0] data;
  } word_t;

  state_t      state;
  logic [7:0]  address;
  logic        issue;
  logic [2:0]  valid;
  logic [2:0]  sop;
  logic [2:0]  last;
  logic [31:0] read_word [4];
  word_t       skid [4];
  logic [2:0]  skid_wr;
  logic [2:0]  skid_rd;
  logic [2:0]  skid_count;
  logic        skid_empty;
  logic        pop;
  logic        dec_last;
  logic        accepted;
  logic        done;
  logic [2:0]  outstanding;
  logic [2:0]  rd_next;

  // skid buffer occupancy, counting reads still on their way
  assign skid_count = skid_wr - skid_rd;
  assign skid_empty = skid_count == 3'd0;
  assign pop = ~skid_empty & (~dec_valid | dec_ready);
  assign outstanding = skid_count + 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]);
  assign issue = state == READ && (outstanding < 3'd4 || (outstanding == 3'd4 && pop));
  assign accepted = dec_valid & dec_ready;
  assign done = accepted & dec_last;
  assign rd_next = rd + 3'd1;

  // codeword sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= '0;
      rd <= '0;
      rd_gray <= '0;
      cw_count <= '0;
    end else if (!partner_rst_n) begin
      state <= IDLE;
      address <= '0;
      rd <= '0;
      rd_gray <= '0;

      // dec_valid is still high on the first edge of the partner reset, so a codeword can finish there
      if (done) begin
        cw_count <= cw_count + 16'd1;
      end
    end else begin
      case (state)
        IDLE: begin
          address <= '0;
          if (available && !dec_hold) begin
            state <= READ;
          end
        end
        READ: begin
          if (issue) begin
            address <= address + 8'd1;
            if (address == 8'hff) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (done) begin
            rd <= rd_next;
            rd_gray <= rd_next ^ (rd_next >> 1);
            cw_count <= cw_count + 16'd1;
            state <= SETTLE;
          end
        end
        default: begin
          // the pointer comparison is one cycle behind rd
          state <= IDLE;
        end
      endcase
    end
  end

  // port B registers at the frame buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_addr <= '0;
      valid <= '0;
      sop <= '0;
      last <= '0;
    end else if (!partner_rst_n) begin
      mem_enable <= '0;
      valid <= '0;
      sop <= '0;
      last <= '0;
    end else begin
      mem_enable <= '0;
      if (issue) begin
        mem_enable[rd[1:0]] <= 1'b1;
        mem_addr <= address;
      end
      valid <= {valid[1:0], issue};
      sop <= {sop[1:0], issue && address == 8'h00};
      last <= {last[1:0], issue && address == 8'hff};
    end
  end

  // read registers, one per buffer and nothing ahead of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        read_word[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_word[i] <= mem_dout[i];
      end
    end
  end

  // skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_wr <= '0;
      skid_rd <= '0;
      for (int i = 0; i < 4; i++) begin
        skid[i] <= '0;
      end
    end else if (!partner_rst_n) begin
      skid_wr <= '0;
      skid_rd <= '0;
    end else begin
      if (valid[2]) begin
        skid[skid_wr[1:0]] <= '{sop: sop[2], last: last[2], data: read_word[rd[1:0]]};
        skid_wr <= skid_wr + 3'd1;
      end
      if (pop) begin
        skid_rd <= skid_rd + 3'd1;
      end
    end
  end

  // decoder port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_sop <= 1'b0;
      dec_last <= 1'b0;
      dec_data <= '0;
    end else if (!partner_rst_n) begin
      dec_valid <= 1'b0;
      dec_sop <= 1'b0;
      dec_last <= 1'b0;
    end else if (pop) begin
      dec_valid <= 1'b1;
      dec_sop <= skid[skid_rd[1:0]].sop;
      dec_last <= skid[skid_rd[1:0]].last;
      dec_data <= skid[skid_rd[1:0]].data;
    end else if (accepted) begin
      dec_valid <= 1'b0;
      dec_sop <= 1'b0;
      dec_last <= 1'b0;
    end
  end

endmodule
