// Glitch-free line clock multiplexer

module visor_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic sel,
  input  logic test_mode,
  output logic clk_out,
  output logic a_on,
  output logic b_on
);

  logic rst_a_n;
  logic rst_b_n;
  logic req_a;
  logic req_b;
  logic gclk_a;
  logic gclk_b;
  logic clk_line;

  // release the mux flops on each raw clock
  visor_reset_sync u_rst_a (
    .clk      (clk_a),
    .rst_in_n (rst_n),
    .rst_out_n(rst_a_n)
  );

  visor_reset_sync u_rst_b (
    .clk      (clk_b),
    .rst_in_n (rst_n),
    .rst_out_n(rst_b_n)
  );

  // each side turns on only after the other side is off
  assign req_a = ~sel & ~b_on;
  assign req_b = sel & ~a_on;

  visor_sync u_sync_a (
    .clk  (clk_a),
    .rst_n(rst_a_n),
    .d    (req_a),
    .q    (a_on)
  );

  visor_sync u_sync_b (
    .clk  (clk_b),
    .rst_n(rst_b_n),
    .d    (req_b),
    .q    (b_on)
  );

  // gate each raw clock, then combine
  visor_clock_gate u_gate_a (
    .clk    (clk_a),
    .en     (a_on),
    .test_en(1'b0),
    .gclk   (gclk_a)
  );

  visor_clock_gate u_gate_b (
    .clk    (clk_b),
    .en     (b_on),
    .test_en(1'b0),
    .gclk   (gclk_b)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A(gclk_a),
    .B(gclk_b),
    .Y(clk_line)
  );

  // scan clock in test mode
  visor_clock_scan_mux u_scan_mux (
    .clk      (clk_line),
    .clk_scan (clk_scan),
    .test_mode(test_mode),
    .clk_out  (clk_out)
  );

endmodule
