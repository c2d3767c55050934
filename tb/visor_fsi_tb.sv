// Visor-FSI top-level testbench

`timescale 1ns/1ps

module visor_fsi_tb;

  import visor_tb_pkg::*;

  // shortest resets, in ns
  localparam real LINE_RESET_NS = 8.0;
  localparam real FCLK_RESET_NS = 4.0;

  // The first word taken after lrst_n rises is in the cycle that ends with this LCLKA edge.
  localparam int RESET_FIRST_EDGE = 9;

  // clock half periods
  localparam real LCLKB_HALF = 0.667;
  localparam real FCLK_HALF = 0.499;
  localparam real FCLK_START = 0.213;
  localparam real SCLK_HALF = 2.5;
  localparam real DRIVE_DELAY = 0.05;

  // search figures
  localparam int LAGS = visor_pkg::LAGS;
  localparam int GROUPS = (64 + visor_pkg::LAGS - 1) / visor_pkg::LAGS;
  localparam int STEP_WORDS = (FRAME_SYMBOLS + visor_pkg::LAGS + 3) / 4;
  localparam int FULL_SEARCH_WORDS = 16 * (GROUPS * FRAME_SYMBOLS + (GROUPS - 1) * visor_pkg::LAGS
                                     + ((64 - ((GROUPS - 1) * visor_pkg::LAGS) % 64) % 64)) / 4;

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
  real lclka_half = 0.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      lclka_half = period / 2.0;
    end
    lclka = 1'b0;
    forever #(lclka_half) lclka = ~lclka;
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
  string test_name;
  int seed;
  Random rng;
  SubcarrierGen gen [4];
  Scoreboard board [4];
  bit monitor_on;
  bit quiet;
  bit [3:0] id_low;
  bit line_b;
  longint line_cycles;
  longint lane_words;

  // throughput window
  bit measuring;
  longint window_cycles;
  longint window_words;
  int window_first [$];
  int window_last [$];
  real window_start_ns;
  real window_end_ns;

  // expected output of a replay
  bit replay;
  logic [127:0] replay_words [4][$];
  logic replay_sof [4][$];
  logic [3:0] replay_id [4][$];
  int replay_seen [4];

  // timing of a forked reset
  real reset_assert_ns;
  real reset_release_ns;
  bit reset_line;
  bit reset_fclk;
  real fclk_assert_ns;
  real fclk_release_ns;
  real quiet_end_ns;

  // output monitor
  always @(negedge fclk) begin
    if (monitor_on) begin
      if (quiet && (fec_valid !== '0 || fec_sof !== '0 || fec_id !== '0 || fec_lock !== '0)) begin
        fail($sformatf("outputs not low during a reset: valid %b sof %b id %h lock %b", fec_valid,
                       fec_sof, fec_id, fec_lock));
      end
      for (int k = 0; k < 4; k++) begin
        if (fec_valid[k] !== 1'b1 && fec_sof[k] !== 1'b0) begin
          fail($sformatf("subcarrier %0d: fec_sof high without fec_valid", k));
        end
        if (id_low[k]) begin
          if (fec_valid[k] === 1'b1) begin
            id_low[k] = 0;
          end else if (fec_id[4*k +: 4] !== 4'h0 || fec_sof[k] !== 1'b0) begin
            fail($sformatf("subcarrier %0d: fec_id not 0 after a reset", k));
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(fec_valid[k]) || $isunknown(fec_lock[k])) begin
          fail($sformatf("subcarrier %0d: fec_valid or fec_lock unknown", k));
        end else begin
          if (replay) begin
            board[k].locked = fec_lock[k];
          end else if (fec_lock[k] && !board[k].locked) begin
            board[k].lock_rose($realtime, model_lane_en[k]);
          end else if (!fec_lock[k] && board[k].locked) begin
            board[k].lock_fell($realtime);
          end
          if (fec_valid[k] && replay) begin
            replay_take(k, fec_data[128*k +: 128], fec_sof[k], fec_id[4*k +: 4]);
          end else if (fec_valid[k]) begin
            if (quiet) begin
              fail($sformatf("subcarrier %0d: fec_valid high during reset", k));
            end else begin
              board[k].take($realtime, fec_data[128*k +: 128], fec_sof[k], fec_id[4*k +: 4]);
            end
          end
        end
      end
    end
  end

  function automatic void progress(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // line-side words

  function automatic void set_line_clock(bit mode_b);
    line_b = mode_b;
    line_period_ns = mode_b ? 2.0 * LCLKB_HALF : 2.0 * lclka_half;
  endfunction

  task automatic next_cycle();
    if (line_b) begin
      @(posedge lclkb);
    end else begin
      @(posedge lclka);
    end
    #(DRIVE_DELAY);
    line_cycles++;
    if (measuring) begin
      window_cycles++;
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
    real now;
    int first [4];
    int last [4];
    next_cycle();
    now = $realtime;
    for (int k = 0; k < 4; k++) begin
      first[k] = (gen[k].position == 0) ? gen[k].next_index : gen[k].current.index;
      for (int s = 0; s < 4; s++) begin
        word[128*s + 32*k +: 32] = gen[k].next_symbol(now);
      end
      last[k] = gen[k].current.index;
    end
    fe_data = word;
    fe_valid = 1'b1;
    fe_ctrl = 1'b0;
    lane_words++;
    if (measuring) begin
      window_words++;
      for (int k = 0; k < 4; k++) begin
        window_first.push_back(first[k]);
        window_last.push_back(last[k]);
      end
    end
  endtask

  task automatic put_samples(int count);
    repeat (count) put_sample();
  endtask

  task automatic put_idles(int count);
    repeat (count) put_idle();
  endtask

  // Send a packet with idle cycles between words. A good packet updates the bench's copy
  // of the registers as its last word goes out.
  task automatic put_packet(ConfigPacket packet, int gap_percent);
    int unsigned old_lane_en;
    old_lane_en = model_lane_en;
    for (int i = 0; i < packet.words.size(); i++) begin
      while (i > 0 && rng.chance(gap_percent)) begin
        put_idle();
      end
      put_config(packet.words[i]);
    end
    if (packet.good) begin
      packet.commit();
      for (int k = 0; k < 4; k++) begin
        if (old_lane_en[k] && !model_lane_en[k]) begin
          board[k].drop_allowed = 1;
        end
      end
    end
  endtask

  task automatic configure(logic [7:0] addresses[$], logic [31:0] values[$]);
    ConfigPacket packet;
    packet = make_packet(addresses, values, rng);
    put_packet(packet, 20);
    progress($sformatf("configured THRESH %0d MISS_LIMIT %0d LANE_EN %b ID_MASK %h", model_thresh,
                       model_miss_limit, model_lane_en[3:0], model_id_mask[15:0]));
  endtask

  // traffic with idle and configuration words, which must change nothing
  int idle_percent;
  int config_percent;
  logic [127:0] harmless [$];

  task automatic refill_harmless();
    ConfigPacket packet;
    logic [7:0] addresses [$];
    logic [31:0] values [$];
    int choice;
    // Good packets rewrite the values in force. Spoiled ones would stop every lane.
    choice = rng.range(0, 3);
    addresses = {ADDRESS_THRESH, ADDRESS_MISS_LIMIT, ADDRESS_LANE_EN, ADDRESS_ID_MASK};
    if (rng.chance(50)) begin
      values = {model_thresh, model_miss_limit, model_lane_en, model_id_mask};
      packet = make_packet(addresses[0:choice], values[0:choice], rng);
    end else begin
      values = {32'hffff, 32'h1, 32'h0, 32'h1};
      packet = make_packet(addresses[0:choice], values[0:choice], rng);
      packet.spoil(rng.range(0, 7), rng);
    end
    foreach (packet.words[i]) begin
      harmless.push_back(packet.words[i]);
    end
  endtask

  int gap_left;

  // Put one idle cycle ahead of the word that holds a training word's fourth symbol but not its
  // first, and one ahead of the word that starts between its 33rd and 36th symbols, so that
  // check windows open and search windows run across idle cycles.
  bit split_training;

  task automatic put_split_sample();
    bit due;
    due = 0;
    for (int k = 0; k < 4; k++) begin
      if (gen[k].position inside {[1:3], [32:35]}) begin
        due = 1;
      end
    end
    if (due) begin
      put_idle();
    end
    put_sample();
  endtask

  task automatic put_traffic();
    int draw;
    if (split_training) begin
      put_split_sample();
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      if (rng.chance(70)) begin
        put_idle();
      end else begin
        if (harmless.size() == 0) begin
          refill_harmless();
        end
        put_config(harmless.pop_front());
      end
      return;
    end
    if (idle_percent > 0 && rng.chance(2)) begin
      gap_left = rng.range(1, 24);
    end
    draw = rng.range(0, 99);
    if (draw < idle_percent) begin
      put_idle();
    end else if (draw < idle_percent + config_percent) begin
      if (harmless.size() == 0) begin
        refill_harmless();
      end
      put_config(harmless.pop_front());
    end else begin
      put_sample();
    end
  endtask

  // Drop what is left of an interrupted packet, so that no stale tail is taken for a header.
  task automatic end_traffic();
    harmless.delete();
    put_sample();
  endtask

  // waits on the output side

  function automatic bit all_locked(bit [3:0] lanes);
    for (int k = 0; k < 4; k++) begin
      if (lanes[k] && !board[k].locked) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_unlocked(bit [3:0] lanes);
    for (int k = 0; k < 4; k++) begin
      if (lanes[k] && board[k].locked) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_locked(bit [3:0] lanes, longint limit, string label);
    longint start;
    start = line_cycles;
    while (!all_locked(lanes)) begin
      if (line_cycles - start > limit) begin
        fail($sformatf("%s: lanes %b not locked after %0d cycles", label, lanes, limit));
        return;
      end
      put_traffic();
    end
    progress($sformatf("%s: lanes %b locked after %0d cycles", label, lanes, line_cycles - start));
  endtask

  task automatic wait_unlocked(bit [3:0] lanes, longint limit, string label);
    longint start;
    start = line_cycles;
    while (!all_unlocked(lanes)) begin
      if (line_cycles - start > limit) begin
        fail($sformatf("%s: lanes %b still locked after %0d cycles", label, lanes, limit));
        return;
      end
      put_traffic();
    end
    progress($sformatf("%s: lanes %b unlocked after %0d cycles", label, lanes, line_cycles - start));
  endtask

  // Wait until each lane delivers more whole frames.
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
        put_traffic();
      end
    end while (!done);
    progress($sformatf("%s: %0d whole frames delivered on lanes %b", label, count, lanes));
  endtask

  // stop just before the word that holds a frame's first symbol
  task automatic wait_frame_start(int lane);
    while (gen[lane].position != 0 && gen[lane].position <= FRAME_SYMBOLS - 4) begin
      put_traffic();
    end
  endtask

  // run start

  function automatic int unsigned id_mask(int ids [$]);
    int unsigned mask;
    mask = 0;
    foreach (ids[i]) begin
      mask[ids[i]] = 1'b1;
    end
    return mask;
  endfunction

  // distinct random IDs and carrier rotations, one per subcarrier
  function automatic void pick_ids();
    int ids [$];
    int candidate;
    while (ids.size() < 4) begin
      candidate = rng.range(0, 15);
      if (!(candidate inside {ids})) begin
        ids.push_back(candidate);
      end
    end
    for (int k = 0; k < 4; k++) begin
      gen[k].id = ids[k];
      gen[k].rotation = rng.range(0, 3);
    end
  endfunction

  // a phase found by the first search step of an ID
  function automatic int early_phase();
    return 64 * rng.range(0, 31) + rng.range(0, visor_pkg::LAGS - 1);
  endfunction

  // Assert both resets with a falling edge, so that flops with an asynchronous reset see it
  // from any start state.
  task automatic apply_start_reset();
    lrst_n = 1'b1;
    frst_n = 1'b1;
    #(0.1);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    #(LINE_RESET_NS);
    lrst_n = 1'b1;
    frst_n = 1'b1;
  endtask

  task automatic start_run(bit mode_b);
    mode_sel = mode_b;
    set_line_clock(mode_b);
    fe_valid = 1'b0;
    fe_ctrl = 1'b0;
    fe_data = '0;
    apply_start_reset();
    id_low = 4'hf;
    monitor_on = 1;
    progress($sformatf("reset released, mode %s", mode_b ? "B" : "A"));

    // A high mode_sel is handled as a mode change after reset, so wait for it.
    put_idles(mode_b ? 160 : 24);
    lane_words = 0;
  endtask

  task automatic set_phases(int phases [4]);
    for (int k = 0; k < 4; k++) begin
      gen[k].set_phase(phases[k], 4 * lane_words);
    end
  endtask

  // resets in mid-traffic

  function automatic real next_edge(real after, real first, real half);
    real cycles;
    cycles = $ceil((after - first) / (2.0 * half));
    return first + cycles * 2.0 * half;
  endfunction

  // Run a reset beside the traffic. With both domains, frst_n moves by fclk_shift ns against
  // lrst_n, so that either may go first.
  task automatic forked_reset(real release_ns, bit line, bit fclk_domain, real fclk_shift);
    reset_release_ns = release_ns;
    reset_assert_ns = release_ns - (line ? LINE_RESET_NS : FCLK_RESET_NS);
    reset_line = line;
    reset_fclk = fclk_domain;
    fclk_assert_ns = reset_assert_ns + (line ? fclk_shift : 0.0);
    fclk_release_ns = reset_release_ns + (line ? fclk_shift : 0.0);
    fork
      begin
        if (reset_line) begin
          #(reset_assert_ns - $realtime);
          lrst_n = 1'b0;
          reset_model();
          #(reset_release_ns - $realtime);
          lrst_n = 1'b1;
        end
      end
      begin
        if (reset_fclk) begin
          #(fclk_assert_ns - $realtime);
          frst_n = 1'b0;
          #(fclk_release_ns - $realtime);
          frst_n = 1'b1;
        end
      end
      begin
        #((reset_fclk ? (fclk_assert_ns < reset_assert_ns ? fclk_assert_ns : reset_assert_ns)
                      : reset_assert_ns) - $realtime);
        for (int k = 0; k < 4; k++) begin
          board[k].cut_allowed = 1;
          if (reset_line) begin
            board[k].drop_allowed = 1;
          end else begin
            board[k].ignore_lock = 1;
          end
        end

        // Either reset reaches the FEC bus through FCLK flops, so the outputs are low from the
        // fourth FCLK rising edge after the first reset falls, at the latest, and are checked at
        // one falling edge at least. Words before it are checked as delivered.
        repeat (4) @(posedge fclk);
        #(0.05);
        quiet = 1;
        id_low = 4'hf;
        for (int k = 0; k < 4; k++) begin
          board[k].in_frame = 0;
          board[k].stop_expecting();
        end
        quiet_end_ns = reset_fclk && fclk_release_ns > reset_release_ns ? fclk_release_ns : reset_release_ns;
        if (quiet_end_ns < $realtime + FCLK_HALF + 0.05) begin
          quiet_end_ns = $realtime + FCLK_HALF + 0.05;
        end
        #(quiet_end_ns - $realtime);
        quiet = 0;
      end
    join_none
  endtask

  task automatic wait_release();
    while ($realtime < reset_release_ns) begin
      put_sample();
    end
  endtask

  // pick a release time at a fraction of a cycle after a line or FCLK edge
  typedef enum {ON_LCLKA, ON_LCLKB, ON_FCLK} clock_t;

  function automatic real release_time(clock_t clock, real fraction);
    real after;
    after = $realtime + LINE_RESET_NS + 8.0;
    case (clock)
      ON_FCLK: return next_edge(after, FCLK_START + FCLK_HALF, FCLK_HALF) + fraction * 2.0 * FCLK_HALF;
      ON_LCLKB: return next_edge(after, LCLKB_HALF, LCLKB_HALF) + fraction * 2.0 * LCLKB_HALF;
      default: return next_edge(after, lclka_half, lclka_half) + fraction * 2.0 * lclka_half;
    endcase
  endfunction

  function automatic string clock_phases(real at);
    real a;
    real b;
    real f;
    a = at - next_edge(at - 2.0 * lclka_half, lclka_half, lclka_half);
    b = at - next_edge(at - 2.0 * LCLKB_HALF, LCLKB_HALF, LCLKB_HALF);
    f = at - next_edge(at - 2.0 * FCLK_HALF, FCLK_START + FCLK_HALF, FCLK_HALF);
    return $sformatf("%0.3f ns after LCLKA, %0.3f ns after LCLKB, %0.3f ns after FCLK", a, b, f);
  endfunction

  // workload

  // search state: the lanes' symbols as sent, four parts each (X_I, X_Q, Y_I, Y_Q), and a
  // scratch stream in the fifth entry
  localparam int SEARCH_WORDS = 5 * FRAME_WORDS + 64;
  int search_parts [5][16 * SEARCH_WORDS];
  int search_length [5];
  int train_signs [16][256];
  int search_ids [$];
  real search_start_ns;

  // Loop bounds for the metric model, held in a variable so that the simulator's compiler does
  // not unroll the loops into every caller.
  int window_length = TRAIN_SYMBOLS;
  real search_end_ns;

  task automatic put_search_samples(int count);
    logic [31:0] symbol;
    repeat (count) begin
      put_sample();
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 4; s++) begin
          symbol = fe_data[128*s + 32*k +: 32];
          for (int c = 0; c < 4; c++) begin
            search_parts[k][search_length[k]++] = int'(signed'(symbol[8*c +: 8]));
          end
        end
      end
    end
  endtask

  // Metric of the 64-symbol window of stream k that starts at lane symbol start, against ID x,
  // formed from re and im as the specification defines it.
  function automatic int window_metric(int k, int start, int x);
    int re [4];
    int im [4];
    int m [4];
    int base;
    int sign_i;
    int sign_q;
    int value_i;
    int value_q;
    re = '{0, 0, 0, 0};
    im = '{0, 0, 0, 0};
    for (int j = 0; j < window_length; j++) begin
      base = 4 * (start + j);
      for (int u = 0; u < 2; u++) begin
        value_i = search_parts[k][base + 2*u];
        value_q = search_parts[k][base + 2*u + 1];
        for (int t = 0; t < 2; t++) begin
          sign_i = train_signs[x][4*j + 2*t];
          sign_q = train_signs[x][4*j + 2*t + 1];
          re[2*u + t] += sign_i * value_i + sign_q * value_q;
          im[2*u + t] += sign_i * value_q - sign_q * value_i;
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      m[c] = (re[c] < 0 ? -re[c] : re[c]) + (im[c] < 0 ? -im[c] : im[c]);
    end
    return (m[1] + m[2] > m[0] + m[3]) ? m[1] + m[2] : m[0] + m[3];
  endfunction

  // Highest metric of ID x against training word y alone, at every partial overlap. Training
  // words of different IDs are parts of one PRBS, so this reaches 6,528 (IDs 3 and 4).
  function automatic int cross_peak(int y, int x);
    int highest;
    int metric;
    search_length[4] = 4 * 3 * TRAIN_SYMBOLS;
    for (int n = 0; n < search_length[4]; n++) begin
      search_parts[4][n] = (n >= 4 * TRAIN_SYMBOLS && n < 8 * TRAIN_SYMBOLS)
                           ? AMPLITUDE * train_signs[y][n - 4 * TRAIN_SYMBOLS] : 0;
    end
    highest = 0;
    for (int start = 1; start < 2 * window_length; start++) begin
      metric = window_metric(4, start, x);
      if (metric > highest && !(x == y && start == window_length)) begin
        highest = metric;
      end
    end
    return highest;
  endfunction

  // Pick four random IDs that no subcarrier carries.
  function automatic void pick_search_ids();
    logic [255:0] word;
    int peak [16];
    int sent [$];
    int order [$];
    int metric;
    int highest;
    int pick;
    for (int x = 0; x < 16; x++) begin
      word = training_word(x);
      for (int i = 0; i < 256; i++) begin
        train_signs[x][i] = word[i] ? -1 : 1;
      end
    end
    sent = {gen[0].id, gen[1].id, gen[2].id, gen[3].id};
    for (int x = 0; x < 16; x++) begin
      peak[x] = 0;
      if (!(x inside {sent})) begin
        foreach (sent[i]) begin
          metric = cross_peak(sent[i], x);
          peak[x] = (metric > peak[x]) ? metric : peak[x];
        end
        order.push_back(x);
      end
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      pick = rng.range(0, i);
      {order[i], order[pick]} = {order[pick], order[i]};
    end
    search_ids = order[0:3];
    search_ids.sort();
    highest = 0;
    foreach (search_ids[i]) begin
      highest = (peak[search_ids[i]] > highest) ? peak[search_ids[i]] : highest;
    end
    progress($sformatf("search IDs %0d %0d %0d %0d, highest cross peak with a sent training word %0d",
                       search_ids[0], search_ids[1], search_ids[2], search_ids[3], highest));
  endfunction

  // A candidate is not seen at the ports, so hold the words sent to THRESH instead: no window
  // that a search step tests may reach it against an ID of the mask. The steps follow the start
  // rule back to back from lane symbol 0, on ID 0 groups 0 and 1 (sent before the mask write,
  // their reports discarded) and then through the mask. The model must first find each
  // subcarrier's own training words at their full metric.
  task automatic check_search_state();
    int symbols;
    int metric;
    int highest;
    int found;
    int windows;
    int id;
    int group;
    int base;
    int active;
    longint start;
    longint last;

    // own training words
    found = 0;
    symbols = search_length[0] / 4;
    for (int k = 0; k < 4; k++) begin
      foreach (gen[k].frames[i]) begin
        if (!gen[k].frames[i].orphan && gen[k].frames[i].trained
            && gen[k].frames[i].first_symbol + TRAIN_SYMBOLS <= symbols) begin
          metric = window_metric(k, int'(gen[k].frames[i].first_symbol), gen[k].id);
          check(metric == PERFECT_METRIC_PER_AMPLITUDE * peak_amplitude(gen[k].frames[i]),
                $sformatf("subcarrier %0d: own training word at lane symbol %0d has metric %0d", k,
                          gen[k].frames[i].first_symbol, metric));
          found++;
        end
      end
    end
    check(found >= 16, $sformatf("only %0d training words sent in the search state", found));

    // windows of the search steps
    highest = 0;
    windows = 0;
    id = 0;
    group = 0;
    start = 0;
    last = -1;
    for (int step = 0; ; step++) begin
      base = (group * LAGS) % 64;
      active = (64 - group * LAGS < LAGS) ? 64 - group * LAGS : LAGS;
      if (last >= 0) begin
        start = last + 1 + ((longint'(base) - (last + 1)) % 64 + 64) % 64;
      end
      last = start + active + 2046;
      if (last >= symbols) begin
        break;
      end
      if (id inside {search_ids}) begin
        for (int k = 0; k < 4; k++) begin
          for (int s = 0; s < active; s++) begin
            for (int m = 0; m < FRAME_SYMBOLS / window_length; m++) begin
              metric = window_metric(k, int'(start) + s + window_length * m, id);
              highest = (metric > highest) ? metric : highest;
              windows++;
            end
          end
        end
      end
      group++;
      if (group == GROUPS) begin
        group = 0;
        id = (id + 1) % 16;
      end
      while (step > 0 && !(id inside {search_ids})) begin
        group = 0;
        id = (id + 1) % 16;
      end
    end
    check(windows > 0, "no search window to check");
    check(highest < int'(model_thresh), $sformatf("a search window reaches metric %0d against THRESH %0d",
                                                  highest, model_thresh));
    progress($sformatf("%0d own training words found, highest metric of %0d search windows %0d",
                       found, windows, highest));

    // locks
    for (int k = 0; k < 4; k++) begin
      check(board[k].locks == 0 && !board[k].locked,
            $sformatf("subcarrier %0d locked in the search state", k));
      search_length[k] = 0;
    end
  endtask

  task automatic test_workload();
    int phases [4];
    int measure_frames;
    int carried;
    int lost;
    bit ok;
    real ratio;

    measure_frames = 6;
    pick_ids();
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
      phases[k] = early_phase();
    end
    pick_search_ids();
    search_length = '{0, 0, 0, 0, 0};
    start_run(0);
    configure({ADDRESS_ID_MASK}, {id_mask(search_ids)});
    set_phases(phases);

    // search state, from one frame after reset
    put_search_samples(FRAME_WORDS);
    search_start_ns = $realtime;
    progress("search state: every lane searches IDs that are not on the line");
    put_search_samples(4 * FRAME_WORDS);
    search_end_ns = $realtime;
    put_search_samples(64);
    check_search_state();
    $display("FIGURE search_start_ns %0.1f", search_start_ns);
    $display("FIGURE search_end_ns %0.1f", search_end_ns);

    // locked state
    configure({ADDRESS_ID_MASK}, {id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id})});
    wait_locked(4'hf, (4 * GROUPS + 4) * STEP_WORDS, "full rate");

    // Count the input words whose frames reached the FEC whole, training words included.
    wait_frame_start(0);
    progress($sformatf("measuring %0d frames", measure_frames));
    window_start_ns = $realtime;
    measuring = 1;
    put_samples(measure_frames * FRAME_WORDS);
    measuring = 0;
    window_end_ns = $realtime;
    put_samples(FRAME_WORDS + 160);

    carried = 0;
    for (longint i = 0; i < window_words; i++) begin
      ok = 1;
      for (int k = 0; k < 4; k++) begin
        if (!board[k].whole.exists(window_first[4*i + k])
            || !board[k].whole.exists(window_last[4*i + k])) begin
          ok = 0;
        end
      end
      carried += ok;
    end
    lost = int'(window_words) - carried;
    ratio = real'(carried) / real'(window_cycles);
    check(lost == 0, $sformatf("%0d input words in the window were not delivered whole", lost));
    for (int k = 0; k < 4; k++) begin
      check(board[k].whole_frames >= measure_frames,
            $sformatf("subcarrier %0d delivered %0d whole frames", k, board[k].whole_frames));
    end
    $display("FIGURE words_per_cycle %0.4f", ratio);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    $display("FIGURE locked_start_ns %0.1f", window_start_ns);
    $display("FIGURE locked_end_ns %0.1f", window_end_ns);
  endtask

  // mode B from reset

  task automatic test_mode_b();
    int phases [4];
    real release_ns;
    pick_ids();
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
      phases[k] = early_phase();
    end
    start_run(1);
    configure({ADDRESS_THRESH, ADDRESS_ID_MASK},
              {32'd12288, id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id})});
    set_phases(phases);
    wait_locked(4'hf, (4 * GROUPS + 4) * STEP_WORDS, "mode B");
    wait_frames(4'hf, 2, "mode B");

    // After a line reset the block starts on LCLKA and switches to B again.
    put_samples(rng.range(0, FRAME_WORDS));
    release_ns = release_time(ON_LCLKB, 0.1 + 0.1 * rng.range(0, 8));
    forked_reset(release_ns, 1, 0, 0.0);
    progress($sformatf("line reset, release %s", clock_phases(release_ns)));
    wait_release();
    put_idles(160);
    lane_words = 0;
    configure({ADDRESS_ID_MASK}, {id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id})});
    for (int k = 0; k < 4; k++) begin
      phases[k] = early_phase();
    end
    set_phases(phases);
    wait_locked(4'hf, (4 * GROUPS + 4) * STEP_WORDS, "mode B after line reset");
    wait_frames(4'hf, 1, "mode B after line reset");

    // Reset again in mid-traffic on LCLKB, now with mode_sel low. The block must take the
    // word in the first cycle after the reset on LCLKA and lock there, then return to B.
    for (int i = 0; i < 2; i++) begin
      put_samples(rng.range(0, FRAME_WORDS));
      line_reset_event(0, i == 0, 0.1 + 0.1 * rng.range(0, 8), 1);
      switch_mode(1);
      wait_unlocked(4'b0001, 256, "to B after the reset");
      wait_locked(4'b0001, FULL_SEARCH_WORDS + 3 * FRAME_WORDS, "back in B");
      wait_frames(4'b0001, 1, "back in B");
    end
  endtask

  // configuration packets

  task automatic test_config();
    int phases [4];
    ConfigPacket packet;
    int a;
    int b;

    // lane 1's ID sorts first, so it locks at its first step once enabled
    pick_ids();
    if (gen[1].id > gen[0].id) begin
      a = gen[1].id;
      gen[1].id = gen[0].id;
      gen[0].id = a;
    end
    a = gen[0].id;
    b = gen[1].id;
    gen[3].id = a;
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
      phases[k] = early_phase();
    end
    start_run(0);

    // Disable every lane, then enable lane 0 with a packet right behind, which must be
    // taken as a header. In it the later of two LANE_EN writes wins.
    configure({ADDRESS_LANE_EN}, {32'h0});
    configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK, ADDRESS_LANE_EN}, {32'h0, id_mask({a}), 32'h1});
    set_phases(phases);
    wait_locked(4'b0001, (GROUPS + 4) * STEP_WORDS, "lane 0 only");

    // malformed and truncated packets that would disable lane 0
    for (int kind = 0; kind < 8; kind++) begin
      packet = make_packet({ADDRESS_LANE_EN, ADDRESS_THRESH, ADDRESS_ID_MASK},
                           {32'h0, 32'hffff, id_mask({b})}, rng);
      packet.spoil(kind, rng);
      put_packet(packet, 30);
      progress($sformatf("sent malformed packet: %s", packet.label));
      put_samples(rng.range(1, 6));
    end
    for (int keep = 1; keep <= 2; keep++) begin
      packet = make_packet({ADDRESS_THRESH, ADDRESS_LANE_EN}, {32'hffff, 32'h0}, rng);
      packet.truncate(keep);
      put_packet(packet, 30);
      progress($sformatf("sent packet %s", packet.label));
      put_samples(rng.range(1, 6));
    end

    // After a malformed word, configuration words are dropped until a sample word.
    packet = make_packet({ADDRESS_LANE_EN}, {32'h0}, rng);
    packet.spoil(rng.range(0, 7), rng);
    put_packet(packet, 0);
    packet = make_packet({ADDRESS_LANE_EN}, {32'h0}, rng);
    packet.good = 0;
    put_packet(packet, 0);
    progress($sformatf("sent a good packet right behind a malformed one (%s)", packet.label));

    // A wrong THRESH write would show after MISS_LIMIT frames.
    put_samples(4 * FRAME_WORDS);
    check(board[0].locked, "lane 0 lost lock after packets that must change nothing");

    // Enable lane 1, and lane 3, whose subcarrier repeats lane 0's ID. A locked ID is never
    // displaced, so lane 3 must not lock even after its search has visited that ID.
    configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {32'hb, id_mask({a, b})});
    wait_locked(4'b0011, (GROUPS + 4) * STEP_WORDS, "lane 1 enabled");
    put_samples((GROUPS + 3) * STEP_WORDS);
    check(board[3].locks == 0, "lane 3 locked on an ID that lane 0 holds");

    // a lock on an ID that leaves ID_MASK is kept
    configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {32'h3, id_mask({b})});
    wait_frames(4'b0011, 1, "lane 0's ID out of the mask");
    configure({ADDRESS_ID_MASK}, {id_mask({a, b})});

    // One above a perfect match, so lane 0 misses once.
    configure({ADDRESS_THRESH, ADDRESS_MISS_LIMIT, ADDRESS_LANE_EN, ADDRESS_ID_MASK},
              {32'd12289, 32'd1, 32'h1, id_mask({a, b})});
    wait_unlocked(4'b0011, 2 * FRAME_WORDS, "threshold over the peak");

    // A metric equal to THRESH is a hit, so lane 0 locks again.
    configure({ADDRESS_THRESH, ADDRESS_ID_MASK}, {32'd12288, id_mask({a})});
    wait_locked(4'b0001, (GROUPS + 4) * STEP_WORDS, "threshold at the peak");
    wait_frames(4'b0001, 1, "lane 0");

    // An ID_MASK of 0 acts as all IDs, so lane 1 finds its warm ID again, outside the old mask.
    configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {32'h3, 32'h0});
    wait_locked(4'b0011, (GROUPS + 4) * STEP_WORDS, "mask 0");
    wait_frames(4'b0011, 1, "mask 0");
    for (int k = 2; k < 4; k++) begin
      check(!board[k].locked, $sformatf("disabled lane %0d is locked", k));
    end
  endtask

  // idle and configuration words inside bursts

  task automatic test_bursts();
    int phases [4];
    pick_ids();
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
      phases[k] = early_phase();
    end
    start_run(0);
    configure({ADDRESS_THRESH, ADDRESS_ID_MASK},
              {32'd12288, id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id})});
    set_phases(phases);
    idle_percent = 10;
    config_percent = 8;
    check_span = 0;
    wait_locked(4'hf, (4 * GROUPS + 4) * STEP_WORDS * 3 / 2, "bursts");
    wait_frames(4'hf, 4, "bursts");
    end_traffic();
    check(model_thresh == 12288 && model_lane_en == 4'hf
          && model_id_mask == id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id}),
          "bench configuration changed by harmless packets");
  endtask

  // Clear the lanes' LANE_EN bits under lock. They must drop at once and stay unlocked
  // while their subcarriers still carry training words, then relock once enabled.
  task automatic disable_and_return(bit [3:0] lanes, string label);
    configure({ADDRESS_LANE_EN}, {model_lane_en & ~lanes});
    wait_unlocked(lanes, 64, $sformatf("%s disabled", label));
    put_samples((GROUPS + 3) * STEP_WORDS);
    configure({ADDRESS_LANE_EN}, {model_lane_en | lanes});
    wait_locked(lanes, (GROUPS + 4) * STEP_WORDS, $sformatf("%s enabled", label));
    wait_frames(lanes, 1, $sformatf("%s enabled", label));
  endtask

  // lock at the frame phases next to a frame boundary

  task automatic test_phases();
    int phases [4];
    int slot;
    bit [3:0] moved;

    // The first 2 LAGS rounds use group 0, where lane k takes lag slot (round + 2k) mod LAGS
    // with the straight pairing in one half and the swapped pairing in the other. The last
    // two rounds cover phases 2040 to 2047. Lane 0 carries ID 0 at phase 0, so its training
    // word starts its first search step.
    pick_ids();
    for (int k = 1; k < 4; k++) begin
      if (gen[k].id < gen[0].id) begin
        {gen[0].id, gen[k].id} = {gen[k].id, gen[0].id};
      end
    end
    gen[0].id = 0;
    start_run(0);
    configure({ADDRESS_THRESH, ADDRESS_MISS_LIMIT, ADDRESS_ID_MASK},
              {32'd12288, 32'd1, id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id})});

    for (int round = 0; round < 2 * LAGS + 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        slot = (round + 2 * k) % LAGS;
        phases[k] = (round < 2 * LAGS) ? slot : 2040 + 4 * (round - 2 * LAGS) + k;
      end
      progress($sformatf("round %0d phases %0d %0d %0d %0d", round, phases[0], phases[1],
                         phases[2], phases[3]));
      if (round == 0) begin
        for (int k = 0; k < 4; k++) begin
          gen[k].swap = k % 2;
        end
        set_phases(phases);
      end else begin

        // Stop the training words, and move each lane to its new phase as soon as its
        // lock drops, before its next search step passes that phase.
        moved = 4'h0;
        for (int k = 0; k < 4; k++) begin
          gen[k].trained = 0;
        end
        for (int i = 0; i < 3 * FRAME_WORDS && moved != 4'hf; i++) begin
          put_sample();
          for (int k = 0; k < 4; k++) begin
            if (!moved[k] && !board[k].locked) begin
              gen[k].trained = 1;
              gen[k].swap = (round < 2 * LAGS) ? (round / LAGS + k) % 2 : rng.chance(50);
              gen[k].rotation = rng.range(0, 3);
              gen[k].set_phase(phases[k], 4 * lane_words);
              moved[k] = 1'b1;
            end
          end
        end
        check(moved == 4'hf, $sformatf("round %0d: lanes %b kept their locks", round, ~moved));
      end
      wait_locked(4'hf, (4 * GROUPS + 4) * STEP_WORDS, $sformatf("round %0d", round));
      wait_frames(4'hf, 1, $sformatf("round %0d", round));
    end
  endtask

  // locks at a threshold equal to the clean metric

  task automatic test_margins();
    localparam int TILT = 4;
    localparam int ROUNDS = 8;
    int lags [4];
    int phases [4];
    bit [3:0] moved;

    // Lane 0's lag 13 is slot 6 of group 1, which takes its signs from the second command
    // entry and the last tap. The other lanes use slots 3, 4 and 0 of group 0. Rotation and
    // swap change from round to round, so that each half sum of each pairing leads once.
    lags = '{13, 3, 4, 0};
    pick_ids();
    for (int k = 0; k < 4; k++) begin
      gen[k].tilt = TILT;
    end
    start_run(0);
    configure({ADDRESS_THRESH, ADDRESS_MISS_LIMIT, ADDRESS_ID_MASK},
              {PERFECT_METRIC_PER_AMPLITUDE * (AMPLITUDE + TILT), 32'd1,
               id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id})});
    check_span = 0;
    split_training = 1;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < 4; k++) begin
        phases[k] = 64 * rng.range(0, 31) + lags[k];
      end
      progress($sformatf("round %0d phases %0d %0d %0d %0d", round, phases[0], phases[1],
                         phases[2], phases[3]));
      if (round == 0) begin
        for (int k = 0; k < 4; k++) begin
          gen[k].rotation = k;
          gen[k].swap = k / 2;
        end
        set_phases(phases);
      end else begin

        // Stop the training words and move each lane as soon as its lock drops.
        moved = 4'h0;
        for (int k = 0; k < 4; k++) begin
          gen[k].trained = 0;
        end
        for (int i = 0; i < 3 * FRAME_WORDS && moved != 4'hf; i++) begin
          put_split_sample();
          for (int k = 0; k < 4; k++) begin
            if (!moved[k] && !board[k].locked) begin
              gen[k].trained = 1;
              gen[k].rotation = (round + k) % 4;
              gen[k].swap = (round / 4 + k / 2) % 2;
              gen[k].set_phase(phases[k], 4 * lane_words);
              moved[k] = 1'b1;
            end
          end
        end
        check(moved == 4'hf, $sformatf("round %0d: lanes %b kept their locks", round, ~moved));
      end
      wait_locked(4'hf, (4 * GROUPS + 4) * STEP_WORDS, $sformatf("round %0d", round));
      wait_frames(4'hf, 1, $sformatf("round %0d", round));
    end
    split_training = 0;
  endtask

  // peak selection between lanes that receive one ID

  task automatic test_peaks();
    int phases [4];
    int x;
    int y;
    int locks;

    // Lanes 0 and 2 receive ID x at equal strength, so the lower lane keeps the candidate.
    // Lanes 1 and 3 receive ID y, lane 3 stronger, so it displaces lane 1. ID y sorts first.
    pick_ids();
    x = gen[0].id;
    y = gen[1].id;
    if (y > x) begin
      {x, y} = {y, x};
    end
    gen[0].id = x;
    gen[2].id = x;
    gen[1].id = y;
    gen[3].id = y;
    gen[1].amplitude = 40;
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
      phases[k] = early_phase();
    end
    start_run(0);

    // Set THRESH for the weaker lane's amplitude, which the reset value does not reach.
    configure({ADDRESS_THRESH, ADDRESS_ID_MASK}, {THRESH_PER_AMPLITUDE * 40, id_mask({x, y})});
    set_phases(phases);
    wait_locked(4'b1001, (2 * GROUPS + 4) * STEP_WORDS, "strongest lanes");
    put_samples((GROUPS + 2) * STEP_WORDS);
    check(board[1].locks == 0 && board[2].locks == 0,
          $sformatf("lanes 1 and 2 locked %0d and %0d times on IDs held by lanes 3 and 0",
                    board[1].locks, board[2].locks));
    wait_frames(4'b1001, 1, "strongest lanes");

    // once lane 3 loses ID y, the weaker lane 1 takes it
    gen[3].trained = 0;
    wait_unlocked(4'b1000, 4 * FRAME_WORDS, "lane 3 lost");
    wait_locked(4'b0010, (2 * GROUPS + 4) * STEP_WORDS, "lane 1 takes ID y");
    wait_frames(4'b0011, 1, "lane 1");
    check(board[2].locks == 0, "lane 2 locked on the ID that lane 0 holds");

    // Turn lanes 1 and 3 off, and let their commands run out. Lane 3 gets its training words
    // back at full strength.
    locks = board[1].locks;
    configure({ADDRESS_LANE_EN}, {32'h5});
    wait_unlocked(4'b0010, 64, "lanes 1 and 3 off");
    gen[3].trained = 1;
    put_samples(3 * STEP_WORDS);

    // Enable lane 3 so that its report comes about 1000 symbols before its next training
    // word, and lane 1 about 256 symbols after lane 3. Lane 1's later and weaker report for
    // lane 3's candidate must not displace it.
    while (gen[3].position < 896 || gen[3].position >= 900) begin
      put_sample();
    end
    configure({ADDRESS_LANE_EN}, {32'hd});
    put_samples(64);
    configure({ADDRESS_LANE_EN}, {32'hf});
    wait_locked(4'b1000, (GROUPS + 4) * STEP_WORDS, "lane 3 first");
    put_samples((GROUPS + 2) * STEP_WORDS);
    check(board[1].locks == locks && !board[1].locked, "a later and weaker report displaced lane 3");
    wait_frames(4'b1001, 1, "lane 3 first");
  endtask

  // polarization swap before and under lock

  task automatic test_swap();
    int phases [4];
    int a;
    pick_ids();
    if (gen[2].id < gen[0].id) begin
      a = gen[2].id;
      gen[2].id = gen[0].id;
      gen[0].id = a;
    end
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = 1;
      phases[k] = early_phase();
    end
    start_run(0);
    configure({ADDRESS_THRESH, ADDRESS_LANE_EN, ADDRESS_ID_MASK},
              {32'd12288, 32'h5, id_mask({gen[0].id, gen[2].id})});
    set_phases(phases);
    wait_locked(4'b0101, (GROUPS + 5) * STEP_WORDS, "swapped");
    wait_frames(4'b0101, 1, "swapped");

    // flip the swap at frame starts, with the phase kept
    gen[0].swap = 0;
    wait_frames(4'b0101, 1, "lane 0 straight");
    gen[2].swap = 0;
    gen[0].swap = 1;
    wait_frames(4'b0101, 2, "lane 0 swapped, lane 2 straight");
    check(all_locked(4'b0101), "fec_lock fell across a swap change");
    disable_and_return(4'b0101, "lanes 0 and 2");
  endtask

  // loss of training words and relock

  task automatic test_loss();
    int phases [4];
    int locks;
    int a;
    int other;
    pick_ids();
    if (gen[3].id < gen[1].id) begin
      a = gen[3].id;
      gen[3].id = gen[1].id;
      gen[1].id = a;
    end
    other = gen[0].id;
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
      phases[k] = early_phase();
    end
    start_run(0);
    configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {32'ha, id_mask({gen[1].id, gen[3].id})});
    set_phases(phases);
    wait_locked(4'b1010, (GROUPS + 5) * STEP_WORDS, "start");
    wait_frames(4'b1010, 1, "start");

    // two misses stay under the reset limit of 3
    wait_frame_start(1);
    gen[1].trained = 0;
    put_samples(FRAME_WORDS + 8);
    gen[1].trained = 1;
    put_samples(FRAME_WORDS);
    check(board[1].locked, "lane 1 lost lock after two misses");
    progress("lane 1 missed two training words and kept its lock");

    // Stop lane 1 and change lane 3's ID. Each returns as soon as its lock drops, so that
    // the search from the warm ID finds it at once.
    a = gen[3].id;
    gen[1].trained = 0;
    gen[3].id = other;
    for (int i = 0; i < 5 * FRAME_WORDS && !all_unlocked(4'b1010); i++) begin
      put_sample();
      if (!board[1].locked) begin
        gen[1].trained = 1;
      end
      if (!board[3].locked) begin
        gen[3].id = a;
      end
    end
    check(all_unlocked(4'b1010), "lanes 1 and 3 kept their locks after lost training words");
    gen[1].trained = 1;
    gen[3].id = a;
    wait_locked(4'b1010, (GROUPS + 4) * STEP_WORDS, "training back");
    wait_frames(4'b1010, 1, "training back");

    // limit 1, then 0, which acts as 1
    configure({ADDRESS_MISS_LIMIT}, {32'd1});
    gen[1].trained = 0;
    wait_unlocked(4'b0010, 3 * FRAME_WORDS, "limit 1");
    gen[1].trained = 1;
    configure({ADDRESS_MISS_LIMIT}, {32'd0});
    gen[3].trained = 0;
    wait_unlocked(4'b1000, 3 * FRAME_WORDS, "limit 0");
    gen[3].trained = 1;
    wait_locked(4'b1010, (GROUPS + 4) * STEP_WORDS, "relock");
    wait_frames(4'b1010, 1, "relock");
    disable_and_return(4'b1010, "lanes 1 and 3");

    // Clear a lane's LANE_EN bit while it holds a candidate, about 770 words after its lock
    // dropped: past the report of its first search step and before the confirming window.
    for (int k = 1; k < 4; k += 2) begin
      locks = board[k].locks;
      gen[k].trained = 0;
      wait_unlocked(4'h1 << k, 3 * FRAME_WORDS, $sformatf("lane %0d missed", k));
      gen[k].trained = 1;
      put_samples(760);
      configure({ADDRESS_LANE_EN}, {model_lane_en & ~(32'h1 << k)});
      put_samples(3 * FRAME_WORDS);
      check(board[k].locks == locks, $sformatf("lane %0d locked after losing its LANE_EN bit", k));
      configure({ADDRESS_LANE_EN}, {model_lane_en | (32'h1 << k)});
      wait_locked(4'h1 << k, (GROUPS + 4) * STEP_WORDS, $sformatf("lane %0d enabled", k));
      wait_frames(4'h1 << k, 1, $sformatf("lane %0d enabled", k));
    end
  endtask

  // resets in mid-traffic

  task automatic line_reset_event(bit with_fclk, bit config_first, real fraction, bit from_b = 0);
    real release_ns;
    int phases [4];
    ConfigPacket packet;
    release_ns = release_time(ON_LCLKA, fraction);
    forked_reset(release_ns, 1, with_fclk, config_first ? 0.37 : -0.37);

    // A reset returns every mux to LCLKA, so the front end follows once lrst_n is low.
    if (from_b) begin
      while ($realtime < reset_assert_ns) begin
        put_sample();
      end
      mode_sel = 1'b0;
      set_line_clock(0);
      progress("line reset asserted in mode B, front end back on LCLKA");
    end
    progress($sformatf("%s reset, release %s", with_fclk ? "line and FCLK" : "line",
                       clock_phases(release_ns)));
    wait_release();
    check(all_unlocked(4'hf), "fec_lock high at the end of a line reset");

    // line-clock edges inside the reset take no word
    for (int i = 2; i < RESET_FIRST_EDGE - 2; i++) begin
      put_sample();
    end

    // The last cycle before the first one taken holds the header of a packet that would
    // disable lane 0. Were it taken, the next header would be read as its body.
    if (config_first) begin
      packet = make_packet({ADDRESS_LANE_EN}, {32'h0}, rng);
      put_config(packet.words[0]);
    end else begin
      put_sample();
    end
    lane_words = 0;
    phases = '{0, 0, 0, 0};
    phases[0] = early_phase();
    progress($sformatf("%s word in the first cycle after the reset",
                       config_first ? "configuration" : "sample"));
    if (config_first) begin
      configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {32'h1, id_mask({gen[0].id})});
      set_phases(phases);
    end else begin
      set_phases(phases);
      put_sample();
      configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {32'h1, id_mask({gen[0].id})});
    end
    wait_locked(4'b0001, (GROUPS + 4) * STEP_WORDS, "after line reset");
    wait_frames(4'b0001, 1, "after line reset");
  endtask

  task automatic fclk_reset_event(bit config_first, real fraction);
    real release_ns;
    bit [3:0] lanes;
    int first;
    int last;
    Frame f;

    lanes = 4'h0;
    for (int k = 0; k < 4; k++) begin
      lanes[k] = board[k].locked;
    end
    release_ns = release_time(ON_FCLK, fraction);
    forked_reset(release_ns, 0, 1, 0.0);
    progress($sformatf("FCLK reset, release %s", clock_phases(release_ns)));
    wait_release();

    // first cycle after the reset
    if (config_first) begin
      configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {model_lane_en, model_id_mask});
    end else begin
      put_sample();
    end

    // Output resumes at the next frame start. No whole frame may be skipped.
    for (int k = 0; k < 4; k++) begin
      if (lanes[k]) begin
        first = -1;
        last = -1;
        for (int i = gen[k].next_index - 3; i < gen[k].next_index; i++) begin
          f = gen[k].find(i);
          if (f != null && !f.orphan) begin
            if (first < 0 && (f.payload_start < 0 || f.payload_start > reset_assert_ns - 100.0)) begin
              first = i;
            end
            if (last < 0 && (f.payload_start < 0 || f.payload_start > reset_release_ns)) begin
              last = i;
            end
          end
        end
        board[k].expect_range(first < 0 ? gen[k].next_index : first,
                              last < 0 ? gen[k].next_index : last);
      end
    end
    put_samples(48);
    for (int k = 0; k < 4; k++) begin
      check(board[k].locked == lanes[k], $sformatf("fec_lock[%0d] did not return after an FCLK reset", k));
      board[k].ignore_lock = 0;
    end
    wait_frames(lanes, 1, "after FCLK reset");
  endtask

  task automatic test_resets();
    int phases [4];
    real fractions [4];

    // Lane 0 takes a high ID, so without its ID_MASK write after a line reset its search
    // would run long.
    pick_ids();
    for (int k = 1; k < 4; k++) begin
      if (gen[k].id > gen[0].id) begin
        {gen[0].id, gen[k].id} = {gen[k].id, gen[0].id};
      end
    end
    if (gen[0].id < 10) begin
      gen[0].id = rng.range(10, 15);
    end
    for (int k = 0; k < 4; k++) begin
      phases[k] = early_phase();
    end
    start_run(0);
    configure({ADDRESS_ID_MASK}, {id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id})});
    set_phases(phases);
    wait_locked(4'hf, (4 * GROUPS + 4) * STEP_WORDS, "start");
    wait_frames(4'hf, 1, "start");

    // FCLK resets with every lane delivering, then line resets that bring back lane 0 only
    fractions = '{0.08, 0.33, 0.58, 0.83};
    for (int i = 0; i < 4; i++) begin
      put_samples(rng.range(100, 400));
      fclk_reset_event(i % 2, fractions[i] + 0.03 * rng.range(0, 3));
    end
    for (int i = 0; i < 2; i++) begin
      put_samples(rng.range(100, 300));
      line_reset_event(0, i % 2, fractions[i + 1] + 0.03 * rng.range(0, 3));
    end
    for (int i = 0; i < 2; i++) begin
      put_samples(rng.range(100, 300));
      line_reset_event(1, (i + 1) % 2, fractions[(i + 3) % 4] + 0.03 * rng.range(0, 3));
    end
  endtask

  // resets at each step of one FIFO transfer into FCLK

  // The FIFO writes the word of a sample on the 7th line edge after its pin cycle. The lane
  // input registers it on edges 1 and 2, the capture stage on edge 3, the macros on edge 4,
  // the deframer's read register on edge 5 and its output on edge 6. The first FCLK edge
  // after the write takes the write pointer into the first synchronizer stage, the second into
  // the second stage, the third reads the word and the fourth raises fec_valid.
  localparam int FIFO_WRITE_EDGE = 7;
  localparam string FIFO_STEPS [4] = '{"write", "first synchronizer stage",
                                       "second synchronizer stage", "read"};

  bit fifo_watch;
  int fifo_words;
  real fifo_valid_ns;

  always @(negedge fclk) begin
    if (fifo_watch && fec_valid[0] === 1'b1) begin
      if (fifo_words == 0) begin
        fifo_valid_ns = $realtime;
      end
      fifo_words++;
    end
  end

  function automatic real fclk_after(real at);
    return next_edge(at + 0.001, FCLK_START + FCLK_HALF, FCLK_HALF);
  endfunction

  // FIFO write edge of the sample word put on the pins last
  function automatic real fifo_write_ns();
    return $realtime - DRIVE_DELAY + FIFO_WRITE_EDGE * line_period_ns;
  endfunction

  // Edge that ends the cycle of a transfer step. The reset asserts 0.2 ns before it, so this
  // edge is the first one that sees it and every earlier step has been taken.
  function automatic real fifo_step_ns(real write_ns, int step);
    if (step == 0) begin
      return write_ns;
    end
    return fclk_after(write_ns) + (step - 1) * 2.0 * FCLK_HALF;
  endfunction

  // Lanes 1 to 3 never carry an ID of the mask, so only lane 0 may lock. THRESH is drawn at 75%
  // to 83% of the matched metric (12,288), to keep the other lanes from false candidates on
  // windows that cover part of another ID's training word.
  function automatic int unsigned fifo_thresh();
    return rng.range(9216, 10240);
  endfunction

  function automatic int unsigned fifo_lanes();
    return 1 | (rng.range(0, 7) << 1);
  endfunction

  function automatic int unsigned fifo_mask();
    int unsigned mask;
    mask = rng.range(0, 65535) | 2;
    mask[0] = 1'b0;
    for (int k = 1; k < 4; k++) begin
      mask[gen[k].id] = 1'b0;
    end
    return mask;
  endfunction

  // After a line reset, two search commands of ID 0 run before the ID_MASK write acts, and ID 1
  // group 0 then starts at lane symbol 4,160. A phase 256 to 390 symbols into the frame is
  // checked at the first window after the candidate, which saves up to one frame per relock.
  function automatic int fifo_phase();
    return 64 * rng.range(4, 5) + rng.range(0, visor_pkg::LAGS - 1);
  endfunction

  // Take a configuration packet in the first cycle after lrst_n rises and relock lane 0. Lane 0
  // carries ID 1, so only a packet taken there lets it lock before the search has passed every
  // group of ID 0. The cycle before holds the header of a packet that would disable lane 0,
  // which must not be taken.
  task automatic fifo_first_cycle_relock(string label);
    int phases [4];
    ConfigPacket packet;
    check(all_unlocked(4'hf), $sformatf("%s: fec_lock high at the end of a line reset", label));
    for (int i = 2; i < RESET_FIRST_EDGE - 2; i++) begin
      put_sample();
    end
    packet = make_packet({ADDRESS_LANE_EN}, {32'h0}, rng);
    put_config(packet.words[0]);
    configure({ADDRESS_LANE_EN, ADDRESS_ID_MASK, ADDRESS_THRESH},
              {fifo_lanes(), fifo_mask(), fifo_thresh()});
    lane_words = 0;
    phases = '{0, 0, 0, 0};
    phases[0] = fifo_phase();
    set_phases(phases);
    wait_locked(4'b0001, 6 * STEP_WORDS, label);
    wait_frames(4'b0001, 1, label);
  endtask

  // Bring the block to a random reachable state ahead of a reset: random sample, idle and
  // configuration traffic, then new values in every register, which turn lanes 1 to 3 on or off
  // and leave them searching at random points of their ID walk.
  task automatic fifo_random_state();
    idle_percent = rng.range(0, 40);
    config_percent = rng.range(0, 20);
    repeat (rng.range(1, 96)) begin
      put_traffic();
    end
    idle_percent = 0;
    config_percent = 0;
    gap_left = 0;
    end_traffic();
    configure({ADDRESS_THRESH, ADDRESS_MISS_LIMIT, ADDRESS_LANE_EN, ADDRESS_ID_MASK},
              {fifo_thresh(), rng.range(1, 15), fifo_lanes(), fifo_mask()});
  endtask

  // word of lane 0's frame that the deframer reads for the next sample word
  function automatic int fifo_read_word();
    return (gen[0].position / 4 + FRAME_WORDS - 63) % FRAME_WORDS;
  endfunction

  task automatic fifo_reset_event(bit line, bit fclk_domain, int step);
    real write_ns;
    real lead;
    real expected_ns;
    real step_ns;
    int first_frame;
    int sent;
    int kept;
    ConfigPacket packet;
    string kind;
    kind = line ? (fclk_domain ? "line and FCLK" : "line") : "FCLK";
    fifo_random_state();

    // Start with the pins in payload word 10 of lane 0's frame for an FCLK reset. The deframer
    // reads 63 words behind, so the FIFO then takes words from the end of the frame before. A
    // line reset only needs the deframer inside a payload.
    if (line) begin
      while (!(fifo_read_word() inside {[TRAIN_SYMBOLS / 4 + 4 : FRAME_WORDS - 12]})) begin
        put_sample();
      end
    end else begin
      while (!(gen[0].position inside {[TRAIN_SYMBOLS + 40 : TRAIN_SYMBOLS + 43]})) begin
        put_sample();
      end
    end

    // Idle until the first FCLK edge after the write is 0.3 to 0.7 ns away, so that no edge
    // of either clock lies near another and each step has a cycle of its own.
    put_idles(12);
    do begin
      put_idle();
      write_ns = fifo_write_ns() + line_period_ns;
      lead = fclk_after(write_ns) - write_ns;
    end while (lead < 0.3 || lead > 0.7);

    // A lone word must leave the FIFO exactly when the steps above say.
    fifo_words = 0;
    fifo_watch = 1;
    put_sample();
    expected_ns = fclk_after(fifo_write_ns()) + 7.0 * FCLK_HALF;
    put_idles(14);
    fifo_watch = 0;
    check(fifo_words == 1, $sformatf("%0d words out for one lone word, expected 1", fifo_words));
    check(fifo_valid_ns > expected_ns - 0.01 && fifo_valid_ns < expected_ns + 0.01,
          $sformatf("lone word seen at %0.3f ns, expected %0.3f ns", fifo_valid_ns, expected_ns));

    // Send a second lone word and assert the reset inside the cycle of the chosen step.
    put_sample();
    write_ns = fifo_write_ns();
    step_ns = fifo_step_ns(write_ns, step);
    forked_reset(step_ns - 0.2 + (line ? LINE_RESET_NS : FCLK_RESET_NS), line, fclk_domain, 0.0);
    progress($sformatf("%s reset in the %s cycle of a lone word, FIFO write at %0.3f ns, asserted at %0.3f ns",
                       kind, FIFO_STEPS[step], write_ns, reset_assert_ns));

    // Leave a packet that would disable every lane unfinished at the reset. A line reset must
    // discard it, and after an FCLK reset the next sample word ends it.
    packet = make_packet({ADDRESS_LANE_EN, ADDRESS_ID_MASK}, {32'h0, 32'h1}, rng);
    sent = 0;
    kept = rng.range(1, 2);
    while ($realtime < reset_assert_ns) begin
      if (sent < kept) begin
        put_config(packet.words[sent]);
        sent++;
      end else begin
        put_idle();
      end
    end
    wait_release();

    // The line side runs on through an FCLK reset. The word just sent, in the first cycle
    // after the release, lies early in the payload of the next frame. That frame must be the
    // first one delivered, whole and starting with fec_sof, and the lone word and the rest of
    // its own frame are dropped.
    if (!line) begin
      first_frame = gen[0].current.index;
      check(gen[0].position > TRAIN_SYMBOLS && gen[0].position < TRAIN_SYMBOLS + 4 * 40,
            $sformatf("first word after the FCLK reset at frame symbol %0d, not early in the payload",
                      gen[0].position));
      board[0].expect_range(first_frame, first_frame);
      put_samples(48);
      check(board[0].locked, "fec_lock[0] did not return after an FCLK reset");
      for (int k = 0; k < 4; k++) begin
        board[k].ignore_lock = 0;
      end
      wait_frames(4'b0001, 1, $sformatf("after the FCLK reset in the %s cycle", FIFO_STEPS[step]));
      check(board[0].frame.index == first_frame,
            $sformatf("frame %0d delivered after the FCLK reset, expected frame %0d", board[0].frame.index,
                      first_frame));
      return;
    end
    fifo_first_cycle_relock($sformatf("after the %s reset in the %s cycle", kind, FIFO_STEPS[step]));
  endtask

  // Start the test with both resets overlapping in a random order, lrst_n low for 8 ns and frst_n
  // for 4 ns, so that either one is released last.
  task automatic fifo_start_reset();
    real start_ns;
    real line_fall;
    real fclk_fall;
    real last_rise;
    mode_sel = 1'b0;
    set_line_clock(0);
    fe_valid = 1'b0;
    fe_ctrl = 1'b0;
    fe_data = '0;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    start_ns = $realtime;
    if (rng.chance(50)) begin
      line_fall = start_ns + 0.1;
      fclk_fall = start_ns + 6.1;
      progress("start: lrst_n asserted first, frst_n released last");
    end else begin
      fclk_fall = start_ns + 0.1;
      line_fall = start_ns + 2.1;
      progress("start: frst_n asserted first, lrst_n released last");
    end
    reset_release_ns = line_fall + LINE_RESET_NS;
    last_rise = (fclk_fall + FCLK_RESET_NS > reset_release_ns) ? fclk_fall + FCLK_RESET_NS : reset_release_ns;
    fork
      begin
        #(line_fall - $realtime);
        lrst_n = 1'b0;
        #(LINE_RESET_NS);
        lrst_n = 1'b1;
      end
      begin
        #(fclk_fall - $realtime);
        frst_n = 1'b0;
        #(FCLK_RESET_NS);
        frst_n = 1'b1;
      end
      begin
        #(last_rise - $realtime);
        id_low = 4'hf;
        monitor_on = 1;
      end
    join_none
    wait_release();
  endtask

  // A random start state here means that every reset follows random traffic and register
  // writes (fifo_random_state), with lanes 1 to 3 on or off and searching. The bench never sets
  // the block's flops. The start reset meets the state that the run's earlier tests left, or the
  // simulator's initial values when this test runs first: zeros on RTL in the sign-off runs,
  // random values and all ones on the netlists. Not covered here: lane 0 is locked at every
  // reset and its FIFO holds no more than the lone word, the other FIFOs are empty, and no mode
  // switch is running. test_resets resets the block with all four FIFOs carrying traffic.
  task automatic test_fifo_resets();
    int kinds [$];
    int pick;

    pick_ids();
    for (int k = 1; k < 4; k++) begin
      if (gen[k].id == 1) begin
        gen[k].id = gen[0].id;
      end
    end
    gen[0].id = 1;
    fifo_start_reset();
    fifo_first_cycle_relock("after the start reset");

    // Every step of the transfer gets each reset alone and both together, in a random order.
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 4; step++) begin
        kinds.push_back(4 * kind + step);
      end
    end
    while (kinds.size() > 0) begin
      pick = rng.range(0, kinds.size() - 1);
      case (kinds[pick] / 4)
        0: fifo_reset_event(0, 1, kinds[pick] % 4);
        1: fifo_reset_event(1, 0, kinds[pick] % 4);
        default: fifo_reset_event(1, 1, kinds[pick] % 4);
      endcase
      kinds.delete(pick);
    end
  endtask

  // mode switch under traffic

  task automatic switch_mode(bit to_b);
    for (int k = 0; k < 4; k++) begin
      board[k].drop_allowed = 1;
      board[k].cut_allowed = 1;
    end
    mode_sel = to_b;
    progress($sformatf("mode_sel %0d", to_b));

    // The front end follows a few cycles later. Words in between never reach the FEC.
    put_samples(8);
    set_line_clock(to_b);
  endtask

  task automatic test_mode_switch();
    int phases [4];
    int order [$];
    int last;
    pick_ids();
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
      phases[k] = early_phase();
      order.push_back(k);
    end
    order.sort() with (gen[item].id);
    last = order[3];
    start_run(0);
    configure({ADDRESS_THRESH, ADDRESS_ID_MASK},
              {32'd12288, id_mask({gen[0].id, gen[1].id, gen[2].id, gen[3].id})});
    set_phases(phases);
    wait_locked(4'hf & ~(4'h1 << last), (3 * GROUPS + 4) * STEP_WORDS, "mode A");
    wait_frames(4'hf & ~(4'h1 << last), 1, "mode A");

    // Switch as a locked lane's training word ends, so its check report is pending, while
    // the last lane still searches with commands in flight.
    while (gen[order[2]].position < 60 || gen[order[2]].position >= 64) begin
      put_sample();
    end
    check(!board[last].locked, "the last lane locked before the switch");
    switch_mode(1);
    wait_unlocked(4'hf, 256, "to B");
    put_samples(2 * FRAME_WORDS);

    // back to A at a random point
    put_samples(rng.range(0, FRAME_WORDS));
    switch_mode(0);
    wait_unlocked(4'hf, 256, "to A");
    wait_locked(4'hf, FULL_SEARCH_WORDS + 3 * FRAME_WORDS, "back in A");
    wait_frames(4'hf, 1, "back in A");
  endtask

  // exact search schedule from reset

  // Lane symbol of the training word that confirms a lock on ID x at phase p, for a lane that
  // searches every ID from ID 0 with both first commands taken before its first sample word and
  // a sample word in every cycle after it. The search report leaves the lane 10 edges after the
  // pin cycle of the step's last word, the top takes it at the next edge, and the check command
  // is taken three edges later and applies from the word on the pins in that cycle.
  function automatic longint confirm_symbol(int x, int p);
    longint start;
    longint last;
    longint arm;
    int base;
    int active;
    start = 0;
    last = -1;
    for (int id = 0; id <= x; id++) begin
      for (int g = 0; g < GROUPS; g++) begin
        base = (g * LAGS) % 64;
        active = (64 - g * LAGS < LAGS) ? 64 - g * LAGS : LAGS;
        if (last >= 0) begin
          start = last + 1 + ((longint'(base) - (last + 1)) % 64 + 64) % 64;
        end
        last = start + active + 2046;
        if (id == x && g == (p % 64) / LAGS) begin
          arm = 4 * (last / 4 + 14);
          return arm + ((longint'(p) - arm) % FRAME_SYMBOLS + FRAME_SYMBOLS) % FRAME_SYMBOLS;
        end
      end
    end
    return -1;
  endfunction

  // Sample words after which the last one sent is on the pins in the cycle before the lane takes
  // the check command of a candidate from step (ID 0, group 0).
  function automatic longint first_arm_word();
    return longint'((LAGS - 1 + 2046) / 4 + 14);
  endfunction

  // Wait for lane 0's lock and hold it to the training word that the schedule gives.
  task automatic expect_exact_lock(int x, int p, string label);
    longint expected;
    expected = confirm_symbol(x, p);
    wait_locked(4'b0001, FULL_SEARCH_WORDS, label);
    check(board[0].locked_id == x, $sformatf("%s: lane 0 locked on ID %0d, expected %0d", label,
                                             board[0].locked_id, x));
    check(board[0].confirm_symbol == expected,
          $sformatf("%s: lane 0 confirmed with the training word at lane symbol %0d, expected %0d",
                    label, board[0].confirm_symbol, expected));
    progress($sformatf("%s: lock on ID %0d confirmed at lane symbol %0d", label, x, expected));
  endtask

  // a false candidate

  task automatic test_false_candidate();
    int phases [4];
    int p;

    // Lane 0 carries one training word of ID 0, then ID 1 at the same phase, so step (0, 0)
    // reports a hit that its check window cannot confirm. Search steps never pause, so the lock
    // on ID 1 comes exactly where the undisturbed schedule puts it. The phase falls a few
    // symbols after the check command of step (1, 0), where a step start one window late would
    // move the lock by a frame.
    pick_ids();
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = (k == 0);
      gen[k].swap = rng.chance(50);
    end
    gen[0].id = 0;
    p = 128 + rng.range(0, LAGS - 1);
    start_run(0);
    phases = '{p, 0, 0, 0};
    set_phases(phases);
    while (gen[0].current == null || gen[0].current.orphan || gen[0].position < TRAIN_SYMBOLS) begin
      put_sample();
    end
    gen[0].id = 1;
    progress($sformatf("one training word of ID 0 at phase %0d, then ID 1", p));
    expect_exact_lock(1, p, "after a false candidate");
    check(board[0].locks == 1, $sformatf("lane 0 locked %0d times", board[0].locks));
    wait_frames(4'b0001, 1, "after a false candidate");
  endtask

  // check commands that meet a line reset and a flush

  task automatic test_check_clear();
    int phases [4];
    int p;
    real release_ns;

    // Lane 0 carries ID 0, which step (0, 0) finds. The top presents the arming check command
    // in the cycle before the lane takes it, and a line reset is asserted inside that cycle.
    pick_ids();
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = (k == 0);
    end
    gen[0].id = 0;
    p = 64 * rng.range(2, 31) + rng.range(0, LAGS - 1);
    start_run(0);
    phases = '{p, 0, 0, 0};
    set_phases(phases);
    while (lane_words < first_arm_word()) begin
      put_sample();
    end
    release_ns = $realtime + 0.3 + LINE_RESET_NS;
    forked_reset(release_ns, 1, 0, 0.0);
    progress($sformatf("line reset asserted with the check command of phase %0d pending", p));
    wait_release();
    put_idles(24);
    lane_words = 0;
    p = 64 * rng.range(2, 31) + rng.range(0, LAGS - 1);
    phases = '{p, 0, 0, 0};
    set_phases(phases);
    expect_exact_lock(0, p, "after the reset");
    wait_frames(4'b0001, 1, "after the reset");

    // Restart the search with a reset, then change mode_sel so that the top's flush rises with
    // the check command's valid. The lane takes the command two cycles before its clear rises.
    release_ns = release_time(ON_LCLKA, 0.5);
    forked_reset(release_ns, 1, 0, 0.0);
    wait_release();
    put_idles(24);
    lane_words = 0;
    p = 64 * rng.range(2, 31) + rng.range(0, LAGS - 1);
    phases = '{p, 0, 0, 0};
    set_phases(phases);
    while (lane_words < first_arm_word() - 3) begin
      put_sample();
    end
    progress($sformatf("mode_sel changed three cycles before the check command of phase %0d", p));
    switch_mode(1);
    wait_unlocked(4'hf, 256, "to B");
    wait_locked(4'b0001, FULL_SEARCH_WORDS, "mode B after the flush");
    wait_frames(4'b0001, 1, "mode B after the flush");
  endtask

  // lock checks on any lane

  // Wait for a lane's lock and hold it to the expected ID and confirming training word.
  task automatic expect_lane_lock(int lane, int id, longint symbol, longint limit, string label);
    wait_locked(4'h1 << lane, limit, label);
    if (!board[lane].locked) begin
      return;
    end
    check(board[lane].locked_id == id, $sformatf("%s: lane %0d locked on ID %0d, expected %0d", label,
                                                 lane, board[lane].locked_id, id));
    check(board[lane].confirm_symbol == symbol,
          $sformatf("%s: lane %0d confirmed with the training word at lane symbol %0d, expected %0d",
                    label, lane, board[lane].confirm_symbol, symbol));
    progress($sformatf("%s: lane %0d locked on ID %0d, confirmed at lane symbol %0d", label, lane,
                       id, symbol));
  endtask

  // equal peaks on two lanes

  task automatic test_tie();
    int phases [4];
    int p;

    // Lanes 0 and 1 carry ID 0 at one phase, found by slot 3 of step (0, 0), so that their
    // reports reach the top in one cycle with equal metrics. Lane 0 is decided first and
    // keeps the candidate. The carrier is turned by 180 degrees, and the amplitude rises by
    // one from the first word that starts at training symbol 32 or later. Every half sum of
    // the YY correlator is then negative and 29 to 32 above a multiple of 64 in magnitude.
    pick_ids();
    p = 64 * rng.range(1, 30) + 3;
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = (k < 2);
      gen[k].swap = 0;
      gen[k].rotation = 2;
      phases[k] = p;
    end
    gen[0].id = 0;
    gen[1].id = 0;
    start_run(0);
    set_phases(phases);
    progress($sformatf("lanes 0 and 1 carry ID 0 at phase %0d", p));

    for (int i = 0; i < 3 * STEP_WORDS && !board[0].locked && !board[1].locked; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (gen[k].current != null && gen[k].current.trained && gen[k].position inside {[32:35]}) begin
          gen[k].current.amplitude = AMPLITUDE + 1;
        end
      end
      put_sample();
    end
    check(board[1].locks == 0, "lane 1 took the candidate that lane 0 reported with an equal metric");
    expect_lane_lock(0, 0, confirm_symbol(0, p), 0, "equal peaks");
  endtask

  // reports of two lanes in consecutive cycles, and a lane restart after a mode switch

  task automatic test_lane_order();
    int phases [4];
    int p;

    // Lane 1 carries ID 0 at a phase of slot 1 in step (0, 1), inside the first half of
    // that step's windows.
    pick_ids();
    p = 64 * rng.range(1, 14) + LAGS + 1;
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = (k == 1);
      gen[k].swap = rng.chance(50);
      phases[k] = p;
    end
    gen[1].id = 0;
    start_run(0);
    set_phases(phases);
    progress($sformatf("lane 1 carries ID 0 at phase %0d", p));
    expect_lane_lock(1, 0, confirm_symbol(0, p), 4 * STEP_WORDS, "slot 1 of group 1");

    // Keep lane 2 alone and switch to mode B. Lane 3 still has search steps queued, which
    // the flush must clear. THRESH is set for lane 2's weaker amplitude below.
    configure({ADDRESS_THRESH, ADDRESS_LANE_EN}, {THRESH_PER_AMPLITUDE * 40, 32'h4});
    switch_mode(1);
    put_idles(160);

    // Lane 2 carries ID 0 weakly at a phase of step (0, 2), lane 3 strongly at a phase of step
    // (0, 1). Lane 3 starts its search 512 words after lane 2, so its report comes one cycle
    // before lane 2's and takes the candidate. Lane 2 must not take it over.
    lane_words = 0;
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = (k >= 2);
      gen[k].id = (k >= 2) ? 0 : gen[k].id;
    end
    gen[2].amplitude = 40;
    phases[2] = 64 * rng.range(0, 31) + 2 * LAGS + rng.range(0, LAGS - 1);
    phases[3] = 64 * rng.range(0, 31) + LAGS + rng.range(0, LAGS - 1);
    set_phases(phases);
    progress($sformatf("mode B: lane 2 carries ID 0 at phase %0d, lane 3 at phase %0d", phases[2],
                       phases[3]));
    put_samples(FRAME_WORDS - 12);
    configure({ADDRESS_LANE_EN}, {32'hc});
    expect_lane_lock(3, 0, confirm_symbol(0, phases[3]) + FRAME_SYMBOLS, 4 * STEP_WORDS,
                     "lane 3 after lane 2");
    check(board[2].locks == 0, "lane 2 displaced lane 3 with a weaker report");
  endtask

  // search steps of the last lag group

  // Lane symbol at which search step n after reset starts, in a lane that searches one ID
  // after another from reset with a sample word in every cycle.
  function automatic longint step_start(int n);
    longint start;
    longint last;
    int base;
    int active;
    start = 0;
    last = -1;
    for (int i = 0; i <= n; i++) begin
      base = ((i % GROUPS) * LAGS) % 64;
      active = (64 - (i % GROUPS) * LAGS < LAGS) ? 64 - (i % GROUPS) * LAGS : LAGS;
      if (last >= 0) begin
        start = last + 1 + ((longint'(base) - (last + 1)) % 64 + 64) % 64;
      end
      last = start + active + 2046;
    end
    return start;
  endfunction

  task automatic test_group_end();
    int phases [4];
    longint origin;
    longint early;
    longint late;
    int p;

    // ID_MASK holds ID 0 alone, so step (0, 0) follows step (0, 9). Lane 0's first training
    // word starts in the first window of step (0, 9)
    // at a phase of the last slot of group 0. The stream then moves to another phase of group
    // 0, whose next training word also falls in step (0, 9). Step (0, 9) tests neither, so
    // the lock must come from the second step (0, 0).
    pick_ids();
    origin = step_start(GROUPS - 1);
    early = origin + 1 + ((longint'(LAGS - 1) - origin - 1) % 64 + 64) % 64;
    late = origin + rng.range(1, LAGS - 1) + 64 * rng.range(2, 28);
    p = int'(late % FRAME_SYMBOLS);
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = 0;
      phases[k] = int'(early % FRAME_SYMBOLS);
    end
    gen[0].id = 0;
    start_run(0);
    configure({ADDRESS_ID_MASK}, {32'h1});
    set_phases(phases);
    while (4 * lane_words < early - TRAIN_SYMBOLS) begin
      put_sample();
    end
    gen[0].trained = 1;
    while (4 * lane_words < early + TRAIN_SYMBOLS) begin
      put_sample();
    end
    gen[0].set_phase(p, 4 * lane_words);
    progress($sformatf("lane 0 moved from phase %0d to phase %0d in step (0, 9)", phases[0], p));
    expect_lane_lock(0, 0, confirm_symbol(1, p), 4 * STEP_WORDS, "after step (0, 9)");
  endtask

  // slot 1 at word alignments 0 and 3

  task automatic test_slot_align();
    int phases [4];
    int p;

    // THRESH is the clean metric, so a window that takes one symbol of each word from the
    // wrong place stays below it. Lane 1 carries ID 0 at lag 8 (slot 1 of group 1, alignment
    // 0), and after its lock drops at lag 15 (slot 1 of group 2, alignment 3).
    pick_ids();
    p = 64 * rng.range(0, 31) + LAGS + 1;
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = (k == 1);
      gen[k].swap = rng.chance(50);
      phases[k] = p;
    end
    gen[1].id = 0;
    start_run(0);
    configure({ADDRESS_THRESH, ADDRESS_MISS_LIMIT, ADDRESS_ID_MASK},
              {PERFECT_METRIC_PER_AMPLITUDE * AMPLITUDE, 32'd1, 32'h1});
    set_phases(phases);
    progress($sformatf("lane 1 carries ID 0 at phase %0d", p));
    expect_lane_lock(1, 0, confirm_symbol(0, p), 4 * STEP_WORDS, "alignment 0");

    // Stop the training words, and move to the new phase as soon as the lock drops.
    gen[1].trained = 0;
    wait_unlocked(4'b0010, 2 * FRAME_WORDS, "training words stopped");
    p = 64 * rng.range(0, 31) + 2 * LAGS + 1;
    gen[1].trained = 1;
    gen[1].set_phase(p, 4 * lane_words);
    progress($sformatf("lane 1 moved to phase %0d", p));
    wait_locked(4'b0010, 5 * STEP_WORDS, "alignment 3");
    check(board[1].locked_id == 0,
          $sformatf("alignment 3: lane 1 locked on ID %0d", board[1].locked_id));
    wait_frames(4'b0010, 1, "alignment 3");
  endtask

  // slots left idle by the last group

  task automatic test_idle_slots();
    int phases [4];
    longint origin;
    int y;

    // ID_MASK holds IDs 0 and y. Step (0, 9) runs slot 0 alone, and by its start the command
    // of step (y, 0) holds the entry that slot 6 used in step (0, 8). Lane 0 carries ID y at
    // the phase of slot 6 in step (y, 0) that lies 71 symbols after the start of step (0, 9),
    // so a slot 6 that ran on into step (0, 9) would report ID y there as the best window of
    // that step. Lane 1 carries ID 0 at a weaker amplitude at a phase of step (0, 9), and both
    // lanes report that step in one cycle. Lane 0 is decided first, so such a report would take
    // ID 0 and block lane 1's. Lane 1 must lock from step (0, 9) and lane 0 from step (y, 0).
    pick_ids();
    y = rng.range(1, 15);
    origin = step_start(GROUPS - 1);
    phases = '{int'((origin + 71) % FRAME_SYMBOLS), 64 * rng.range(0, 31) + 63, 0, 0};
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = (k < 2);
    end
    gen[0].id = y;
    gen[1].id = 0;
    gen[1].amplitude = 36;
    start_run(0);
    configure({ADDRESS_THRESH, ADDRESS_ID_MASK}, {THRESH_PER_AMPLITUDE * 36, id_mask({0, y})});
    set_phases(phases);
    progress($sformatf("lane 0 carries ID %0d at phase %0d, lane 1 ID 0 at phase %0d", y, phases[0],
                       phases[1]));
    expect_lane_lock(1, 0, confirm_symbol(0, phases[1]), (GROUPS + 4) * STEP_WORDS, "step (0, 9)");
    expect_lane_lock(0, y, confirm_symbol(1, phases[0]), 4 * STEP_WORDS, "step (y, 0)");
  endtask

  // FEC data between words

  bit hold_on;
  bit [3:0] hold_seen;
  bit [3:0] hold_failed;
  logic [127:0] hold_word [4];
  int hold_checked [4];

  // compare the idle data with the last word
  always @(negedge fclk) begin
    if (hold_on) begin
      for (int k = 0; k < 4; k++) begin
        if (fec_valid[k] === 1'b1) begin
          hold_word[k] = fec_data[128*k +: 128];
          hold_seen[k] = 1'b1;
        end else if (hold_seen[k]) begin
          hold_checked[k]++;
          if (fec_data[128*k +: 128] !== hold_word[k] && !hold_failed[k]) begin
            hold_failed[k] = 1'b1;
            fail($sformatf("subcarrier %0d: fec_data changed to %h without fec_valid, last word %h", k,
                           fec_data[128*k +: 128], hold_word[k]));
          end
        end
      end
    end
  end

  task automatic test_fec_hold();
    int phases [4];
    int p;

    // Lane 3 carries ID 0 at a phase of step (0, 0). Its locked frames leave FCLK cycles without
    // a word at each training word and wherever FCLK runs ahead of the line clock, and in each
    // of them both halves of the subcarrier's fec_data must hold the last word delivered.
    pick_ids();
    p = 64 * rng.range(2, 31) + rng.range(0, LAGS - 1);
    for (int k = 0; k < 4; k++) begin
      gen[k].trained = (k == 3);
      gen[k].swap = rng.chance(50);
      phases[k] = p;
    end
    gen[3].id = 0;
    start_run(0);
    set_phases(phases);
    hold_seen = '0;
    hold_failed = '0;
    hold_checked = '{0, 0, 0, 0};
    hold_on = 1;
    progress($sformatf("lane 3 carries ID 0 at phase %0d", p));
    expect_lane_lock(3, 0, confirm_symbol(0, p), 4 * STEP_WORDS, "lane 3");
    wait_frames(4'b1000, 2, "lane 3");
    hold_on = 0;
    check(hold_checked[3] >= 16, $sformatf("subcarrier 3: only %0d cycles without a word were compared",
                                           hold_checked[3]));
    progress($sformatf("subcarrier 3: fec_data held in %0d cycles without a word", hold_checked[3]));
  endtask

  // training words that overlap another ID's search windows

  // Release 1.1 reset THRESH to half the matched metric, which a partial overlap of two
  // training words can reach. The lured windows are drawn at or above it.
  localparam int LURE_FLOOR = PERFECT_METRIC_PER_AMPLITUDE * AMPLITUDE / 2;

  // Lane k carries ID y, and the window of ID x that starts offset symbols after y's training
  // word reaches LURE_FLOOR in every frame.
  function automatic void set_lure(int k, int x, int y, int offset);
    gen[k].lure_id[y] = x;
    gen[k].lure_offset[y] = offset;
    gen[k].lure_floor = LURE_FLOOR;
  endfunction

  // A random phase whose window at the given offset starts count or fewer symbols after a
  // multiple of 64 plus first, so that the group of that residue tests it.
  function automatic int lure_phase(int offset, int first, int count);
    int residue;
    residue = first + rng.range(0, count - 1);
    return (64 * rng.range(0, 31) + residue - offset + FRAME_SYMBOLS) % FRAME_SYMBOLS;
  endfunction

  // Hold every lane to its own ID: the expected number of locks, and no lock left over on a
  // lane that must stay unlocked. Words, IDs and frame starts are checked as they arrive.
  task automatic check_cross_locks(int expected [4], string label);
    for (int k = 0; k < 4; k++) begin
      check(board[k].locks == expected[k],
            $sformatf("%s: lane %0d locked %0d times, expected %0d", label, k, board[k].locks,
                      expected[k]));
      check(expected[k] > 0 || !board[k].locked, $sformatf("%s: lane %0d is locked", label, k));
      progress($sformatf("%s: lane %0d carries ID %0d, %0d locks, %0d lured windows, highest %0d",
                         label, k, gen[k].id, board[k].locks, gen[k].lure_windows,
                         gen[k].lure_highest));
      check(gen[k].lure_short == 0, $sformatf("%s: lane %0d has %0d lured windows below %0d", label,
                                              k, gen[k].lure_short, LURE_FLOOR));
    end
  endtask

  task automatic test_cross_ids();
    int phases [4];
    int expected [4];
    int phase;
    bit moved;

    // ID_MASK holds IDs 3 and 4. Lane 0 carries ID 4, so it searches ID 3 first and meets
    // ID 3's window 16 symbols into each of its frames in group 2. Lanes 2 and 3 carry ID 14,
    // which stays outside the mask, and meet ID 3's window at the same offset in group 4 or 5.
    // Lane 1 carries ID 3 in group 7 or later, so that no lane holds ID 3 while the others
    // meet its window, and a false candidate of lane 0 would be settled before lanes 2 and 3
    // report.
    pick_ids();
    gen[0].id = 4;
    gen[1].id = 3;
    gen[2].id = 14;
    gen[3].id = 14;
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
    end
    phases[0] = lure_phase(16, 2 * LAGS + 2, LAGS - 2);
    phases[1] = 64 * rng.range(0, 31) + rng.range(7 * LAGS, 63);
    phases[2] = lure_phase(16, 4 * LAGS, 2 * LAGS);
    phases[3] = lure_phase(16, 4 * LAGS, 2 * LAGS);
    for (int k = 0; k < 2; k++) begin
      set_lure(k, 3, 4, 16);
      set_lure(k, 4, 3, -16);
    end
    set_lure(2, 3, 14, 16);
    set_lure(3, 3, 14, 16);
    start_run(0);
    configure({ADDRESS_MISS_LIMIT, ADDRESS_ID_MASK}, {32'd1, id_mask({3, 4})});
    set_phases(phases);
    progress($sformatf("lanes carry IDs 4 3 14 14 at phases %0d %0d %0d %0d", phases[0], phases[1],
                       phases[2], phases[3]));
    wait_locked(4'b0011, (2 * GROUPS + 4) * STEP_WORDS, "mask 3 and 4");
    wait_frames(4'b0011, 1, "mask 3 and 4");
    expected = '{1, 1, 0, 0};
    check_cross_locks(expected, "mask 3 and 4");

    // Lane 0's subcarrier now carries ID 3 at the same phase. It misses once and searches again
    // from its warm ID 4, meeting ID 4's window 16 symbols before each frame. Lane 1's
    // subcarrier carries ID 4 once its lock has dropped, at a phase in group 0 or 1, and lane 1
    // searches ID 3 first.
    gen[0].id = 3;
    gen[1].trained = 0;
    phase = 64 * rng.range(0, 31) + rng.range(0, 2 * LAGS - 1);
    progress($sformatf("lane 0 carries ID 3 from its next frame, lane 1 ID 4 at phase %0d", phase));
    moved = 0;
    for (int i = 0; i < 3 * FRAME_WORDS && !moved; i++) begin
      put_sample();
      if (!board[1].locked) begin
        gen[1].id = 4;
        gen[1].trained = 1;
        gen[1].set_phase(phase, 4 * lane_words);
        moved = 1;
      end
    end
    check(moved, "lane 1 kept its lock without training words");
    wait_unlocked(4'b0011, 2 * FRAME_WORDS, "IDs exchanged");
    wait_locked(4'b0011, (2 * GROUPS + 4) * STEP_WORDS, "IDs exchanged");
    wait_frames(4'b0011, 1, "IDs exchanged");
    expected = '{2, 2, 0, 0};
    check_cross_locks(expected, "IDs exchanged");
  endtask

  // Let one step of a search pass, with the commands already sent, and then the report.
  task automatic search_one_step(int x);
    configure({ADDRESS_ID_MASK}, {id_mask({x})});
    put_samples(3 * STEP_WORDS + 128);
  endtask

  task automatic test_cross_pairs();
    int phases [4];
    int expected [4];

    // ID_MASK holds one ID at a time, for the first step of its search, whose group 0 tests
    // the offset of each lured window. Lane 0 carries ID 0 and meets ID 2 16 symbols into its
    // frames, lane 1 carries ID 3 and meets ID 14 16 symbols before them, lane 2 carries ID 0
    // and meets ID 1 8 symbols into them, and lane 3 carries ID 1 and meets ID 0 8 symbols
    // before them. Lanes 0 and 2 sit in groups 6 and 8, which the search of ID 0 does not
    // reach before the mask moves on.
    pick_ids();
    gen[0].id = 0;
    gen[1].id = 3;
    gen[2].id = 0;
    gen[3].id = 1;
    for (int k = 0; k < 4; k++) begin
      gen[k].swap = rng.chance(50);
    end
    set_lure(0, 2, 0, 16);
    set_lure(1, 14, 3, -16);
    set_lure(2, 1, 0, 8);
    set_lure(3, 0, 1, -8);
    phases[0] = (64 * rng.range(0, 31) + 48) % FRAME_SYMBOLS;
    phases[1] = lure_phase(-16, 0, 5);
    phases[2] = lure_phase(8, 0, LAGS);
    phases[3] = lure_phase(-8, 0, LAGS - 1);
    start_run(0);
    configure({ADDRESS_ID_MASK}, {id_mask({2})});
    set_phases(phases);
    progress($sformatf("lanes carry IDs 0 3 0 1 at phases %0d %0d %0d %0d", phases[0], phases[1],
                       phases[2], phases[3]));
    put_samples(3 * STEP_WORDS + 128);
    search_one_step(14);
    search_one_step(0);

    // Lane 3 finds its own ID in group 1 of ID 1, after lane 2 has met ID 1's window.
    search_one_step(1);
    wait_locked(4'b1000, 3 * STEP_WORDS, "mask 1");
    configure({ADDRESS_ID_MASK}, {id_mask({3})});
    wait_locked(4'b1010, 7 * STEP_WORDS, "mask 3");

    // Lane 0 locks in group 6 of ID 0, so lane 2 finds its ID held.
    configure({ADDRESS_ID_MASK}, {id_mask({0})});
    wait_locked(4'b1011, (GROUPS + 4) * STEP_WORDS, "mask 0");
    wait_frames(4'b1011, 1, "own IDs");
    expected = '{1, 1, 0, 1};
    check_cross_locks(expected, "own IDs");
  endtask

  // replay of the reference model's vectors

  function automatic void replay_take(int k, logic [127:0] data, logic sof, logic [3:0] id);
    int index;
    index = replay_seen[k]++;
    checks++;
    if (replay_words[k].size() == 0) begin
      fail($sformatf("subcarrier %0d: word %0d %h beyond the expected output", k, index, data));
      return;
    end
    if (data !== replay_words[k][0] || sof !== replay_sof[k][0] || id !== replay_id[k][0]) begin
      fail($sformatf("subcarrier %0d: word %0d is sof %b id %h %h, expected sof %b id %h %h", k, index,
                     sof, id, data, replay_sof[k][0], replay_id[k][0], replay_words[k][0]));
    end
    void'(replay_words[k].pop_front());
    void'(replay_sof[k].pop_front());
    void'(replay_id[k].pop_front());
  endfunction

  task automatic test_model();
    int stim;
    int expected;
    int count;
    int lines;
    int lane;
    int sof;
    logic [3:0] id;
    logic [127:0] word;
    logic [1:0] flags;
    logic [511:0] data;
    int total;

    stim = $fopen("tests/cases/model_basic.stim", "r");
    expected = $fopen("tests/cases/model_basic.expect", "r");
    if (stim == 0 || expected == 0) begin
      fail("tests/cases/model_basic.stim or model_basic.expect is missing");
      return;
    end

    // load the expected output
    total = 0;
    while (!$feof(expected)) begin
      count = $fscanf(expected, "%d %d %h %h\n", lane, sof, id, word);
      if (count == 4) begin
        replay_words[lane].push_back(word);
        replay_sof[lane].push_back(sof[0]);
        replay_id[lane].push_back(id);
        total++;
      end else if (count > 0) begin
        fail($sformatf("unreadable line %0d of model_basic.expect", total + 1));
        return;
      end else begin
        break;
      end
    end
    $fclose(expected);
    progress($sformatf("%0d expected words", total));
    check(total > 0, "model_basic.expect holds no words");

    // The first line of the stimulus is the first cycle that the block takes after reset.
    replay = 1;
    mode_sel = 1'b0;
    set_line_clock(0);
    fe_valid = 1'b0;
    fe_ctrl = 1'b0;
    fe_data = '0;
    apply_start_reset();
    id_low = 4'hf;
    monitor_on = 1;
    for (int i = 1; i < RESET_FIRST_EDGE - 1; i++) begin
      put_idle();
    end
    lines = 0;
    while (!$feof(stim)) begin
      count = $fscanf(stim, "%b %h\n", flags, data);
      if (count != 2) begin
        if (count > 0) begin
          fail($sformatf("unreadable line %0d of model_basic.stim", lines + 1));
        end
        break;
      end
      next_cycle();
      fe_valid = flags[1];
      fe_ctrl = flags[0];
      fe_data = data;
      lines++;
      if (lines % 1000 == 0) begin
        progress($sformatf("%0d stimulus lines", lines));
      end
    end
    $fclose(stim);
    put_idles(200);
    progress($sformatf("%0d stimulus lines replayed", lines));
    for (int k = 0; k < 4; k++) begin
      check(replay_words[k].size() == 0, $sformatf("subcarrier %0d: %0d expected words not delivered",
                                                     k, replay_words[k].size()));
    end
  endtask

  // run selection

  // Run each test in a process of its own. One process holding every test took the simulator's
  // C++ compiler far longer than the bench's time budget.
  localparam string TESTS [23] = '{"workload", "mode_b", "config", "bursts", "phases", "peaks", "swap",
                                   "margins", "loss", "resets", "mode_switch", "model", "false_candidate",
                                   "check_clear", "tie", "lane_order", "group_end", "slot_align",
                                   "idle_slots", "fifo_resets", "fec_hold", "cross_ids", "cross_pairs"};
  int selected = -1;

  initial forever begin
    wait (selected == 0);
    test_workload();
    selected = -1;
  end

  initial forever begin
    wait (selected == 1);
    test_mode_b();
    selected = -1;
  end

  initial forever begin
    wait (selected == 2);
    test_config();
    selected = -1;
  end

  initial forever begin
    wait (selected == 3);
    test_bursts();
    selected = -1;
  end

  initial forever begin
    wait (selected == 4);
    test_phases();
    selected = -1;
  end

  initial forever begin
    wait (selected == 5);
    test_peaks();
    selected = -1;
  end

  initial forever begin
    wait (selected == 6);
    test_swap();
    selected = -1;
  end

  initial forever begin
    wait (selected == 7);
    test_margins();
    selected = -1;
  end

  initial forever begin
    wait (selected == 8);
    test_loss();
    selected = -1;
  end

  initial forever begin
    wait (selected == 9);
    test_resets();
    selected = -1;
  end

  initial forever begin
    wait (selected == 10);
    test_mode_switch();
    selected = -1;
  end

  initial forever begin
    wait (selected == 11);
    test_model();
    selected = -1;
  end

  initial forever begin
    wait (selected == 12);
    test_false_candidate();
    selected = -1;
  end

  initial forever begin
    wait (selected == 13);
    test_check_clear();
    selected = -1;
  end

  initial forever begin
    wait (selected == 14);
    test_tie();
    selected = -1;
  end

  initial forever begin
    wait (selected == 15);
    test_lane_order();
    selected = -1;
  end

  initial forever begin
    wait (selected == 16);
    test_group_end();
    selected = -1;
  end

  initial forever begin
    wait (selected == 17);
    test_slot_align();
    selected = -1;
  end

  initial forever begin
    wait (selected == 18);
    test_idle_slots();
    selected = -1;
  end

  initial forever begin
    wait (selected == 19);
    test_fifo_resets();
    selected = -1;
  end

  initial forever begin
    wait (selected == 20);
    test_fec_hold();
    selected = -1;
  end

  initial forever begin
    wait (selected == 21);
    test_cross_ids();
    selected = -1;
  end

  initial forever begin
    wait (selected == 22);
    test_cross_pairs();
    selected = -1;
  end


  // Start each test of a run from a fresh bench state. The test itself resets the block.
  task automatic new_test(string name);
    monitor_on = 0;
    test_name = name;
    id_low = 4'h0;
    replay = 0;
    quiet = 0;
    measuring = 0;
    idle_percent = 0;
    config_percent = 0;
    gap_left = 0;
    split_training = 0;
    check_span = 1;
    harmless.delete();
    reset_model();
    rng = new(longint'(seed) * 1000003 + 17);
    for (int k = 0; k < 4; k++) begin
      gen[k] = new(k, longint'(seed) * 7919 + k);
      board[k] = new(k, gen[k]);
    end
    $display("[%0.1f ns] %s: seed %0d, LAGS %0d", $realtime, test_name, seed, visor_pkg::LAGS);
  endtask

  task automatic run_test(string name);
    int index;
    new_test(name);
    index = -1;
    foreach (TESTS[i]) begin
      if (TESTS[i] == name) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    selected = index;
    wait (selected < 0);
    for (int k = 0; k < 4; k++) begin
      $display("[%0.1f ns] %s: subcarrier %0d: %0d locks, %0d losses, %0d words, %0d whole frames",
               $realtime, test_name, k, board[k].locks, board[k].losses, board[k].words,
               board[k].whole_frames);
    end
  endtask

  initial begin
    real watchdog_ns;
    string tests;
    int from;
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
    id_low = 4'h0;
    replay = 0;
    quiet = 0;
    measuring = 0;
    line_cycles = 0;
    window_cycles = 0;
    window_words = 0;
    idle_percent = 0;
    config_percent = 0;
    gap_left = 0;
    split_training = 0;
    replay_seen = '{0, 0, 0, 0};
    errors = 0;
    checks = 0;
    reset_model();

    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test_name = tests;

    watchdog_ns = 200000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // A run may list several tests, separated by commas, which run one after the other.
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        run_test(tests.substr(from, i - 1));
        from = i + 1;
      end
    end

    // verdict
    $display("FIGURE cycles %0d", line_cycles);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
