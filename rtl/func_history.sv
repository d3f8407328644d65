// edges of clk with test_mode low since reset or test mode, up to EDGES, for assertions that compare
// with earlier edges; only assertions read in_func, so synthesis removes the counter
module func_history #(
  parameter int EDGES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic in_func
);

  logic [$clog2(EDGES+1)-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (test_mode) begin
      count <= '0;
    end else if (!in_func) begin
      count <= count + 1'b1;
    end
  end

  assign in_func = count == EDGES;

endmodule
