package demod_pkg;

  // register ring
  localparam logic [5:0] RING_NODE = 6'd5;
  localparam logic [15:0] BLOCK_ID = 16'hD3A4;

  // framing
  localparam logic [31:0] SYNC_MARKER = 32'h1ACFFC1D;
  localparam int MARKER_LEN = 32;
  localparam int CODEWORD_LEN = 2048;
  localparam int FRAME_LEN = 2080;

  // configuration used in the dsp domain
  typedef struct packed {
    logic [3:0]  ap_off;
    logic        est_en;
    logic        eq_en;
    logic [2:0]  est_mu;
    logic [3:0]  eq_mu;
    logic [15:0] eq_radius;
    logic [2:0]  sync_thr;
    logic [2:0]  sync_loss;
  } dsp_cfg_t;

  // configuration used in the fec domain
  typedef struct packed {
    logic dec_hold;
  } fec_cfg_t;

  localparam dsp_cfg_t DSP_CFG_DEFAULT = '{
    ap_off:    4'b0000,
    est_en:    1'b1,
    eq_en:     1'b1,
    est_mu:    3'd1,
    eq_mu:     4'd3,
    eq_radius: 16'h4000,
    sync_thr:  3'd3,
    sync_loss: 3'd3
  };

  localparam fec_cfg_t FEC_CFG_DEFAULT = '{
    dec_hold: 1'b0
  };

  // status snapshot of the dsp domain
  typedef struct packed {
    logic        locked;
    logic        phase;
    logic [1:0]  framer_state;
    logic [15:0] drop_count;
    logic [15:0] loss_count;
  } dsp_status_t;

  // status snapshot of the fec domain
  typedef struct packed {
    logic [15:0] cw_count;
  } fec_status_t;

  // Round half up, except that a nonzero value never rounds to 0 but to its sign. The range
  // test is made on the input, beside the rounding adder, to keep it off the adder's path.
  function automatic logic signed [31:0] rnz(input logic signed [31:0] v, input int shift);
    logic signed [31:0] half;
    half = 32'sd1 <<< (shift - 1);
    if (v != 0 && v >= -half && v < half) begin
      return v < 0 ? -32'sd1 : 32'sd1;
    end
    return (v + half) >>> shift;
  endfunction

endpackage
