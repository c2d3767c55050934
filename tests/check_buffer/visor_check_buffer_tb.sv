// Lane check report buffer: the report sent from the buffer is the one that it took

`timescale 1ns/1ps

// The report link holds one report and one buffered report of each kind; a check report that
// finds both full is dropped. The bench holds m_pk_ready low from the start, so that the first
// check report waits on the link, the second waits in the buffer, and the later ones are dropped.
// Each dropped report differs from the buffered one, so a buffer that follows the check slot's
// report outputs after it has taken a report sends the wrong payload when the link frees.
//   +case=rearm  the two dropped reports come from a new arming at another ID and phase
//   +case=lost   the one dropped report comes from a frame without its training word, at the
//                buffered report's ID and phase, so only its metric and swap differ
// Every cycle, the bench compares the link with a model that makes each check report 7 cycles
// after the pin cycle of its window's last word, the latency that the lane testbench uses.

module visor_check_buffer_tb;

  import visor_tb_pkg::*;

  // report latency after the pin cycle of the last word of a check window
  localparam int CHECK_CYCLES = 7;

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
    bit buffered;
  } window_t;

  // bench state
  string case_name;
  int seed;
  Random rng;
  SubcarrierGen gen;
  logic [31:0] symbols [$];
  logic [255:0] train [16];
  window_t windows [$];
  longint cycle;
  longint words;
  int stall_percent;

  // arming as the lane should hold it
  bit armed;
  int arm_id;
  int arm_phase;
  longint arm_from_word;

  // training word, and the second arming
  int train_id;
  int train_phase;
  int other_id;
  int other_phase;

  // check command to send
  bit chk_pending;
  int chk_id_next;
  int chk_phase_next;
  int chk_sent;

  // report link model: the link and one buffered check report
  bit link_valid;
  int link_index;
  bit check_full;
  int check_held;
  int delivered;
  int dropped;
  int buffered;

  // test control
  int stage;
  bit hold_link;
  bit done;
  longint done_cycle;
  int lost_window;

  // port values in the previous cycle
  bit last_chk_valid;
  bit last_chk_ready;
  bit last_pk_valid;
  bit last_pk_ready;
  logic [32:0] last_payload;
  bit ready_seen;

  // Keep the model's loop bounds in variables, so that the simulator does not unroll them.
  int window_symbols;

  function automatic void progress(string text);
    $display("[%0.1f ns] %s: %s", $realtime, case_name, text);
  endfunction

  // metric and swap of one window, straight against crossed polarizations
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

  function automatic logic [32:0] payload(int index);
    return {1'b1, windows[index].id[3:0], windows[index].metric[15:0], windows[index].phase[10:0],
            windows[index].swap};
  endfunction

  function automatic string describe(int index);
    return $sformatf("window %0d (ID %0d phase %0d metric %0d swap %0d)", index, windows[index].id,
                     windows[index].phase, windows[index].metric, windows[index].swap);
  endfunction

  // symbol of the frame at which the next sample word starts
  function automatic int frame_symbol();
    return int'((4 * words) % FRAME_SYMBOLS);
  endfunction

  // The next word starts this many symbols after a frame position, within a word, which
  // happens in one cycle of each frame.
  function automatic bit symbols_after(int phase, int offset);
    int after;
    after = ((frame_symbol() - phase) % FRAME_SYMBOLS + FRAME_SYMBOLS) % FRAME_SYMBOLS;
    return after >= offset && after < offset + 4;
  endfunction

  // apply a check command accepted at this edge
  function automatic void accept_check(int id, int phase);
    armed = 1;
    arm_id = id;
    arm_phase = phase;
    arm_from_word = words;
    chk_sent++;
    progress($sformatf("check command %0d: arm ID %0d phase %0d from word %0d", chk_sent, id, phase, words));
  endfunction

  // make the check windows that end in the word just driven
  function automatic void close_windows();
    longint first;
    if (!armed) begin
      return;
    end
    first = 4 * (words - 1);
    for (int j = 0; j < 4; j++) begin
      longint start;
      start = first + j - 63;
      if (start >= 4 * arm_from_word && start % FRAME_SYMBOLS == arm_phase) begin
        window_t window;
        window.id = arm_id;
        window.phase = arm_phase;
        window.start = start;
        window.made_cycle = cycle + CHECK_CYCLES;
        correlate(start, arm_id, window.metric, window.swap);
        window.dropped = 0;
        window.delivered = 0;
        window.buffered = 0;
        windows.push_back(window);
        progress($sformatf("%s ends in word %0d, report due in cycle %0d", describe(windows.size() - 1),
                           words - 1, window.made_cycle));
      end
    end
  endfunction

  // step the link model and compare the link
  task automatic check_link();
    int made;
    if (last_pk_valid && last_pk_ready) begin
      check(link_valid, "report taken with nothing expected on the link");
      if (link_valid) begin
        windows[link_index].delivered = 1;
        delivered++;
        progress($sformatf("delivered %s%s", describe(link_index),
                           windows[link_index].buffered ? ", sent from the buffer" : ""));
      end
      link_valid = 0;
    end

    made = -1;
    foreach (windows[k]) begin
      if (windows[k].made_cycle == cycle) begin
        check(made < 0, "two check reports made in one cycle");
        made = k;
      end
    end

    // a free link takes the buffered report before a new one
    if (!link_valid) begin
      if (check_full) begin
        link_valid = 1;
        link_index = check_held;
        check_full = 0;
      end else if (made >= 0) begin
        link_valid = 1;
        link_index = made;
        made = -1;
      end
    end
    if (made >= 0) begin
      if (!check_full) begin
        check_full = 1;
        check_held = made;
        windows[made].buffered = 1;
        buffered++;
        progress($sformatf("%s held in the buffer", describe(made)));
      end else begin
        windows[made].dropped = 1;
        dropped++;
        progress($sformatf("%s dropped, link and buffer full", describe(made)));
      end
    end

    if (m_pk_valid !== link_valid) begin
      fail($sformatf("m_pk_valid %b, expected %b%s", m_pk_valid, link_valid,
                     link_valid ? $sformatf(" with the report of %s", describe(link_index)) : ""));
    end else if (link_valid) begin
      logic [32:0] expected;
      logic [32:0] seen;
      expected = payload(link_index);
      seen = {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap};
      if (seen !== expected) begin
        fail($sformatf("%s%s: link kind %b ID %0d metric %0d phase %0d swap %b", describe(link_index),
                       windows[link_index].buffered ? " from the buffer" : "", m_pk_kind, m_pk_id,
                       m_pk_metric, m_pk_phase, m_pk_swap));
      end else begin
        checks++;
      end
    end

    // a report not taken stays unchanged
    if (last_pk_valid && !last_pk_ready) begin
      check(m_pk_valid === 1'b1 && {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap} === last_payload,
            "report changed on the link before it was taken");
    end
  endtask

  // the lane's other outputs in a test with no search command and no clear
  // Command ready is judged from the first cycle in which it rises after the reset.
  task automatic check_ports();
    check(s_chk_ready === 1'b1, $sformatf("s_chk_ready %b outside a clear", s_chk_ready));
    if (!ready_seen) begin
      ready_seen = s_cmd_ready === 1'b1;
    end else begin
      check(s_cmd_ready === 1'b1, $sformatf("s_cmd_ready %b with no command entry held", s_cmd_ready));
    end
  endtask

  // drive the next sample word
  task automatic drive_word();
    logic [127:0] data;
    for (int s = 0; s < 4; s++) begin
      data[32*s +: 32] = gen.next_symbol($realtime);
      symbols.push_back(data[32*s +: 32]);
    end
    words++;
    s_smp_valid = 1'b1;
    s_smp_ctrl = 1'b0;
    s_smp_data = data;
    close_windows();
  endtask

  // windows made under the current arming
  function automatic int arming_made();
    int count;
    count = 0;
    foreach (windows[k]) begin
      if (windows[k].made_cycle <= cycle && windows[k].id == arm_id && windows[k].phase == arm_phase
          && windows[k].start >= 4 * arm_from_word) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void send_check(int id, int phase);
    chk_pending = 1;
    chk_id_next = id;
    chk_phase_next = phase;
    stage++;
  endfunction

  // A new arming: two windows at the training word, the second of them buffered, then an
  // arming at another ID and phase sent half way to its first window, whose first two
  // reports are dropped. The link frees half way between that arming's second and third
  // windows.
  task automatic control_rearm();
    if (chk_pending) begin
      return;
    end
    case (stage)
      0: if (words >= 10) send_check(train_id, train_phase);
      1: if (arming_made() >= 2 && symbols_after(train_phase, 400)) send_check(other_id, other_phase);
      2: if (arming_made() >= 2 && symbols_after(other_phase, 1024)) begin
        hold_link = 0;
        stage++;
        progress("link freed");
      end
      3: if (arming_made() >= 4 && symbols_after(other_phase, 1024)) begin
        stage++;
        done = 1;
      end
      default: ;
    endcase
  endtask

  // One arming at the training word. The frame of the third window carries no training
  // word, so its report differs from the second's in metric alone, and is dropped. The link
  // frees half way to the fourth window.
  task automatic control_lost();
    if (chk_pending) begin
      return;
    end
    case (stage)
      0: if (words >= 10) send_check(train_id, train_phase);
      1: if (arming_made() >= 2 && symbols_after(train_phase, 1024)) begin
        gen.trained = 0;
        stage++;
        progress("next frame without its training word");
      end
      2: if (arming_made() >= 3 && symbols_after(train_phase, 1024)) begin
        gen.trained = 1;
        lost_window = windows.size() - 1;
        hold_link = 0;
        stage++;
        progress("link freed");
      end
      3: if (arming_made() >= 5 && symbols_after(train_phase, 1024)) begin
        stage++;
        done = 1;
      end
      default: ;
    endcase
  endtask

  // judge the edge, drive the next cycle
  task automatic next_cycle();
    @(posedge lclka);
    #(DRIVE_DELAY);
    cycle++;
    if (last_chk_valid && last_chk_ready) begin
      accept_check(chk_id_next, chk_phase_next);
      chk_pending = 0;
    end
    check_link();
    check_ports();

    if (case_name == "rearm") begin
      control_rearm();
    end else begin
      control_lost();
    end

    s_chk_valid = chk_pending;
    if (chk_pending) begin
      s_chk_id = 4'(chk_id_next);
      s_chk_phase = 11'(chk_phase_next);
      s_chk_en = 1'b1;
    end else begin
      s_chk_id = 4'(rng.next());
      s_chk_phase = 11'(rng.next());
      s_chk_en = rng.chance(50);
    end
    s_cmd_id = 4'(rng.next());
    s_cmd_group = 4'(rng.next());
    m_pk_ready = hold_link ? 1'b0 : !rng.chance(stall_percent);
    drive_word();

    last_chk_valid = s_chk_valid;
    last_chk_ready = s_chk_ready;
    last_pk_valid = m_pk_valid;
    last_pk_ready = m_pk_ready;
    last_payload = {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap};
  endtask

  // reset the mux flops in mode A, then the lane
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
    for (int k = 0; k < 3; k++) begin
      @(posedge lclka);
      #(DRIVE_DELAY);
      s_rst = k < 2;
      check(m_pk_valid === 1'b0 && s_chk_ready === 1'b0,
            $sformatf("lane port active in its clear: m_pk_valid %b s_chk_ready %b", m_pk_valid, s_chk_ready));
    end
    progress("reset done");
  endtask

  task automatic run_case();
    int ahead;
    while (!done || cycle < done_cycle) begin
      if (done && done_cycle == 0) begin
        done_cycle = cycle + 30;
      end
      next_cycle();
      if (cycle > 8000) begin
        fail($sformatf("case %s stopped at stage %0d after %0d cycles", case_name, stage, cycle));
        return;
      end
    end
    check(!link_valid && !check_full, "check report still waiting at the end");
    foreach (windows[k]) begin
      if (windows[k].made_cycle <= cycle) begin
        check(windows[k].delivered != windows[k].dropped,
              $sformatf("%s neither delivered nor dropped", describe(k)));
      end
    end

    // The case must have buffered one report, sent it, and dropped a different one after it.
    check(buffered == 1, $sformatf("%0d check reports buffered, expected 1", buffered));
    if (buffered == 1) begin
      int held;
      held = -1;
      foreach (windows[k]) begin
        if (windows[k].buffered) begin
          held = k;
        end
      end
      check(windows[held].delivered, $sformatf("buffered %s not delivered", describe(held)));
      check(windows[held].metric == PERFECT_METRIC_PER_AMPLITUDE * AMPLITUDE && windows[held].id == train_id,
            $sformatf("buffered %s is not on the training word", describe(held)));
      ahead = 0;
      foreach (windows[k]) begin
        if (k > held && windows[k].dropped) begin
          ahead++;
          check(payload(k) != payload(held), $sformatf("dropped %s equals the buffered report", describe(k)));
        end
      end
      if (case_name == "rearm") begin
        check(ahead == 2, $sformatf("%0d reports dropped after the buffered one, expected 2", ahead));
      end else begin
        check(ahead == 1, $sformatf("%0d reports dropped after the buffered one, expected 1", ahead));
        check(windows[lost_window].dropped && windows[lost_window].id == train_id
              && windows[lost_window].phase == train_phase,
              $sformatf("the window without a training word, %s, was not the one dropped", describe(lost_window)));
      end
    end
    check(dropped == (case_name == "rearm" ? 2 : 1), $sformatf("%0d check reports dropped", dropped));
    check(delivered >= 4, $sformatf("%0d check reports delivered, expected at least 4", delivered));
    progress($sformatf("%0d check reports delivered, %0d buffered, %0d dropped", delivered, buffered, dropped));
  endtask

  initial begin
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
    armed = 0;
    chk_pending = 0;
    chk_sent = 0;
    link_valid = 0;
    check_full = 0;
    delivered = 0;
    dropped = 0;
    buffered = 0;
    stage = 0;
    hold_link = 1;
    done = 0;
    done_cycle = 0;
    lost_window = -1;
    stall_percent = 20;
    last_chk_valid = 0;
    last_chk_ready = 0;
    last_pk_valid = 0;
    last_pk_ready = 0;
    last_payload = '0;
    ready_seen = 0;
    window_symbols = TRAIN_SYMBOLS;
    for (int id = 0; id < 16; id++) begin
      train[id] = training_word(id);
    end

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "rearm";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (case_name != "rearm" && case_name != "lost") begin
      fail($sformatf("unknown case %s", case_name));
      $display("BENCH FAIL");
      $finish;
    end
    rng = new(seed);
    gen = new(0, seed + 100);
    train_id = rng.range(0, 15);
    gen.id = train_id;
    train_phase = rng.range(0, FRAME_SYMBOLS - 1);
    other_id = (train_id + rng.range(1, 15)) % 16;
    other_phase = (train_phase + 1024 + rng.range(-200, 200)) % FRAME_SYMBOLS;
    if (other_phase % 4 == 0) begin
      other_phase++;
    end
    gen.set_phase(train_phase, 0);
    progress($sformatf("training word of ID %0d at phase %0d; second arming ID %0d phase %0d", train_id,
                       train_phase, other_id, other_phase));

    fork
      begin
        #(20000.0);
        fail("watchdog after 20000 ns");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    reset_lane();
    run_case();

    $display("[%0.1f ns] %s: %0d cycles", $realtime, case_name, cycle);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
