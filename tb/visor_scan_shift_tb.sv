// Scan shift testbench of the lane netlist

`timescale 1ns / 1ps

module visor_scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 2048;
  localparam int CYCLES = MAX_LENGTH + 1024;
  localparam real SCLK_HALF_NS = 2.5;

  logic lclka = 1'b0;
  logic lclkb = 1'b0;
  logic sclk = 1'b0;
  logic lrst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  visor_lane dut (
    .lclka       (lclka),
    .lclkb       (lclkb),
    .sclk        (sclk),
    .lrst_n      (lrst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .s_clk_sel   (1'b0),
    .m_clk_state (),
    .s_rst       (1'b0),
    .s_flush     (1'b0),
    .s_smp_data  (128'd0),
    .s_smp_valid (1'b0),
    .s_smp_ctrl  (1'b0),
    .m_smp_data  (),
    .m_smp_valid (),
    .m_smp_ctrl  (),
    .m_smp_cnt   (),
    .s_cmd_valid (1'b0),
    .s_cmd_ready (),
    .s_cmd_id    (4'd0),
    .s_cmd_group (4'd0),
    .s_chk_valid (1'b0),
    .s_chk_ready (),
    .s_chk_id    (4'd0),
    .s_chk_phase (11'd0),
    .s_chk_en    (1'b0),
    .m_pk_valid  (),
    .m_pk_ready  (1'b0),
    .m_pk_kind   (),
    .m_pk_id     (),
    .m_pk_group  (),
    .m_pk_metric (),
    .m_pk_phase  (),
    .m_pk_swap   ()
  );

  always #(SCLK_HALF_NS) sclk = ~sclk;

  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // Find the delay and polarity at which a chain returns its pattern
  function automatic bit find_chain(input int chain, output int length, output bit inverted);
    for (int delay = 1; delay <= MAX_LENGTH; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = delay;
          inverted = polarity[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int flops;
    int total;
    int failures;
    int length;
    bit inverted;

    if (!$value$plusargs("flops=%d", flops)) begin
      flops = -1;
    end

    // Draw a random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    // Shift the patterns in on SCLK and record what leaves
    $display("scan_shift: shifting %0d cycles on SCLK with test_mode and scan_en high", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1024 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Match each chain's output against its own pattern
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (find_chain(chain, length, inverted)) begin
        $display("scan_shift: chain %0d returns its pattern after %0d flops, %s", chain, length,
                 inverted ? "inverted" : "not inverted");
        total += length;
      end else begin
        $display("scan_shift: chain %0d does not return its pattern within %0d cycles", chain, MAX_LENGTH);
        failures++;
      end
    end

    // Every scan flop of the netlist must sit on a chain
    if (flops >= 0) begin
      $display("scan_shift: %0d flops on the chains, %0d scan flops in the netlist", total, flops);
      if (failures == 0 && total != flops) begin
        $display("scan_shift: the chains leave out scan flops");
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed on %0d chains", failures);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
