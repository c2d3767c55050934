// Visor-FSI lane testbench

`timescale 1ns/1ps

module visor_lane_tb;

  import visor_tb_pkg::*;

  localparam int LAGS = visor_pkg::LAGS;
  localparam int GROUPS = visor_pkg::GROUPS;
  localparam int PERFECT_METRIC = PERFECT_METRIC_PER_AMPLITUDE * AMPLITUDE;

  // report latency after the pin cycle of the last word of a step or check window
  localparam int REPORT_CYCLES = 10;
  localparam int CHECK_CYCLES = 7;

  // flush length, as long as the top's shortest
  localparam int FLUSH_CYCLES = 21;

  localparam real LINE_RESET_NS = 8.0;
  localparam real LCLKB_HALF = 0.66665;
  localparam real SCLK_HALF = 2.5;
  localparam real DRIVE_DELAY = 0.05;

  // ports
  logic lclka;
  logic lclkb;
  logic sclk;
  logic lrst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic s_clk_sel;
  wire [1:0] m_clk_state;
  logic s_rst;
  logic s_flush;
  logic [127:0] s_smp_data;
  logic s_smp_valid;
  logic s_smp_ctrl;
  wire [127:0] m_smp_data;
  wire m_smp_valid;
  wire m_smp_ctrl;
  wire [8:0] m_smp_cnt;
  logic s_cmd_valid;
  wire s_cmd_ready;
  logic [3:0] s_cmd_id;
  logic [3:0] s_cmd_group;
  logic s_chk_valid;
  wire s_chk_ready;
  logic [3:0] s_chk_id;
  logic [10:0] s_chk_phase;
  logic s_chk_en;
  wire m_pk_valid;
  logic m_pk_ready;
  wire m_pk_kind;
  wire [3:0] m_pk_id;
  wire [15:0] m_pk_metric;
  wire [10:0] m_pk_phase;
  wire m_pk_swap;

  visor_lane dut (
    .lclka(lclka),
    .lclkb(lclkb),
    .sclk(sclk),
    .lrst_n(lrst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_clk_sel(s_clk_sel),
    .m_clk_state(m_clk_state),
    .s_rst(s_rst),
    .s_flush(s_flush),
    .s_smp_data(s_smp_data),
    .s_smp_valid(s_smp_valid),
    .s_smp_ctrl(s_smp_ctrl),
    .m_smp_data(m_smp_data),
    .m_smp_valid(m_smp_valid),
    .m_smp_ctrl(m_smp_ctrl),
    .m_smp_cnt(m_smp_cnt),
    .s_cmd_valid(s_cmd_valid),
    .s_cmd_ready(s_cmd_ready),
    .s_cmd_id(s_cmd_id),
    .s_cmd_group(s_cmd_group),
    .s_chk_valid(s_chk_valid),
    .s_chk_ready(s_chk_ready),
    .s_chk_id(s_chk_id),
    .s_chk_phase(s_chk_phase),
    .s_chk_en(s_chk_en),
    .m_pk_valid(m_pk_valid),
    .m_pk_ready(m_pk_ready),
    .m_pk_kind(m_pk_kind),
    .m_pk_id(m_pk_id),
    .m_pk_metric(m_pk_metric),
    .m_pk_phase(m_pk_phase),
    .m_pk_swap(m_pk_swap)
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
    sclk = 1'b0;
    forever #(SCLK_HALF) sclk = ~sclk;
  end

  // search step
  typedef struct {
    int id;
    int group;
    longint first;
    int active;
    longint last;
    longint accept_cycle;
    longint made_cycle;
    int metric;
    int phase;
    bit swap;
    bit dropped;
    bit delivered;
    bit cleared;
  } step_t;

  // check window
  typedef struct {
    int id;
    int phase;
    longint start;
    longint made_cycle;
    int metric;
    bit swap;
    bit dropped;
    bit delivered;
    bit cleared;
  } window_t;

  // check arming as the lane should hold it
  typedef struct {
    bit on;
    bit enable;
    int id;
    int phase;
    longint from_word;
  } arming_t;

  // bench state
  string test_name;
  int seed;
  Random rng;
  SubcarrierGen gen;
  logic [31:0] symbols [$];
  logic [255:0] train [16];
  step_t steps [$];
  window_t windows [$];
  arming_t arming;
  int plan_id [$];
  int plan_group [$];
  int sent;
  longint cycle;
  longint words;
  int idle_percent;
  int config_percent;
  int stall_percent;
  int train_phase;
  longint swap_until;

  // pin history, indexed by cycle
  bit pin_valid [$];
  bit pin_ctrl [$];
  logic [127:0] pin_data [$];
  int pin_count [$];

  bit pin_flush [$];

  // cycle in which each sample word was on the pins
  longint word_cycle [$];

  // sample word that the lane counts as 0, and whether a clear has restarted the count
  longint count_base;
  bit recount;

  // report link model, one buffer for each kind
  bit link_valid;
  bit link_kind;
  int link_index;
  bit search_full;
  int search_held;
  bit check_full;
  int check_held;
  int held_entries;
  int dropped;
  int delivered;
  int check_dropped;
  int check_delivered;

  // what the clears removed
  int steps_cleared;
  int running_cleared;
  int windows_cleared;
  int held_cleared;
  int windows_cut;

  // check commands to send
  bit chk_pending;
  int chk_id_next;
  int chk_phase_next;
  bit chk_en_next;
  int chk_sent;

  // port values in the previous cycle
  bit last_cmd_valid;
  bit last_cmd_ready;
  bit last_chk_valid;
  bit last_chk_ready;
  bit last_pk_valid;
  bit last_pk_ready;
  logic [32:0] last_payload;
  bit ready_checked;

  // test control
  bit mode_b;
  bit control_done;
  int stage;
  longint stage_cycle;
  longint flush_until;
  int hold_checks;
  int hold_searches;
  bit hold_link;
  int made_checks;
  int made_searches;

  // hold windows of the report link, as step numbers
  int hold_from [$];
  int hold_to [$];

  // found training words, by swap, and check reports on the training word
  int found [2];
  int found_check;

  // second arming of the check test, and check reports sent from the buffer
  int other_id;
  int other_phase;
  int buffered_check;

  // Keep the model's loop bounds in variables. The simulator unrolls loops with constant
  // bounds, and the bench then takes many minutes to compile.
  int id_count;
  int window_symbols;
  int step_windows;

  function automatic void progress(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // training word of each ID
  function automatic void load_training();
    for (int id = 0; id < id_count; id++) begin
      train[id] = training_word(id);
    end
  endfunction

  function automatic int base_offset(int group);
    return (group * LAGS) % 64;
  endfunction

  // active slots of a group, slot 0 alone from GROUPS up
  function automatic int active_slots(int group);
    if (group >= GROUPS) begin
      return 1;
    end
    return (64 - group * LAGS < LAGS) ? 64 - group * LAGS : LAGS;
  endfunction

  // metric and swap of one window
  function automatic void correlate(longint start, int id, output int metric, output bit swap);
    int re [2][2];
    int im [2][2];
    int size [2][2];
    int straight;
    int crossed;
    for (int u = 0; u < 2; u++) begin
      for (int t = 0; t < 2; t++) begin
        re[u][t] = 0;
        im[u][t] = 0;
      end
    end
    for (int j = 0; j < window_symbols; j++) begin
      logic [31:0] symbol;
      symbol = symbols[start + j];
      for (int u = 0; u < 2; u++) begin
        int i;
        int q;
        i = int'(signed'(symbol[16*u +: 8]));
        q = int'(signed'(symbol[16*u + 8 +: 8]));
        for (int t = 0; t < 2; t++) begin
          int sign_i;
          int sign_q;
          sign_i = train[id][4*j + 2*t] ? -1 : 1;
          sign_q = train[id][4*j + 2*t + 1] ? -1 : 1;
          re[u][t] += sign_i * i + sign_q * q;
          im[u][t] += sign_i * q - sign_q * i;
        end
      end
    end
    for (int u = 0; u < 2; u++) begin
      for (int t = 0; t < 2; t++) begin
        size[u][t] = ((re[u][t] < 0) ? -re[u][t] : re[u][t]) + ((im[u][t] < 0) ? -im[u][t] : im[u][t]);
      end
    end
    straight = size[0][0] + size[1][1];
    crossed = size[0][1] + size[1][0];
    swap = crossed > straight;
    metric = swap ? crossed : straight;
  endfunction

  // rank by metric, slot, window
  function automatic void score_step(int index);
    int best;
    int best_phase;
    bit best_swap;
    best = -1;
    best_phase = 0;
    best_swap = 0;
    for (int s = 0; s < steps[index].active; s++) begin
      for (int m = 0; m < step_windows; m++) begin
        longint start;
        int metric;
        bit swap;
        start = steps[index].first + s + 64 * m;
        correlate(start, steps[index].id, metric, swap);
        if (metric > best) begin
          best = metric;
          best_phase = int'(start % FRAME_SYMBOLS);
          best_swap = swap;
        end
      end
    end
    steps[index].metric = best;
    steps[index].phase = lane_phase(best_phase);
    steps[index].swap = best_swap;
    if (best == PERFECT_METRIC && steps[index].id == gen.id && best_phase == train_phase) begin
      found[best_swap]++;
    end
  endfunction

  // sample word that the lane counts as 0 for the next word
  function automatic longint lane_base();
    return recount ? words : count_base;
  endfunction

  // lane phase of a bench symbol index
  function automatic int lane_phase(longint symbol);
    return int'((((symbol - 4 * lane_base()) % FRAME_SYMBOLS) + FRAME_SYMBOLS) % FRAME_SYMBOLS);
  endfunction

  // lane word index of the next sample word
  function automatic longint lane_word();
    return words - lane_base();
  endfunction

  // flush as driven in a cycle
  function automatic bit flush_at(longint c);
    if (c < 0 || c >= pin_flush.size()) begin
      return 0;
    end
    return pin_flush[c];
  endfunction

  // the lane's clear in the current cycle
  function automatic bit clearing();
    return flush_at(cycle - 3);
  endfunction

  // place a step by the start rule
  function automatic void accept_command(int id, int group);
    step_t step;
    longint earliest;
    int base;
    step.id = id;
    step.group = group;
    step.active = active_slots(group);
    earliest = 4 * words;
    if (steps.size() > 0 && !steps[$].cleared && steps[$].last + 1 > earliest) begin
      earliest = steps[$].last + 1;
    end
    base = base_offset(group);
    step.first = earliest + longint'(((base - lane_phase(earliest) % 64) % 64 + 64) % 64);
    step.last = step.first + step.active + 2046;
    step.accept_cycle = cycle;
    step.made_cycle = -1;
    step.dropped = 0;
    step.delivered = 0;
    step.cleared = 0;
    steps.push_back(step);
    held_entries++;
    progress($sformatf("command %0d: ID %0d group %0d, symbols %0d to %0d", steps.size() - 1, id, group,
                       step.first, step.last));
  endfunction

  function automatic logic [32:0] payload(bit kind, int index);
    if (kind) begin
      return {1'b1, windows[index].id[3:0], windows[index].metric[15:0], windows[index].phase[10:0],
              windows[index].swap};
    end
    return {1'b0, steps[index].id[3:0], steps[index].metric[15:0], steps[index].phase[10:0],
            steps[index].swap};
  endfunction

  function automatic string report_name(bit kind, int index);
    if (kind) begin
      return $sformatf("check window %0d", index);
    end
    return $sformatf("command %0d", index);
  endfunction

  // count a window of the arming whose last word is not on the pins yet
  function automatic void cut_window(string cause);
    longint next_symbol;
    longint start;
    if (!arming.on || !arming.enable) begin
      return;
    end
    next_symbol = 4 * lane_word();
    start = next_symbol - 1 - longint'(((next_symbol - 1 - longint'(arming.phase)) % FRAME_SYMBOLS + FRAME_SYMBOLS) % FRAME_SYMBOLS);
    if (start >= 4 * (arming.from_word - lane_base()) && start + 63 >= next_symbol) begin
      windows_cut++;
      progress($sformatf("check window at lane symbol %0d cut by the %s", start, cause));
    end
  endfunction

  // apply a check command accepted at this edge
  // Any window of the old arming whose last word is not on the pins yet is dropped.
  function automatic void accept_check(int id, int phase, bit enable);
    cut_window("command");
    arming.on = 1;
    arming.enable = enable;
    arming.id = id;
    arming.phase = phase;
    arming.from_word = words;
    chk_sent++;
    progress($sformatf("check command %0d: %s ID %0d phase %0d", chk_sent, enable ? "arm   " : "disarm", id, phase));
  endfunction

  // make the check windows that end in the word just driven
  function automatic void close_windows(longint symbol_first);
    longint lane_first;
    if (!arming.on || !arming.enable) begin
      return;
    end
    lane_first = symbol_first - 4 * lane_base();
    for (int j = 0; j < 4; j++) begin
      longint start;
      start = lane_first + j - 63;
      if (start >= 4 * (arming.from_word - lane_base()) && start % FRAME_SYMBOLS == arming.phase) begin
        window_t window;
        window.id = arming.id;
        window.phase = arming.phase;
        window.start = start + 4 * lane_base();
        window.made_cycle = cycle + CHECK_CYCLES;
        correlate(window.start, window.id, window.metric, window.swap);
        window.dropped = 0;
        window.delivered = 0;
        window.cleared = 0;
        windows.push_back(window);
        if (window.metric == PERFECT_METRIC && window.id == gen.id && window.start % FRAME_SYMBOLS == train_phase) begin
          found_check++;
        end
      end
    end
  endfunction

  function automatic void mark_cleared(bit kind, int index);
    if (kind) begin
      windows[index].cleared = 1;
      windows_cleared++;
    end else begin
      steps[index].cleared = 1;
      steps_cleared++;
    end
  endfunction

  // The lane's clear empties the link, its buffers, the command entries and the check
  // arming, and no report made from then on may appear.
  function automatic void clear_lane();
    if (link_valid) begin
      held_cleared++;
      progress($sformatf("report of %s cleared on the link", report_name(link_kind, link_index)));
    end
    if (link_valid) begin
      mark_cleared(link_kind, link_index);
    end
    if (search_full) begin
      mark_cleared(0, search_held);
    end
    if (check_full) begin
      mark_cleared(1, check_held);
    end
    held_cleared += search_full + check_full;
    link_valid = 0;
    search_full = 0;
    check_full = 0;
    foreach (steps[k]) begin
      if (!steps[k].cleared && (steps[k].made_cycle < 0 || steps[k].made_cycle >= cycle)) begin
        steps[k].cleared = 1;
        steps_cleared++;
        if (steps[k].made_cycle < 0 && 4 * words > steps[k].first) begin
          running_cleared++;
        end
        progress($sformatf("command %0d cleared before its report", k));
      end
    end
    foreach (windows[k]) begin
      if (!windows[k].cleared && windows[k].made_cycle >= cycle) begin
        windows[k].cleared = 1;
        windows_cleared++;
      end
    end
    cut_window("clear");
    arming.on = 0;
    held_entries = 0;
    recount = 1;
  endfunction

  function automatic bit holding();
    for (int h = 0; h < hold_from.size(); h++) begin
      if (hold_from[h] < steps.size() && steps[hold_from[h]].made_cycle >= 0
          && cycle >= steps[hold_from[h]].made_cycle - 4) begin
        if (hold_to[h] >= steps.size() || steps[hold_to[h]].made_cycle < 0
            || cycle < steps[hold_to[h]].made_cycle + 12) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // step the link model and compare
  task automatic check_reports();
    bit taken;
    int made_search;
    int made_check;

    // transfer at this edge
    taken = last_pk_valid && last_pk_ready;
    if (taken) begin
      check(link_valid, "report taken with nothing expected on the link");
      if (link_valid) begin
        if (link_kind) begin
          windows[link_index].delivered = 1;
          check_delivered++;
          progress($sformatf("check report of window %0d: ID %0d phase %0d metric %0d swap %0d", link_index,
                             windows[link_index].id, windows[link_index].phase, windows[link_index].metric,
                             windows[link_index].swap));
        end else begin
          steps[link_index].delivered = 1;
          delivered++;
          progress($sformatf("report of command %0d: ID %0d group %0d metric %0d phase %0d swap %0d",
                             link_index, steps[link_index].id, steps[link_index].group,
                             steps[link_index].metric, steps[link_index].phase, steps[link_index].swap));
        end
      end
      link_valid = 0;
    end

    // clear starting in this cycle
    if (clearing() && !flush_at(cycle - 4)) begin
      clear_lane();
    end

    // reports made at this edge
    made_search = -1;
    made_check = -1;
    for (int k = 0; k < steps.size(); k++) begin
      if (!steps[k].cleared && steps[k].made_cycle == cycle) begin
        check(made_search < 0, "two search reports made in one cycle");
        score_step(k);
        made_search = k;
        made_searches++;
        held_entries--;
      end
    end
    for (int k = 0; k < windows.size(); k++) begin
      if (!windows[k].cleared && windows[k].made_cycle == cycle) begin
        check(made_check < 0, "two check reports made in one cycle");
        made_check = k;
        made_checks++;
      end
    end

    // a free link takes a held check, a new check, a held search, then a new search
    if (!link_valid) begin
      if (check_full) begin
        link_valid = 1;
        link_kind = 1;
        link_index = check_held;
        check_full = 0;
        buffered_check++;
      end else if (made_check >= 0) begin
        link_valid = 1;
        link_kind = 1;
        link_index = made_check;
        made_check = -1;
      end else if (search_full) begin
        link_valid = 1;
        link_kind = 0;
        link_index = search_held;
        search_full = 0;
      end else if (made_search >= 0) begin
        link_valid = 1;
        link_kind = 0;
        link_index = made_search;
        made_search = -1;
      end
    end

    // hold what is left, drop it on a full buffer
    if (made_check >= 0) begin
      if (!check_full) begin
        check_full = 1;
        check_held = made_check;
      end else begin
        windows[made_check].dropped = 1;
        check_dropped++;
        progress($sformatf("check report of window %0d dropped, link and buffer full", made_check));
      end
    end
    if (made_search >= 0) begin
      if (!search_full) begin
        search_full = 1;
        search_held = made_search;
      end else begin
        steps[made_search].dropped = 1;
        dropped++;
        progress($sformatf("report of command %0d dropped, link and buffer full", made_search));
      end
    end

    // compare the link
    if (m_pk_valid !== link_valid) begin
      fail($sformatf("m_pk_valid %b, expected %b%s", m_pk_valid, link_valid,
                     link_valid ? $sformatf(" with the report of %s", report_name(link_kind, link_index)) : ""));
    end else if (link_valid) begin
      logic [32:0] expected;
      expected = payload(link_kind, link_index);
      check(m_pk_kind === expected[32],
            $sformatf("%s: m_pk_kind %b, expected %b", report_name(link_kind, link_index), m_pk_kind, expected[32]));
      check(m_pk_id === expected[31:28],
            $sformatf("%s: m_pk_id %0d, expected %0d", report_name(link_kind, link_index), m_pk_id, expected[31:28]));
      check(m_pk_metric === expected[27:12],
            $sformatf("%s: m_pk_metric %0d, expected %0d", report_name(link_kind, link_index), m_pk_metric,
                      expected[27:12]));
      check(m_pk_phase === expected[11:1],
            $sformatf("%s: m_pk_phase %0d, expected %0d", report_name(link_kind, link_index), m_pk_phase,
                      expected[11:1]));
      check(m_pk_swap === expected[0],
            $sformatf("%s: m_pk_swap %b, expected %b", report_name(link_kind, link_index), m_pk_swap, expected[0]));

      // A search report's phase must lie in its command's group, which the report no longer carries.
      if (!link_kind) begin
        int slot;
        slot = ((int'(m_pk_phase) % 64) - base_offset(steps[link_index].group) + 64) % 64;
        check(slot < steps[link_index].active,
              $sformatf("command %0d: phase %0d outside group %0d", link_index, m_pk_phase, steps[link_index].group));
      end
    end

    // a report not taken stays unchanged
    if (last_pk_valid && !last_pk_ready && !clearing()) begin
      check(m_pk_valid === 1'b1 && {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap} === last_payload,
            "report changed on the link before it was taken");
    end
  endtask

  // check command ready against held entries
  task automatic check_command_ready();
    if (!ready_checked) begin
      ready_checked = s_cmd_ready === 1'b1;
      return;
    end
    if (s_cmd_ready !== (held_entries < 2 && !clearing())) begin
      fail($sformatf("s_cmd_ready %b with %0d command entries held%s", s_cmd_ready, held_entries,
                     clearing() ? " in the clear" : ""));
    end
    if (s_chk_ready !== !clearing()) begin
      fail($sformatf("s_chk_ready %b%s", s_chk_ready, clearing() ? " in the clear" : " outside the clear"));
    end
  endtask

  // check the forward register
  task automatic check_forward();
    int c;
    c = int'(cycle) - 2;
    if (c < 0) begin
      return;
    end
    if (flush_at(cycle - 3) || flush_at(cycle - 4) || flush_at(cycle - 5)) begin
      check(m_smp_valid === 1'b0, $sformatf("m_smp_valid %b in the clear", m_smp_valid));
    end else if (m_smp_valid !== pin_valid[c]) begin
      fail($sformatf("m_smp_valid %b, expected %b", m_smp_valid, pin_valid[c]));
    end else if (pin_valid[c]) begin
      check(m_smp_ctrl === pin_ctrl[c], $sformatf("m_smp_ctrl %b, expected %b", m_smp_ctrl, pin_ctrl[c]));
      check(m_smp_data === pin_data[c], $sformatf("m_smp_data %h, expected %h", m_smp_data, pin_data[c]));
      if (!pin_ctrl[c]) begin
        check(m_smp_cnt === 9'(pin_count[c]),
              $sformatf("m_smp_cnt %0d, expected %0d", m_smp_cnt, pin_count[c] % 512));
      end
    end
  endtask

  // drive a sample, idle or configuration word
  task automatic drive_word();
    int kind;
    logic [127:0] data;
    logic [511:0] noise;
    kind = 0;
    if (rng.chance(idle_percent)) begin
      kind = 1;
    end else if (rng.chance(config_percent)) begin
      kind = 2;
    end
    pin_valid.push_back(kind != 1);
    pin_ctrl.push_back((kind == 2) | ((kind == 1) & rng.chance(50)));
    pin_flush.push_back(s_flush);
    if (kind == 0 && recount && !clearing()) begin
      count_base = words;
      recount = 0;
    end
    pin_count.push_back(int'(words - count_base));
    if (kind == 0) begin
      for (int s = 0; s < 4; s++) begin
        if (symbols.size() >= swap_until) begin
          gen.swap = 0;
        end
        data[32*s +: 32] = gen.next_symbol($realtime);
        symbols.push_back(data[32*s +: 32]);
      end
      word_cycle.push_back(cycle);
      words++;
      if (!clearing()) begin
        close_windows(4 * (words - 1));
      end
    end else begin
      noise = rng.bits512();
      data = noise[127:0];
    end
    pin_data.push_back(data);
    s_smp_valid = pin_valid[$];
    s_smp_ctrl = pin_ctrl[$];
    s_smp_data = data;

    // time the report of a finished step
    for (int k = 0; k < steps.size(); k++) begin
      if (!steps[k].cleared && steps[k].made_cycle < 0 && kind == 0 && steps[k].last / 4 == words - 1) begin
        steps[k].made_cycle = cycle + REPORT_CYCLES;
      end
    end
  endtask

  // line clock edge of the mode
  task automatic line_edge();
    if (test_mode) begin
      @(posedge sclk);
    end else if (mode_b) begin
      @(posedge lclkb);
    end else begin
      @(posedge lclka);
    end
  endtask

  // judge the edge, drive the next cycle
  task automatic next_cycle();
    line_edge();
    #(DRIVE_DELAY);
    cycle++;

    // commands accepted at this edge
    if (last_cmd_valid && last_cmd_ready) begin
      accept_command(plan_id[sent], plan_group[sent]);
      sent++;
    end
    if (last_chk_valid && last_chk_ready) begin
      accept_check(chk_id_next, chk_phase_next, chk_en_next);
      chk_pending = 0;
    end

    check_reports();
    check_command_ready();
    check_forward();

    // flush, checks and link of the test
    control();

    // Send no search command from the flush to the end of the clear, as the top does.
    s_cmd_valid = sent < plan_id.size() && !s_flush && !clearing() && !flush_at(cycle - 1)
                  && !flush_at(cycle - 2);
    if (s_cmd_valid) begin
      s_cmd_id = 4'(plan_id[sent]);
      s_cmd_group = 4'(plan_group[sent]);
    end else begin
      s_cmd_id = 4'(rng.next());
      s_cmd_group = 4'(rng.next());
    end

    s_chk_valid = chk_pending;
    if (chk_pending) begin
      s_chk_id = 4'(chk_id_next);
      s_chk_phase = 11'(chk_phase_next);
      s_chk_en = chk_en_next;
    end else begin
      s_chk_id = 4'(rng.next());
      s_chk_phase = 11'(rng.next());
      s_chk_en = rng.chance(50);
    end

    // report ready
    if (hold_link || s_flush) begin
      m_pk_ready = 0;
    end else if (hold_from.size() > 0) begin
      m_pk_ready = !holding();
    end else begin
      m_pk_ready = !rng.chance(stall_percent);
    end

    drive_word();

    last_cmd_valid = s_cmd_valid;
    last_cmd_ready = s_cmd_ready;
    last_chk_valid = s_chk_valid;
    last_chk_ready = s_chk_ready;
    last_pk_valid = m_pk_valid;
    last_pk_ready = m_pk_ready;
    last_payload = {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap};
  endtask

  // send a check command from the next cycle
  function automatic void send_check(int id, int phase, bit enable);
    chk_pending = 1;
    chk_id_next = id;
    chk_phase_next = phase;
    chk_en_next = enable;
    stage++;
    stage_cycle = cycle;
  endfunction

  // lane word index at which a check window of the arming is this many words along
  function automatic bit window_word(int offset);
    return lane_word() % FRAME_WORDS == longint'(((arming.phase >> 2) + offset) % FRAME_WORDS);
  endfunction

  // check reports made under the current arming
  function automatic int arming_reports();
    int count;
    count = 0;
    foreach (windows[k]) begin
      if (!windows[k].cleared && windows[k].made_cycle <= cycle && windows[k].start >= 4 * arming.from_word) begin
        count++;
      end
    end
    return count;
  endfunction

  // a step report made in the next cycle
  function automatic bit report_next();
    foreach (steps[k]) begin
      if (!steps[k].cleared && steps[k].made_cycle == cycle + 1) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Arm, cut a window with a disarm, arm at another ID and phase, then cut that
  // window by arming at the training word again.
  task automatic control_check();
    if (chk_pending) begin
      return;
    end
    case (stage)
      0: if (words >= 10) send_check(gen.id, train_phase, 1);
      1: if (arming_reports() >= 2 && window_word(8)) send_check(gen.id, train_phase, 0);
      2: if (cycle > stage_cycle + 40) send_check(other_id, other_phase, 1);
      3: if (arming_reports() >= 1 && window_word(5)) send_check(gen.id, train_phase, 1);
      4: if (arming_reports() >= 2) begin
        stage++;
        control_done = 1;
      end
      default: ;
    endcase
  endtask

  // Hold the link from the first check report until three check reports and a
  // search report are made, so that the buffers fill and a check report is dropped.
  task automatic control_check_held();
    if (chk_pending) begin
      return;
    end
    case (stage)
      0: if (words >= 10) send_check(gen.id, train_phase, 1);
      1: if (windows.size() > 0) begin
        hold_link = 1;
        hold_checks = made_checks;
        hold_searches = made_searches;
        stage++;
      end
      2: if (made_checks >= hold_checks + 3 && made_searches >= hold_searches + 1) begin
        hold_link = 0;
        stage++;
      end
      3: if (arming_reports() >= 4) begin
        stage++;
        control_done = 1;
      end
      default: ;
    endcase
  endtask

  // Flush in the middle of a check window and of a search step, then again while
  // a search report waits on the held link, re-arming after each clear.
  task automatic control_flush();
    if (s_flush) begin
      s_flush = cycle < flush_until;
      return;
    end
    if (chk_pending) begin
      return;
    end
    case (stage)
      0: if (words >= 10) send_check(gen.id, train_phase, 1);
      1: if (words > 700 && arming.on && arming.enable && window_word(8)) begin
        s_flush = 1;
        flush_until = cycle + FLUSH_CYCLES;
        progress("flush in a check window and a search step");
        stage++;
      end
      2: if (!recount && !clearing()) send_check(gen.id, lane_phase(train_phase), 1);
      3: if (report_next()) begin
        hold_link = 1;
        stage++;
        stage_cycle = cycle;
      end
      4: if (cycle == stage_cycle + 3) begin
        s_flush = 1;
        hold_link = 0;
        flush_until = cycle + FLUSH_CYCLES;
        progress("flush with a search report held on the link");
        stage++;
      end
      5: if (!recount && !clearing()) send_check(gen.id, lane_phase(train_phase), 1);
      6: if (arming_reports() >= 1) begin
        stage++;
        control_done = 1;
      end
      default: ;
    endcase
  endtask

  task automatic control();
    if (test_name == "check" || test_name == "modeb" || test_name == "testmode") begin
      control_check();
    end else if (test_name == "check_held") begin
      control_check_held();
    end else if (test_name == "flush") begin
      control_flush();
    end
  endtask

  // reset the mux flops, then the lane
  task automatic reset_lane();
    int wait_edges;
    lrst_n = 1'b0;
    s_rst = 1'b1;
    #(LINE_RESET_NS);
    lrst_n = 1'b1;
    wait_edges = 0;
    while (m_clk_state !== 2'b01) begin
      @(posedge lclka);
      wait_edges++;
      if (wait_edges > 20) begin
        fail($sformatf("m_clk_state %b, LCLKA not selected after %0d edges", m_clk_state, wait_edges));
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (4) @(posedge lclka);

    // switch the mux to LCLKB while the lane is held in reset
    if (mode_b) begin
      s_clk_sel = 1'b1;
      wait_edges = 0;
      while (m_clk_state !== 2'b10) begin
        @(posedge lclka or posedge lclkb);
        wait_edges++;
        check(m_clk_state !== 2'b11, "m_clk_state 11, both clocks on");
        if (wait_edges > 40) begin
          fail($sformatf("m_clk_state %b, LCLKB not selected after %0d edges", m_clk_state, wait_edges));
          $display("BENCH FAIL");
          $finish;
        end
      end
      progress($sformatf("LCLKB selected after %0d clock edges", wait_edges));
      repeat (4) line_edge();
    end

    // check the last cycles of the clear
    for (int k = 0; k < 3; k++) begin
      line_edge();
      #(DRIVE_DELAY);
      s_rst = k < 2;
      check(m_pk_valid === 1'b0 && s_cmd_ready === 1'b0 && s_chk_ready === 1'b0 && m_smp_valid === 1'b0,
            $sformatf("lane port active in its clear: m_pk_valid %b s_cmd_ready %b s_chk_ready %b m_smp_valid %b",
                      m_pk_valid, s_cmd_ready, s_chk_ready, m_smp_valid));
    end
    pin_valid.push_back(0);
    pin_ctrl.push_back(0);
    pin_data.push_back('0);
    pin_count.push_back(0);
    pin_flush.push_back(0);
    progress("reset done");
  endtask

  // pick a phase that a group tests
  function automatic int phase_for(int group);
    return (base_offset(group) + rng.range(0, active_slots(group) - 1)) % 64 + 64 * rng.range(0, 31);
  endfunction

  // tests
  task automatic plan_groups();
    int order [16];
    int pick;
    for (int g = 0; g < 16; g++) begin
      order[g] = g;
    end
    for (int g = 15; g > 0; g--) begin
      int other;
      pick = rng.range(0, g);
      other = order[g];
      order[g] = order[pick];
      order[pick] = other;
    end
    pick = rng.range(0, GROUPS - 1);
    for (int g = 0; g < 16; g++) begin
      plan_group.push_back(order[g]);
      plan_id.push_back((order[g] == pick || rng.chance(75)) ? gen.id : rng.range(0, 15));
    end
    train_phase = phase_for(pick);
    idle_percent = 5;
    config_percent = 5;
    stall_percent = 20;
  endtask

  task automatic plan_swap();
    int group;
    group = rng.range(0, GROUPS - 1);
    for (int k = 0; k < 5; k++) begin
      plan_group.push_back((k == 2) ? rng.range(0, 15) : group);
      plan_id.push_back((k == 2) ? rng.range(0, 15) : gen.id);
    end
    train_phase = phase_for(group);
    gen.swap = 1;
    swap_until = 5000;
    stall_percent = 20;
  endtask

  // hold the link across three reports, then four
  task automatic plan_held();
    for (int k = 0; k < 9; k++) begin
      plan_group.push_back((k == 4) ? rng.range(GROUPS, 15) : rng.range(0, GROUPS - 1));
      plan_id.push_back((k == 0 || rng.chance(75)) ? gen.id : rng.range(0, 15));
    end
    train_phase = phase_for(plan_group[0]);
    hold_from = '{1, 5};
    hold_to = '{3, 8};
    idle_percent = 3;
  endtask

  // search commands beside the check slot, mostly on the training word's group
  task automatic plan_beside(int count);
    int group;
    group = rng.range(0, GROUPS - 1);
    for (int k = 0; k < count; k++) begin
      plan_group.push_back(rng.chance(60) ? group : rng.range(0, 15));
      plan_id.push_back(rng.chance(75) ? gen.id : rng.range(0, 15));
    end
    train_phase = phase_for(group);
    other_id = rng.range(0, 15);
    other_phase = rng.range(0, FRAME_SYMBOLS - 1);
    if (other_phase % 4 == 0) begin
      other_phase++;
    end
    idle_percent = 5;
    config_percent = 5;
  endtask

  task automatic run_test(string name);
    longint limit;
    if (name == "groups") begin
      plan_groups();
    end else if (name == "swap") begin
      plan_swap();
    end else if (name == "held") begin
      plan_held();
    end else if (name == "check" || name == "modeb" || name == "testmode") begin
      plan_beside(6);
      stall_percent = 20;
    end else if (name == "check_held") begin
      plan_beside(5);
    end else if (name == "flush") begin
      plan_beside(8);
      plan_group[0] = plan_group[1];
      plan_id[0] = gen.id;
      stall_percent = 10;
    end else begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    gen.set_phase(train_phase, 0);
    progress($sformatf("training word of ID %0d at phase %0d, %0d commands", gen.id, train_phase, plan_id.size()));

    // run until every command is answered
    limit = 40000;
    while (sent < plan_id.size() || steps.size() == 0 || (steps[$].made_cycle < 0 && !steps[$].cleared)
           || cycle < steps[$].made_cycle + 30 || !control_done || link_valid || search_full || check_full) begin
      next_cycle();
      if (cycle > limit) begin
        fail($sformatf("%0d of %0d commands sent after %0d cycles", sent, plan_id.size(), cycle));
        return;
      end
    end
    check(held_entries == 0, $sformatf("%0d command entries still held", held_entries));
    check(!link_valid && !search_full, "reports still waiting at the end");
    check(!check_full, "check report still waiting at the end");
    foreach (steps[k]) begin
      check(steps[k].cleared || (steps[k].delivered != steps[k].dropped),
            $sformatf("command %0d neither reported, dropped nor cleared", k));
    end
    foreach (windows[k]) begin
      check(windows[k].cleared || windows[k].made_cycle > cycle || (windows[k].delivered != windows[k].dropped),
            $sformatf("check window %0d neither reported, dropped nor cleared", k));
    end

    // check that the training word was found
    if (name == "swap") begin
      check(found[1] > 0, "no search report found the swapped training word");
    end
    check(found[0] > 0, "no search report found the plain training word");
    if (name == "held") begin
      check(dropped == 3, $sformatf("%0d reports dropped, expected 3", dropped));
    end

    // check that each test reached what it is for
    if (name == "check" || name == "modeb" || name == "testmode" || name == "check_held" || name == "flush") begin
      check(found_check > 0, "no check report found the training word");
    end
    if (name == "check" || name == "modeb" || name == "testmode") begin
      check(windows_cut >= 2, $sformatf("%0d check windows cut by a command, expected 2", windows_cut));
      check(chk_sent == 4, $sformatf("%0d check commands sent, expected 4", chk_sent));
    end
    if (name == "check_held") begin
      check(check_dropped == 1, $sformatf("%0d check reports dropped, expected 1", check_dropped));
      check(buffered_check > 0, "no check report was sent from its buffer");
    end
    if (name == "flush") begin
      check(running_cleared >= 1, "no running search step was cleared by a flush");
      check(windows_cut >= 1, "no running check window was cut by a flush");
      check(held_cleared >= 1, "no held report was cleared by a flush");
    end
    progress($sformatf("%0d reports delivered, %0d dropped, training word found %0d plain and %0d swapped",
                       delivered, dropped, found[0], found[1]));
    progress($sformatf("%0d check reports delivered, %0d dropped, %0d on the training word, %0d windows cut",
                       check_delivered, check_dropped, found_check, windows_cut));
    progress($sformatf("cleared: %0d commands (%0d running), %0d check windows, %0d held reports",
                       steps_cleared, running_cleared, windows_cleared, held_cleared));
  endtask

  initial begin
    real watchdog_ns;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_clk_sel = 1'b0;
    s_flush = 1'b0;
    s_rst = 1'b1;
    lrst_n = 1'b0;
    s_smp_data = '0;
    s_smp_valid = 1'b0;
    s_smp_ctrl = 1'b0;
    s_cmd_valid = 1'b0;
    s_cmd_id = '0;
    s_cmd_group = '0;
    s_chk_valid = 1'b0;
    s_chk_id = '0;
    s_chk_phase = '0;
    s_chk_en = 1'b0;
    m_pk_ready = 1'b0;
    errors = 0;
    checks = 0;
    cycle = 0;
    words = 0;
    sent = 0;
    idle_percent = 0;
    config_percent = 0;
    stall_percent = 0;
    swap_until = 64'h7fff_ffff_ffff;
    link_valid = 0;
    held_entries = 0;
    dropped = 0;
    delivered = 0;
    last_cmd_valid = 0;
    last_cmd_ready = 0;
    last_pk_valid = 0;
    last_pk_ready = 0;
    last_chk_valid = 0;
    last_chk_ready = 0;
    ready_checked = 0;
    found = '{0, 0};
    found_check = 0;
    count_base = 0;
    recount = 0;
    search_full = 0;
    check_full = 0;
    check_dropped = 0;
    check_delivered = 0;
    steps_cleared = 0;
    running_cleared = 0;
    windows_cleared = 0;
    held_cleared = 0;
    windows_cut = 0;
    buffered_check = 0;
    chk_pending = 0;
    chk_sent = 0;
    arming.on = 0;
    stage = 0;
    stage_cycle = 0;
    hold_link = 0;
    made_checks = 0;
    made_searches = 0;
    control_done = 1;
    id_count = 16;
    window_symbols = TRAIN_SYMBOLS;
    step_windows = FRAME_SYMBOLS / TRAIN_SYMBOLS;
    load_training();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "groups";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(seed);
    gen = new(0, seed + 100);
    gen.id = rng.range(0, 15);
    mode_b = test_name == "modeb";
    control_done = !(test_name == "check" || mode_b || test_name == "testmode" || test_name == "check_held"
                     || test_name == "flush");

    watchdog_ns = 30000.0;
    if (!control_done) begin
      watchdog_ns = 80000.0;
    end

    // In test mode the lane runs on SCLK with scan_en low, as in a capture cycle.
    if (test_name == "testmode") begin
      test_mode = 1'b1;
      watchdog_ns = 250000.0;
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    reset_lane();
    run_test(test_name);

    // verdict
    $display("[%0.1f ns] %s: %0d cycles", $realtime, test_name, cycle);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
