// FEC bus around a reset of one domain

`timescale 1ns/1ps

module visor_fec_reset_tb;

  import visor_tb_pkg::*;

  // shortest resets, in ns
  localparam real LINE_RESET_NS = 8.0;
  localparam real FCLK_RESET_NS = 4.0;

  // clock half periods
  localparam real LCLKA_HALF = 0.5;
  localparam real LCLKB_HALF = 0.667;
  localparam real FCLK_HALF = 0.499;
  localparam real FCLK_START = 0.213;
  localparam real SCLK_HALF = 2.5;
  localparam real DRIVE_DELAY = 0.05;

  // search figures
  localparam int LAGS = visor_pkg::LAGS;
  localparam int GROUPS = (64 + LAGS - 1) / LAGS;
  localparam int STEP_WORDS = (FRAME_SYMBOLS + LAGS + 3) / 4;

  // leads of the reset before an FCLK rising edge
  localparam real LEAD_FIRST_NS = 0.025;
  localparam real LEAD_STEP_NS = 0.050;

  // A reset edge closer than this to any clock edge moves on to the next FCLK period.
  localparam real EDGE_CLEARANCE_NS = 0.005;

  // The FEC bus is low from this FCLK rise after either reset falls. The specification allows the
  // fourth when the fall meets the synchronizer's setup window, which zero-delay simulation lacks.
  localparam int QUIET_RISE = 3;

  // frst_n sets the FIFO request at the third FCLK rise after its fall. The request reaches
  // fifo_rst_line_n in up to three line edges and comes back as fifo_clr_fclk_n in two FCLK edges,
  // the request clears one edge later, and fifo_rst_line_n rises up to three line edges after
  // that. lock_hold reloads at the next line edge and reaches fec_lock through two synchronizer
  // stages and the output register. With 1 ns clocks that ends at most 16 FCLK edges after the
  // fall, which is 12 after the release of a 4 ns reset.
  localparam int LOCK_RETURN_EDGES = 12;

  // The deframer reads a payload start word READ_DISTANCE sample words after its pin cycle, and the
  // FIFO write side leaves reset up to eight line cycles after frst_n rises, so a frame read within
  // this margin of the release may or may not be the first one delivered.
  localparam real RESUME_MARGIN_NS = 10.0;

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
  int seed;
  bit line;
  string kind;
  Random rng;
  SubcarrierGen gen [4];
  Scoreboard board [4];
  bit monitor_on;
  bit [3:0] id_low;
  longint line_cycles;

  function automatic void progress(string text);
    $display("[%0.1f ns] fec_reset: %s", $realtime, text);
  endfunction

  // edge watch: each FEC output may change only at an FCLK rising edge
  real fclk_rise_ns = -1.0;
  bit edge_watch;
  int off_edge;

  always @(posedge fclk) begin
    fclk_rise_ns = $realtime;
  end

  function automatic void output_changed(string name);
    if (edge_watch && $realtime != fclk_rise_ns) begin
      off_edge++;
      fail($sformatf("%s: %s changed at %0.3f ns, %0.3f ns after the latest FCLK rise at %0.3f ns",
                     kind, name, $realtime, $realtime - fclk_rise_ns, fclk_rise_ns));
    end
  endfunction

  always @(fec_valid) output_changed($sformatf("fec_valid (to %b)", fec_valid));
  always @(fec_sof) output_changed($sformatf("fec_sof (to %b)", fec_sof));
  always @(fec_id) output_changed($sformatf("fec_id (to %h)", fec_id));
  always @(fec_lock) output_changed($sformatf("fec_lock (to %b)", fec_lock));
  always @(fec_data) output_changed("fec_data");

  // Outputs set at an FCLK rise from quiet_from_ns up to the release must be low. Times computed
  // here are compared with the simulator's within half a tick, since both are rounded.
  localparam real HALF_TICK_NS = 0.0005;
  real quiet_from_ns = -1.0;
  real quiet_until_ns = -1.0;
  int quiet_edges;

  // first frame of each subcarrier after an FCLK reset
  bit [3:0] resume_wait;
  int resumed [4];

  // FCLK edges until fec_lock shows the locks again after an FCLK reset
  bit lock_wait;
  bit [3:0] lock_expected;
  int lock_edges;

  always @(posedge fclk) begin
    if (lock_wait) begin
      lock_edges++;
    end
  end

  // output monitor, on FCLK's falling edge
  always @(negedge fclk) begin
    if (monitor_on) begin
      if (fclk_rise_ns > quiet_from_ns - HALF_TICK_NS && fclk_rise_ns < quiet_until_ns - HALF_TICK_NS) begin
        quiet_edges++;
        if (fec_valid !== '0 || fec_sof !== '0 || fec_id !== '0 || fec_lock !== '0) begin
          fail($sformatf("%s: outputs set at the FCLK rise at %0.3f ns, inside the reset: valid %b sof %b id %h lock %b",
                         kind, fclk_rise_ns, fec_valid, fec_sof, fec_id, fec_lock));
        end
      end
      if (lock_wait && fec_lock === lock_expected) begin
        lock_wait = 0;
      end
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(fec_valid[k]) || $isunknown(fec_lock[k])) begin
          fail($sformatf("%s: subcarrier %0d: fec_valid or fec_lock unknown", kind, k));
          continue;
        end
        if (fec_valid[k] !== 1'b1 && fec_sof[k] !== 1'b0) begin
          fail($sformatf("%s: subcarrier %0d: fec_sof high without fec_valid", kind, k));
        end
        if (id_low[k]) begin
          if (fec_valid[k] === 1'b1) begin
            id_low[k] = 0;
          end else if (fec_id[4*k +: 4] !== 4'h0) begin
            fail($sformatf("%s: subcarrier %0d: fec_id %h before the first word after a reset", kind, k,
                           fec_id[4*k +: 4]));
          end
        end
        if (fec_lock[k] && !board[k].locked) begin
          board[k].lock_rose($realtime, model_lane_en[k]);
        end else if (!fec_lock[k] && board[k].locked) begin
          board[k].lock_fell($realtime);
        end
        if (fec_valid[k]) begin
          board[k].take($realtime, fec_data[128*k +: 128], fec_sof[k], fec_id[4*k +: 4]);
          if (resume_wait[k] && fec_sof[k]) begin
            resumed[k] = board[k].in_frame ? board[k].frame.index : -1;
            resume_wait[k] = 0;
          end
        end
      end
    end
  end

  // line-side words

  task automatic next_cycle();
    @(posedge lclka);
    #(DRIVE_DELAY);
    line_cycles++;
    if (monitor_on && line_cycles % 64 == 0) begin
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

  task automatic put_samples(int count);
    repeat (count) put_sample();
  endtask

  task automatic configure(logic [7:0] addresses[$], logic [31:0] values[$]);
    ConfigPacket packet;
    packet = make_packet(addresses, values, rng);
    foreach (packet.words[i]) begin
      put_config(packet.words[i]);
    end
    packet.commit();
  endtask

  // locks and whole frames

  function automatic bit all_locked();
    for (int k = 0; k < 4; k++) begin
      if (!board[k].locked) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_locked(longint limit, string label);
    longint start;
    start = line_cycles;
    while (!all_locked() && line_cycles - start <= limit) begin
      put_sample();
    end
    check(all_locked(), $sformatf("%s: %s: lanes not locked after %0d cycles", kind, label, limit));
  endtask

  task automatic wait_frames(int count, string label);
    int target [4];
    longint start;
    bit done;
    start = line_cycles;
    for (int k = 0; k < 4; k++) begin
      target[k] = board[k].whole_frames + count;
    end
    do begin
      put_sample();
      done = 1;
      for (int k = 0; k < 4; k++) begin
        done &= board[k].whole_frames >= target[k];
      end
    end while (!done && line_cycles - start <= longint'(count + 2) * 2 * FRAME_WORDS);
    check(done, $sformatf("%s: %s: lanes did not deliver %0d whole frames", kind, label, count));
  endtask

  // IDs and phases, and a lock of all four lanes from a line reset

  int unsigned mask;

  function automatic void pick_ids();
    int ids [$];
    int candidate;
    while (ids.size() < 4) begin
      candidate = rng.range(0, 15);
      if (!(candidate inside {ids})) begin
        ids.push_back(candidate);
      end
    end
    mask = 0;
    for (int k = 0; k < 4; k++) begin
      gen[k].id = ids[k];
      gen[k].swap = rng.chance(50);
      gen[k].rotation = rng.range(0, 3);
      mask[ids[k]] = 1'b1;
    end
  endfunction

  task automatic lock_all(string label);
    put_idles(24);
    configure({ADDRESS_ID_MASK}, {mask});
    for (int k = 0; k < 4; k++) begin
      gen[k].set_phase(64 * rng.range(0, 31) + rng.range(0, LAGS - 1), 0);
    end
    wait_locked((4 * GROUPS + 4) * STEP_WORDS, label);
    wait_frames(1, label);
    progress($sformatf("%s: lanes locked on IDs %0d %0d %0d %0d and delivering", label, gen[0].id,
                       gen[1].id, gen[2].id, gen[3].id));
  endtask

  // reset timing

  function automatic real next_edge(real after, real first, real half);
    return first + $ceil((after - first) / (2.0 * half)) * 2.0 * half;
  endfunction

  function automatic bit near(real at, real first, real half);
    real apart;
    apart = (at - first) - $floor((at - first) / half) * half;
    return apart < EDGE_CLEARANCE_NS || half - apart < EDGE_CLEARANCE_NS;
  endfunction

  // within the clearance of an edge of either polarity of any clock that runs
  function automatic bit near_clock_edge(real at);
    return near(at, FCLK_START, FCLK_HALF) || near(at, 0.0, LCLKA_HALF) || near(at, 0.0, LCLKB_HALF);
  endfunction

  // First frame of subcarrier k that the deframer starts after the release, as a range where the
  // read of its payload start lies within the margin.
  task automatic expect_resume(int k, real release_ns);
    Frame f;
    real read_ns;
    int first;
    int last;
    first = -1;
    last = -1;
    for (int i = gen[k].next_index - 3; i <= gen[k].next_index; i++) begin
      f = gen[k].find(i);
      if (f != null && f.orphan) begin
        continue;
      end
      read_ns = (f == null || f.payload_start < 0.0) ? 1.0e12
                : f.payload_start + visor_pkg::READ_DISTANCE * 2.0 * LCLKA_HALF;
      if (first < 0 && read_ns > release_ns - RESUME_MARGIN_NS) begin
        first = i;
      end
      if (last < 0 && read_ns > release_ns + RESUME_MARGIN_NS) begin
        last = i;
      end
    end
    board[k].expect_range(first, last);
  endtask

  // one reset of the chosen domain, falling lead_ns before an FCLK rising edge

  task automatic reset_event(int number, real lead_ns);
    real edge_ns;
    real assert_ns;
    real release_ns;
    real length_ns;
    int errors_before;
    errors_before = errors;
    length_ns = line ? LINE_RESET_NS : FCLK_RESET_NS;
    check(all_locked(), $sformatf("%s: lanes not all locked before reset %0d", kind, number));

    edge_ns = next_edge($realtime + 20.0, FCLK_START + FCLK_HALF, FCLK_HALF);
    while (near_clock_edge(edge_ns - lead_ns) || near_clock_edge(edge_ns - lead_ns + length_ns)) begin
      edge_ns += 2.0 * FCLK_HALF;
    end
    assert_ns = edge_ns - lead_ns;
    release_ns = assert_ns + length_ns;
    quiet_from_ns = edge_ns + (QUIET_RISE - 1) * 2.0 * FCLK_HALF;
    quiet_until_ns = release_ns;
    quiet_edges = 0;
    off_edge = 0;

    // The pin falls, the scoreboards take the drop or the gap, and the FIFOs stop delivering at the
    // third FCLK rise. Words before it must still be whole words of the open frame.
    fork
      begin
        #(assert_ns - $realtime);
        if (line) begin
          lrst_n = 1'b0;
          reset_model();
        end else begin
          frst_n = 1'b0;
        end
        for (int k = 0; k < 4; k++) begin
          board[k].cut_allowed = 1;
          if (line) begin
            board[k].drop_allowed = 1;
          end else begin
            board[k].ignore_lock = 1;
          end
        end
        #(quiet_from_ns + 0.1 - $realtime);
        id_low = 4'hf;
        for (int k = 0; k < 4; k++) begin
          board[k].in_frame = 0;
          board[k].stop_expecting();
        end
        #(release_ns - $realtime);
        lrst_n = 1'b1;
        frst_n = 1'b1;
        if (!line) begin
          lock_expected = 4'hf;
          lock_edges = 0;
          lock_wait = 1;
        end
      end
    join_none

    while ($realtime < release_ns) begin
      put_sample();
    end
    check(quiet_edges > 0, $sformatf("%s: reset %0d: no FCLK edge inside the reset", kind, number));

    // return after the release
    if (line) begin
      check(fec_lock === 4'h0, $sformatf("%s: fec_lock %b after the line reset", kind, fec_lock));
      lock_all($sformatf("after reset %0d", number));
    end else begin
      for (int k = 0; k < 4; k++) begin
        expect_resume(k, release_ns);
        resumed[k] = -1;
      end
      resume_wait = 4'hf;
      put_samples(48);
      check(!lock_wait && lock_edges <= LOCK_RETURN_EDGES,
            $sformatf("%s: fec_lock %b %0d FCLK edges after the release, back by %0d expected", kind,
                      fec_lock, lock_edges, LOCK_RETURN_EDGES));
      lock_wait = 0;
      for (int k = 0; k < 4; k++) begin
        board[k].ignore_lock = 0;
      end
      wait_frames(1, $sformatf("after reset %0d", number));
    end
    progress($sformatf("reset %0d, %0.3f ns before the FCLK rise at %0.3f ns, %0.1f ns long: outputs low at %0d FCLK rises, %0d changes off an FCLK rise, %s: %s",
                       number, lead_ns, edge_ns, length_ns, quiet_edges, off_edge,
                       line ? "relocked and delivering"
                            : $sformatf("fec_lock back after %0d FCLK edges, resumed with frames %0d %0d %0d %0d",
                                        lock_edges, resumed[0], resumed[1], resumed[2], resumed[3]),
                       errors == errors_before ? "pass" : "FAIL"));
  endtask

  initial begin
    string text;
    int count;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mode_sel = 1'b0;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    fe_valid = 1'b0;
    fe_ctrl = 1'b0;
    fe_data = '0;
    monitor_on = 0;
    edge_watch = 0;
    id_low = 4'h0;
    lock_wait = 0;
    line_cycles = 0;
    errors = 0;
    checks = 0;
    reset_model();
    line_period_ns = 2.0 * LCLKA_HALF;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reset=%s", text)) begin
      text = "line";
    end
    if (!$value$plusargs("leads=%d", count)) begin
      count = 20;
    end
    if (LEAD_FIRST_NS + LEAD_STEP_NS * (count - 1) >= 2.0 * FCLK_HALF) begin
      fail($sformatf("%0d leads reach past one FCLK period", count));
      count = 0;
    end
    line = (text == "line");
    kind = line ? "lrst_n alone" : "frst_n alone";
    if (text != "line" && text != "fclk") begin
      fail($sformatf("unknown reset %s", text));
    end
    rng = new(longint'(seed) * 1000003 + 17);
    for (int k = 0; k < 4; k++) begin
      gen[k] = new(k, longint'(seed) * 7919 + k);
      board[k] = new(k, gen[k]);
    end
    pick_ids();
    $display("fec_reset: %s, seed %0d, LAGS %0d, %0d leads", kind, seed, LAGS, count);

    fork
      begin
        #(50000.0 + count * (line ? 50000.0 : 4000.0));
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // start from a reset of both domains
    #(0.1);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    #(LINE_RESET_NS);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    id_low = 4'hf;
    monitor_on = 1;
    edge_watch = 1;
    lock_all("start");

    // Leads step by 50 ps through one FCLK period, starting 25 ps before the edge so that none
    // meets it.
    for (int i = 0; i < count; i++) begin
      put_samples(rng.range(100, 400));
      reset_event(i, LEAD_FIRST_NS + LEAD_STEP_NS * i);
    end

    // verdict
    $display("fec_reset: %0d resets, %0d checks, %0d errors", count, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
