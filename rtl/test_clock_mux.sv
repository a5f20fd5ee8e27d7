// Scan clock mux
module test_clock_mux (
  input  logic clk,
  input  logic tclk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // ASAP7 has no clock mux cell, so an AND-OR stands in for one
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_clock_ao (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (tclk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
