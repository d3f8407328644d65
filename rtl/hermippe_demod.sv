module hermippe_demod
  import demod_pkg::*;
#(
  parameter int EQ_TAPS = 2
) (
  input  logic        clk_dsp,
  input  logic        clk_fec,
  input  logic        clk_ring,
  input  logic        rst_dsp_n,
  input  logic        rst_fec_n,
  input  logic        rst_ring_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_sop,
  input  logic        dec_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  test_occ_sel,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic        dsp_clk;
  logic        fec_clk;
  logic        ring_clk;
  logic        dsp_rst_n;
  logic        fec_rst_n;
  logic        ring_rst_n;
  logic        fec_rst_in_dsp_n;
  logic        ring_rst_in_dsp_n;
  logic        dsp_rst_in_fec_n;
  logic        ring_rst_in_fec_n;
  logic        dsp_rst_in_ring_n;
  logic        fec_rst_in_ring_n;

  dsp_cfg_t    dsp_cfg;
  dsp_cfg_t    dsp_cfg_ring;
  fec_cfg_t    fec_cfg;
  fec_cfg_t    fec_cfg_ring;
  dsp_status_t dsp_status;
  dsp_status_t dsp_status_ring;
  fec_status_t fec_status;
  fec_status_t fec_status_ring;
  logic [1:0]  dsp_events_ring;

  logic        x0_men;
  logic        x0_wen;
  logic        x0_ren;
  logic [7:0]  x0_addr;
  logic [63:0] x0_din;
  logic [63:0] x0_dout;
  logic        x1_men;
  logic        x1_wen;
  logic        x1_ren;
  logic [7:0]  x1_addr;
  logic [63:0] x1_din;
  logic [63:0] x1_dout;
  logic        y0_men;
  logic        y0_wen;
  logic        y0_ren;
  logic [7:0]  y0_addr;
  logic [31:0] y0_din;
  logic [31:0] y0_dout;
  logic        y1_men;
  logic        y1_wen;
  logic        y1_ren;
  logic [7:0]  y1_addr;
  logic [31:0] y1_din;
  logic [31:0] y1_dout;

  logic [3:0]  sym_soft;
  logic        sym_valid;
  logic        phase;
  logic [3:0]  cw_soft;
  logic        cw_valid;
  logic        cw_first;
  logic [1:0]  framer_state;
  logic        locked;
  logic [15:0] loss_count;
  logic        loss_event;
  logic [15:0] drop_count;
  logic        drop_event;

  logic [2:0]  wr;
  logic [2:0]  wr_gray;
  logic [2:0]  rd;
  logic [2:0]  rd_gray;
  logic        queue_full;
  logic        queue_available;
  logic [3:0]  fbuf_write_enable;
  logic        fbuf_write;
  logic [7:0]  fbuf_write_addr;
  logic [31:0] fbuf_din;
  logic [31:0] fbuf_mask;
  logic [3:0]  fbuf_read_enable;
  logic [7:0]  fbuf_read_addr;
  logic [31:0] fbuf_dout [4];
  logic [15:0] cw_count;
  logic [9:0]  unused_scan_in;
  logic        unused_fec_event;

  // clock controllers
  clock_controller #(.DOMAIN(2'b01)) occ_dsp (
    .clk          (clk_dsp),
    .rst_n        (rst_dsp_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel),
    .clk_out      (dsp_clk)
  );

  clock_controller #(.DOMAIN(2'b10)) occ_fec (
    .clk          (clk_fec),
    .rst_n        (rst_fec_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel),
    .clk_out      (fec_clk)
  );

  clock_controller #(.DOMAIN(2'b11)) occ_ring (
    .clk          (clk_ring),
    .rst_n        (rst_ring_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel),
    .clk_out      (ring_clk)
  );

  // own resets
  rst_sync u_rst_dsp (
    .clk       (dsp_clk),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_n)
  );

  rst_sync u_rst_fec (
    .clk       (fec_clk),
    .rst_in_n  (rst_fec_n),
    .test_mode (test_mode),
    .rst_out_n (fec_rst_n)
  );

  rst_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // partner resets
  partner_rst_sync u_fec_rst_in_dsp (
    .clk              (dsp_clk),
    .rst_n            (dsp_rst_n),
    .partner_rst_in_n (fec_rst_n),
    .partner_rst_n    (fec_rst_in_dsp_n)
  );

  partner_rst_sync u_ring_rst_in_dsp (
    .clk              (dsp_clk),
    .rst_n            (dsp_rst_n),
    .partner_rst_in_n (ring_rst_n),
    .partner_rst_n    (ring_rst_in_dsp_n)
  );

  partner_rst_sync u_dsp_rst_in_fec (
    .clk              (fec_clk),
    .rst_n            (fec_rst_n),
    .partner_rst_in_n (dsp_rst_n),
    .partner_rst_n    (dsp_rst_in_fec_n)
  );

  partner_rst_sync u_ring_rst_in_fec (
    .clk              (fec_clk),
    .rst_n            (fec_rst_n),
    .partner_rst_in_n (ring_rst_n),
    .partner_rst_n    (ring_rst_in_fec_n)
  );

  partner_rst_sync u_dsp_rst_in_ring (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .partner_rst_in_n (dsp_rst_n),
    .partner_rst_n    (dsp_rst_in_ring_n)
  );

  partner_rst_sync u_fec_rst_in_ring (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .partner_rst_in_n (fec_rst_n),
    .partner_rst_n    (fec_rst_in_ring_n)
  );

  // datapath
  dsp_path #(.EQ_TAPS(EQ_TAPS)) u_dsp (
    .clk       (dsp_clk),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .cfg       (dsp_cfg),
    .x0_men    (x0_men),
    .x0_wen    (x0_wen),
    .x0_ren    (x0_ren),
    .x0_addr   (x0_addr),
    .x0_din    (x0_din),
    .x0_dout   (x0_dout),
    .x1_men    (x1_men),
    .x1_wen    (x1_wen),
    .x1_ren    (x1_ren),
    .x1_addr   (x1_addr),
    .x1_din    (x1_din),
    .x1_dout   (x1_dout),
    .y0_men    (y0_men),
    .y0_wen    (y0_wen),
    .y0_ren    (y0_ren),
    .y0_addr   (y0_addr),
    .y0_din    (y0_din),
    .y0_dout   (y0_dout),
    .y1_men    (y1_men),
    .y1_wen    (y1_wen),
    .y1_ren    (y1_ren),
    .y1_addr   (y1_addr),
    .y1_din    (y1_din),
    .y1_dout   (y1_dout),
    .sym_soft  (sym_soft),
    .sym_valid (sym_valid),
    .phase     (phase)
  );

  // estimator banks
  sram_1p_256x64 xbank0 (
    .clk     (dsp_clk),
    .scan_en (scan_en),
    .men     (x0_men),
    .wen     (x0_wen),
    .ren     (x0_ren),
    .addr    (x0_addr),
    .din     (x0_din),
    .dout    (x0_dout)
  );

  sram_1p_256x64 xbank1 (
    .clk     (dsp_clk),
    .scan_en (scan_en),
    .men     (x1_men),
    .wen     (x1_wen),
    .ren     (x1_ren),
    .addr    (x1_addr),
    .din     (x1_din),
    .dout    (x1_dout)
  );

  sram_1p_256x32 ybank0 (
    .clk     (dsp_clk),
    .scan_en (scan_en),
    .men     (y0_men),
    .wen     (y0_wen),
    .ren     (y0_ren),
    .addr    (y0_addr),
    .din     (y0_din),
    .dout    (y0_dout)
  );

  sram_1p_256x32 ybank1 (
    .clk     (dsp_clk),
    .scan_en (scan_en),
    .men     (y1_men),
    .wen     (y1_wen),
    .ren     (y1_ren),
    .addr    (y1_addr),
    .din     (y1_din),
    .dout    (y1_dout)
  );

  // framing and frame buffer queue
  framer u_framer (
    .clk          (dsp_clk),
    .rst_n        (dsp_rst_n),
    .sym_soft     (sym_soft),
    .sym_valid    (sym_valid),
    .sync_thr     (dsp_cfg.sync_thr),
    .sync_loss    (dsp_cfg.sync_loss),
    .cw_soft      (cw_soft),
    .cw_valid     (cw_valid),
    .cw_first     (cw_first),
    .framer_state (framer_state),
    .locked       (locked),
    .loss_count   (loss_count),
    .loss_event   (loss_event)
  );

  deinterleaver u_deinterleaver (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_n),
    .partner_rst_n (fec_rst_in_dsp_n),
    .cw_soft       (cw_soft),
    .cw_valid      (cw_valid),
    .cw_first      (cw_first),
    .full          (queue_full),
    .wr            (wr),
    .wr_gray       (wr_gray),
    .mem_enable    (fbuf_write_enable),
    .mem_write     (fbuf_write),
    .mem_addr      (fbuf_write_addr),
    .mem_din       (fbuf_din),
    .mem_mask      (fbuf_mask),
    .drop_count    (drop_count),
    .drop_event    (drop_event)
  );

  buf_sync u_buf_sync (
    .dsp_clk   (dsp_clk),
    .dsp_rst_n (dsp_rst_n),
    .wr        (wr),
    .wr_gray   (wr_gray),
    .full      (queue_full),
    .fec_clk   (fec_clk),
    .fec_rst_n (fec_rst_n),
    .rd        (rd),
    .rd_gray   (rd_gray),
    .available (queue_available)
  );

  sram_2p_256x32 fbuf0 (
    .scan_en (scan_en),
    .a_clk   (dsp_clk),
    .a_men   (fbuf_write_enable[0]),
    .a_wen   (fbuf_write),
    .a_addr  (fbuf_write_addr),
    .a_din   (fbuf_din),
    .a_bm    (fbuf_mask),
    .b_clk   (fec_clk),
    .b_men   (fbuf_read_enable[0]),
    .b_ren   (fbuf_read_enable[0]),
    .b_addr  (fbuf_read_addr),
    .b_dout  (fbuf_dout[0])
  );

  sram_2p_256x32 fbuf1 (
    .scan_en (scan_en),
    .a_clk   (dsp_clk),
    .a_men   (fbuf_write_enable[1]),
    .a_wen   (fbuf_write),
    .a_addr  (fbuf_write_addr),
    .a_din   (fbuf_din),
    .a_bm    (fbuf_mask),
    .b_clk   (fec_clk),
    .b_men   (fbuf_read_enable[1]),
    .b_ren   (fbuf_read_enable[1]),
    .b_addr  (fbuf_read_addr),
    .b_dout  (fbuf_dout[1])
  );

  sram_2p_256x32 fbuf2 (
    .scan_en (scan_en),
    .a_clk   (dsp_clk),
    .a_men   (fbuf_write_enable[2]),
    .a_wen   (fbuf_write),
    .a_addr  (fbuf_write_addr),
    .a_din   (fbuf_din),
    .a_bm    (fbuf_mask),
    .b_clk   (fec_clk),
    .b_men   (fbuf_read_enable[2]),
    .b_ren   (fbuf_read_enable[2]),
    .b_addr  (fbuf_read_addr),
    .b_dout  (fbuf_dout[2])
  );

  sram_2p_256x32 fbuf3 (
    .scan_en (scan_en),
    .a_clk   (dsp_clk),
    .a_men   (fbuf_write_enable[3]),
    .a_wen   (fbuf_write),
    .a_addr  (fbuf_write_addr),
    .a_din   (fbuf_din),
    .a_bm    (fbuf_mask),
    .b_clk   (fec_clk),
    .b_men   (fbuf_read_enable[3]),
    .b_ren   (fbuf_read_enable[3]),
    .b_addr  (fbuf_read_addr),
    .b_dout  (fbuf_dout[3])
  );

  fec_reader u_fec_reader (
    .clk           (fec_clk),
    .rst_n         (fec_rst_n),
    .partner_rst_n (dsp_rst_in_fec_n),
    .dec_hold      (fec_cfg.dec_hold),
    .available     (queue_available),
    .rd            (rd),
    .rd_gray       (rd_gray),
    .mem_enable    (fbuf_read_enable),
    .mem_addr      (fbuf_read_addr),
    .mem_dout      (fbuf_dout),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_sop       (dec_sop),
    .dec_ready     (dec_ready),
    .cw_count      (cw_count)
  );

  // register ring
  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .dsp_status     (dsp_status_ring),
    .fec_status     (fec_status_ring),
    .loss_event     (dsp_events_ring[0]),
    .drop_event     (dsp_events_ring[1]),
    .dsp_cfg        (dsp_cfg_ring),
    .fec_cfg        (fec_cfg_ring)
  );

  // configuration out
  cfg_sync #(.WIDTH($bits(dsp_cfg_t)), .DEFAULT(DSP_CFG_DEFAULT)) u_cfg_dsp (
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_partner_rst_n (dsp_rst_in_ring_n),
    .cfg_in             (dsp_cfg_ring),
    .clk                (dsp_clk),
    .rst_n              (dsp_rst_n),
    .partner_rst_n      (ring_rst_in_dsp_n),
    .cfg_out            (dsp_cfg)
  );

  cfg_sync #(.WIDTH($bits(fec_cfg_t)), .DEFAULT(FEC_CFG_DEFAULT)) u_cfg_fec (
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_partner_rst_n (fec_rst_in_ring_n),
    .cfg_in             (fec_cfg_ring),
    .clk                (fec_clk),
    .rst_n              (fec_rst_n),
    .partner_rst_n      (ring_rst_in_fec_n),
    .cfg_out            (fec_cfg)
  );

  // status back
  assign dsp_status = '{
    locked:       locked,
    phase:        phase,
    framer_state: framer_state,
    drop_count:   drop_count,
    loss_count:   loss_count
  };

  assign fec_status = '{cw_count: cw_count};

  status_sync #(.WIDTH($bits(dsp_status_t)), .EVENTS(2)) u_status_dsp (
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .src_clk           (dsp_clk),
    .src_rst_n         (dsp_rst_n),
    .src_partner_rst_n (ring_rst_in_dsp_n),
    .src_data          (dsp_status),
    .src_event         ({drop_event, loss_event}),
    .dst_clk           (ring_clk),
    .dst_rst_n         (ring_rst_n),
    .dst_partner_rst_n (dsp_rst_in_ring_n),
    .dst_data          (dsp_status_ring),
    .dst_event         (dsp_events_ring)
  );

  status_sync #(.WIDTH($bits(fec_status_t)), .EVENTS(1)) u_status_fec (
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .src_clk           (fec_clk),
    .src_rst_n         (fec_rst_n),
    .src_partner_rst_n (ring_rst_in_fec_n),
    .src_data          (fec_status),
    .src_event         (1'b0),
    .dst_clk           (ring_clk),
    .dst_rst_n         (ring_rst_n),
    .dst_partner_rst_n (fec_rst_in_ring_n),
    .dst_data          (fec_status_ring),
    .dst_event         (unused_fec_event)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

endmodule
