// Visor-FSI lane testbench

`timescale 1ns/1ps

module visor_lane_tb;

  import visor_tb_pkg::*;

  localparam int LAGS = visor_pkg::LAGS;
  localparam int GROUPS = visor_pkg::GROUPS;
  localparam int PERFECT_METRIC = PERFECT_METRIC_PER_AMPLITUDE * AMPLITUDE;

  // report latency after the pin cycle of the step's last word
  localparam int REPORT_CYCLES = 10;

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
  wire [3:0] m_pk_group;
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
    .m_pk_group(m_pk_group),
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
  } step_t;

  // bench state
  string test_name;
  int seed;
  Random rng;
  SubcarrierGen gen;
  logic [31:0] symbols [$];
  logic [255:0] train [16];
  step_t steps [$];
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

  // cycle in which each sample word was on the pins
  longint word_cycle [$];

  // report link model
  bit link_valid;
  int link_step;
  bit buffer_full;
  int buffer_step;
  int held_entries;
  int dropped;
  int delivered;

  // port values in the previous cycle
  bit last_cmd_valid;
  bit last_cmd_ready;
  bit last_pk_valid;
  bit last_pk_ready;
  logic [35:0] last_payload;
  bit ready_checked;

  // hold windows of the report link, as step numbers
  int hold_from [$];
  int hold_to [$];

  // found training words, by swap
  int found [2];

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
    steps[index].phase = best_phase;
    steps[index].swap = best_swap;
    if (best == PERFECT_METRIC && steps[index].id == gen.id && best_phase == train_phase) begin
      found[best_swap]++;
    end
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
    if (steps.size() > 0 && steps[$].last + 1 > earliest) begin
      earliest = steps[$].last + 1;
    end
    base = base_offset(group);
    step.first = earliest + longint'(((base - int'(earliest % 64)) % 64 + 64) % 64);
    step.last = step.first + step.active + 2046;
    step.accept_cycle = cycle;
    step.made_cycle = -1;
    step.dropped = 0;
    step.delivered = 0;
    steps.push_back(step);
    held_entries++;
    progress($sformatf("command %0d: ID %0d group %0d, symbols %0d to %0d", steps.size() - 1, id, group,
                       step.first, step.last));
  endfunction

  function automatic logic [35:0] payload(int index);
    return {steps[index].id[3:0], steps[index].group[3:0], steps[index].metric[15:0],
            steps[index].phase[10:0], steps[index].swap};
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
    int made [$];

    // transfer at this edge
    taken = last_pk_valid && last_pk_ready;
    if (taken) begin
      check(link_valid, "report taken with nothing expected on the link");
      if (link_valid) begin
        steps[link_step].delivered = 1;
        delivered++;
        progress($sformatf("report of command %0d: ID %0d group %0d metric %0d phase %0d swap %0d",
                           link_step, steps[link_step].id, steps[link_step].group,
                           steps[link_step].metric, steps[link_step].phase, steps[link_step].swap));
      end
      link_valid = 0;
    end

    // reports made at this edge
    for (int k = 0; k < steps.size(); k++) begin
      if (steps[k].made_cycle == cycle) begin
        score_step(k);
        made.push_back(k);
        held_entries--;
      end
    end

    // send the buffer first, drop on a full buffer
    if (!link_valid && buffer_full) begin
      link_valid = 1;
      link_step = buffer_step;
      buffer_full = 0;
    end
    foreach (made[i]) begin
      if (!link_valid) begin
        link_valid = 1;
        link_step = made[i];
      end else if (!buffer_full) begin
        buffer_full = 1;
        buffer_step = made[i];
      end else begin
        steps[made[i]].dropped = 1;
        dropped++;
        progress($sformatf("report of command %0d dropped, link and buffer full", made[i]));
      end
    end

    // compare the link
    if (m_pk_valid !== link_valid) begin
      fail($sformatf("m_pk_valid %b, expected %b%s", m_pk_valid, link_valid,
                     link_valid ? $sformatf(" with the report of command %0d", link_step) : ""));
    end else if (link_valid) begin
      check(m_pk_kind === 1'b0, $sformatf("command %0d: m_pk_kind %b in a search report", link_step, m_pk_kind));
      check(m_pk_id === steps[link_step].id[3:0],
            $sformatf("command %0d: m_pk_id %0d, expected %0d", link_step, m_pk_id, steps[link_step].id));
      check(m_pk_group === steps[link_step].group[3:0],
            $sformatf("command %0d: m_pk_group %0d, expected %0d", link_step, m_pk_group,
                      steps[link_step].group));
      check(m_pk_metric === steps[link_step].metric[15:0],
            $sformatf("command %0d: m_pk_metric %0d, expected %0d", link_step, m_pk_metric,
                      steps[link_step].metric));
      check(m_pk_phase === steps[link_step].phase[10:0],
            $sformatf("command %0d: m_pk_phase %0d, expected %0d", link_step, m_pk_phase,
                      steps[link_step].phase));
      check(m_pk_swap === steps[link_step].swap,
            $sformatf("command %0d: m_pk_swap %b, expected %b", link_step, m_pk_swap, steps[link_step].swap));
    end

    // a report not taken stays unchanged
    if (last_pk_valid && !last_pk_ready) begin
      check(m_pk_valid === 1'b1 && {m_pk_kind, m_pk_id, m_pk_group, m_pk_metric, m_pk_phase, m_pk_swap}
                                   === last_payload,
            "report changed on the link before it was taken");
    end
  endtask

  // check command ready against held entries
  task automatic check_command_ready();
    if (!ready_checked) begin
      ready_checked = s_cmd_ready === 1'b1;
      return;
    end
    if (s_cmd_ready !== (held_entries < 2)) begin
      fail($sformatf("s_cmd_ready %b with %0d command entries held", s_cmd_ready, held_entries));
    end
  endtask

  // check the forward register
  task automatic check_forward();
    int c;
    c = int'(cycle) - 2;
    if (c < 0) begin
      return;
    end
    if (m_smp_valid !== pin_valid[c]) begin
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
    pin_count.push_back(int'(words));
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
      if (steps[k].made_cycle < 0 && kind == 0 && steps[k].last / 4 == words - 1) begin
        steps[k].made_cycle = cycle + REPORT_CYCLES;
      end
    end
  endtask

  // judge the edge, drive the next cycle
  task automatic next_cycle();
    @(posedge lclka);
    #(DRIVE_DELAY);
    cycle++;

    // command accepted at this edge
    if (last_cmd_valid && last_cmd_ready) begin
      accept_command(plan_id[sent], plan_group[sent]);
      sent++;
    end

    check_reports();
    check_command_ready();
    check_forward();

    // next command
    s_cmd_valid = sent < plan_id.size();
    if (sent < plan_id.size()) begin
      s_cmd_id = 4'(plan_id[sent]);
      s_cmd_group = 4'(plan_group[sent]);
    end else begin
      s_cmd_id = 4'(rng.next());
      s_cmd_group = 4'(rng.next());
    end

    // report ready
    if (hold_from.size() > 0) begin
      m_pk_ready = !holding();
    end else begin
      m_pk_ready = !rng.chance(stall_percent);
    end

    drive_word();

    last_cmd_valid = sent < plan_id.size();
    last_cmd_ready = s_cmd_ready;
    last_pk_valid = m_pk_valid;
    last_pk_ready = m_pk_ready;
    last_payload = {m_pk_kind, m_pk_id, m_pk_group, m_pk_metric, m_pk_phase, m_pk_swap};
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

    // check the last cycles of the clear
    for (int k = 0; k < 3; k++) begin
      @(posedge lclka);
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

  task automatic run_test(string name);
    longint limit;
    if (name == "groups") begin
      plan_groups();
    end else if (name == "swap") begin
      plan_swap();
    end else if (name == "held") begin
      plan_held();
    end else begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    gen.set_phase(train_phase, 0);
    progress($sformatf("training word of ID %0d at phase %0d, %0d commands", gen.id, train_phase, plan_id.size()));

    // run until every command is answered
    limit = 40000;
    while (sent < plan_id.size() || steps.size() == 0 || steps[$].made_cycle < 0 || cycle < steps[$].made_cycle + 30) begin
      next_cycle();
      if (cycle > limit) begin
        fail($sformatf("%0d of %0d commands sent after %0d cycles", sent, plan_id.size(), cycle));
        return;
      end
    end
    check(held_entries == 0, $sformatf("%0d command entries still held", held_entries));
    check(!link_valid && !buffer_full, "reports still waiting at the end");
    foreach (steps[k]) begin
      check(steps[k].delivered != steps[k].dropped, $sformatf("command %0d neither reported nor dropped", k));
    end

    // check that the training word was found
    if (name == "swap") begin
      check(found[1] > 0, "no search report found the swapped training word");
    end
    check(found[0] > 0, "no search report found the plain training word");
    if (name == "held") begin
      check(dropped == 3, $sformatf("%0d reports dropped, expected 3", dropped));
    end
    progress($sformatf("%0d reports delivered, %0d dropped, training word found %0d plain and %0d swapped",
                       delivered, dropped, found[0], found[1]));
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
    buffer_full = 0;
    held_entries = 0;
    dropped = 0;
    delivered = 0;
    last_cmd_valid = 0;
    last_cmd_ready = 0;
    last_pk_valid = 0;
    last_pk_ready = 0;
    ready_checked = 0;
    found = '{0, 0};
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

    watchdog_ns = 30000.0;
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
