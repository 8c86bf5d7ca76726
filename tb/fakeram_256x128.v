// Simulation model of the fakeram_256x128 macro with plain overwrite on write.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input       [7:0]   addr_in;
  input               we_in;
  input       [127:0] wd_in;
  input               clk;
  input               ce_in;

  reg [127:0] mem [0:255];

  // Read data is unknown after a write or an idle cycle, as the macro does not promise to hold it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= 128'bx;
    end else if (ce_in === 1'b0) begin
      rd_out <= 128'bx;
    end else begin
      mem[addr_in] <= 128'bx;
      rd_out <= 128'bx;
    end
  end

endmodule
