// Line reset with LCLKA stopped

`timescale 1ns/1ps

module visor_line_reset_tb;

  import visor_tb_pkg::*;

  localparam real LINE_RESET_NS = 8.0;
  localparam real LCLKB_HALF = 0.667;
  localparam real FCLK_HALF = 0.499;
  localparam real FCLK_START = 0.213;
  localparam real SCLK_HALF = 2.5;
  localparam real DRIVE_DELAY = 0.05;

  // search figures
  localparam int LAGS = visor_pkg::LAGS;
  localparam int GROUPS = (64 + LAGS - 1) / LAGS;
  localparam int STEP_WORDS = (FRAME_SYMBOLS + LAGS + 3) / 4;

  // The switch to LCLKB after the reset takes about 30 SCLK cycles: the flush's 16 drain
  // cycles, the B sides' synchronizers and the 4 settle cycles. The bench waits well past it.
  localparam int SWITCH_CYCLES = 128;

  // ports
  logic lclka;
  logic lclkb;
  logic fclk;
  logic sclk;
  logic lrst_n;
  logic frst_n;
  logic mode_sel;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;
  logic [511:0] fe_data;
  logic fe_valid;
  logic fe_ctrl;
  wire [511:0] fec_data;
  wire [3:0] fec_valid;
  wire [3:0] fec_sof;
  wire [3:0] fec_lock;
  wire [15:0] fec_id;

  visor_fsi dut (
    .lclka(lclka),
    .lclkb(lclkb),
    .fclk(fclk),
    .sclk(sclk),
    .mode_sel(mode_sel),
    .test_mode(test_mode),
    .lrst_n(lrst_n),
    .frst_n(frst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_data(fe_data),
    .fe_valid(fe_valid),
    .fe_ctrl(fe_ctrl),
    .fec_data(fec_data),
    .fec_valid(fec_valid),
    .fec_sof(fec_sof),
    .fec_lock(fec_lock),
    .fec_id(fec_id)
  );

  // clocks
  // LCLKA stops low at its next edge once lclka_running falls, as when the PLL moves to
  // divider B, so it never makes a short pulse.
  real lclka_half = 0.5;
  bit lclka_running = 1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      lclka_half = period / 2.0;
    end
    lclka = 1'b0;
    forever begin
      #(lclka_half);
      lclka = lclka_running ? ~lclka : 1'b0;
    end
  end

  initial begin
    lclkb = 1'b0;
    forever #(LCLKB_HALF) lclkb = ~lclkb;
  end

  initial begin
    fclk = 1'b0;
    #(FCLK_START);
    forever #(FCLK_HALF) fclk = ~fclk;
  end

  initial begin
    sclk = 1'b0;
    forever #(SCLK_HALF) sclk = ~sclk;
  end

  // bench state
  Random rng;
  SubcarrierGen gen [4];
  Scoreboard board;
  longint cycles;
  bit monitor_on;
  bit quiet;
  int sclk_rises;

  function automatic void progress(string text);
    $display("[%0.1f ns] line_reset: %s", $realtime, text);
  endfunction

  always @(posedge sclk) begin
    sclk_rises++;
  end

  // output monitor
  // test_mode passes SCLK to the FEC side too, so the outputs are sampled at SCLK's falling edge.
  always @(negedge sclk) begin
    if (monitor_on) begin
      if ($isunknown(fec_valid) || $isunknown(fec_lock)) begin
        fail($sformatf("fec_valid %b or fec_lock %b unknown", fec_valid, fec_lock));
      end else if (quiet && (fec_valid !== '0 || fec_lock !== '0)) begin
        fail($sformatf("outputs not low after the line reset: valid %b lock %b", fec_valid, fec_lock));
      end else begin
        if (fec_lock[0] && !board.locked) begin
          lock_rose();
        end else if (!fec_lock[0] && board.locked) begin
          fail("subcarrier 0 lost its lock");
          board.locked = 0;
        end
        if (fec_valid[0]) begin
          board.take($realtime, fec_data[127:0], fec_sof[0], fec_id[3:0]);
        end
      end
    end
  end

  // Accept the lock without the scoreboard's delay check, whose FCLK edges are counted as 1 ns
  // and here last an SCLK period.
  function automatic void lock_rose();
    Frame confirming;
    board.locked = 1;
    board.locks++;
    confirming = gen[0].latest_before($realtime);
    check(confirming != null && confirming.trained && confirming.id == gen[0].id,
          "subcarrier 0 locked with no training word of its ID before the lock");
    if (confirming != null) begin
      board.locked_id = confirming.id;
      board.expect_range(confirming.index, confirming.index);
      progress($sformatf("subcarrier 0 locked on ID %0d, confirming frame %0d", confirming.id,
                         confirming.index));
    end
  endfunction

  // line-side words, on SCLK

  task automatic next_cycle();
    @(posedge sclk);
    #(DRIVE_DELAY);
    cycles++;
  endtask

  task automatic put_idle();
    logic [511:0] noise;
    next_cycle();
    noise = rng.bits512();
    fe_data = noise;
    fe_valid = 1'b0;
    fe_ctrl = noise[0];
  endtask

  task automatic put_idles(int count);
    repeat (count) put_idle();
  endtask

  task automatic put_config(logic [127:0] word);
    logic [511:0] noise;
    next_cycle();
    noise = rng.bits512();
    fe_data = {noise[511:128], word};
    fe_valid = 1'b1;
    fe_ctrl = 1'b1;
  endtask

  task automatic put_sample();
    logic [511:0] word;
    next_cycle();
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        word[128*s + 32*k +: 32] = gen[k].next_symbol($realtime);
      end
    end
    fe_data = word;
    fe_valid = 1'b1;
    fe_ctrl = 1'b0;
  endtask

  task automatic configure(logic [7:0] addresses[$], logic [31:0] values[$]);
    ConfigPacket packet;
    packet = make_packet(addresses, values, rng);
    foreach (packet.words[i]) begin
      put_config(packet.words[i]);
    end
    packet.commit();
    progress($sformatf("configured LANE_EN %b ID_MASK %h", model_lane_en[3:0], model_id_mask[15:0]));
  endtask

  // Assert the reset with a falling edge, so that flops with an asynchronous reset see it
  // from any start state.
  task automatic line_reset(bit with_fclk, bit mode_b);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    #(0.1);
    lrst_n = 1'b0;
    frst_n = !with_fclk;
    sclk_rises = 0;
    mode_sel = mode_b;
    #(LINE_RESET_NS);
    lrst_n = 1'b1;
    frst_n = 1'b1;
  endtask

  // distinct IDs, one per subcarrier
  function automatic void pick_id();
    gen[0].id = rng.range(0, 15);
    gen[0].rotation = rng.range(0, 3);
    for (int k = 1; k < 4; k++) begin
      gen[k].id = (gen[0].id + 4 * k) % 16;
    end
  endfunction

  // Stream lane 0's training word in its first search step and wait for the lock and one
  // whole frame.
  task automatic relock();
    longint start;
    int phase;
    pick_id();
    configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {32'h1, 32'h1 << gen[0].id});
    phase = 64 * rng.range(0, 31) + rng.range(0, LAGS - 1);
    gen[0].set_phase(phase, 0);
    progress($sformatf("subcarrier 0 sends ID %0d at phase %0d", gen[0].id, phase));
    start = cycles;
    while (!board.locked) begin
      if (cycles - start > (GROUPS + 4) * STEP_WORDS) begin
        fail($sformatf("subcarrier 0 not locked %0d cycles after its configuration, with LCLKA stopped since before the line reset (words are dropped until the switch to LCLKB ends)",
                       cycles - start));
        return;
      end
      put_sample();
    end
    while (board.whole_frames == 0) begin
      if (cycles - start > (GROUPS + 8) * STEP_WORDS) begin
        fail("subcarrier 0 delivered no whole frame after its lock");
        return;
      end
      put_sample();
    end
    progress($sformatf("subcarrier 0 delivered frame %0d whole, %0d cycles after its configuration",
                       board.frame.index, cycles - start));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    mode_sel = 1'b0;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    fe_valid = 1'b0;
    fe_ctrl = 1'b0;
    fe_data = '0;
    cycles = 0;
    monitor_on = 0;
    quiet = 0;
    errors = 0;
    checks = 0;
    reset_model();
    line_period_ns = 2.0 * SCLK_HALF;
    rng = new(longint'(seed) * 1000003 + 17);
    for (int k = 0; k < 4; k++) begin
      gen[k] = new(k, longint'(seed) * 7919 + k);
    end
    board = new(0, gen[0]);
    $display("line_reset: seed %0d, test_mode high, every clock on SCLK", seed);

    fork
      begin
        #(100000.0);
        fail("watchdog after 100000 ns");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // start on LCLKA
    line_reset(1, 0);
    // The FEC side takes the resets on its own clock, SCLK in test mode, so its outputs are known
    // from the third SCLK rise after the fall.
    wait (sclk_rises >= 3);
    monitor_on = 1;
    put_idles(32);
    progress("both resets released, every mux on LCLKA");

    // PLL to divider B, then a line reset that must clear every mux's LCLKA side
    lclka_running = 0;
    put_idles(4);
    progress("LCLKA stopped, LCLKB running");
    quiet = 1;
    line_reset(0, 1);
    reset_model();
    progress("line reset released with mode_sel high");
    put_idles(SWITCH_CYCLES);
    quiet = 0;
    relock();

    // verdict
    $display("line_reset: %0d cycles, %0d checks, %0d errors", cycles, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
