// Reset crossings into the FEC bus

`timescale 1ns/1ps

module visor_reset_crossing_tb;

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

  // reset offsets before a rising edge of the swept clock
  localparam real OFFSET_FIRST_NS = 0.025;
  localparam real OFFSET_STEP_NS = 0.050;

  // A reset edge closer than this to any clock edge moves on by one period of the swept clock.
  localparam real EDGE_CLEARANCE_NS = 0.005;

  // The outputs must be low from this FCLK rise after the fall. The fourth that the specification
  // allows needs a fall inside the synchronizer's setup window, which zero-delay simulation lacks.
  localparam int QUIET_RISE = 3;

  // A frame whose payload start is read within this margin of the line edge at which the FIFO write
  // side leaves reset may or may not be the first one delivered. The read time is taken as
  // READ_DISTANCE cycles after the pin cycle, without the few input and capture stages before it.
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
  bit sweep_line;
  string kind;
  Random rng;
  SubcarrierGen gen [4];
  Scoreboard board [4];
  bit monitor_on;
  bit [3:0] id_low;
  longint line_cycles;

  function automatic void progress(string text);
    $display("[%0.1f ns] reset_crossing: %s", $realtime, text);
  endfunction

  // D-input watch

  // Each watched signal feeds the D input of a register of one clock and may change only in the
  // time step of that clock's rising edge. Only the first few changes of a reset are printed.
  localparam int PRINTED_CHANGES = 6;
  real fclk_rise_ns = -1.0;
  real line_rise_ns = -1.0;
  bit fclk_watch;
  bit line_watch;
  int fclk_off_edge;
  int line_off_edge;

  always @(posedge dut.fec_clk) begin
    fclk_rise_ns = $realtime;
  end

  always @(posedge dut.line_clk) begin
    line_rise_ns = $realtime;
  end

  function automatic void off_edge(string name, string clock, real rise_ns, int count);
    if (count <= PRINTED_CHANGES) begin
      fail($sformatf("%s: %s changed at %0.3f ns, %0.3f ns after the latest %s rise at %0.3f ns", kind,
                     name, $realtime, $realtime - rise_ns, clock, rise_ns));
    end else begin
      errors++;
    end
  endfunction

  function automatic void fclk_input_changed(string name);
    if (fclk_watch && $realtime != fclk_rise_ns) begin
      fclk_off_edge++;
      off_edge(name, "fec_clk", fclk_rise_ns, fclk_off_edge + line_off_edge);
    end
  endfunction

  function automatic void line_input_changed(string name);
    if (line_watch && $realtime != line_rise_ns) begin
      line_off_edge++;
      off_edge(name, "line_clk", line_rise_ns, fclk_off_edge + line_off_edge);
    end
  endfunction

  // FCLK registers of the top
  always @(dut.fec_lock_next) fclk_input_changed("fec_lock_next");
  always @(dut.fifo_read_en) fclk_input_changed("fifo_read_en");
  always @(dut.u_lock_sync.stage[0]) fclk_input_changed("u_lock_sync.stage[0]");
  always @(dut.fclk_sync_n) fclk_input_changed("fclk_sync_n");
  always @(dut.fifo_clr_fclk_n) fclk_input_changed("fifo_clr_fclk_n");
  always @(dut.fifo_req) fclk_input_changed("fifo_req");
  always @(dut.u_fclk_reset_sync.stage[0]) fclk_input_changed("u_fclk_reset_sync.stage[0]");
  always @(dut.u_fifo_fclk_reset_sync.stage[0]) fclk_input_changed("u_fifo_fclk_reset_sync.stage[0]");

  // line registers of the top that frst_n reaches
  always @(dut.fifo_rst_line_n) line_input_changed("fifo_rst_line_n");
  always @(dut.fifo_req_line) line_input_changed("fifo_req_line");
  always @(dut.u_fifo_req_sync.stage[0]) line_input_changed("u_fifo_req_sync.stage[0]");
  always @(dut.locked) line_input_changed("locked");

  // FCLK registers of one FIFO: the bus outputs, read flags, read pointers, macro read ports and the
  // write pointer synchronizer's second stage
  `define WATCH_FIFO_FCLK(fifo, label) \
    always @(fifo.fec_valid_next) fclk_input_changed({label, ".fec_valid_next"}); \
    always @(fifo.fec_sof_next) fclk_input_changed({label, ".fec_sof_next"}); \
    always @(fifo.fec_id_next) fclk_input_changed({label, ".fec_id_next"}); \
    always @(fifo.read_data) fclk_input_changed({label, ".read_data"}); \
    always @(fifo.read_valid_next) fclk_input_changed({label, ".read_valid_next"}); \
    always @(fifo.read_sof_next) fclk_input_changed({label, ".read_sof_next"}); \
    always @(fifo.read) fclk_input_changed({label, ".read"}); \
    always @(fifo.read_bin) fclk_input_changed({label, ".read_bin"}); \
    always @(fifo.fifo_clr_fclk_n) fclk_input_changed({label, ".fifo_clr_fclk_n"}); \
    always @(fifo.fifo_read_en) fclk_input_changed({label, ".fifo_read_en"}); \
    always @(fifo.u_regfile_low.u_read_gate.en) fclk_input_changed({label, ".u_regfile_low.u_read_gate.en"}); \
    always @(fifo.u_regfile_low.u_macro.ren_in) fclk_input_changed({label, ".u_regfile_low.u_macro.ren_in"}); \
    always @(fifo.u_regfile_low.u_macro.raddr_in) fclk_input_changed({label, ".u_regfile_low.u_macro.raddr_in"}); \
    always @(fifo.u_regfile_high.u_read_gate.en) fclk_input_changed({label, ".u_regfile_high.u_read_gate.en"}); \
    always @(fifo.u_regfile_high.u_macro.ren_in) fclk_input_changed({label, ".u_regfile_high.u_macro.ren_in"}); \
    always @(fifo.u_regfile_high.u_macro.raddr_in) fclk_input_changed({label, ".u_regfile_high.u_macro.raddr_in"}); \
    always @(fifo.u_write_ptr_sync.stage[0]) fclk_input_changed({label, ".u_write_ptr_sync.stage[0]"});

  // line registers of one channel that frst_n reaches: write pointers and full flag, the read
  // pointer synchronizer's second stage and the deframer's frame_open clear
  `define WATCH_CHANNEL_LINE(channel, label) \
    always @(channel.u_fifo.write_bin_next) line_input_changed({label, ".u_fifo.write_bin_next"}); \
    always @(channel.u_fifo.write_gray_next) line_input_changed({label, ".u_fifo.write_gray_next"}); \
    always @(channel.u_fifo.write) line_input_changed({label, ".u_fifo.write"}); \
    always @(channel.u_fifo.read_gray_line) line_input_changed({label, ".u_fifo.read_gray_line"}); \
    always @(channel.u_fifo.u_read_ptr_sync.stage[0]) line_input_changed({label, ".u_fifo.u_read_ptr_sync.stage[0]"}); \
    always @(channel.u_fifo.fifo_rst_line_n) line_input_changed({label, ".u_fifo.fifo_rst_line_n"}); \
    always @(channel.u_deframer.fifo_rst_line_n) line_input_changed({label, ".u_deframer.fifo_rst_line_n"});

  `WATCH_FIFO_FCLK(dut.u_channel0.u_fifo, "u_channel0.u_fifo")
  `WATCH_FIFO_FCLK(dut.u_channel1.u_fifo, "u_channel1.u_fifo")
  `WATCH_FIFO_FCLK(dut.u_channel2.u_fifo, "u_channel2.u_fifo")
  `WATCH_FIFO_FCLK(dut.u_channel3.u_fifo, "u_channel3.u_fifo")

  `WATCH_CHANNEL_LINE(dut.u_channel0, "u_channel0")
  `WATCH_CHANNEL_LINE(dut.u_channel1, "u_channel1")
  `WATCH_CHANNEL_LINE(dut.u_channel2, "u_channel2")
  `WATCH_CHANNEL_LINE(dut.u_channel3, "u_channel3")

  // reset window

  // FCLK rises since the fall, and whether the read side has left reset since the pin rose
  bit in_event;
  bit pin_low;
  int rises;
  bit read_enable_before;
  bit read_left;
  int left_rise;
  int quiet_rises;
  int words_after_fall;
  real write_release_ns;

  always @(posedge dut.fec_clk) begin
    if (in_event) begin
      rises++;
    end
  end

  always @(posedge dut.fifo_rst_line_n) begin
    if (in_event && !pin_low) begin
      write_release_ns = $realtime;
    end
  end

  // The registers set at a rise took the read enable seen at the falling edge before it, so the
  // window closes at the first rise after that enable is seen high with the pin up.
  task automatic check_window();
    if (!in_event || rises < 1) begin
      return;
    end
    if (rises >= 2 && pin_low && dut.fifo_read_en !== 1'b0) begin
      fail($sformatf("%s: read enable %b at FCLK rise %0d, before the pin rose", kind, dut.fifo_read_en, rises));
    end
    if (rises == QUIET_RISE) begin
      id_low = 4'hf;
      for (int k = 0; k < 4; k++) begin
        board[k].in_frame = 0;
        board[k].stop_expecting();
      end
    end
    if (rises >= QUIET_RISE && !read_left) begin
      if (read_enable_before && !pin_low) begin
        read_left = 1;
        left_rise = rises - 1;
      end else begin
        quiet_rises++;
        if (fec_valid !== '0 || fec_sof !== '0 || fec_id !== '0 || fec_lock !== '0) begin
          fail($sformatf("%s: outputs set at FCLK rise %0d after the fall: valid %b sof %b id %h lock %b",
                         kind, rises, fec_valid, fec_sof, fec_id, fec_lock));
        end
      end
    end
    if (rises < QUIET_RISE) begin
      for (int k = 0; k < 4; k++) begin
        words_after_fall += (fec_valid[k] === 1'b1);
      end
    end
    read_enable_before = dut.fifo_read_en;
  endtask

  // output monitor, on FCLK's falling edge
  always @(negedge dut.fec_clk) begin
    if (monitor_on) begin
      check_window();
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

  // time from at to the next rise of a clock
  function automatic real to_next_rise(real at, real first, real half);
    return next_edge(at, first, half) - at;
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

  // First frame of subcarrier k that the deframer starts after the write side leaves reset, as a
  // range where the read of its payload start lies within the margin.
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

  // one reset of the chosen domain, falling offset_ns before a rise of the swept clock

  task automatic reset_event(int number, real offset_ns);
    real edge_ns;
    real step_ns;
    real assert_ns;
    real release_ns;
    real length_ns;
    int errors_before;
    int moves;
    string result;
    errors_before = errors;
    length_ns = line ? LINE_RESET_NS : FCLK_RESET_NS;
    check(all_locked(), $sformatf("%s: lanes not all locked before reset %0d", kind, number));

    // place the fall clear of every clock edge
    if (sweep_line) begin
      step_ns = 2.0 * LCLKA_HALF;
      edge_ns = next_edge($realtime + 20.0, LCLKA_HALF, LCLKA_HALF);
    end else begin
      step_ns = 2.0 * FCLK_HALF;
      edge_ns = next_edge($realtime + 20.0, FCLK_START + FCLK_HALF, FCLK_HALF);
    end
    moves = 0;
    while (near_clock_edge(edge_ns - offset_ns) || near_clock_edge(edge_ns - offset_ns + length_ns)) begin
      edge_ns += step_ns;
      moves++;
    end
    assert_ns = edge_ns - offset_ns;
    release_ns = assert_ns + length_ns;

    fclk_off_edge = 0;
    line_off_edge = 0;
    quiet_rises = 0;
    words_after_fall = 0;
    read_left = 0;
    left_rise = -1;
    write_release_ns = -1.0;

    // drive the pin, and let the scoreboards take the cut and the lock
    fork
      begin
        #(assert_ns - $realtime);
        rises = 0;
        pin_low = 1;
        in_event = 1;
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
        #(release_ns - $realtime);
        lrst_n = 1'b1;
        frst_n = 1'b1;
        pin_low = 0;
      end
    join_none

    while ($realtime < release_ns) begin
      put_sample();
    end

    // return after the release
    if (line) begin
      while (!read_left && $realtime < release_ns + 200.0) begin
        put_sample();
      end
      check(read_left, $sformatf("%s: reset %0d: the read side did not leave reset", kind, number));
      in_event = 0;
      lock_all($sformatf("after reset %0d", number));
    end else begin
      while (!read_left && $realtime < release_ns + 200.0) begin
        put_sample();
      end
      check(read_left && write_release_ns > 0.0,
            $sformatf("%s: reset %0d: the FIFOs did not leave reset", kind, number));
      in_event = 0;
      for (int k = 0; k < 4; k++) begin
        expect_resume(k, write_release_ns);
      end
      put_samples(48);
      check(fec_lock === 4'hf, $sformatf("%s: reset %0d: fec_lock %b after the release", kind, number, fec_lock));
      for (int k = 0; k < 4; k++) begin
        board[k].ignore_lock = 0;
      end
      wait_frames(1, $sformatf("after reset %0d", number));
    end
    check(quiet_rises > 0, $sformatf("%s: reset %0d: no FCLK rise inside the reset", kind, number));

    result = $sformatf("reset %0d, fall at %0.3f ns, %0.3f ns before an FCLK rise and %0.3f ns before a line rise",
                       number, assert_ns, to_next_rise(assert_ns, FCLK_START + FCLK_HALF, FCLK_HALF),
                       to_next_rise(assert_ns, LCLKA_HALF, LCLKA_HALF));
    result = $sformatf("%s: %0d words after the fall, low from FCLK rise %0d to %0d, %0d FCLK and %0d line D changes off their clock: %s",
                       result, words_after_fall, QUIET_RISE, left_rise, fclk_off_edge, line_off_edge,
                       errors == errors_before ? "pass" : "FAIL");
    progress(result);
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
    fclk_watch = 0;
    line_watch = 0;
    in_event = 0;
    pin_low = 0;
    id_low = 4'h0;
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
    line = (text == "line");
    kind = line ? "lrst_n alone" : "frst_n alone";
    if (text != "line" && text != "fclk") begin
      fail($sformatf("unknown reset %s", text));
    end
    if (!$value$plusargs("sweep=%s", text)) begin
      text = "fclk";
    end
    sweep_line = (text == "line");
    if (text != "line" && text != "fclk") begin
      fail($sformatf("unknown swept clock %s", text));
    end
    if (!$value$plusargs("offsets=%d", count)) begin
      count = 20;
    end
    if (OFFSET_FIRST_NS + OFFSET_STEP_NS * (count - 1) >= (sweep_line ? 2.0 * LCLKA_HALF : 2.0 * FCLK_HALF)) begin
      fail($sformatf("%0d offsets reach past one period", count));
      count = 0;
    end
    rng = new(longint'(seed) * 1000003 + 29);
    for (int k = 0; k < 4; k++) begin
      gen[k] = new(k, longint'(seed) * 7919 + k);
      board[k] = new(k, gen[k]);
    end
    pick_ids();
    $display("reset_crossing: %s, offsets across one %s period, seed %0d, LAGS %0d, %0d offsets", kind,
             sweep_line ? "line clock" : "FCLK", seed, LAGS, count);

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
    lock_all("start");

    // Watch the line side only for frst_n, because lrst_n clears the line registers at once by design.
    fclk_watch = 1;
    line_watch = !line;

    for (int i = 0; i < count; i++) begin
      put_samples(rng.range(100, 400));
      reset_event(i, OFFSET_FIRST_NS + OFFSET_STEP_NS * i);
    end

    // verdict
    $display("reset_crossing: %0d resets, %0d checks, %0d errors", count, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
