// Memory macro clock gate

module visor_macro_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The gate drives a macro clock pin alone, so a stronger cell keeps its
  // delay and slew near those of the tree's last buffer.
  ICGx4_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (en),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
