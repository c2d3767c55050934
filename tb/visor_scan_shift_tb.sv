// Scan shift testbench

`timescale 1ns / 1ps

module visor_scan_shift_tb;

`ifdef SCAN_SHIFT_BLOCK
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real SCLK_HALF_NS = 2.5;
  localparam int WALK_PERIOD = 32;

  logic lclka = 1'b0;
  logic lclkb = 1'b0;
  logic fclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold the resets inactive. A reset is ORed into every functional clock-gate enable, so an
  // asserted one would keep the gates open and hide a test enable that is not connected.
  logic lrst_n = 1'b1;
  logic frst_n = 1'b1;

`ifdef SCAN_SHIFT_BLOCK
  visor_fsi dut (
    .fclk      (fclk),
    .fe_ctrl   (1'b0),
    .fe_valid  (1'b0),
    .frst_n    (frst_n),
    .lclka     (lclka),
    .lclkb     (lclkb),
    .lrst_n    (lrst_n),
    .mode_sel  (1'b0),
    .scan_en   (scan_en),
    .sclk      (sclk),
    .test_mode (test_mode),
    .fe_data   (512'd0),
    .fec_data  (),
    .fec_id    (),
    .fec_lock  (),
    .fec_sof   (),
    .fec_valid (),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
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
    .m_pk_metric (),
    .m_pk_phase  (),
    .m_pk_swap   ()
  );
`endif

  always #(SCLK_HALF_NS) sclk = ~sclk;

  int segment;
  logic pattern [CHAINS][];
  logic observed [CHAINS][];

  // Find the length and polarity at which a chain returns the random segment
  function automatic bit find_chain(input int chain, output int length, output bit inverted);
    for (int delay = 1; delay <= segment / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < segment && match; cycle++) begin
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
    int mismatches;
    int first_mismatch;

    if (!$value$plusargs("segment=%d", segment)) begin
      segment = 4096;
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      flops = -1;
    end

    // Draw a random segment, then walk a one and a zero through every chain
    // Each chain walks in its own phase, so that a chain returning another chain's data fails.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[2 * segment];
      observed[chain] = new[2 * segment];
      for (int cycle = 0; cycle < segment; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
      for (int cycle = 0; cycle < segment; cycle++) begin
        pattern[chain][segment + cycle] = ((cycle % WALK_PERIOD) == chain) ^ (cycle >= segment / 2);
      end
    end

    // Shift the patterns in on SCLK and record what leaves
    $display("scan_shift: %0d chains, %0d random and %0d walking cycles on SCLK with test_mode and scan_en high",
             CHAINS, segment, segment);
    for (int cycle = 0; cycle < 2 * segment; cycle++) begin
      @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1024 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Find each chain on the random segment and check the walking segment against it
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!find_chain(chain, length, inverted)) begin
        $display("scan_shift: chain %0d does not return its pattern within %0d cycles", chain, segment / 2);
        failures++;
        continue;
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = segment; cycle < 2 * segment; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ inverted)) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      if (mismatches != 0) begin
        $display("scan_shift: chain %0d has %0d flops, %s, and misses %0d walking bits from cycle %0d", chain,
                 length, inverted ? "inverted" : "not inverted", mismatches, first_mismatch);
        failures++;
        continue;
      end
      $display("scan_shift: chain %0d returns both patterns after %0d flops, %s", chain, length,
               inverted ? "inverted" : "not inverted");
      total += length;
    end

    // Every scan flop of the netlist must sit on a chain
    if (flops < 0) begin
      $display("scan_shift: no flop count given");
      failures++;
    end else begin
      $display("scan_shift: %0d flops on the chains, %0d scan flops in the netlist", total, flops);
      if (failures == 0 && total != flops) begin
        $display("scan_shift: the chains leave out scan flops");
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed on %0d checks", failures);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
