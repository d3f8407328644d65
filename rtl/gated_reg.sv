module gated_reg #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0,
  parameter bit               RESETTABLE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // narrow registers keep a plain enable
  if (WIDTH >= 8) begin : g_gated
    logic gated_clk;
    logic gate_enable;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (RESETTABLE) begin : g_reset
      // the clock also runs in reset, so a two-state simulation that starts in reset loads RESET
      assign gate_enable = enable | ~rst_n;

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          q <= RESET;
        end else begin
          q <= d;
        end
      end
    end else begin : g_hold
      logic unused_rst_n;

      assign unused_rst_n = rst_n;
      assign gate_enable = enable;

      always_ff @(posedge gated_clk) begin
        q <= d;
      end
    end
  end else begin : g_plain
    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    if (RESETTABLE) begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          q <= RESET;
        end else if (enable) begin
          q <= d;
        end
      end
    end else begin : g_hold
      logic unused_rst_n;

      assign unused_rst_n = rst_n;

      always_ff @(posedge clk) begin
        if (enable) begin
          q <= d;
        end
      end
    end
  end

endmodule
