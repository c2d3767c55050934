// FIFO register file macro

module visor_regfile_64x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        test_en,
  output logic [63:0] rdata
);

  logic read_clk;

  // The macro draws its clock energy on every edge, enabled or not, so the
  // read port is clocked only in the cycles of its reads. Read data holds
  // between reads, as it does with the enable low. The write port keeps the
  // line clock, because a gate there made the line clock's tree later than
  // its skew through both levels allows.
  visor_clock_gate u_read_gate (
    .clk    (rclk),
    .en     (ren),
    .test_en(test_en),
    .gclk   (read_clk)
  );

  // write whole words only
  fakeregfile_64x64 u_macro (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
