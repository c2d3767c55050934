// Mode switch on the routed netlists

`timescale 1ns/1ps

module visor_mode_switch_tb;

  import visor_tb_pkg::*;

  // clock shapes, in ns
  localparam real LCLKA_HALF = 0.5;
  localparam real LCLKB_LOW = 0.667;
  localparam real LCLKB_HIGH = 0.666;
  localparam real FCLK_HALF = 0.499;
  localparam real FCLK_START = 0.213;
  localparam real SCLK_HALF = 2.5;
  localparam real DRIVE_DELAY = 0.05;
  localparam real LINE_RESET_NS = 8.0;

  // shortest clock pulse of the statement of work
  localparam real MIN_PULSE_NS = 0.450;

  // A full search is 16 IDs of GROUPS steps of 2048 symbols, with 64 more symbols an ID.
  localparam int GROUPS = (64 + visor_pkg::LAGS - 1) / visor_pkg::LAGS;
  localparam int STEP_WORDS = (FRAME_SYMBOLS + visor_pkg::LAGS + 3) / 4;
  localparam int FULL_SEARCH_WORDS = (16 * GROUPS * FRAME_SYMBOLS + 1024) / 4;

  // The relock bound adds the longest switch from B to A and the longest lock latency (the
  // decision, one line edge and four FCLK edges) to one full search at a word a cycle.
  localparam real SWITCH_TO_A_NS = 37.0;
  localparam real RELOCK_BOUND_NS = SWITCH_TO_A_NS + FULL_SEARCH_WORDS * 2.0 * LCLKA_HALF
                                    + (DECISION_CYCLES + LOCK_LINE_EDGES) * 2.0 * LCLKA_HALF
                                    + LOCK_FCLK_EDGES * 2.0 * FCLK_HALF;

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
  initial begin
    lclka = 1'b0;
    forever #(LCLKA_HALF) lclka = ~lclka;
  end

  initial begin
    lclkb = 1'b0;
    forever begin
      #(LCLKB_LOW) lclkb = 1'b1;
      #(LCLKB_HIGH) lclkb = 1'b0;
    end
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

  // Probe each mux at the output pin of its cell, ahead of any buffer that the layout added.
  localparam int MUXES = 11;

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

  // pulse records
  bit watching;
  logic last_level [MUXES];
  real last_edge [MUXES];
  bit measured [MUXES];
  real shortest_high [MUXES];
  real shortest_high_at [MUXES];
  real shortest_low [MUXES];
  real shortest_low_at [MUXES];
  real longest_low [MUXES];
  real longest_low_end [MUXES];
  longint pulses [MUXES];
  real switch_high;
  real switch_low;
  int short_pulses;
  int unknown_edges;

  function automatic void start_watching();
    watching = 1;
    for (int i = 0; i < MUXES; i++) begin
      last_level[i] = mux_clock[i];
      last_edge[i] = $realtime;
      measured[i] = 0;
      shortest_high[i] = 1.0e9;
      shortest_low[i] = 1.0e9;
      longest_low[i] = 0.0;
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
      if (i != 2) begin
        if (last_level[i] && width < switch_high) begin
          switch_high = width;
        end
        if (!last_level[i] && width < switch_low) begin
          switch_low = width;
        end
      end
      if (last_level[i]) begin
        if (width < shortest_high[i]) begin
          shortest_high[i] = width;
          shortest_high_at[i] = now;
        end
      end else begin
        if (width < shortest_low[i]) begin
          shortest_low[i] = width;
          shortest_low_at[i] = now;
        end
        if (width > longest_low[i]) begin
          longest_low[i] = width;
          longest_low_end[i] = now;
        end
      end
      if (width < MIN_PULSE_NS - 0.0005) begin
        short_pulses++;
        if (short_pulses <= 10) begin
          fail($sformatf("%s: %s pulse of %0.0f ps ending at %0.3f ns", mux_name[i],
                         last_level[i] ? "high" : "low", 1000.0 * width, now));
        end
      end
    end
    measured[i] = !$isunknown(last_level[i]);
    last_level[i] = level;
    last_edge[i] = now;
  endfunction

  // delay from LCLKA to the top's mux output in mode A, which is 0 without the layout's delays
  bit line_b;
  real lclka_rise;
  real clock_delay;

  always @(posedge lclka) begin
    lclka_rise = $realtime;
  end

  always @(posedge mux_clock[0]) begin
    if (!line_b) begin
      clock_delay = $realtime - lclka_rise;
    end
  end

  for (genvar i = 0; i < MUXES; i++) begin : g_watch
    always @(mux_clock[i]) begin
      take_edge(i, mux_clock[i]);
    end
  end

  // Report the stop of each switch, the longest low pulse since the last report, at the top's
  // mux and as the widest spread of the lanes' muxes from it.
  function automatic real widest(real spread, real difference);
    if (difference > spread) begin
      return difference;
    end
    if (-difference > spread) begin
      return -difference;
    end
    return spread;
  endfunction

  function automatic void report_stops(string label, real change);
    real spread;
    spread = 0.0;
    for (int i = 0; i < MUXES; i++) begin
      if (i != 2) begin
        spread = widest(spread, longest_low_end[i] - longest_low_end[0]);
        spread = widest(spread, longest_low[i] - longest_low[0]);
      end
    end
    progress($sformatf("%s: line clock stopped from %0.3f to %0.3f ns at the top's mux, lane muxes within %0.0f ps",
                       label, longest_low_end[0] - longest_low[0], longest_low_end[0], 1000.0 * spread));
    for (int i = 0; i < MUXES; i++) begin
      longest_low[i] = 0.0;
    end
  endfunction

  // flush at the lane ports, to time each switch
  real flush_rise;
  real flush_fall;

  always @(posedge dut.u_lane0.s_flush) begin
    flush_rise = $realtime;
  end

  always @(negedge dut.u_lane0.s_flush) begin
    flush_fall = $realtime;
  end

  // bench state
  int seed;
  Random rng;
  SubcarrierGen gen [4];
  Scoreboard board [4];
  bit monitor_on;
  bit timed;
  string sdf_file;
  longint line_cycles;
  longint lane_words;

  function automatic void progress(string text);
    $display("[%0.1f ns] mode_switch: %s", $realtime, text);
  endfunction

  // output monitor, ahead of what each FCLK edge changes
  always @(posedge fclk) begin
    if (monitor_on) begin
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(fec_valid[k]) || $isunknown(fec_lock[k])) begin
          fail($sformatf("subcarrier %0d: fec_valid or fec_lock unknown", k));
        end else begin
          if (fec_lock[k] && !board[k].locked) begin
            board[k].lock_rose($realtime, model_lane_en[k]);
          end else if (!fec_lock[k] && board[k].locked) begin
            board[k].lock_fell($realtime);
          end
          if (fec_valid[k]) begin
            board[k].take($realtime, fec_data[128*k +: 128], fec_sof[k], fec_id[4*k +: 4]);
          end
        end
      end
    end
  end

  // line-side words

  function automatic void set_line_clock(bit mode_b);
    line_b = mode_b;
    line_period_ns = mode_b ? LCLKB_LOW + LCLKB_HIGH : 2.0 * LCLKA_HALF;
  endfunction

  task automatic next_cycle();
    if (line_b) begin
      @(posedge lclkb);
    end else begin
      @(posedge lclka);
    end
    #(DRIVE_DELAY);
    line_cycles++;
    if (line_cycles % 2048 == 0) begin
      progress($sformatf("%0d line cycles, fec_lock %b", line_cycles, fec_lock));
    end
    if (line_cycles % 64 == 0) begin
      for (int k = 0; k < 4; k++) begin
        board[k].audit($realtime);
      end
    end
  endtask

  task automatic put_idle();
    logic [511:0] noise;
    next_cycle();
    noise = rng.bits512();
    fe_data = noise;
    fe_valid = 1'b0;
    fe_ctrl = noise[0];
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
    lane_words++;
  endtask

  task automatic put_samples(int count);
    repeat (count) put_sample();
  endtask

  // waits on the output side

  task automatic wait_locked(bit [3:0] lanes, longint limit, string label);
    longint start;
    bit done;
    start = line_cycles;
    do begin
      done = 1;
      for (int k = 0; k < 4; k++) begin
        if (lanes[k] && !board[k].locked) begin
          done = 0;
        end
      end
      if (!done) begin
        if (line_cycles - start > limit) begin
          fail($sformatf("%s: lanes %b not locked after %0d cycles", label, lanes, limit));
          return;
        end
        put_sample();
      end
    end while (!done);
    progress($sformatf("%s: lanes %b locked after %0d cycles", label, lanes, line_cycles - start));
  endtask

  task automatic wait_frames(bit [3:0] lanes, int count, string label);
    int target [4];
    longint start;
    bit done;
    start = line_cycles;
    for (int k = 0; k < 4; k++) begin
      target[k] = board[k].whole_frames + count;
    end
    do begin
      done = 1;
      for (int k = 0; k < 4; k++) begin
        if (lanes[k] && board[k].whole_frames < target[k]) begin
          done = 0;
        end
      end
      if (!done) begin
        if (line_cycles - start > longint'(count + 2) * 2 * FRAME_WORDS) begin
          fail($sformatf("%s: lanes %b did not deliver %0d whole frames", label, lanes, count));
          return;
        end
        put_sample();
      end
    end while (!done);
    progress($sformatf("%s: %0d whole frames delivered on lanes %b", label, count, lanes));
  endtask

  // Switch under traffic. The front end keeps the old clock for a few words, which are dropped.
  task automatic switch_mode(bit to_b, output real change);
    for (int k = 0; k < 4; k++) begin
      board[k].drop_allowed = 1;
      board[k].cut_allowed = 1;
    end
    switch_high = 1.0e9;
    switch_low = 1.0e9;
    mode_sel = to_b;
    change = $realtime;
    progress($sformatf("mode_sel %0d, switch to %s", to_b, to_b ? "B" : "A"));
    put_samples(8);
    set_line_clock(to_b);
  endtask

  // Time one switch from mode_sel to the release of the flush.
  // A synchronizer whose setup window is met adds one cycle of its clock, so a switch may take
  // up to one cycle of each clock more than the range of the specification.
  function automatic void report_switch(string label, real change, real shortest, real longest);
    real length;
    real allowance;
    allowance = 2.0 * LCLKA_HALF + LCLKB_LOW + LCLKB_HIGH;
    length = flush_fall - change;
    progress($sformatf("%s: flush from %0.3f to %0.3f ns, switch %0.1f ns (specification %0.1f to %0.1f ns)",
                       label, flush_rise, flush_fall, length, shortest, longest));
    check(flush_rise > change && flush_fall > flush_rise,
          $sformatf("%s: no flush seen at the lane ports", label));
    check(length > shortest - 0.05 && length < longest + allowance,
          $sformatf("%s: switch of %0.1f ns", label, length));
    report_stops(label, change);
    progress($sformatf("%s: shortest pulses of the line muxes since mode_sel: high %0.0f ps, low %0.0f ps",
                       label, 1000.0 * switch_high, 1000.0 * switch_low));
  endfunction

  // run

  task automatic run_switch();
    int phases [4];
    int ids [$];
    int candidate;
    logic [7:0] addresses [$];
    logic [31:0] values [$];
    ConfigPacket packet;

    // distinct IDs, carrier rotations and swaps, phases found by the first step of an ID
    while (ids.size() < 4) begin
      candidate = rng.range(0, 15);
      if (!(candidate inside {ids})) begin
        ids.push_back(candidate);
      end
    end
    for (int k = 0; k < 4; k++) begin
      gen[k].id = ids[k];
      gen[k].rotation = rng.range(0, 3);
      gen[k].swap = rng.chance(50);
      phases[k] = 64 * rng.range(0, 31) + rng.range(0, visor_pkg::LAGS - 1);
    end
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("subcarrier %0d carries ID %0d at phase %0d, swap %0d", k, gen[k].id,
                         phases[k], gen[k].swap));
    end

    // reset, both domains together at the shortest length
    mode_sel = 1'b0;
    set_line_clock(0);
    fe_valid = 1'b0;
    fe_ctrl = 1'b0;
    fe_data = '0;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    #(0.1);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    #(LINE_RESET_NS);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    start_watching();
    progress("reset released in mode A");
    repeat (24) put_idle();
    monitor_on = 1;

    // restrict the search to the four IDs
    addresses = {ADDRESS_ID_MASK};
    values = {32'(1 << ids[0] | 1 << ids[1] | 1 << ids[2] | 1 << ids[3])};
    packet = make_packet(addresses, values, rng);
    foreach (packet.words[i]) begin
      put_config(packet.words[i]);
    end
    packet.commit();
    progress($sformatf("ID_MASK %h written", model_id_mask[15:0]));
    for (int k = 0; k < 4; k++) begin
      gen[k].set_phase(phases[k], 4 * lane_words);
    end

    if (timed) begin
      run_short();
    end else begin
      run_full();
    end
  endtask

  // Switch to B and back with traffic alone, which is enough for the pulses of a delay run. The
  // outputs go unchecked there, since the macro models have no delays of their own.
  task automatic run_short();
    real change;
    monitor_on = 0;
    progress("the outputs are not checked in a delay run");
    put_samples(300);
    switch_mode(1, change);
    put_samples(64);
    report_switch("switch to B", change, 30.7, 33.0);
    put_samples(600);
    switch_mode(0, change);
    put_samples(64);
    report_switch("switch to A", change, 34.7, 37.0);
    put_samples(300);
  endtask

  // Lock in A, switch to B and back, and relock in A.
  task automatic run_full();
    int order [$];
    int last;
    bit [3:0] locked_in_a;
    real to_b_change;
    real to_a_change;
    real relock [4];
    bit relocked [4];
    bit done;

    for (int k = 0; k < 4; k++) begin
      order.push_back(k);
    end
    order.sort() with (gen[item].id);
    last = order[3];

    // lock in A
    wait_locked(4'hf & ~(4'h1 << last), (3 * GROUPS + 4) * STEP_WORDS, "mode A");
    wait_frames(4'hf & ~(4'h1 << last), 1, "mode A");
    for (int k = 0; k < 4; k++) begin
      locked_in_a[k] = board[k].locked;
    end

    // Switch as a locked lane's training word ends, so its check report is pending, while
    // the last lane still searches with commands in flight.
    while (gen[order[2]].position < 60 || gen[order[2]].position >= 64) begin
      put_sample();
    end
    switch_mode(1, to_b_change);
    put_samples(64);
    report_switch("switch to B", to_b_change, 30.7, 33.0);
    check(fec_lock === 4'h0, $sformatf("fec_lock %b after the switch to B", fec_lock));

    // settle in B, then back to A at a random point
    put_samples(2 * FRAME_WORDS + rng.range(0, FRAME_WORDS));
    progress($sformatf("settled in B, fec_lock %b", fec_lock));
    switch_mode(0, to_a_change);
    put_samples(64);
    report_switch("switch to A", to_a_change, 34.7, 37.0);
    check(fec_lock === 4'h0, $sformatf("fec_lock %b after the switch to A", fec_lock));

    // relock of every lane that was locked in A
    for (int k = 0; k < 4; k++) begin
      relocked[k] = 0;
    end
    do begin
      done = 1;
      for (int k = 0; k < 4; k++) begin
        if (locked_in_a[k] && !relocked[k]) begin
          if (fec_lock[k] === 1'b1) begin
            relocked[k] = 1;
            relock[k] = $realtime - to_a_change;
            progress($sformatf("subcarrier %0d relocked %0.1f ns after the return, bound %0.1f ns",
                               k, relock[k], RELOCK_BOUND_NS));
          end else begin
            done = 0;
          end
        end
      end
      if (!done) begin
        if ($realtime - to_a_change > RELOCK_BOUND_NS) begin
          fail($sformatf("lanes %b not relocked within %0.1f ns", locked_in_a, RELOCK_BOUND_NS));
          return;
        end
        put_sample();
      end
    end while (!done);
    wait_frames(locked_in_a, 1, "back in A");
    for (int k = 0; k < 4; k++) begin
      if (locked_in_a[k]) begin
        $display("FIGURE relock_ns_%0d %0.1f", k, relock[k]);
      end
    end
    $display("FIGURE relock_bound_ns %0.1f", RELOCK_BOUND_NS);
  endtask

  initial begin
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
    monitor_on = 0;
    short_pulses = 0;
    unknown_edges = 0;
    flush_rise = -1.0;
    lclka_rise = 0.0;
    clock_delay = 0.0;
    flush_fall = -1.0;
    line_cycles = 0;
    lane_words = 0;
    errors = 0;
    checks = 0;
    reset_model();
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
      board[k] = new(k, gen[k]);
    end
    progress($sformatf("seed %0d, LAGS %0d, full search %0d words", seed, visor_pkg::LAGS,
                       FULL_SEARCH_WORDS));

    run_switch();

    // pulses of each mux
    for (int i = 0; i < MUXES; i++) begin
      checks++;
      if (pulses[i] == 0) begin
        fail($sformatf("%s: no pulse seen", mux_name[i]));
      end
      $display("PULSE %s high %0.0f ps at %0.3f ns, low %0.0f ps at %0.3f ns, %0d pulses",
               mux_name[i], 1000.0 * shortest_high[i], shortest_high_at[i],
               1000.0 * shortest_low[i], shortest_low_at[i], pulses[i]);
    end
    $display("FIGURE short_pulses %0d", short_pulses);
    $display("FIGURE clock_delay_ps %0.0f", 1000.0 * clock_delay);
    if (timed) begin
      check(clock_delay > 0.001, "no delay from lclka to the top's mux, so the delays were not annotated");
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("MODE SWITCH PASS");
    end else begin
      $display("MODE SWITCH FAIL");
    end
    $finish;
  end

endmodule
