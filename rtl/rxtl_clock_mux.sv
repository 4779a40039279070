// Root clock mux that selects the scan clock in test mode.
module rxtl_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // Kit cells are instantiated so that synthesis keeps one AND-OR gate on the
  // clock path. The select is static, so the mux never switches with a clock running.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
