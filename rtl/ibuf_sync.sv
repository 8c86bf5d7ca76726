// Two-flop synchronizer with a synchronous clear.
module ibuf_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;   // first stage feeds only the second

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      stage1 <= CLEAR_VALUE;
      q <= CLEAR_VALUE;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
