module cfg_sync #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_partner_rst_n,
  input  logic [WIDTH-1:0] cfg_in,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             partner_rst_n,
  output logic [WIDTH-1:0] cfg_out
);

  logic             req;
  logic             pending;
  logic             ack_ring;
  logic             start;
  logic [WIDTH-1:0] bus;
  logic             req_sync;
  logic             ack;
  logic             capture;
  logic             copy_enable;
  logic [WIDTH-1:0] copy_next;

  // ring side: the bus holds from the request toggle until the acknowledgement
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_ring)
  );

  assign start = ring_partner_rst_n & (req == ack_ring) & (pending | (bus != cfg_in));

  // a reset on either side leaves a whole transfer pending
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
      pending <= 1'b1;
    end else if (!ring_partner_rst_n) begin
      req <= 1'b0;
      pending <= 1'b1;
    end else if (start) begin
      req <= ~req;
      pending <= 1'b0;
    end
  end

  // The bus has no reset, so that a ring reset cannot change it while the other domain takes it. It
  // loads only on the edge that toggles req, and the resets only clear req and ack, so a bus that was
  // never loaded is never taken.
  gated_reg #(.WIDTH(WIDTH), .RESETTABLE(1'b0)) u_bus (
    .clk     (ring_clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .enable  (start),
    .d       (cfg_in),
    .q       (bus)
  );

  // receiving side
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = partner_rst_n & (req_sync != ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!partner_rst_n) begin
      ack <= 1'b0;
    end else if (capture) begin
      ack <= req_sync;
    end
  end

  assign copy_enable = capture | ~partner_rst_n;
  assign copy_next = partner_rst_n ? bus : DEFAULT;

  gated_reg #(.WIDTH(WIDTH), .RESET(DEFAULT)) u_copy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (copy_enable),
    .d       (copy_next),
    .q       (cfg_out)
  );

  // the held word is still for a whole receiving period before it is taken; the check waits for
  // sixteen edges in func after reset or test mode, because scan loads the bus and the handshake flops
  logic checking;

  func_history #(.EDGES(16)) u_history (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_func   (checking)
  );

  held_before_capture : assert property (@(posedge clk) disable iff (!checking || test_mode)
    capture |-> $stable(bus));

endmodule
