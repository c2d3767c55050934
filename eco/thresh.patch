THRESH reset value of 10,368 and bench tests of overlapping training words

--- a/rtl/visor_pkg.sv
+++ b/rtl/visor_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0] CFG_ID_MASK = 8'h04;
 
   // configuration reset values
-  localparam logic [15:0] THRESH_RESET = 16'd6144;
+  localparam logic [15:0] THRESH_RESET = 16'd10368;
   localparam logic [3:0] MISS_LIMIT_RESET = 4'd3;
   localparam logic [3:0] LANE_EN_RESET = 4'hf;
   localparam logic [15:0] ID_MASK_RESET = 16'hffff;
--- a/model/config_packet.py
+++ b/model/config_packet.py
@@ -11,7 +11,7 @@
 ID_MASK = 0x04
 
 REGISTER_BITS = {THRESH: 16, MISS_LIMIT: 4, LANE_EN: 4, ID_MASK: 16}
-RESET_VALUES = {THRESH: 6144, MISS_LIMIT: 3, LANE_EN: 0xF, ID_MASK: 0xFFFF}
+RESET_VALUES = {THRESH: 10368, MISS_LIMIT: 3, LANE_EN: 0xF, ID_MASK: 0xFFFF}
 REGISTER_NAMES = {THRESH: "THRESH", MISS_LIMIT: "MISS_LIMIT", LANE_EN: "LANE_EN", ID_MASK: "ID_MASK"}
 
 LOW64 = (1 << 64) - 1
--- a/tb/visor_tb_pkg.sv
+++ b/tb/visor_tb_pkg.sv
@@ -12,6 +12,8 @@
   localparam int FRAME_WORDS = 512;
   localparam int AMPLITUDE = 48;
   localparam int PERFECT_METRIC_PER_AMPLITUDE = 256;
+  localparam int THRESH_PER_AMPLITUDE = 216;
+  localparam int THRESH_RESET = 10368;
 
   // configuration packets
   localparam logic [15:0] SYNC = 16'h5a3c;
@@ -37,13 +39,13 @@
   localparam int LOCK_FCLK_EDGES = 4;
 
   // configuration as the bench last wrote it
-  int unsigned model_thresh = 6144;
+  int unsigned model_thresh = THRESH_RESET;
   int unsigned model_miss_limit = 3;
   int unsigned model_lane_en = 32'hf;
   int unsigned model_id_mask = 32'hffff;
 
   function automatic void reset_model();
-    model_thresh = 6144;
+    model_thresh = THRESH_RESET;
     model_miss_limit = 3;
     model_lane_en = 32'hf;
     model_id_mask = 32'hffff;
@@ -195,6 +197,36 @@
     return pack_symbol(part[0], part[1], part[2], part[3]);
   endfunction
 
+  // Metric of a 64-symbol window against a training word, as the specification forms it.
+  // Swaps and turns by quarters leave it unchanged.
+  function automatic int window_metric_of(logic [31:0] symbols [TRAIN_SYMBOLS], logic [255:0] word);
+    int re [4];
+    int im [4];
+    int value_i;
+    int value_q;
+    int sign_i;
+    int sign_q;
+    int m [4];
+    re = '{0, 0, 0, 0};
+    im = '{0, 0, 0, 0};
+    for (int j = 0; j < TRAIN_SYMBOLS; j++) begin
+      for (int u = 0; u < 2; u++) begin
+        value_i = int'(signed'(symbols[j][16*u +: 8]));
+        value_q = int'(signed'(symbols[j][16*u + 8 +: 8]));
+        for (int t = 0; t < 2; t++) begin
+          sign_i = word[4*j + 2*t] ? -1 : 1;
+          sign_q = word[4*j + 2*t + 1] ? -1 : 1;
+          re[2*u + t] += sign_i * value_i + sign_q * value_q;
+          im[2*u + t] += sign_i * value_q - sign_q * value_i;
+        end
+      end
+    end
+    for (int c = 0; c < 4; c++) begin
+      m[c] = (re[c] < 0 ? -re[c] : re[c]) + (im[c] < 0 ? -im[c] : im[c]);
+    end
+    return (m[1] + m[2] > m[0] + m[3]) ? m[1] + m[2] : m[0] + m[3];
+  endfunction
+
   // One frame of one subcarrier as sent
   class Frame;
     int index;
@@ -250,6 +282,17 @@
     logic [255:0] word;
     int word_id;
 
+    // Payload beside the training words of ID y is redrawn until the window of ID lure_id[y]
+    // that starts lure_offset[y] symbols after the word reaches lure_floor, so that a search of
+    // that ID meets a strong partial overlap in every frame.
+    int lure_id [16];
+    int lure_offset [16];
+    int lure_floor;
+    int lure_windows;
+    int lure_short;
+    int lure_highest;
+    logic [31:0] lured [$];
+
     function new(int lane, longint unsigned seed);
       this.lane = lane;
       rng = new(seed);
@@ -264,6 +307,57 @@
       symbol_count = 0;
       word_id = -1;
       current = null;
+      lure_id = '{default: -1};
+      lure_offset = '{default: 0};
+      lure_floor = 0;
+      lure_windows = 0;
+      lure_short = 0;
+      lure_highest = 0;
+    endfunction
+
+    // Draw count payload symbols into the window from index first until the window reaches
+    // lure_floor against ID x, and queue them for sending.
+    function void draw_lure(logic [31:0] window [TRAIN_SYMBOLS], int first, int count, int x);
+      logic [255:0] searched;
+      int metric;
+      searched = training_word(x);
+      metric = 0;
+      for (int tries = 0; tries < 10000 && metric < lure_floor; tries++) begin
+        for (int j = first; j < first + count; j++) begin
+          window[j] = payload_symbol(rng);
+        end
+        metric = window_metric_of(window, searched);
+      end
+      for (int j = first; j < first + count; j++) begin
+        lured.push_back(window[j]);
+      end
+      lure_windows++;
+      lure_short += (metric < lure_floor);
+      lure_highest = (metric > lure_highest) ? metric : lure_highest;
+    endfunction
+
+    // window that starts inside the current frame's training word
+    function void lure_after();
+      logic [31:0] window [TRAIN_SYMBOLS];
+      int offset;
+      offset = lure_offset[current.id];
+      for (int j = 0; j < TRAIN_SYMBOLS - offset; j++) begin
+        window[j] = training_symbol(word, offset + j, current.amplitude, current.tilt);
+      end
+      draw_lure(window, TRAIN_SYMBOLS - offset, offset, lure_id[current.id]);
+    endfunction
+
+    // window that ends inside the next frame's training word
+    function void lure_before();
+      logic [31:0] window [TRAIN_SYMBOLS];
+      logic [255:0] next_word;
+      int lead;
+      lead = -lure_offset[id];
+      next_word = training_word(id);
+      for (int j = lead; j < TRAIN_SYMBOLS; j++) begin
+        window[j] = training_symbol(next_word, j - lead, amplitude, tilt);
+      end
+      draw_lure(window, 0, lead, lure_id[id]);
     endfunction
 
     // Start the stream so that the next training word begins at lane symbol index
@@ -271,6 +365,7 @@
     function void set_phase(int phase, longint next_symbol);
       longint offset;
       symbol_count = next_symbol;
+      lured.delete();
       offset = (next_symbol - longint'(phase)) % longint'(FRAME_SYMBOLS);
       if (offset < 0) begin
         offset += longint'(FRAME_SYMBOLS);
@@ -323,7 +418,16 @@
           current.thresh_at_check = model_thresh;
         end
       end else begin
-        logical = rotate_symbol(payload_symbol(rng), current.rotation);
+        if (position == TRAIN_SYMBOLS && current.trained && current.id >= 0
+            && lure_id[current.id] >= 0 && lure_offset[current.id] > 0) begin
+          lure_after();
+        end
+        if (trained && lure_id[id] >= 0 && lure_offset[id] < 0
+            && position == FRAME_SYMBOLS + lure_offset[id]) begin
+          lure_before();
+        end
+        logical = rotate_symbol((lured.size() > 0) ? lured.pop_front() : payload_symbol(rng),
+                                current.rotation);
         if (position == TRAIN_SYMBOLS) begin
           current.payload_start = now;
         end
@@ -374,6 +478,7 @@
     bit cut_allowed;
     bit drop_allowed;
     bit ignore_lock;
+    bit astray;
     bit whole[int];
     int whole_frames;
     int words;
@@ -393,6 +498,7 @@
       cut_allowed = 0;
       drop_allowed = 0;
       ignore_lock = 0;
+      astray = 0;
       whole_frames = 0;
       words = 0;
       locks = 0;
@@ -509,6 +615,20 @@
       return null;
     endfunction
 
+    // where a first word lies in the payload sent, for a frame start at the wrong phase
+    function string locate(logic [127:0] data);
+      Frame f;
+      foreach (gen.frames[i]) begin
+        f = gen.frames[i];
+        for (int s = 0; s + 3 < f.filled; s++) begin
+          if ({f.payload[s + 3], f.payload[s + 2], f.payload[s + 1], f.payload[s]} === data) begin
+            return $sformatf("payload symbol %0d of frame %0d", s, f.index);
+          end
+        end
+      end
+      return "no sent payload";
+    endfunction
+
     function void take(real now, logic [127:0] data, logic sof, logic [3:0] id);
       Frame found;
       words++;
@@ -519,6 +639,7 @@
         end
         cut_allowed = 0;
         in_frame = 0;
+        astray = 1;
         found = match(data);
         checks++;
         if (!locked && !ignore_lock) begin
@@ -530,8 +651,8 @@
           return;
         end
         if (found == null) begin
-          fail($sformatf("%s: first word %h matches no frame, expected frame %0d", name(), data,
-                         expect_first));
+          fail($sformatf("%s: first word %h with fec_id %0d matches no frame, expected frame %0d of ID %0d (found at %s)",
+                         name(), data, id, expect_first, locked_id, locate(data)));
           return;
         end
         if (found.index < expect_first || found.index > expect_last) begin
@@ -541,12 +662,16 @@
         end
         expecting = 0;
         in_frame = 1;
+        astray = 0;
         sof_time = now;
         frame = found;
         frame_id = locked_id;
         word = 0;
       end else if (!in_frame) begin
-        fail($sformatf("%s: word %h outside a frame", name(), data));
+        // Report a frame that started wrongly once, not at each of its words.
+        if (!astray) begin
+          fail($sformatf("%s: word %h outside a frame", name(), data));
+        end
         return;
       end
 
--- a/tb/visor_fsi_tb.sv
+++ b/tb/visor_fsi_tb.sv
@@ -679,7 +679,7 @@
   endfunction
 
   // Highest metric of ID x against training word y alone, at every partial overlap. Training
-  // words of different IDs are parts of one PRBS and can reach THRESH there (IDs 3 and 4 do).
+  // words of different IDs are parts of one PRBS, so this reaches 6,528 (IDs 3 and 4).
   function automatic int cross_peak(int y, int x);
     int highest;
     int metric;
@@ -698,14 +698,15 @@
     return highest;
   endfunction
 
-  // Pick the four IDs that no subcarrier carries and whose training words lie farthest from
-  // those that are sent.
+  // Pick four random IDs that no subcarrier carries.
   function automatic void pick_search_ids();
     logic [255:0] word;
     int peak [16];
     int sent [$];
     int order [$];
     int metric;
+    int highest;
+    int pick;
     for (int x = 0; x < 16; x++) begin
       word = training_word(x);
       for (int i = 0; i < 256; i++) begin
@@ -723,10 +724,18 @@
         order.push_back(x);
       end
     end
-    order.sort() with (peak[item] * 16 + item);
+    for (int i = order.size() - 1; i > 0; i--) begin
+      pick = rng.range(0, i);
+      {order[i], order[pick]} = {order[pick], order[i]};
+    end
     search_ids = order[0:3];
+    search_ids.sort();
+    highest = 0;
+    foreach (search_ids[i]) begin
+      highest = (peak[search_ids[i]] > highest) ? peak[search_ids[i]] : highest;
+    end
     progress($sformatf("search IDs %0d %0d %0d %0d, highest cross peak with a sent training word %0d",
-                       search_ids[0], search_ids[1], search_ids[2], search_ids[3], peak[search_ids[3]]));
+                       search_ids[0], search_ids[1], search_ids[2], search_ids[3], highest));
   endfunction
 
   // A candidate is not seen at the ports, so hold the words sent to THRESH instead: no window
@@ -1208,7 +1217,9 @@
       phases[k] = early_phase();
     end
     start_run(0);
-    configure({ADDRESS_ID_MASK}, {id_mask({x, y})});
+
+    // Set THRESH for the weaker lane's amplitude, which the reset value does not reach.
+    configure({ADDRESS_THRESH, ADDRESS_ID_MASK}, {THRESH_PER_AMPLITUDE * 40, id_mask({x, y})});
     set_phases(phases);
     wait_locked(4'b1001, (2 * GROUPS + 4) * STEP_WORDS, "strongest lanes");
     put_samples((GROUPS + 2) * STEP_WORDS);
@@ -2063,8 +2074,8 @@
     expect_lane_lock(1, 0, confirm_symbol(0, p), 4 * STEP_WORDS, "slot 1 of group 1");
 
     // Keep lane 2 alone and switch to mode B. Lane 3 still has search steps queued, which
-    // the flush must clear.
-    configure({ADDRESS_LANE_EN}, {32'h4});
+    // the flush must clear. THRESH is set for lane 2's weaker amplitude below.
+    configure({ADDRESS_THRESH, ADDRESS_LANE_EN}, {THRESH_PER_AMPLITUDE * 40, 32'h4});
     switch_mode(1);
     put_idles(160);
 
@@ -2210,7 +2221,7 @@
     gen[1].id = 0;
     gen[1].amplitude = 36;
     start_run(0);
-    configure({ADDRESS_ID_MASK}, {id_mask({0, y})});
+    configure({ADDRESS_THRESH, ADDRESS_ID_MASK}, {THRESH_PER_AMPLITUDE * 36, id_mask({0, y})});
     set_phases(phases);
     progress($sformatf("lane 0 carries ID %0d at phase %0d, lane 1 ID 0 at phase %0d", y, phases[0],
                        phases[1]));
@@ -2275,6 +2286,165 @@
     progress($sformatf("subcarrier 3: fec_data held in %0d cycles without a word", hold_checked[3]));
   endtask
 
+  // training words that overlap another ID's search windows
+
+  // Release 1.1 reset THRESH to half the matched metric, which a partial overlap of two
+  // training words can reach. The lured windows are drawn at or above it.
+  localparam int LURE_FLOOR = PERFECT_METRIC_PER_AMPLITUDE * AMPLITUDE / 2;
+
+  // Lane k carries ID y, and the window of ID x that starts offset symbols after y's training
+  // word reaches LURE_FLOOR in every frame.
+  function automatic void set_lure(int k, int x, int y, int offset);
+    gen[k].lure_id[y] = x;
+    gen[k].lure_offset[y] = offset;
+    gen[k].lure_floor = LURE_FLOOR;
+  endfunction
+
+  // A random phase whose window at the given offset starts count or fewer symbols after a
+  // multiple of 64 plus first, so that the group of that residue tests it.
+  function automatic int lure_phase(int offset, int first, int count);
+    int residue;
+    residue = first + rng.range(0, count - 1);
+    return (64 * rng.range(0, 31) + residue - offset + FRAME_SYMBOLS) % FRAME_SYMBOLS;
+  endfunction
+
+  // Hold every lane to its own ID: the expected number of locks, and no lock left over on a
+  // lane that must stay unlocked. Words, IDs and frame starts are checked as they arrive.
+  task automatic check_cross_locks(int expected [4], string label);
+    for (int k = 0; k < 4; k++) begin
+      check(board[k].locks == expected[k],
+            $sformatf("%s: lane %0d locked %0d times, expected %0d", label, k, board[k].locks,
+                      expected[k]));
+      check(expected[k] > 0 || !board[k].locked, $sformatf("%s: lane %0d is locked", label, k));
+      progress($sformatf("%s: lane %0d carries ID %0d, %0d locks, %0d lured windows, highest %0d",
+                         label, k, gen[k].id, board[k].locks, gen[k].lure_windows,
+                         gen[k].lure_highest));
+      check(gen[k].lure_short == 0, $sformatf("%s: lane %0d has %0d lured windows below %0d", label,
+                                              k, gen[k].lure_short, LURE_FLOOR));
+    end
+  endtask
+
+  task automatic test_cross_ids();
+    int phases [4];
+    int expected [4];
+    int phase;
+    bit moved;
+
+    // ID_MASK holds IDs 3 and 4. Lane 0 carries ID 4, so it searches ID 3 first and meets
+    // ID 3's window 16 symbols into each of its frames in group 2. Lanes 2 and 3 carry ID 14,
+    // which stays outside the mask, and meet ID 3's window at the same offset in group 4 or 5.
+    // Lane 1 carries ID 3 in group 7 or later, so that no lane holds ID 3 while the others
+    // meet its window, and a false candidate of lane 0 would be settled before lanes 2 and 3
+    // report.
+    pick_ids();
+    gen[0].id = 4;
+    gen[1].id = 3;
+    gen[2].id = 14;
+    gen[3].id = 14;
+    for (int k = 0; k < 4; k++) begin
+      gen[k].swap = rng.chance(50);
+    end
+    phases[0] = lure_phase(16, 2 * LAGS + 2, LAGS - 2);
+    phases[1] = 64 * rng.range(0, 31) + rng.range(7 * LAGS, 63);
+    phases[2] = lure_phase(16, 4 * LAGS, 2 * LAGS);
+    phases[3] = lure_phase(16, 4 * LAGS, 2 * LAGS);
+    for (int k = 0; k < 2; k++) begin
+      set_lure(k, 3, 4, 16);
+      set_lure(k, 4, 3, -16);
+    end
+    set_lure(2, 3, 14, 16);
+    set_lure(3, 3, 14, 16);
+    start_run(0);
+    configure({ADDRESS_MISS_LIMIT, ADDRESS_ID_MASK}, {32'd1, id_mask({3, 4})});
+    set_phases(phases);
+    progress($sformatf("lanes carry IDs 4 3 14 14 at phases %0d %0d %0d %0d", phases[0], phases[1],
+                       phases[2], phases[3]));
+    wait_locked(4'b0011, (2 * GROUPS + 4) * STEP_WORDS, "mask 3 and 4");
+    wait_frames(4'b0011, 1, "mask 3 and 4");
+    expected = '{1, 1, 0, 0};
+    check_cross_locks(expected, "mask 3 and 4");
+
+    // Lane 0's subcarrier now carries ID 3 at the same phase. It misses once and searches again
+    // from its warm ID 4, meeting ID 4's window 16 symbols before each frame. Lane 1's
+    // subcarrier carries ID 4 once its lock has dropped, at a phase in group 0 or 1, and lane 1
+    // searches ID 3 first.
+    gen[0].id = 3;
+    gen[1].trained = 0;
+    phase = 64 * rng.range(0, 31) + rng.range(0, 2 * LAGS - 1);
+    progress($sformatf("lane 0 carries ID 3 from its next frame, lane 1 ID 4 at phase %0d", phase));
+    moved = 0;
+    for (int i = 0; i < 3 * FRAME_WORDS && !moved; i++) begin
+      put_sample();
+      if (!board[1].locked) begin
+        gen[1].id = 4;
+        gen[1].trained = 1;
+        gen[1].set_phase(phase, 4 * lane_words);
+        moved = 1;
+      end
+    end
+    check(moved, "lane 1 kept its lock without training words");
+    wait_unlocked(4'b0011, 2 * FRAME_WORDS, "IDs exchanged");
+    wait_locked(4'b0011, (2 * GROUPS + 4) * STEP_WORDS, "IDs exchanged");
+    wait_frames(4'b0011, 1, "IDs exchanged");
+    expected = '{2, 2, 0, 0};
+    check_cross_locks(expected, "IDs exchanged");
+  endtask
+
+  // Let one step of a search pass, with the commands already sent, and then the report.
+  task automatic search_one_step(int x);
+    configure({ADDRESS_ID_MASK}, {id_mask({x})});
+    put_samples(3 * STEP_WORDS + 128);
+  endtask
+
+  task automatic test_cross_pairs();
+    int phases [4];
+    int expected [4];
+
+    // ID_MASK holds one ID at a time, for the first step of its search, whose group 0 tests
+    // the offset of each lured window. Lane 0 carries ID 0 and meets ID 2 16 symbols into its
+    // frames, lane 1 carries ID 3 and meets ID 14 16 symbols before them, lane 2 carries ID 0
+    // and meets ID 1 8 symbols into them, and lane 3 carries ID 1 and meets ID 0 8 symbols
+    // before them. Lanes 0 and 2 sit in groups 6 and 8, which the search of ID 0 does not
+    // reach before the mask moves on.
+    pick_ids();
+    gen[0].id = 0;
+    gen[1].id = 3;
+    gen[2].id = 0;
+    gen[3].id = 1;
+    for (int k = 0; k < 4; k++) begin
+      gen[k].swap = rng.chance(50);
+    end
+    set_lure(0, 2, 0, 16);
+    set_lure(1, 14, 3, -16);
+    set_lure(2, 1, 0, 8);
+    set_lure(3, 0, 1, -8);
+    phases[0] = (64 * rng.range(0, 31) + 48) % FRAME_SYMBOLS;
+    phases[1] = lure_phase(-16, 0, 5);
+    phases[2] = lure_phase(8, 0, LAGS);
+    phases[3] = lure_phase(-8, 0, LAGS - 1);
+    start_run(0);
+    configure({ADDRESS_ID_MASK}, {id_mask({2})});
+    set_phases(phases);
+    progress($sformatf("lanes carry IDs 0 3 0 1 at phases %0d %0d %0d %0d", phases[0], phases[1],
+                       phases[2], phases[3]));
+    put_samples(3 * STEP_WORDS + 128);
+    search_one_step(14);
+    search_one_step(0);
+
+    // Lane 3 finds its own ID in group 1 of ID 1, after lane 2 has met ID 1's window.
+    search_one_step(1);
+    wait_locked(4'b1000, 3 * STEP_WORDS, "mask 1");
+    configure({ADDRESS_ID_MASK}, {id_mask({3})});
+    wait_locked(4'b1010, 7 * STEP_WORDS, "mask 3");
+
+    // Lane 0 locks in group 6 of ID 0, so lane 2 finds its ID held.
+    configure({ADDRESS_ID_MASK}, {id_mask({0})});
+    wait_locked(4'b1011, (GROUPS + 4) * STEP_WORDS, "mask 0");
+    wait_frames(4'b1011, 1, "own IDs");
+    expected = '{1, 1, 0, 1};
+    check_cross_locks(expected, "own IDs");
+  endtask
+
   // replay of the reference model's vectors
 
   function automatic void replay_take(int k, logic [127:0] data, logic sof, logic [3:0] id);
@@ -2378,10 +2548,10 @@
 
   // Run each test in a process of its own. One process holding every test took the simulator's
   // C++ compiler far longer than the bench's time budget.
-  localparam string TESTS [21] = '{"workload", "mode_b", "config", "bursts", "phases", "peaks", "swap",
+  localparam string TESTS [23] = '{"workload", "mode_b", "config", "bursts", "phases", "peaks", "swap",
                                    "margins", "loss", "resets", "mode_switch", "model", "false_candidate",
                                    "check_clear", "tie", "lane_order", "group_end", "slot_align",
-                                   "idle_slots", "fifo_resets", "fec_hold"};
+                                   "idle_slots", "fifo_resets", "fec_hold", "cross_ids", "cross_pairs"};
   int selected = -1;
 
   initial forever begin
@@ -2510,6 +2680,18 @@
     selected = -1;
   end
 
+  initial forever begin
+    wait (selected == 21);
+    test_cross_ids();
+    selected = -1;
+  end
+
+  initial forever begin
+    wait (selected == 22);
+    test_cross_pairs();
+    selected = -1;
+  end
+
 
   // Start each test of a run from a fresh bench state. The test itself resets the block.
   task automatic new_test(string name);
--- a/design.json
+++ b/design.json
@@ -56,16 +56,16 @@
     "plusargs": [
       "+test=workload",
       "+test=mode_b",
-      "+test=config,tie,slot_align",
-      "+test=bursts",
+      "+test=config,tie,slot_align,cross_pairs +seed=2",
+      "+test=bursts,cross_ids",
       "+test=phases",
-      "+test=peaks",
+      "+test=peaks,cross_pairs",
       "+test=swap,lane_order,group_end",
       "+test=margins",
       "+test=loss,false_candidate",
       "+test=resets,check_clear,fifo_resets",
       "+test=mode_switch",
-      "+test=model,idle_slots,fec_hold"
+      "+test=model,idle_slots,fec_hold,cross_ids +seed=2"
     ]
   },
   "spec": "doc/plan.rst",
--- a/designs/visor_lane.json
+++ b/designs/visor_lane.json
@@ -56,16 +56,16 @@
     "plusargs": [
       "+test=workload",
       "+test=mode_b",
-      "+test=config,tie,slot_align",
-      "+test=bursts",
+      "+test=config,tie,slot_align,cross_pairs +seed=2",
+      "+test=bursts,cross_ids",
       "+test=phases",
-      "+test=peaks",
+      "+test=peaks,cross_pairs",
       "+test=swap,lane_order,group_end",
       "+test=margins",
       "+test=loss,false_candidate",
       "+test=resets,check_clear,fifo_resets",
       "+test=mode_switch",
-      "+test=model,idle_slots,fec_hold"
+      "+test=model,idle_slots,fec_hold,cross_ids +seed=2"
     ]
   },
   "spec": "doc/plan.rst",
