module framer
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  sym_soft,
  input  logic        sym_valid,
  input  logic [2:0]  sync_thr,
  input  logic [2:0]  sync_loss,
  output logic [3:0]  cw_soft,
  output logic        cw_valid,
  output logic        cw_first,
  output logic [1:0]  framer_state,
  output logic        locked,
  output logic [15:0] loss_count,
  output logic        loss_event
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;

  logic [31:0] history;
  logic [3:0]  soft_last;
  logic        check;
  logic [1:0]  state;
  logic [11:0] position;
  logic [2:0]  misses;
  logic [5:0]  distance;
  logic        match;
  logic [11:0] position_next;
  logic        at_marker;
  logic [2:0]  loss_limit;

  // hard decisions, newest in bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      soft_last <= '0;
      check <= 1'b0;
    end else begin
      check <= sym_valid;
      if (sym_valid) begin
        history <= {history[30:0], sym_soft[3]};
        soft_last <= sym_soft;
      end
    end
  end

  // marker distance, evaluated in the cycle after the symbol
  always_comb begin
    distance = '0;
    for (int i = 0; i < MARKER_LEN; i++) begin
      distance = distance + 6'(history[i] ^ SYNC_MARKER[i]);
    end
  end

  assign match = distance <= {3'd0, sync_thr};
  assign position_next = position + 12'd1;
  assign at_marker = position_next == 12'(FRAME_LEN);
  assign loss_limit = (sync_loss == 3'd0) ? 3'd1 : sync_loss;

  // search, verify, lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      position <= '0;
      misses <= '0;
      loss_count <= '0;
      loss_event <= 1'b0;
    end else begin
      loss_event <= 1'b0;
      if (check) begin
        position <= position_next;
        case (state)
          SEARCH: begin
            if (match) begin
              state <= VERIFY;
              position <= '0;
            end
          end
          VERIFY: begin
            if (at_marker) begin
              position <= '0;
              misses <= '0;
              state <= match ? LOCK : SEARCH;
            end
          end
          default: begin
            if (at_marker) begin
              position <= '0;
              if (match) begin
                misses <= '0;
              end else if (misses + 3'd1 >= loss_limit) begin
                misses <= '0;
                state <= SEARCH;
                loss_count <= loss_count + 16'd1;
                loss_event <= 1'b1;
              end else begin
                misses <= misses + 3'd1;
              end
            end
          end
        endcase
      end
    end
  end

  // codeword symbols follow the marker end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_soft <= '0;
      cw_valid <= 1'b0;
      cw_first <= 1'b0;
    end else begin
      cw_valid <= check && state == LOCK && position_next <= 12'(CODEWORD_LEN);
      cw_first <= check && state == LOCK && position_next == 12'd1;
      if (check) begin
        cw_soft <= soft_last;
      end
    end
  end

  assign framer_state = state;
  assign locked = state == LOCK;

endmodule
