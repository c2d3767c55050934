// Two FIFO register files for the read-gate proof, one with its macro's read enable held high

module read_gate_view #(
  parameter bit TEST_EN = 0
) (
  input  logic        wclk,
  input  logic        wen_next,
  input  logic [5:0]  waddr_next,
  input  logic [63:0] wdata_next,
  input  logic        rclk,
  input  logic        ren_next,
  input  logic [5:0]  raddr_next,
  output logic [63:0] rdata_gold,
  output logic [63:0] rdata_mutant
);

  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic        ren;
  logic [5:0]  raddr;

  // drive each side from registers on its own clock, as the FIFO does
  always_ff @(posedge wclk) begin
    wen <= wen_next;
    waddr <= waddr_next;
    wdata <= wdata_next;
  end

  always_ff @(posedge rclk) begin
    ren <= ren_next;
    raddr <= raddr_next;
  end

  visor_regfile_64x64 u_gold (
    .wclk   (wclk),
    .wen    (wen),
    .waddr  (waddr),
    .wdata  (wdata),
    .rclk   (rclk),
    .ren    (ren),
    .raddr  (raddr),
    .test_en(TEST_EN),
    .rdata  (rdata_gold)
  );

  visor_regfile_64x64_mutant u_mutant (
    .wclk   (wclk),
    .wen    (wen),
    .waddr  (waddr),
    .wdata  (wdata),
    .rclk   (rclk),
    .ren    (ren),
    .raddr  (raddr),
    .test_en(TEST_EN),
    .rdata  (rdata_mutant)
  );

  // Both read the same word whenever either reads. With the gate's test pin high, which scan shift
  // alone does, the gate passes every edge and the mutant reads where the design holds.
  always_comb begin
    same_read_data: assert (rdata_gold == rdata_mutant);
  end

endmodule
