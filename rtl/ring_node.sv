module ring_node
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  dsp_status_t dsp_status,
  input  fec_status_t fec_status,
  input  logic        loss_event,
  input  logic        drop_event,
  output dsp_cfg_t    dsp_cfg,
  output fec_cfg_t    fec_cfg
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_EST_STEP = 8'h02;
  localparam logic [7:0] ADDR_EQ_STEP = 8'h03;
  localparam logic [7:0] ADDR_EQ_RADIUS = 8'h04;
  localparam logic [7:0] ADDR_SYNC_CFG = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_CW_COUNT = 8'h11;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h12;
  localparam logic [7:0] ADDR_LOSS_COUNT = 8'h13;
  localparam logic [7:0] ADDR_EVENT = 8'h14;

  logic [1:0]  byte_index;
  logic        framed;
  logic        taken;
  logic        read;
  logic [7:0]  address;
  logic [7:0]  data_high;
  logic [15:0] read_value;
  logic [15:0] register_value;
  logic        header_match;
  logic        load_read;
  logic        write;
  logic [15:0] write_data;
  logic [1:0]  event_bits;
  logic [1:0]  event_clear;
  logic        radius_write;
  logic [3:0]  ap_off;
  logic        est_en;
  logic        eq_en;
  logic        dec_hold;
  logic [2:0]  est_mu;
  logic [3:0]  eq_mu;
  logic [15:0] eq_radius;
  logic [2:0]  sync_thr;
  logic [2:0]  sync_loss;

  // Packet position, restarted by every gap. It has no reset and counts through rst_ring_n, so
  // the node knows where a packet that began during the reset ends.
  always_ff @(posedge clk) begin
    if (!ring_in_valid) begin
      byte_index <= '0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // a packet is handled only from a first byte seen out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
    end else if (ring_in_valid && byte_index == 2'd0) begin
      framed <= 1'b1;
    end
  end

  assign header_match = ring_in_data[5:0] == RING_NODE && !ring_in_data[6];
  assign load_read = ring_in_valid && byte_index == 2'd1 && taken && read;
  assign write = ring_in_valid && byte_index == 2'd3 && taken && !read;
  assign write_data = {data_high, ring_in_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      read <= 1'b0;
      address <= '0;
      data_high <= '0;
    end else if (ring_in_valid) begin
      case (byte_index)
        2'd0: begin
          taken <= header_match;
          read <= ring_in_data[7];
        end
        2'd1: address <= ring_in_data;
        2'd2: data_high <= ring_in_data;
        default: ;
      endcase
    end
  end

  // register read as byte 1 arrives
  always_comb begin
    case (ring_in_data)
      ADDR_ID: register_value = BLOCK_ID;
      ADDR_CONTROL: register_value = {8'd0, ap_off, 1'b0, dec_hold, eq_en, est_en};
      ADDR_EST_STEP: register_value = {13'd0, est_mu};
      ADDR_EQ_STEP: register_value = {12'd0, eq_mu};
      ADDR_EQ_RADIUS: register_value = eq_radius;
      ADDR_SYNC_CFG: register_value = {9'd0, sync_loss, 1'b0, sync_thr};
      ADDR_STATUS: register_value = {12'd0, dsp_status.framer_state, dsp_status.phase, dsp_status.locked};
      ADDR_CW_COUNT: register_value = fec_status.cw_count;
      ADDR_DROP_COUNT: register_value = dsp_status.drop_count;
      ADDR_LOSS_COUNT: register_value = dsp_status.loss_count;
      ADDR_EVENT: register_value = {14'd0, event_bits};
      default: register_value = '0;
    endcase
  end

  gated_reg #(.WIDTH(16)) u_read_value (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (load_read),
    .d       (register_value),
    .q       (read_value)
  );

  // forwarding, one cycle through the node
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid && (framed || byte_index == 2'd0);
      ring_out_data <= ring_in_data;
      if (ring_in_valid) begin
        case (byte_index)
          2'd0: ring_out_data[6] <= ring_in_data[6] | header_match;
          2'd2: if (taken && read) ring_out_data <= read_value[15:8];
          2'd3: if (taken && read) ring_out_data <= read_value[7:0];
          default: ;
        endcase
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ap_off <= DSP_CFG_DEFAULT.ap_off;
      est_en <= DSP_CFG_DEFAULT.est_en;
      eq_en <= DSP_CFG_DEFAULT.eq_en;
      dec_hold <= FEC_CFG_DEFAULT.dec_hold;
      est_mu <= DSP_CFG_DEFAULT.est_mu;
      eq_mu <= DSP_CFG_DEFAULT.eq_mu;
      sync_thr <= DSP_CFG_DEFAULT.sync_thr;
      sync_loss <= DSP_CFG_DEFAULT.sync_loss;
    end else if (write) begin
      case (address)
        ADDR_CONTROL: begin
          est_en <= write_data[0];
          eq_en <= write_data[1];
          dec_hold <= write_data[2];
          ap_off <= write_data[7:4];
        end
        ADDR_EST_STEP: est_mu <= write_data[2:0];
        ADDR_EQ_STEP: eq_mu <= write_data[3:0];
        ADDR_SYNC_CFG: begin
          sync_thr <= write_data[2:0];
          sync_loss <= write_data[6:4];
        end
        default: ;
      endcase
    end
  end

  assign radius_write = write && address == ADDR_EQ_RADIUS;

  gated_reg #(.WIDTH(16), .RESET(DSP_CFG_DEFAULT.eq_radius)) u_eq_radius (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (radius_write),
    .d       (write_data),
    .q       (eq_radius)
  );

  assign dsp_cfg = '{
    ap_off:    ap_off,
    est_en:    est_en,
    eq_en:     eq_en,
    est_mu:    est_mu,
    eq_mu:     eq_mu,
    eq_radius: eq_radius,
    sync_thr:  sync_thr,
    sync_loss: sync_loss
  };

  assign fec_cfg = '{dec_hold: dec_hold};

  // event bits, a hardware set wins over a clear
  assign event_clear = (write && address == ADDR_EVENT) ? write_data[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bits <= '0;
    end else begin
      event_bits <= (event_bits & ~event_clear) | {drop_event, loss_event};
    end
  end

endmodule
