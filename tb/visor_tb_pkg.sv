// Visor-FSI testbench classes

`timescale 1ns/1ps

package visor_tb_pkg;

  // frame format
  localparam int FRAME_SYMBOLS = 2048;
  localparam int TRAIN_SYMBOLS = 64;
  localparam int PAYLOAD_SYMBOLS = 1984;
  localparam int PAYLOAD_WORDS = 496;
  localparam int FRAME_WORDS = 512;
  localparam int AMPLITUDE = 48;
  localparam int PERFECT_METRIC_PER_AMPLITUDE = 256;
  localparam int THRESH_PER_AMPLITUDE = 216;
  localparam int THRESH_RESET = 10368;

  // configuration packets
  localparam logic [15:0] SYNC = 16'h5a3c;
  localparam logic [7:0] ADDRESS_THRESH = 8'h01;
  localparam logic [7:0] ADDRESS_MISS_LIMIT = 8'h02;
  localparam logic [7:0] ADDRESS_LANE_EN = 8'h03;
  localparam logic [7:0] ADDRESS_ID_MASK = 8'h04;

  // run totals
  int errors;
  int checks;

  // line clock period of the current mode, in ns
  real line_period_ns = 1.0;

  // A frame's words must lie within its 512 line cycles, unless idle cycles stretch it.
  bit check_span = 1;

  // Longest time from the pin cycle of a confirming window's last word to the lock decision,
  // in line cycles, and the line and FCLK edges that fec_lock then takes.
  localparam int DECISION_CYCLES = 43;
  localparam int LOCK_LINE_EDGES = 1;
  localparam int LOCK_FCLK_EDGES = 4;

  // configuration as the bench last wrote it
  int unsigned model_thresh = THRESH_RESET;
  int unsigned model_miss_limit = 3;
  int unsigned model_lane_en = 32'hf;
  int unsigned model_id_mask = 32'hffff;

  function automatic void reset_model();
    model_thresh = THRESH_RESET;
    model_miss_limit = 3;
    model_lane_en = 32'hf;
    model_id_mask = 32'hffff;
  endfunction

  // FCLK edges are counted as 1 ns, and the FEC side samples at the falling edge.
  function automatic real lock_delay_ns();
    return (DECISION_CYCLES + LOCK_LINE_EDGES) * line_period_ns + LOCK_FCLK_EDGES + 1.0;
  endfunction

  function automatic int effective_miss_limit();
    return (model_miss_limit == 0) ? 1 : int'(model_miss_limit);
  endfunction

  // Report one mismatch. Verilator stops at the first $error unless told otherwise,
  // so the verdict goes out on the line before it.
  function automatic void fail(string text);
    errors++;
    $display("[%0.1f ns] BENCH FAIL: %s", $realtime, text);
    $error("%s", text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  // Seeded generator, so a run repeats whatever the simulator does with $urandom.
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [511:0] bits512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // PRBS15 training bits, t_x[i] = b[2048 x + i]
  bit prbs[];

  function automatic void build_prbs();
    int length;
    length = FRAME_SYMBOLS * 15 + 4 * TRAIN_SYMBOLS;
    prbs = new[length];
    for (int n = 0; n < length; n++) begin
      prbs[n] = (n < 15) ? 1'b1 : (prbs[n-14] ^ prbs[n-15]);
    end
  endfunction

  function automatic logic [255:0] training_word(int id);
    logic [255:0] word;
    if (prbs.size() == 0) begin
      build_prbs();
    end
    for (int i = 0; i < 256; i++) begin
      word[i] = prbs[FRAME_SYMBOLS * id + i];
    end
    return word;
  endfunction

  function automatic logic [31:0] pack_symbol(int xi, int xq, int yi, int yq);
    logic [7:0] a, b, c, d;
    a = xi[7:0];
    b = xq[7:0];
    c = yi[7:0];
    d = yq[7:0];
    return {d, c, b, a};
  endfunction

  function automatic logic [31:0] swap_symbol(logic [31:0] symbol);
    return {symbol[15:0], symbol[31:16]};
  endfunction

  // A tilt t turns each training symbol a little, to I = A*sI - t*sQ and Q = A*sQ + t*sI, so
  // that re and im of a matched window are 128*A and 128*t and its metric is 256*(A + |t|).
  function automatic logic [31:0] training_symbol(logic [255:0] word, int j, int amplitude, int tilt);
    int sign [4];
    int part [4];
    for (int c = 0; c < 4; c++) begin
      sign[c] = word[4*j + c] ? -1 : 1;
    end
    for (int p = 0; p < 4; p += 2) begin
      part[p] = amplitude * sign[p] - tilt * sign[p + 1];
      part[p + 1] = amplitude * sign[p + 1] + tilt * sign[p];
    end
    return pack_symbol(part[0], part[1], part[2], part[3]);
  endfunction

  // Turn both polarizations by a multiple of 90 degrees, as a carrier phase offset does.
  function automatic logic [31:0] rotate_symbol(logic [31:0] symbol, int quarter);
    int part [4];
    int i;
    int q;
    for (int c = 0; c < 4; c++) begin
      part[c] = int'(signed'(symbol[8*c +: 8]));
    end
    for (int p = 0; p < 4; p += 2) begin
      i = part[p];
      q = part[p + 1];
      case (quarter % 4)
        1: begin part[p] = -q; part[p + 1] = i; end
        2: begin part[p] = -i; part[p + 1] = -q; end
        3: begin part[p] = q; part[p + 1] = -i; end
        default: ;
      endcase
    end
    return pack_symbol(part[0], part[1], part[2], part[3]);
  endfunction

  // QPSK at amplitude 48 with a little noise, so every bit of every byte toggles
  function automatic logic [31:0] payload_symbol(Random rng);
    int part [4];
    for (int c = 0; c < 4; c++) begin
      part[c] = (rng.chance(50) ? AMPLITUDE : -AMPLITUDE) + rng.range(-16, 15);
    end
    return pack_symbol(part[0], part[1], part[2], part[3]);
  endfunction

  // Metric of a 64-symbol window against a training word, as the specification forms it.
  // Swaps and turns by quarters leave it unchanged.
  function automatic int window_metric_of(logic [31:0] symbols [TRAIN_SYMBOLS], logic [255:0] word);
    int re [4];
    int im [4];
    int value_i;
    int value_q;
    int sign_i;
    int sign_q;
    int m [4];
    re = '{0, 0, 0, 0};
    im = '{0, 0, 0, 0};
    for (int j = 0; j < TRAIN_SYMBOLS; j++) begin
      for (int u = 0; u < 2; u++) begin
        value_i = int'(signed'(symbols[j][16*u +: 8]));
        value_q = int'(signed'(symbols[j][16*u + 8 +: 8]));
        for (int t = 0; t < 2; t++) begin
          sign_i = word[4*j + 2*t] ? -1 : 1;
          sign_q = word[4*j + 2*t + 1] ? -1 : 1;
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

  // One frame of one subcarrier as sent
  class Frame;
    int index;
    int id;
    bit trained;
    bit swap;
    bit orphan;
    int amplitude;
    int tilt;
    int rotation;
    int thresh_at_check;
    real train_start;
    real train_end;
    real payload_start;
    longint first_symbol;
    logic [31:0] payload[];
    int filled;

    function new(int index);
      this.index = index;
      payload = new[PAYLOAD_SYMBOLS];
      filled = 0;
      train_start = -1.0;
      train_end = -1.0;
      payload_start = -1.0;
    endfunction

    function logic [127:0] output_word(int w);
      return {payload[4*w + 3], payload[4*w + 2], payload[4*w + 1], payload[4*w]};
    endfunction
  endclass

  // metric of a clean training window, divided by 256
  function automatic int peak_amplitude(Frame f);
    return f.amplitude + ((f.tilt < 0) ? -f.tilt : f.tilt);
  endfunction

  // Symbol stream of one subcarrier
  class SubcarrierGen;
    int lane;
    Random rng;
    int id;
    bit swap;
    bit trained;
    int amplitude;
    int tilt;
    int rotation;
    int position;
    int next_index;
    longint symbol_count;
    Frame current;
    Frame frames[int];
    logic [255:0] word;
    int word_id;

    // Payload beside the training words of ID y is redrawn until the window of ID lure_id[y]
    // that starts lure_offset[y] symbols after the word reaches lure_floor, so that a search of
    // that ID meets a strong partial overlap in every frame.
    int lure_id [16];
    int lure_offset [16];
    int lure_floor;
    int lure_windows;
    int lure_short;
    int lure_highest;
    logic [31:0] lured [$];

    function new(int lane, longint unsigned seed);
      this.lane = lane;
      rng = new(seed);
      id = lane;
      swap = 0;
      trained = 1;
      amplitude = AMPLITUDE;
      tilt = 0;
      rotation = 0;
      position = 0;
      next_index = 0;
      symbol_count = 0;
      word_id = -1;
      current = null;
      lure_id = '{default: -1};
      lure_offset = '{default: 0};
      lure_floor = 0;
      lure_windows = 0;
      lure_short = 0;
      lure_highest = 0;
    endfunction

    // Draw count payload symbols into the window from index first until the window reaches
    // lure_floor against ID x, and queue them for sending.
    function void draw_lure(logic [31:0] window [TRAIN_SYMBOLS], int first, int count, int x);
      logic [255:0] searched;
      int metric;
      searched = training_word(x);
      metric = 0;
      for (int tries = 0; tries < 10000 && metric < lure_floor; tries++) begin
        for (int j = first; j < first + count; j++) begin
          window[j] = payload_symbol(rng);
        end
        metric = window_metric_of(window, searched);
      end
      for (int j = first; j < first + count; j++) begin
        lured.push_back(window[j]);
      end
      lure_windows++;
      lure_short += (metric < lure_floor);
      lure_highest = (metric > lure_highest) ? metric : lure_highest;
    endfunction

    // window that starts inside the current frame's training word
    function void lure_after();
      logic [31:0] window [TRAIN_SYMBOLS];
      int offset;
      offset = lure_offset[current.id];
      for (int j = 0; j < TRAIN_SYMBOLS - offset; j++) begin
        window[j] = training_symbol(word, offset + j, current.amplitude, current.tilt);
      end
      draw_lure(window, TRAIN_SYMBOLS - offset, offset, lure_id[current.id]);
    endfunction

    // window that ends inside the next frame's training word
    function void lure_before();
      logic [31:0] window [TRAIN_SYMBOLS];
      logic [255:0] next_word;
      int lead;
      lead = -lure_offset[id];
      next_word = training_word(id);
      for (int j = lead; j < TRAIN_SYMBOLS; j++) begin
        window[j] = training_symbol(next_word, j - lead, amplitude, tilt);
      end
      draw_lure(window, 0, lead, lure_id[id]);
    endfunction

    // Start the stream so that the next training word begins at lane symbol index
    // phase mod 2048, counting from symbol index next_symbol.
    function void set_phase(int phase, longint next_symbol);
      longint offset;
      symbol_count = next_symbol;
      lured.delete();
      offset = (next_symbol - longint'(phase)) % longint'(FRAME_SYMBOLS);
      if (offset < 0) begin
        offset += longint'(FRAME_SYMBOLS);
      end
      position = int'(offset);
      if (position != 0) begin
        current = new(next_index++);
        current.orphan = 1;
        current.trained = 0;
        current.id = -1;
        frames[current.index] = current;
      end
    endfunction

    function void start_frame(real now);
      current = new(next_index++);
      current.id = id;
      current.trained = trained;
      current.swap = swap;
      current.orphan = 0;
      current.amplitude = amplitude;
      current.tilt = tilt;
      current.rotation = rotation;
      current.train_start = now;
      current.first_symbol = symbol_count;
      frames[current.index] = current;
      if (frames.exists(current.index - 24)) begin
        frames.delete(current.index - 24);
      end
      if (word_id != id) begin
        word = training_word(id);
        word_id = id;
      end
    endfunction

    function logic [31:0] next_symbol(real now);
      logic [31:0] logical;
      logic [31:0] line;
      if (position == 0) begin
        start_frame(now);
      end
      if (position < TRAIN_SYMBOLS) begin
        if (current.trained) begin
          logical = rotate_symbol(training_symbol(word, position, current.amplitude, current.tilt), current.rotation);
        end else begin
          logical = payload_symbol(rng);
        end
        if (position == TRAIN_SYMBOLS - 1) begin
          current.train_end = now;
          current.thresh_at_check = model_thresh;
        end
      end else begin
        if (position == TRAIN_SYMBOLS && current.trained && current.id >= 0
            && lure_id[current.id] >= 0 && lure_offset[current.id] > 0) begin
          lure_after();
        end
        if (trained && lure_id[id] >= 0 && lure_offset[id] < 0
            && position == FRAME_SYMBOLS + lure_offset[id]) begin
          lure_before();
        end
        logical = rotate_symbol((lured.size() > 0) ? lured.pop_front() : payload_symbol(rng),
                                current.rotation);
        if (position == TRAIN_SYMBOLS) begin
          current.payload_start = now;
        end
        current.payload[position - TRAIN_SYMBOLS] = logical;
        current.filled = position - TRAIN_SYMBOLS + 1;
      end
      line = current.swap ? swap_symbol(logical) : logical;
      position = (position + 1) % FRAME_SYMBOLS;
      symbol_count++;
      return line;
    endfunction

    // latest real frame whose training word started before the given time
    function Frame latest_before(real now);
      Frame best;
      best = null;
      foreach (frames[i]) begin
        if (!frames[i].orphan && frames[i].train_start >= 0 && frames[i].train_start < now) begin
          if (best == null || frames[i].index > best.index) begin
            best = frames[i];
          end
        end
      end
      return best;
    endfunction

    function Frame find(int index);
      if (frames.exists(index)) begin
        return frames[index];
      end
      return null;
    endfunction
  endclass

  // Checks one subcarrier's FEC output
  class Scoreboard;
    int lane;
    SubcarrierGen gen;
    bit locked;
    int locked_id;
    bit expecting;
    int expect_first;
    int expect_last;
    bit in_frame;
    Frame frame;
    int frame_id;
    int word;
    bit cut_allowed;
    bit drop_allowed;
    bit ignore_lock;
    bit astray;
    bit whole[int];
    int whole_frames;
    int words;
    int locks;
    int losses;
    real lock_time;
    longint confirm_symbol;
    real loss_time;
    real sof_time;

    function new(int lane, SubcarrierGen gen);
      this.lane = lane;
      this.gen = gen;
      locked = 0;
      expecting = 0;
      in_frame = 0;
      cut_allowed = 0;
      drop_allowed = 0;
      ignore_lock = 0;
      astray = 0;
      whole_frames = 0;
      words = 0;
      locks = 0;
      losses = 0;
    endfunction

    function string name();
      return $sformatf("subcarrier %0d", lane);
    endfunction

    function bit missed(Frame f);
      if (f.orphan || !f.trained) begin
        return 1;
      end
      if (f.id != locked_id) begin
        return 1;
      end
      return PERFECT_METRIC_PER_AMPLITUDE * peak_amplitude(f) < f.thresh_at_check;
    endfunction

    // consecutive misses among the training words that ended before a time
    function int misses_before(real now);
      int count;
      int index;
      Frame f;
      index = gen.next_index - 1;
      count = 0;
      while (index >= 0) begin
        f = gen.find(index);
        if (f == null) begin
          break;
        end
        if (f.train_end >= 0 && f.train_end < now) begin
          if (!missed(f)) begin
            break;
          end
          count++;
        end
        index--;
      end
      return count;
    endfunction

    function void lock_rose(real now, bit enabled);
      Frame confirming;
      locked = 1;
      if (ignore_lock) begin
        return;
      end
      locks++;
      lock_time = now;
      check(enabled, $sformatf("%s: fec_lock rose while its lane is disabled", name()));
      confirming = gen.latest_before(now);
      if (confirming == null || !confirming.trained) begin
        fail($sformatf("%s: fec_lock rose with no training word before it", name()));
        expecting = 0;
        return;
      end
      check(now - confirming.train_end <= lock_delay_ns(),
            $sformatf("%s: fec_lock rose %0.1f ns after the confirming training word", name(),
                      now - confirming.train_end));
      locked_id = confirming.id;
      confirm_symbol = confirming.first_symbol;
      expecting = 1;
      expect_first = confirming.index;
      expect_last = confirming.index;
      drop_allowed = 0;
      $display("[%0.1f ns] %s locked on ID %0d, confirming frame %0d", $realtime, name(), locked_id,
               confirming.index);
    endfunction

    function void lock_fell(real now);
      int count;
      int limit;
      locked = 0;
      if (ignore_lock) begin
        return;
      end
      expecting = 0;
      losses++;
      loss_time = now;
      if (drop_allowed) begin
        drop_allowed = 0;
        $display("[%0.1f ns] %s lock dropped as commanded", $realtime, name());
        return;
      end
      count = misses_before(now);
      limit = effective_miss_limit();
      check(count == limit, $sformatf("%s: fec_lock fell after %0d missed training words, limit %0d",
                                      name(), count, limit));
      $display("[%0.1f ns] %s lock lost after %0d missed training words", $realtime, name(), count);
    endfunction

    // Flag a lock still held once the decision on the last allowed miss is due.
    function void audit(real now);
      real due;
      due = now - lock_delay_ns();
      if (locked && !ignore_lock && !drop_allowed) begin
        check(misses_before(due) < effective_miss_limit(),
              $sformatf("%s: fec_lock still high after %0d missed training words", name(),
                        misses_before(due)));
      end
    endfunction

    // candidate frame for a first word
    function Frame match(logic [127:0] data);
      foreach (gen.frames[i]) begin
        if (!gen.frames[i].orphan && gen.frames[i].filled >= 4) begin
          if (gen.frames[i].output_word(0) === data) begin
            return gen.frames[i];
          end
        end
      end
      return null;
    endfunction

    // where a first word lies in the payload sent, for a frame start at the wrong phase
    function string locate(logic [127:0] data);
      Frame f;
      foreach (gen.frames[i]) begin
        f = gen.frames[i];
        for (int s = 0; s + 3 < f.filled; s++) begin
          if ({f.payload[s + 3], f.payload[s + 2], f.payload[s + 1], f.payload[s]} === data) begin
            return $sformatf("payload symbol %0d of frame %0d", s, f.index);
          end
        end
      end
      return "no sent payload";
    endfunction

    function void take(real now, logic [127:0] data, logic sof, logic [3:0] id);
      Frame found;
      words++;
      if (sof) begin
        if (in_frame && !cut_allowed) begin
          fail($sformatf("%s: frame %0d cut after %0d of %0d words", name(), frame.index, word,
                         PAYLOAD_WORDS));
        end
        cut_allowed = 0;
        in_frame = 0;
        astray = 1;
        found = match(data);
        checks++;
        if (!locked && !ignore_lock) begin
          fail($sformatf("%s: frame start while fec_lock is low", name()));
        end
        if (!expecting) begin
          fail($sformatf("%s: unexpected frame start (matches frame %0d)", name(),
                         (found == null) ? -1 : found.index));
          return;
        end
        if (found == null) begin
          fail($sformatf("%s: first word %h with fec_id %0d matches no frame, expected frame %0d of ID %0d (found at %s)",
                         name(), data, id, expect_first, locked_id, locate(data)));
          return;
        end
        if (found.index < expect_first || found.index > expect_last) begin
          fail($sformatf("%s: delivered frame %0d, expected frame %0d to %0d", name(), found.index,
                         expect_first, expect_last));
          return;
        end
        expecting = 0;
        in_frame = 1;
        astray = 0;
        sof_time = now;
        frame = found;
        frame_id = locked_id;
        word = 0;
      end else if (!in_frame) begin
        // Report a frame that started wrongly once, not at each of its words.
        if (!astray) begin
          fail($sformatf("%s: word %h outside a frame", name(), data));
        end
        return;
      end

      checks++;
      if (data !== frame.output_word(word)) begin
        fail($sformatf("%s: frame %0d word %0d is %h, expected %h", name(), frame.index, word, data,
                       frame.output_word(word)));
      end
      checks++;
      if (id !== frame_id[3:0]) begin
        fail($sformatf("%s: fec_id %0d in frame %0d, expected %0d", name(), id, frame.index,
                       frame_id));
      end
      word++;
      if (word == PAYLOAD_WORDS) begin
        if (check_span) begin
          check(now - sof_time <= FRAME_WORDS * line_period_ns + 8.0,
                $sformatf("%s: frame %0d took %0.1f ns", name(), frame.index, now - sof_time));
        end
        in_frame = 0;
        whole[frame.index] = 1;
        whole_frames++;
        if (locked && !ignore_lock) begin
          expecting = 1;
          expect_first = frame.index + 1;
          expect_last = frame.index + 1;
        end
      end
    endfunction

    // allow a range of frames at the next start, as after an FCLK reset
    function void expect_range(int first, int last);
      expecting = 1;
      expect_first = first;
      expect_last = last;
    endfunction

    function void stop_expecting();
      expecting = 0;
    endfunction
  endclass

  // Configuration packet, header then body words
  class ConfigPacket;
    logic [127:0] words[$];
    logic [7:0] addresses[$];
    logic [31:0] values[$];
    logic [63:0] ignored[$];
    bit good;
    string label;

    function new();
      good = 1;
      label = "good";
    endfunction

    function void add(logic [7:0] address, logic [31:0] value);
      addresses.push_back(address);
      values.push_back(value);
    endfunction

    static function logic [127:0] body(logic [7:0] address, logic [31:0] value, logic [63:0] ignored);
      return {ignored, 16'h0, value, 8'h0, address};
    endfunction

    // Data bits above a register's width and body bits [127:64] are ignored, so fill them.
    function void fill(Random rng);
      logic [31:0] noise;
      for (int i = 0; i < values.size(); i++) begin
        noise = rng.next();
        case (addresses[i])
          ADDRESS_THRESH, ADDRESS_ID_MASK: values[i][31:16] = noise[31:16];
          ADDRESS_MISS_LIMIT, ADDRESS_LANE_EN: values[i][31:4] = noise[31:4];
          default: ;
        endcase
        ignored.push_back({rng.next(), rng.next()});
      end
    endfunction

    function void assemble(int length);
      logic [63:0] sum;
      logic [2:0] field;
      words.delete();
      sum = '0;
      while (ignored.size() < addresses.size()) begin
        ignored.push_back('0);
      end
      for (int i = 0; i < addresses.size(); i++) begin
        words.push_back(body(addresses[i], values[i], ignored[i]));
        sum ^= words[i][63:0];
      end
      field = length[2:0];
      words.push_front({sum, 45'h0, field, SYNC});
    endfunction

    // recompute the checksum after a body was edited
    function void reseal();
      logic [63:0] sum;
      sum = '0;
      for (int i = 1; i < words.size(); i++) begin
        sum ^= words[i][63:0];
      end
      words[0][127:64] = sum;
    endfunction

    // Spoil the packet in one way. Every variant still asks for the writes it holds.
    function void spoil(int kind, Random rng);
      int body_index;
      int bit_index;
      good = 0;
      body_index = 1 + rng.range(0, addresses.size() - 1);
      case (kind)
        0: begin
          label = "bad sync";
          bit_index = rng.range(0, 15);
          words[0][bit_index] = ~words[0][bit_index];
        end
        1: begin
          label = "length 0";
          words[0][18:16] = 3'd0;
        end
        2: begin
          label = "length over 4";
          while (addresses.size() < 5) begin
            add(ADDRESS_THRESH, model_thresh);
          end
          assemble(rng.range(5, 7));
        end
        3: begin
          label = "header reserved bit";
          bit_index = rng.range(19, 63);
          words[0][bit_index] = 1'b1;
        end
        4: begin
          label = "body reserved bits 15:8";
          bit_index = rng.range(8, 15);
          words[body_index][bit_index] = 1'b1;
          reseal();
        end
        5: begin
          label = "body reserved bits 63:48";
          bit_index = rng.range(48, 63);
          words[body_index][bit_index] = 1'b1;
          reseal();
        end
        6: begin
          label = "unknown address";
          case (rng.range(0, 2))
            0: words[body_index][7:0] = 8'h00;
            1: words[body_index][7:0] = 8'h05;
            default: words[body_index][7:0] = 8'(rng.range(6, 255));
          endcase
          reseal();
        end
        default: begin
          label = "checksum";
          bit_index = rng.range(64, 127);
          words[0][bit_index] = ~words[0][bit_index];
        end
      endcase
    endfunction

    // Drop the tail, so that a sample word ends the packet early.
    function void truncate(int keep);
      good = 0;
      label = $sformatf("truncated after %0d words", keep);
      while (words.size() > keep) begin
        void'(words.pop_back());
      end
    endfunction

    function void commit();
      for (int i = 0; i < addresses.size(); i++) begin
        case (addresses[i])
          ADDRESS_THRESH: model_thresh = {16'h0, values[i][15:0]};
          ADDRESS_MISS_LIMIT: model_miss_limit = {28'h0, values[i][3:0]};
          ADDRESS_LANE_EN: model_lane_en = {28'h0, values[i][3:0]};
          ADDRESS_ID_MASK: model_id_mask = {16'h0, values[i][15:0]};
          default: ;
        endcase
      end
    endfunction
  endclass

  function automatic ConfigPacket make_packet(logic [7:0] addresses[$], logic [31:0] values[$],
                                              Random rng);
    ConfigPacket packet;
    packet = new();
    for (int i = 0; i < addresses.size(); i++) begin
      packet.add(addresses[i], values[i]);
    end
    packet.fill(rng);
    packet.assemble(addresses.size());
    return packet;
  endfunction

endpackage
