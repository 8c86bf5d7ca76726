// Neighbor bus pass-through, two register stages on the core clock.
module ibuf_passthru (
  input  logic         core_clk,
  input  logic [519:0] nbr_in,
  output logic [519:0] nbr_out
);

  logic [519:0] stage;

  // The neighbor bus has no reset.
  always_ff @(posedge core_clk) begin
    stage <= nbr_in;
    nbr_out <= stage;
  end

endmodule
