// Mode switch phase sweep on the routed netlists

`timescale 1ns/1ps

module visor_mode_sweep_tb;

  import visor_tb_pkg::*;

  localparam int A = 0;
  localparam int B = 1;
  localparam real DRIVE_DELAY = 0.05;
  localparam real LINE_RESET_NS = 8.0;
  localparam real FCLK_START = 0.213;
  localparam real SCLK_HALF = 2.5;

  // words of each switch: before the request, on the old clock after it, then on the new clock
  localparam int ALIGN_WORDS = 6;
  localparam int OLD_WORDS = 8;
  localparam int NEW_WORDS = 40;

  // ports
  logic [1:0] line_clock;
  wire lclka = line_clock[A];
  wire lclkb = line_clock[B];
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

  // speed grade
  int grade;
  int phases;
  real period [2];
  real fclk_period;
  real min_pulse;
  bit configured;

  function automatic void read_grade();
    if (!$value$plusargs("grade=%d", grade)) begin
      grade = 0;
    end
    if (grade == 1000) begin
      period[A] = 1.0;
      period[B] = 4.0 / 3.0;
      fclk_period = 1.0;
      min_pulse = 0.450;
    end else if (grade == 1100) begin
      period[A] = 0.909;
      period[B] = 1.212;
      fclk_period = 0.909;
      min_pulse = 0.409;
    end else begin
      fail($sformatf("+grade=%0d is neither 1000 nor 1100", grade));
      $display("MODE SWEEP FAIL");
      $finish;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 32;
    end
    if (phases < 8) begin
      fail($sformatf("+phases=%0d gives fewer than 8 phases", phases));
      $display("MODE SWEEP FAIL");
      $finish;
    end
  endfunction

  function automatic real wrap(real value, real modulus);
    return value - modulus * $floor(value / modulus);
  endfunction

  // Run each line clock from the time of its next rising edge. A move only ever delays that edge,
  // so it stretches one low phase and never makes a short pulse.
  real next_rise [2];
  real last_rise [2];
  real align_to [2];
  bit align [2];

  for (genvar c = 0; c < 2; c++) begin : g_line_clock
    initial begin
      line_clock[c] = 1'b0;
      align[c] = 0;
      last_rise[c] = 0.0;
      wait (configured);
      next_rise[c] = period[c] / 2.0;
      forever begin
        #(next_rise[c] - $realtime);
        line_clock[c] = 1'b1;
        last_rise[c] = $realtime;
        #(period[c] / 2.0);
        line_clock[c] = 1'b0;
        next_rise[c] += period[c];
        if (align[c]) begin
          next_rise[c] += wrap(align_to[c] - next_rise[c], period[c]);
          align[c] = 0;
        end
      end
    end
  end

  initial begin
    real fclk_rise;
    fclk = 1'b0;
    wait (configured);
    fclk_rise = FCLK_START;
    forever begin
      #(fclk_rise - $realtime);
      fclk = 1'b1;
      #(fclk_period / 2.0);
      fclk = 1'b0;
      fclk_rise += fclk_period;
    end
  end

  initial begin
    sclk = 1'b0;
    forever #(SCLK_HALF) sclk = ~sclk;
  end

  // Probe each mux at the output pin of its cell, ahead of any buffer that the layout added.
  localparam int MUXES = 11;
  localparam int FCLK_MUX = 2;

  wire [MUXES-1:0] mux_clock;
  string mux_name [MUXES];

  assign mux_clock[0] = dut.\u_clock_mux.u_or .Y;
  assign mux_clock[1] = dut.\u_clock_mux.u_scan_mux.u_mux .Y;
  assign mux_clock[2] = dut.\u_fclk_mux.u_mux .Y;
  assign mux_clock[3] = dut.u_lane0.\u_clock_mux.u_or .Y;
  assign mux_clock[4] = dut.u_lane0.\u_clock_mux.u_scan_mux.u_mux .Y;
  assign mux_clock[5] = dut.u_lane1.\u_clock_mux.u_or .Y;
  assign mux_clock[6] = dut.u_lane1.\u_clock_mux.u_scan_mux.u_mux .Y;
  assign mux_clock[7] = dut.u_lane2.\u_clock_mux.u_or .Y;
  assign mux_clock[8] = dut.u_lane2.\u_clock_mux.u_scan_mux.u_mux .Y;
  assign mux_clock[9] = dut.u_lane3.\u_clock_mux.u_or .Y;
  assign mux_clock[10] = dut.u_lane3.\u_clock_mux.u_scan_mux.u_mux .Y;

  initial begin
    mux_name[0] = "u_clock_mux.u_or";
    mux_name[1] = "u_clock_mux.u_scan_mux.u_mux";
    mux_name[2] = "u_fclk_mux.u_mux";
    for (int k = 0; k < 4; k++) begin
      mux_name[3 + 2*k] = $sformatf("u_lane%0d.u_clock_mux.u_or", k);
      mux_name[4 + 2*k] = $sformatf("u_lane%0d.u_clock_mux.u_scan_mux.u_mux", k);
    end
  end

  // Probe the clock pin of one line register in the top (the mode controller's select) and in
  // each lane (the flush synchronizer), to see the new clock reach the logic after each switch.
  localparam int PROBES = 5;

  wire [PROBES-1:0] probe_clock;
  string probe_name [PROBES];
  real probe_rise [PROBES];
  real probe_period [PROBES];

  assign probe_clock[0] = dut.\u_mode_ctrl.clk_sel$_DFFE_PN0P_ .CLK;
  assign probe_clock[1] = dut.u_lane0.\u_flush_sync.stage[1]$_DFF_P_ .CLK;
  assign probe_clock[2] = dut.u_lane1.\u_flush_sync.stage[1]$_DFF_P_ .CLK;
  assign probe_clock[3] = dut.u_lane2.\u_flush_sync.stage[1]$_DFF_P_ .CLK;
  assign probe_clock[4] = dut.u_lane3.\u_flush_sync.stage[1]$_DFF_P_ .CLK;

  initial begin
    probe_name[0] = "u_mode_ctrl.clk_sel";
    for (int k = 0; k < 4; k++) begin
      probe_name[1 + k] = $sformatf("u_lane%0d.u_flush_sync.stage[1]", k);
    end
    for (int p = 0; p < PROBES; p++) begin
      probe_rise[p] = -1.0;
      probe_period[p] = 0.0;
    end
  end

  for (genvar p = 0; p < PROBES; p++) begin : g_probe
    always @(posedge probe_clock[p]) begin
      if (probe_rise[p] >= 0.0) begin
        probe_period[p] = $realtime - probe_rise[p];
      end
      probe_rise[p] = $realtime;
    end
  end

  // pulse records, over the run and over the window of one switch
  bit watching;
  logic last_level [MUXES];
  real last_edge [MUXES];
  bit measured [MUXES];
  longint pulses [MUXES];
  int window_pulses [MUXES];
  real window_high [MUXES];
  real window_low [MUXES];
  real window_stop [MUXES];
  bit window_open;
  int window_phase;
  string window_direction;
  int short_pulses;
  int unknown_edges;

  function automatic void start_watching();
    watching = 1;
    for (int i = 0; i < MUXES; i++) begin
      last_level[i] = mux_clock[i];
      last_edge[i] = $realtime;
      measured[i] = 0;
      pulses[i] = 0;
    end
  endfunction

  // A pulse is timed from the edge that starts it, so a zero-width glitch counts as 0 ps.
  function automatic void take_edge(int i, logic level);
    real now;
    real width;
    now = $realtime;
    if (!watching) begin
      return;
    end
    if ($isunknown(level)) begin
      unknown_edges++;
      if (unknown_edges <= 5) begin
        fail($sformatf("%s output unknown", mux_name[i]));
      end
      last_level[i] = level;
      return;
    end
    if (level === last_level[i]) begin
      return;
    end
    if (!$isunknown(last_level[i]) && measured[i]) begin
      width = now - last_edge[i];
      pulses[i]++;
      if (window_open) begin
        window_pulses[i]++;
        if (last_level[i] && width < window_high[i]) begin
          window_high[i] = width;
        end
        if (!last_level[i] && width < window_low[i]) begin
          window_low[i] = width;
        end
        if (!last_level[i] && width > window_stop[i]) begin
          window_stop[i] = width;
        end
      end
      if (width < min_pulse - 0.0005) begin
        short_pulses++;
        if (short_pulses <= 20) begin
          fail($sformatf("%s: %s pulse of %0.0f ps ending at %0.3f ns, %s at phase %0d ps", mux_name[i],
                         last_level[i] ? "high" : "low", 1000.0 * width, now, window_direction, window_phase));
        end
      end
    end
    measured[i] = !$isunknown(last_level[i]);
    last_level[i] = level;
    last_edge[i] = now;
  endfunction

  for (genvar i = 0; i < MUXES; i++) begin : g_watch
    always @(mux_clock[i]) begin
      take_edge(i, mux_clock[i]);
    end
  end

  // delay from LCLKA to the top's mux output in mode A, which is 0 without the layout's delays
  int line;
  real clock_delay;

  always @(posedge mux_clock[0]) begin
    if (line == A && watching) begin
      clock_delay = $realtime - last_rise[A];
    end
  end

  // flush at the lane ports, to time each switch
  real flush_rise;
  real flush_fall;

  always @(posedge dut.u_lane0.s_flush) begin
    flush_rise = $realtime;
  end

  always @(negedge dut.u_lane0.s_flush) begin
    flush_fall = $realtime;
  end

  // table rows, one for each mux and switch
  function automatic string picoseconds(real width, int count);
    if (count == 0) begin
      return "-";
    end
    return $sformatf("%0.0f", 1000.0 * width);
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic void open_window(int phase, string direction);
    window_open = 1;
    window_phase = phase;
    window_direction = direction;
    for (int i = 0; i < MUXES; i++) begin
      window_pulses[i] = 0;
      window_high[i] = 1.0e9;
      window_low[i] = 1.0e9;
      window_stop[i] = 0.0;
    end
  endfunction

  function automatic void close_window();
    real shortest;
    string verdict;
    if (!window_open) begin
      return;
    end
    for (int i = 0; i < MUXES; i++) begin
      shortest = (window_high[i] < window_low[i]) ? window_high[i] : window_low[i];
      checks++;
      if (window_pulses[i] == 0) begin
        verdict = "NONE";
        fail($sformatf("%s: no pulse after the switch %s at phase %0d ps", mux_name[i], window_direction,
                       window_phase));
      end else if (shortest < min_pulse - 0.0005) begin
        verdict = "FAIL";
      end else begin
        verdict = "PASS";
      end
      $display("SWEEP %6d ps  %s  %s %5s %5s %5s  %s", window_phase, window_direction, padded(mux_name[i], 38),
               picoseconds(window_high[i], window_pulses[i]), picoseconds(window_low[i], window_pulses[i]),
               picoseconds(shortest, window_pulses[i]), verdict);
    end
    window_open = 0;
  endfunction

  // distinct phases of each direction against each line clock, in bins of 10 ps
  bit seen_phase [2][2][int];

  // bench state
  int seed;
  Random rng;
  SubcarrierGen gen [4];
  bit timed;
  string sdf_file;
  longint line_cycles;

  function automatic void progress(string text);
    $display("[%0.1f ns] mode_sweep: %s", $realtime, text);
  endfunction

  // line-side words

  task automatic next_cycle();
    @(posedge line_clock[line]);
    #(DRIVE_DELAY);
    line_cycles++;
  endtask

  task automatic put_idle();
    logic [511:0] noise;
    next_cycle();
    noise = rng.bits512();
    fe_data = noise;
    fe_valid = 1'b0;
    fe_ctrl = noise[0];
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

  task automatic put_samples(int count);
    repeat (count) put_sample();
  endtask

  // Switch at one phase. The clock that no mux passes is moved first, so that its rising edges
  // come step/phases of its period after an edge of the running clock. The request always comes
  // half a cycle after an edge, because the synchronizer takes it at the next edge whatever its
  // offset, so only the move changes the phase at which the switch meets the new clock.
  task automatic sweep_switch(int step, int to);
    int from;
    real phase;
    real change;
    real shortest;
    real longest;
    real length;
    real allowance;
    real narrowest;
    string direction;
    from = 1 - to;
    direction = (to == B) ? "A to B" : "B to A";
    check(line == from, $sformatf("switch %s started in mode %s", direction, line == A ? "A" : "B"));

    // move the new clock
    align_to[to] = last_rise[from] + step * period[to] / phases;
    align[to] = 1;
    put_samples(ALIGN_WORDS);
    check(!align[to], $sformatf("switch %s at step %0d: the new clock was not moved", direction, step + 1));

    // request half a cycle after an edge of the running clock
    put_sample();
    #(period[from] / 2.0 - DRIVE_DELAY);
    phase = wrap(last_rise[to] - last_rise[from], period[to]);
    close_window();
    open_window(int'(1000.0 * phase), direction);
    seen_phase[to == B][to][int'(100.0 * phase)] = 1;
    seen_phase[to == B][from][int'(100.0 * wrap(phase, period[from]))] = 1;
    mode_sel = (to == B);
    change = $realtime;
    progress($sformatf("step %0d of %0d, %s: the new clock rises %0.0f ps after the old one, request at %0.3f ns",
                       step + 1, phases, direction, 1000.0 * phase, change));

    // the front end follows after a few words
    put_samples(OLD_WORDS);
    line = to;
    put_samples(NEW_WORDS);

    // The switch takes 20 to 21 old cycles and 8 to 9 new ones, and a synchronizer whose setup
    // window is met adds one cycle of its clock.
    shortest = 20.0 * period[from] + 8.0 * period[to];
    longest = 21.0 * period[from] + 9.0 * period[to];
    allowance = period[A] + period[B];
    length = flush_fall - change;
    check(flush_rise > change && flush_fall > flush_rise,
          $sformatf("%s at phase %0d ps: no flush seen at the lane ports", direction, window_phase));
    check(length > shortest - 0.05 && length < longest + allowance,
          $sformatf("%s at phase %0d ps: switch of %0.1f ns, %0.1f to %0.1f ns expected", direction,
                    window_phase, length, shortest, longest + allowance));

    // the new clock at the line registers after the flush
    for (int p = 0; p < PROBES; p++) begin
      check(probe_rise[p] > flush_fall && probe_period[p] > period[to] - 0.002 && probe_period[p] < period[to] + 0.002,
            $sformatf("%s at phase %0d ps: %s clock period %0.0f ps, last edge at %0.3f ns", direction,
                      window_phase, probe_name[p], 1000.0 * probe_period[p], probe_rise[p]));
    end

    narrowest = 1.0e9;
    for (int i = 0; i < MUXES; i++) begin
      if (i != FCLK_MUX && window_high[i] < narrowest) begin
        narrowest = window_high[i];
      end
      if (i != FCLK_MUX && window_low[i] < narrowest) begin
        narrowest = window_low[i];
      end
    end
    progress($sformatf("%s: switch %0.1f ns, line clock stopped %0.3f ns at the top's mux, shortest line mux pulse %0.0f ps",
                       direction, length, window_stop[0], 1000.0 * narrowest));
  endtask

  initial begin
    int counts [2][2];
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mode_sel = 1'b0;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    fe_valid = 1'b0;
    fe_ctrl = 1'b0;
    fe_data = '0;
    watching = 0;
    window_open = 0;
    window_phase = 0;
    window_direction = "reset";
    short_pulses = 0;
    unknown_edges = 0;
    line = A;
    clock_delay = 0.0;
    flush_rise = -1.0;
    flush_fall = -1.0;
    line_cycles = 0;
    errors = 0;
    checks = 0;
    reset_model();
    read_grade();
    configured = 1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    timed = $value$plusargs("sdf=%s", sdf_file);
    if (timed) begin
      $sdf_annotate(sdf_file, dut, , {sdf_file, ".log"}, "MAXIMUM");
      progress($sformatf("cell and wire delays from %s", sdf_file));
    end else begin
      progress("zero-delay cells");
    end
    rng = new(longint'(seed) * 1000003 + 17);
    for (int k = 0; k < 4; k++) begin
      gen[k] = new(k, longint'(seed) * 7919 + k);
    end
    progress($sformatf("grade %0d MHz: LCLKA %0.1f ps, LCLKB %0.1f ps, FCLK %0.1f ps, shortest pulse %0.0f ps, %0d phases",
                       grade, 1000.0 * period[A], 1000.0 * period[B], 1000.0 * fclk_period, 1000.0 * min_pulse,
                       phases));

    // reset, both domains together at the shortest length
    #(0.1);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    #(LINE_RESET_NS);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    start_watching();
    progress("reset released in mode A");
    repeat (24) put_idle();
    put_samples(200);

    // every phase, each way
    for (int step = 0; step < phases; step++) begin
      sweep_switch(step, B);
      sweep_switch(step, A);
    end
    put_samples(20);
    close_window();

    // run figures
    for (int i = 0; i < MUXES; i++) begin
      checks++;
      if (pulses[i] == 0) begin
        fail($sformatf("%s: no pulse seen", mux_name[i]));
      end
    end
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 2; c++) begin
        counts[d][c] = seen_phase[d][c].num();
        check(counts[d][c] >= 8, $sformatf("%s: %0d distinct phases against %s", d ? "A to B" : "B to A",
                                           counts[d][c], c ? "LCLKB" : "LCLKA"));
      end
    end
    $display("FIGURE grade %0d", grade);
    $display("FIGURE phases %0d", phases);
    $display("FIGURE limit_ps %0.0f", 1000.0 * min_pulse);
    $display("FIGURE phases_a_to_b_lclka %0d", counts[1][A]);
    $display("FIGURE phases_a_to_b_lclkb %0d", counts[1][B]);
    $display("FIGURE phases_b_to_a_lclka %0d", counts[0][A]);
    $display("FIGURE phases_b_to_a_lclkb %0d", counts[0][B]);
    $display("FIGURE short_pulses %0d", short_pulses);
    $display("FIGURE clock_delay_ps %0.0f", 1000.0 * clock_delay);
    if (timed) begin
      check(clock_delay > 0.001, "no delay from lclka to the top's mux, so the delays were not annotated");
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("MODE SWEEP PASS");
    end else begin
      $display("MODE SWEEP FAIL");
    end
    $finish;
  end

endmodule
