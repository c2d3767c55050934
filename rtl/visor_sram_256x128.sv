// Lookahead buffer macro

module visor_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic         test_en,
  output logic [127:0] rdata
);

  logic macro_clk;

  // The macro draws its clock energy on every edge, so it is clocked only
  // in the cycles of its own accesses. Read data holds in between.
  visor_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (ce),
    .test_en(test_en),
    .gclk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
