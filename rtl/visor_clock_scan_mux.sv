// Scan clock multiplexer

module visor_clock_scan_mux (
  input  logic clk,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // test_mode is static, so a plain and-or serves as the mux
  INVx1_ASAP7_75t_R u_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(test_mode),
    .A2(clk_scan),
    .B1(test_mode_n),
    .B2(clk),
    .Y (clk_out)
  );

endmodule
