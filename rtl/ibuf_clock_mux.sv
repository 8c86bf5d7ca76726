// Test clock select at the root of one clock tree.
module ibuf_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // The select is built from fixed kit cells so that synthesis keeps one AND-OR stage on the
  // clock path and the constraints can set case analysis on u_select/A2 and u_select/B2.
  // test_mode is static in both modes, so the select needs no glitch protection.
  INVx2_ASAP7_75t_L u_mode_invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1(clk),
    .A2(functional_mode),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
