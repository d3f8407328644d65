module status_sync #(
  parameter int WIDTH = 16,
  parameter int EVENTS = 1
) (
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              src_clk,
  input  logic              src_rst_n,
  input  logic              src_partner_rst_n,
  input  logic [WIDTH-1:0]  src_data,
  input  logic [EVENTS-1:0] src_event,
  input  logic              dst_clk,
  input  logic              dst_rst_n,
  input  logic              dst_partner_rst_n,
  output logic [WIDTH-1:0]  dst_data,
  output logic [EVENTS-1:0] dst_event
);

  logic                     req;
  logic                     ack_src;
  logic                     take;
  logic [EVENTS-1:0]        pending;
  logic [EVENTS+WIDTH-1:0]  snapshot;
  logic                     req_sync;
  logic                     ack;
  logic                     capture;
  logic                     update;
  logic                     copy_enable;
  logic [EVENTS+WIDTH-1:0]  copy_next;
  logic [EVENTS+WIDTH-1:0]  copy;

  // source side: a new snapshot once the last one is acknowledged
  sync_2ff u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack),
    .q     (ack_src)
  );

  assign take = src_partner_rst_n & (req == ack_src);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req <= 1'b0;
      pending <= '0;
    end else if (!src_partner_rst_n) begin
      req <= 1'b0;
      pending <= '0;
    end else if (take) begin
      req <= ~req;
      pending <= '0;
    end else begin
      pending <= pending | src_event;
    end
  end

  // Events between snapshots ride in the next one. The snapshot has no reset, so that a source reset
  // cannot change it while the ring domain takes it, and it loads only with the req toggle.
  gated_reg #(.WIDTH(EVENTS + WIDTH), .RESETTABLE(1'b0)) u_snapshot (
    .clk     (src_clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .enable  (take),
    .d       ({pending | src_event, src_data}),
    .q       (snapshot)
  );

  // ring side
  sync_2ff u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = dst_partner_rst_n & (req_sync != ack);

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
      update <= 1'b0;
    end else if (!dst_partner_rst_n) begin
      ack <= 1'b0;
      update <= 1'b0;
    end else begin
      update <= capture;
      if (capture) begin
        ack <= req_sync;
      end
    end
  end

  assign copy_enable = capture | ~dst_partner_rst_n;
  assign copy_next = dst_partner_rst_n ? snapshot : '0;

  gated_reg #(.WIDTH(EVENTS + WIDTH)) u_copy (
    .clk     (dst_clk),
    .rst_n   (dst_rst_n),
    .scan_en (scan_en),
    .enable  (copy_enable),
    .d       (copy_next),
    .q       (copy)
  );

  assign dst_data = copy[WIDTH-1:0];
  assign dst_event = update ? copy[EVENTS+WIDTH-1:WIDTH] : '0;

  // the held word is still for a whole receiving period before it is taken; the check waits for
  // sixteen edges in func after reset or test mode, because scan loads the snapshot and the handshake flops
  logic checking;

  func_history #(.EDGES(16)) u_history (
    .clk       (dst_clk),
    .rst_n     (dst_rst_n),
    .test_mode (test_mode),
    .in_func   (checking)
  );

  held_before_capture : assert property (@(posedge dst_clk) disable iff (!checking || test_mode)
    capture |-> $stable(snapshot));

endmodule
