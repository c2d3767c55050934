// Four-state reset check

`timescale 1ns / 1ps

module visor_fourstate_tb;

  localparam int RESET_CYCLES = 64;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 1500;

  logic [511:0] fe_data;
  logic         fe_valid;
  logic         fe_ctrl;
  logic [511:0] fec_data;
  logic [3:0]   fec_valid;
  logic [3:0]   fec_sof;
  logic [3:0]   fec_lock;
  logic [15:0]  fec_id;
  logic         lclka = 1'b0;
  logic         lclkb = 1'b0;
  logic         fclk = 1'b0;
  logic         sclk = 1'b0;
  logic         mode_sel;
  logic         test_mode;
  logic         lrst_n;
  logic         frst_n;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  bit           released;
  realtime      released_ns;
  int unsigned  settling;
  bit           checking;
  int unsigned  samples;
  int unsigned  unknown;

  visor_fsi dut (.*);

  // clocks
  always #0.5 lclka = ~lclka;
  always #0.66665 lclkb = ~lclkb;
  always #0.5 fclk = ~fclk;
  always #2.5 sclk = ~sclk;

  // control signals at the ports and at every lane boundary
  function automatic logic [63:0] controls();
    return {fec_valid, fec_sof, fec_lock,
            dut.u_lane0.m_smp_valid, dut.u_lane0.m_pk_valid, dut.u_lane0.s_cmd_ready, dut.u_lane0.s_chk_ready,
            dut.u_lane0.s_cmd_valid, dut.u_lane0.s_chk_valid, dut.u_lane0.m_pk_ready, dut.u_lane0.m_clk_state,
            dut.u_lane1.m_smp_valid, dut.u_lane1.m_pk_valid, dut.u_lane1.s_cmd_ready, dut.u_lane1.s_chk_ready,
            dut.u_lane1.s_cmd_valid, dut.u_lane1.s_chk_valid, dut.u_lane1.m_pk_ready, dut.u_lane1.m_clk_state,
            dut.u_lane2.m_smp_valid, dut.u_lane2.m_pk_valid, dut.u_lane2.s_cmd_ready, dut.u_lane2.s_chk_ready,
            dut.u_lane2.s_cmd_valid, dut.u_lane2.s_chk_valid, dut.u_lane2.m_pk_ready, dut.u_lane2.m_clk_state,
            dut.u_lane3.m_smp_valid, dut.u_lane3.m_pk_valid, dut.u_lane3.s_cmd_ready, dut.u_lane3.s_chk_ready,
            dut.u_lane3.s_cmd_valid, dut.u_lane3.s_chk_valid, dut.u_lane3.m_pk_ready, dut.u_lane3.m_clk_state,
            dut.u_lane0.s_flush, dut.u_lane0.s_clk_sel, dut.u_lane0.s_rst};
  endfunction

  // Reset has ended once the line reset that the top passes to the lanes has fallen. The line clock
  // starts only when lrst_n is released, so the registered lane reset settles a few cycles later.
  always @(negedge fclk) begin
    if (released && !checking && {dut.u_lane0.s_rst, dut.u_lane1.s_rst, dut.u_lane2.s_rst, dut.u_lane3.s_rst} === 4'b0000) begin
      checking = 1'b1;
      $display("fourstate: the lane reset fell %0.1f ns after lrst_n rose, %0d samples with unknown bits before",
               ($realtime - released_ns), settling);
    end else if (released && !checking && $isunknown(controls())) begin
      settling++;
    end
  end

  // sample between edges once reset has ended
  always @(negedge fclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls())) begin
        unknown++;
        if (unknown <= 10) begin
          $display("[%0t] FOURSTATE FAIL: unknown control bits %b", $time, controls());
        end
      end
    end
  end

  // drive one front-end word on the selected line clock
  task automatic drive(input bit valid, input bit ctrl, input bit known);
    if (mode_sel) begin
      @(posedge lclkb);
    end else begin
      @(posedge lclka);
    end
    #0.1;
    fe_valid = valid;
    fe_ctrl = ctrl;
    if (known) begin
      for (int i = 0; i < 16; i++) begin
        fe_data[32*i +: 32] = $urandom;
      end
    end else begin
      fe_data = 'x;
    end
  endtask

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");

    // hold both resets with the inputs unknown where allowed
    fe_data = 'x;
    fe_valid = 1'b0;
    fe_ctrl = 1'bx;
    mode_sel = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lrst_n = skip_reset;
    frst_n = skip_reset;
    $display("fourstate: reset for %0d cycles%s", RESET_CYCLES, skip_reset ? " (skipped)" : "");
    repeat (RESET_CYCLES) @(posedge lclka);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    released = 1'b1;
    released_ns = $realtime;

    // idle with unknown data, then traffic in mode A
    $display("fourstate: idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) drive(1'b0, 1'bx, 1'b0);
    $display("fourstate: sample words for %0d cycles", TRAFFIC_CYCLES);
    repeat (TRAFFIC_CYCLES) drive(($urandom % 8) != 0, 1'b0, 1'b1);

    // switch to mode B under traffic
    $display("fourstate: mode B for %0d cycles", TRAFFIC_CYCLES);
    mode_sel = 1'b1;
    repeat (TRAFFIC_CYCLES) drive(($urandom % 8) != 0, 1'b0, 1'b1);

    checking = 1'b0;
    $display("fourstate: %0d samples, %0d with unknown control bits", samples, unknown);
    if (unknown != 0 || samples == 0) begin
      $error("control outputs were unknown after reset");
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $error("watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
