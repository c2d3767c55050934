// LANE_EN cleared at a lock decision

`timescale 1ns/1ps

module visor_lane_en_lock_tb;

  import visor_tb_pkg::*;

  localparam real LINE_RESET_NS = 8.0;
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

  // Lane k carries ID k in lag group 0 and locks at search step k*GROUPS+1, so lane 3 bounds a pass.
  localparam longint PASS_WORDS = (3 * GROUPS + 8) * STEP_WORDS;

  // lane 0 is watched for ten frames after the write
  localparam int WATCH_FRAMES = 10;
  localparam real WATCH_NS = WATCH_FRAMES * FRAME_WORDS * 2.0 * LCLKA_HALF;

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
  Random rng;
  SubcarrierGen gen [4];
  Scoreboard board [4];
  int phases [4];
  string pass_name;
  bit monitor_on;
  bit reference;
  longint lane_words;
  longint word_cycle [longint];

  function automatic void progress(string text);
    $display("[%0.1f ns] lane_en_lock: %s", $realtime, text);
  endfunction

  // line edges of the block, counted from the first one
  longint line_edges = 0;
  real line_edge_ns;

  always @(posedge dut.line_clk) begin
    line_edges++;
    line_edge_ns = $realtime;
  end

  // Sample lane 0's decisions and LANE_EN bit in the middle of each line cycle, so that a cycle
  // number is the edge that begins it.
  longint check_cycle;
  longint confirm_cycle;
  longint clear_cycle;
  real check_ns;
  real clear_ns;

  always @(negedge dut.line_clk) begin
    if (monitor_on) begin
      if (check_cycle < 0 && dut.u_sequencer.check[0] === 1'b1) begin
        check_cycle = line_edges;
        check_ns = line_edge_ns;
      end
      if (confirm_cycle < 0 && dut.u_sequencer.g_lane[0].u_lane_sequencer.confirm_hit === 1'b1) begin
        confirm_cycle = line_edges;
      end
      if (clear_cycle < 0 && dut.lane_en[0] === 1'b0) begin
        clear_cycle = line_edges;
        clear_ns = line_edge_ns;
      end
    end
  end

  // lane 0 at the ports, counted against the window that starts at the write (or at the
  // decision in the reference pass)
  int early_words;
  int early_starts;
  int watch_words;
  int watch_starts;
  int late_words;
  int late_starts;
  int lock_samples;
  real lock_first_ns;
  real lock_last_ns;
  int confirm_index [4];
  int reference_index [4];

  function automatic real window_ns();
    return reference ? check_ns : clear_ns;
  endfunction

  function automatic void count_lane0();
    real start;
    real now;
    now = $realtime;
    start = window_ns();
    if (fec_lock[0] === 1'b1) begin
      if (lock_samples == 0) begin
        lock_first_ns = now;
      end
      lock_samples++;
      lock_last_ns = now;
    end
    if (fec_valid[0] === 1'b1) begin
      if (start < 0.0 || now < start) begin
        early_words++;
        early_starts += fec_sof[0];
      end else if (now <= start + WATCH_NS) begin
        watch_words++;
        watch_starts += fec_sof[0];
      end else begin
        late_words++;
        late_starts += fec_sof[0];
      end
    end
  endfunction

  // output monitor, on FCLK's falling edge
  always @(negedge fclk) begin
    if (monitor_on) begin
      count_lane0();
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(fec_valid[k]) || $isunknown(fec_lock[k])) begin
          fail($sformatf("%s: subcarrier %0d: fec_valid or fec_lock unknown", pass_name, k));
        end else if (fec_valid[k] !== 1'b1 && fec_sof[k] !== 1'b0) begin
          fail($sformatf("%s: subcarrier %0d: fec_sof high without fec_valid", pass_name, k));
        end else if (k > 0 || reference) begin
          if (fec_lock[k] && !board[k].locked) begin
            board[k].lock_rose($realtime, model_lane_en[k]);
            confirm_index[k] = board[k].expect_first;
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

  task automatic next_cycle();
    @(posedge lclka);
    #(DRIVE_DELAY);
    if (monitor_on && line_edges % 64 == 0) begin
      for (int k = reference ? 0 : 1; k < 4; k++) begin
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

  // The pin cycle of each sample word is kept, so that the confirming window's last word can be
  // found after the lock.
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
    word_cycle[lane_words] = line_edges;
    lane_words++;
  endtask

  // Write LANE_EN = 0xE with one good packet in consecutive cycles.
  task automatic clear_lane0();
    ConfigPacket packet;
    packet = make_packet({ADDRESS_LANE_EN}, {32'he}, rng);
    foreach (packet.words[i]) begin
      put_config(packet.words[i]);
    end
    packet.commit();
    progress($sformatf("%s: LANE_EN packet ends in cycle %0d, after sample word %0d", pass_name,
                       line_edges, lane_words - 1));
  endtask

  // pass start

  // Take the block through a line reset alone and restart every stream from the same seeds, so
  // that each pass sends the words of the reference pass.
  task automatic start_pass(string name, bit is_reference);
    monitor_on = 0;
    pass_name = name;
    reference = is_reference;
    next_cycle();
    #(0.1);
    lrst_n = 1'b0;
    #(LINE_RESET_NS);
    lrst_n = 1'b1;
    reset_model();
    rng = new(longint'(seed) * 1000003 + 17);
    for (int k = 0; k < 4; k++) begin
      gen[k] = new(k, longint'(seed) * 7919 + k);
      gen[k].id = k;
      board[k] = new(k, gen[k]);
      confirm_index[k] = -1;
    end
    put_idles(24);
    lane_words = 0;
    word_cycle.delete();
    for (int k = 0; k < 4; k++) begin
      gen[k].set_phase(phases[k], 0);
    end
    check_cycle = -1;
    confirm_cycle = -1;
    clear_cycle = -1;
    check_ns = -1.0;
    clear_ns = -1.0;
    early_words = 0;
    early_starts = 0;
    watch_words = 0;
    watch_starts = 0;
    late_words = 0;
    late_starts = 0;
    lock_samples = 0;
    monitor_on = 1;
  endtask

  // Send words until lane 0's window has passed and lanes 1 to 3 have each delivered a whole frame.
  task automatic finish_pass();
    longint start;
    bit done;
    start = lane_words;
    do begin
      put_sample();
      done = window_ns() >= 0.0 && $realtime > window_ns() + WATCH_NS + 20.0;
      for (int k = 1; k < 4; k++) begin
        done &= board[k].whole_frames > 0;
      end
      if (reference) begin
        done &= board[0].whole_frames > 0;
      end
    end while (!done && lane_words - start < PASS_WORDS);
    if (!done) begin
      fail($sformatf("%s: the pass did not end within %0d sample words (lock count %0d %0d %0d %0d)",
                     pass_name, PASS_WORDS, board[0].locks, board[1].locks, board[2].locks,
                     board[3].locks));
    end
    monitor_on = 0;
  endtask

  // reference pass, with no write

  longint confirm_word;
  longint decision_delay;

  task automatic reference_pass();
    start_pass("reference", 1);
    progress($sformatf("reference: lanes carry IDs 0 1 2 3 at phases %0d %0d %0d %0d", phases[0],
                       phases[1], phases[2], phases[3]));
    finish_pass();

    // the confirming window's last word and the cycle of its decision
    check(board[0].locks == 1, $sformatf("reference: lane 0 locked %0d times", board[0].locks));
    check(confirm_cycle >= 0 && confirm_cycle == check_cycle,
          $sformatf("reference: lane 0's first check report in cycle %0d did not confirm (confirm in cycle %0d)",
                    check_cycle, confirm_cycle));
    if (board[0].locks != 1 || confirm_cycle < 0) begin
      return;
    end
    confirm_word = (board[0].confirm_symbol + TRAIN_SYMBOLS - 1) / 4;
    decision_delay = confirm_cycle - word_cycle[confirm_word];
    progress($sformatf("reference: lane 0 confirms on frame %0d, window ends in sample word %0d in cycle c_e = %0d, decided in cycle c_e+%0d",
                       confirm_index[0], confirm_word, word_cycle[confirm_word], decision_delay));
    progress($sformatf("reference: lanes 1 2 3 confirm on frames %0d %0d %0d", confirm_index[1],
                       confirm_index[2], confirm_index[3]));

    // The count must see the frames that a locked lane delivers, or its zero below proves nothing.
    progress($sformatf("reference: subcarrier 0 delivered %0d words and %0d frame starts in the ten frames from the decision",
                       watch_words, watch_starts));
    check(watch_starts == WATCH_FRAMES && watch_words >= (WATCH_FRAMES - 1) * PAYLOAD_WORDS,
          $sformatf("reference: subcarrier 0 delivered only %0d words and %0d frame starts in ten frames",
                    watch_words, watch_starts));
    for (int k = 1; k < 4; k++) begin
      check(board[k].locks == 1 && board[k].locked_id == k,
            $sformatf("reference: lane %0d locked %0d times on ID %0d", k, board[k].locks, board[k].locked_id));
    end
  endtask

  // one pass per offset

  task automatic offset_pass(int offset);
    int gap;
    int lead;
    int errors_before;
    string name;
    string lock_text;
    real lock_due;
    name = $sformatf("offset %0d", offset);
    errors_before = errors;
    start_pass(name, 0);

    // The packet has two words and a sample word ends a packet, so it goes either after the
    // confirming window's last word or wholly before it. Offsets between the two are not reachable.
    gap = int'(decision_delay) + offset - 6;
    lead = 3 - int'(decision_delay) - offset;
    if (gap >= 0) begin
      while (lane_words <= confirm_word) begin
        put_sample();
      end
      repeat (gap) put_sample();
      clear_lane0();
    end else if (lead >= 0) begin
      while (lane_words < confirm_word - lead) begin
        put_sample();
      end
      clear_lane0();
    end else begin
      fail($sformatf("%s: a two-word packet cannot reach this offset", name));
      return;
    end
    finish_pass();

    // where the write landed
    check(check_cycle >= 0 && clear_cycle >= 0,
          $sformatf("%s: no check report of lane 0 decided (cycle %0d) or LANE_EN not cleared (cycle %0d)",
                    name, check_cycle, clear_cycle));
    check(check_cycle - word_cycle[confirm_word] == decision_delay,
          $sformatf("%s: the confirming report was decided in cycle c_e+%0d, in the reference c_e+%0d", name,
                    check_cycle - word_cycle[confirm_word], decision_delay));
    check(clear_cycle - check_cycle == offset,
          $sformatf("%s: LANE_EN changed in cycle %0d, %0d cycles from the decision in cycle %0d", name,
                    clear_cycle, clear_cycle - check_cycle, check_cycle));
    check(dut.lane_en === 4'he, $sformatf("%s: LANE_EN is %b at the end", name, dut.lane_en));

    // lane 0 off: nothing delivered
    check(early_words == 0 && early_starts == 0,
          $sformatf("%s: subcarrier 0 delivered %0d words and %0d frame starts before LANE_EN cleared lane 0",
                    name, early_words, early_starts));
    check(watch_words == 0 && watch_starts == 0,
          $sformatf("%s: subcarrier 0 delivered %0d words and %0d frame starts in the ten frames after LANE_EN cleared lane 0",
                    name, watch_words, watch_starts));
    check(late_words == 0 && late_starts == 0,
          $sformatf("%s: subcarrier 0 delivered %0d words and %0d frame starts after the ten frames",
                    name, late_words, late_starts));

    // A lock decided before the write may show as a short fec_lock pulse, which must end one line
    // edge and the synchronizer's FCLK edges after the drop. A write before the decision leaves none.
    lock_due = clear_ns + (1 + LOCK_LINE_EDGES) * 2.0 * LCLKA_HALF + LOCK_FCLK_EDGES * 2.0 * FCLK_HALF;
    lock_text = (lock_samples == 0) ? "fec_lock[0] never high"
              : $sformatf("fec_lock[0] high from %0.3f to %0.3f ns", lock_first_ns, lock_last_ns);
    if (offset < 0) begin
      check(lock_samples == 0, $sformatf("%s: %s, though LANE_EN cleared lane 0 before the decision", name, lock_text));
    end else begin
      check(lock_samples == 0 || lock_last_ns < lock_due,
            $sformatf("%s: %s, after %0.3f ns, when the drop must show", name, lock_text, lock_due));
    end

    // other lanes as in the reference
    for (int k = 1; k < 4; k++) begin
      check(board[k].locks == 1 && board[k].locked && confirm_index[k] == reference_index[k],
            $sformatf("%s: lane %0d locked %0d times, confirming frame %0d, in the reference %0d", name, k,
                      board[k].locks, confirm_index[k], reference_index[k]));
    end

    progress($sformatf("%s: LANE_EN cleared in cycle %0d, decision in cycle %0d; subcarrier 0: %0d words, %0d frame starts in ten frames, %0d after; %s; lanes 1 2 3 confirmed on frames %0d %0d %0d and delivered %0d %0d %0d whole frames",
                       name, clear_cycle, check_cycle, watch_words, watch_starts, late_words, lock_text,
                       confirm_index[1], confirm_index[2], confirm_index[3], board[1].whole_frames,
                       board[2].whole_frames, board[3].whole_frames));
    progress($sformatf("%s: %s", name, errors == errors_before ? "pass" : "FAIL"));
  endtask

  // offsets from the plusarg, separated by commas
  function automatic void parse_offsets(string text, ref int offsets [$]);
    int value;
    int sign;
    bit digits;
    value = 0;
    sign = 1;
    digits = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (digits) begin
          offsets.push_back(sign * value);
        end
        value = 0;
        sign = 1;
        digits = 0;
      end else if (text[i] == "-") begin
        sign = -1;
      end else if (text[i] >= "0" && text[i] <= "9") begin
        value = 10 * value + (text[i] - "0");
        digits = 1;
      end else begin
        fail($sformatf("unreadable offset list %s", text));
      end
    end
  endfunction

  initial begin
    string text;
    int offsets [$];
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
    errors = 0;
    checks = 0;
    reset_model();
    line_period_ns = 2.0 * LCLKA_HALF;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("offsets=%s", text)) begin
      text = "-3,-2,-1,0,1,2,3";
    end
    parse_offsets(text, offsets);

    // Lane k carries ID k in lag group 0, at a random frame offset.
    rng = new(longint'(seed) * 1000003 + 17);
    for (int k = 0; k < 4; k++) begin
      phases[k] = 64 * rng.range(0, 31) + rng.range(0, LAGS - 1);
    end
    $display("lane_en_lock: seed %0d, LAGS %0d, GROUPS %0d, offsets %s", seed, LAGS, GROUPS, text);

    fork
      begin
        #(2.0 * (offsets.size() + 1) * (PASS_WORDS + 256) * 2.0 * LCLKA_HALF);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-up reset of both domains
    #(0.1);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    #(LINE_RESET_NS);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    rng = new(longint'(seed) * 1000003 + 17);
    put_idles(32);

    reference_pass();
    for (int k = 0; k < 4; k++) begin
      reference_index[k] = confirm_index[k];
    end
    if (errors == 0) begin
      foreach (offsets[i]) begin
        offset_pass(offsets[i]);
      end
    end

    // verdict
    $display("lane_en_lock: %0d offsets, %0d checks, %0d errors", offsets.size(), checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
