diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -30,7 +30,10 @@
 TRIGGER_BARRIER, TRIGGER_WRITE, TRIGGER_READ, TRIGGER_BEATS = 0, 1, 2, 3
 READY_HIGH, READY_BURSTS, READY_SINGLE = 0, 1, 2
 
-E_WORD, E_CUT, E_SWITCH, E_OUTCOMES, E_END = 1, 2, 3, 4, 15
+E_WORD, E_CUT, E_SWITCH, E_OUTCOMES, E_WINDOW, E_END = 1, 2, 3, 4, 5, 15
+
+# beats before a VAR_FLOOR write's accepting edge that may take either floor
+FLOOR_WINDOW = 9
 
 STATUS_READY = 1 << 0
 STATUS_SWEEP_ACTIVE = 1 << 1
@@ -145,13 +148,24 @@
         self.models = self.models[:1]
         self.taken = [len(self.model.output)]
 
-    def join_switch(self, base, per_beat):
+    def settle(self):
+        old, new = [model.output[start:] for model, start in zip(self.models, self.region)]
+        lines = [word_line(word) for word in old]
+        assert lines == [word_line(word) for word in new], self.name
+        self.expected += lines
+        self.region = [len(model.output) for model in self.models]
+
+    def join_switch(self, base, per_beat, window=None):
         old, new = [model.output[start:] for model, start in zip(self.models, self.region)]
         assert len(old) == len(new) and all(a.last == b.last for a, b in zip(old, new))
         assert self.models[0].core.states == self.models[1].core.states
         assert self.models[0].core.packer.slots == self.models[1].core.packer.slots
-        self.expected.append(put(E_SWITCH, 159, 156) | put(len(old), 119, 100)
-                             | put(base, 99, 92) | put(per_beat, 91, 84))
+        if window is None:
+            self.expected.append(put(E_SWITCH, 159, 156) | put(len(old), 119, 100)
+                                 | put(base, 99, 92) | put(per_beat, 91, 84))
+        else:
+            self.expected.append(put(E_WINDOW, 159, 156) | put(len(old), 119, 100)
+                                 | put(base, 99, 92) | put(per_beat, 91, 84) | put(window, 83, 76))
         for a, b in zip(old, new):
             self.expected += [word_line(a), word_line(b)]
         self.region = None
@@ -256,14 +270,14 @@
     # axi threads
 
     def write(self, addr, data, strb=0xF, sweep_check=False, unchecked=False, models=None,
-              overlap=False):
+              overlap=False, mark=False):
         targets = self.models if models is None else [self.models[i] for i in models]
         responses = [model.axi_write(addr, data, strb) for model in targets] or [fm.OKAY]
         assert unchecked or models is not None or all(r == responses[0] for r in responses)
         self.collect()
         self.line(WRITE, OP_AXI, put(addr, 119, 104) | put(data, 103, 72) | put(strb, 71, 68)
                   | put(responses[0], 67, 66) | put(sweep_check, 65, 65) | put(unchecked, 64, 64)
-                  | put(overlap, 63, 63))
+                  | put(overlap, 63, 63) | put(mark, 62, 62))
         return responses[0]
 
     def read(self, addr, mask=0xFFFFFFFF, value=None, response=None, overlap=False):
@@ -1179,10 +1193,7 @@
         remainder = ((1 << 25) - 1) % divisor
         if 256 * remainder < divisor or 256 * (divisor - remainder) < divisor:
             hard.append(variance)
-    squares = {}
-    for first in range(512):
-        for second in range(first + 1):
-            squares.setdefault(first * first + second * second, (first, second))
+    squares = sums_of_two_squares()
     targets = [variance for variance in hard if variance in squares][:512]
     case.idle()
     case.load_table(1, uniform_map(12, 2048))
@@ -1201,24 +1212,253 @@
     case.set_reg(fm.REG_CTRL, 0x0)
     case.barrier()
     case.symbol(True, 0, explicit=1, select=(1, 1), select_at=0, mode=SEL_SAME)
+    readback_symbol(case, lambda carrier, scale: scale + (1 if carrier // fm.LANES % 2 else -1))
+    floor_cases(case)
+    case.finish()
+    return case
+
+
+def sums_of_two_squares():
+    squares = {}
+    for first in range(512):
+        for second in range(first + 1):
+            squares.setdefault(first * first + second * second, (first, second))
+    return squares
+
+
+def readback_symbol(case, other, tries=48):
+    """12-bit carriers at points whose LLRs differ between the scale and other(k, scale).
+
+    A single other scale is matched by the best of random points, a list of
+    them by a search of every value of I and Q.
+    """
+    rng = case.rng
+    found = {}
     for number in range(1024):
         bins = []
         for lane in range(fm.LANES):
-            scale = case.core.states[fm.LANES * number + lane][3]
-            other = scale + (1 if number % 2 else -1)
+            carrier = fm.LANES * number + lane
+            scale = case.core.states[carrier][3]
+            other_scale = other(carrier, scale)
+            if isinstance(other_scale, list):
+                bins.append(exposing_point(scale, other_scale, found))
+                continue
             best, most = (0, 0), -1
-            for _ in range(48):
+            for _ in range(tries):
                 point = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                 now = fm.demap_dimension(point[0], 6, scale) + fm.demap_dimension(point[1], 6, scale)
-                moved = (fm.demap_dimension(point[0], 6, other)
-                         + fm.demap_dimension(point[1], 6, other))
+                moved = (fm.demap_dimension(point[0], 6, other_scale)
+                         + fm.demap_dimension(point[1], 6, other_scale))
                 changed = sum(a != b for a, b in zip(now, moved))
                 if changed > most:
                     best, most = point, changed
             bins.append(best)
         case.beat(bins, fm.LANES * number, number == 0)
-    case.finish()
-    return case
+
+
+def exposing_point(scale, others, found):
+    """The I and then the Q value whose LLRs tell the scale from most of the others."""
+    key = (scale, tuple(others))
+    if key not in found:
+        told = []
+        for y in range(-2048, 2048):
+            now = fm.demap_dimension(y, 6, scale)
+            told.append({index for index, other_scale in enumerate(others)
+                         if fm.demap_dimension(y, 6, other_scale) != now})
+        first = max(range(4096), key=lambda value: len(told[value]))
+        second = max(range(4096), key=lambda value: len(told[first] | told[value]))
+        found[key] = (first - 2048, second - 2048)
+    return found[key]
+
+
+def error_symbol(case, errors):
+    """BPSK carriers with the error (er, -ei) each, so that E = er^2 + ei^2."""
+    settings = case.core.settings()
+    assert not settings.lms_en and settings.noise_en, case.name
+    assert all(state[:2] == (4096, 0) for state in case.core.states[:2048]), case.name
+    case.select(3, 1)
+    for number in range(1024):
+        bins = [(1024 - error_r, error_i) for error_r, error_i in
+                errors[fm.LANES * number:fm.LANES * (number + 1)]]
+        case.beat(bins, fm.LANES * number, number == 0)
+
+
+def two_energies(squares, variance):
+    """Errors of two symbols that leave the variance given, with NOISE_SHIFT 0 and then 1."""
+    for total in (2 * variance - 1, 2 * variance):
+        for first in range(total + 1):
+            if first in squares and total - first in squares:
+                return squares[first], squares[total - first]
+    raise ValueError(variance)
+
+
+def neighbours(variance, floor, scale):
+    """Scales of a floor ignored or taken wrongly, and of z off by one or two."""
+    z = max(variance, floor, 1)
+    wrong = {fm.llr_scale(min(variance, floor))}
+    wrong |= {fm.llr_scale(max(z + step, 1)) for step in (-2, -1, 1, 2)}
+    return sorted(wrong - {scale})
+
+
+def other_than(carrier, scale, candidate):
+    if candidate != scale:
+        return candidate
+    return scale + (1 if carrier // fm.LANES % 2 else -1)
+
+
+def floor_cases(case):
+    rng = case.rng
+    squares = sums_of_two_squares()
+
+    def spread():
+        return rng.randrange(512) >> rng.randrange(10), rng.randrange(512) >> rng.randrange(10)
+
+    def variance(carrier):
+        return case.core.states[carrier][2]
+
+    # VAR_FLOOR reset value and byte strobes
+    case.idle()
+    case.read(fm.REG_VAR_FLOOR)
+    case.barrier()
+    for strb in (0x1, 0x2, 0x4, 0x8, 0x6, 0x9, 0x0, 0xF):
+        case.write(fm.REG_VAR_FLOOR, rng.getrandbits(32), strb)
+        case.barrier()
+        case.read(fm.REG_VAR_FLOOR)
+        case.barrier()
+
+    # floors above, at and below the variance; the LLRs of the next symbol show
+    # the scales. Two symbols with NOISE_SHIFT 0 and then 1 set a third of the
+    # carriers to every variance within 8 of the floor, as (E1 + E2 + 1) / 2.
+    # At 53 and 266 the LLRs can tell a scale from those of its neighbours, so
+    # that a floor or a comparison off by one or two shows.
+    for floor in (53, 266):
+        targets = {carrier: floor + carrier // 3 % 17 - 8 for carrier in range(0, 2048, 3)}
+        pairs = [two_energies(squares, targets[carrier]) if carrier in targets
+                 else (spread(), spread()) for carrier in range(2048)]
+        case.set_reg(fm.REG_CTRL, 0x4)
+        case.set_reg(fm.REG_STEP, 0x0000)
+        case.write(fm.REG_VAR_FLOOR, floor)
+        case.barrier()
+        error_symbol(case, [pair[0] for pair in pairs])
+        case.idle()
+        case.set_reg(fm.REG_STEP, 0x0100)
+        case.barrier()
+        error_symbol(case, [pair[1] for pair in pairs])
+        case.idle()
+        assert all(variance(carrier) == target for carrier, target in targets.items()), case.name
+        case.set_reg(fm.REG_CTRL, 0x0)
+        case.barrier()
+        case.select(1, 1)
+        readback_symbol(case, lambda carrier, scale: neighbours(variance(carrier), floor, scale)
+                        if carrier in targets else other_than(
+                            carrier, scale, fm.llr_scale(min(variance(carrier), floor))), 24)
+        case.idle()
+
+    # a floor whose neighbours share its scale, against variances within 3,000
+    floor = 0x0A5A5
+    close = [energy for energy in squares if abs(energy - floor) <= 3000]
+    errors = [squares[rng.choice(close)] if carrier % 3 == 0 else spread()
+              for carrier in range(2048)]
+    case.set_reg(fm.REG_CTRL, 0x4)
+    case.set_reg(fm.REG_STEP, 0x0000)
+    case.write(fm.REG_VAR_FLOOR, floor)
+    case.barrier()
+    error_symbol(case, errors)
+    case.idle()
+    case.set_reg(fm.REG_CTRL, 0x0)
+    case.barrier()
+    case.select(1, 1)
+    readback_symbol(case, lambda carrier, scale: other_than(
+        carrier, scale, fm.llr_scale(min(variance(carrier), floor))), 24)
+    case.idle()
+
+    # with NOISE_EN low a new floor leaves every scale as it was
+    case.write(fm.REG_VAR_FLOOR, 0x3FFFF)
+    case.barrier()
+    case.select(1, 1)
+    readback_symbol(case, lambda carrier, scale: other_than(
+        carrier, scale, fm.llr_scale(variance(carrier), 0x3FFFF)), 24)
+    case.idle()
+
+    # the top floor gives every carrier the smallest scale
+    case.set_reg(fm.REG_CTRL, 0x4)
+    case.barrier()
+    error_symbol(case, [spread() for _ in range(2048)])
+    case.idle()
+    case.set_reg(fm.REG_CTRL, 0x0)
+    case.barrier()
+    case.select(1, 1)
+    readback_symbol(case, lambda carrier, scale: other_than(
+        carrier, scale, fm.llr_scale(variance(carrier))), 24)
+    case.idle()
+
+    # a sweep writes INIT_SCALE whatever the floor, and the symbol after it
+    # demaps with that scale
+    case.write(fm.REG_VAR_FLOOR, 0x10000)
+    case.set_reg(fm.REG_INIT_VAR, 0x100)
+    case.set_reg(fm.REG_INIT_SCALE, 0x9FF)
+    case.write(fm.REG_CMD, 1)
+    case.barrier()
+    case.poll(fm.REG_CMD, 0, 1)
+    case.barrier()
+    case.set_reg(fm.REG_CTRL, 0x4)
+    case.barrier()
+    case.select(1, 1)
+    readback_symbol(case, lambda carrier, scale: other_than(
+        carrier, scale, fm.llr_scale(0x10000)), 24)
+    case.idle()
+
+    # a floor written in mid-symbol, with llr_ready drops, so that it may meet a
+    # stalled pipeline. Scales computed before the write keep floor 0, from
+    # which carriers with E = 0 take the scale of 1.
+    case.write(fm.REG_VAR_FLOOR, 0)
+    case.mode(gap=10, gap_max=2, ready=READY_BURSTS, low=20, burst=40)
+    case.barrier()
+    case.fork()
+    case.wait_beats(WRITE, 400)
+    case.write(fm.REG_VAR_FLOOR, 6699, models=[1], mark=True)
+    error_symbol(case, [(0, 0) if carrier % 5 == 0 else spread() for carrier in range(2048)])
+    floor_window(case, 6699, 380, 440)
+    case.idle()
+
+    # a lower floor written while llr_ready holds the pipeline full: the beat in
+    # the input skid and the eight in stages 1 to 8 take the new floor
+    case.mode()
+    case.barrier()
+    case.select(1, 1)
+    case.fork()
+    case.wait_beats(WRITE, 302)
+    case.wait(WRITE, 100)
+    case.write(fm.REG_VAR_FLOOR, 200, models=[1], mark=True)
+    codes = case.core.tables[1]
+    for number in range(1024):
+        if number == 300:
+            case.mode(ready=READY_BURSTS, low=100)
+        if number == 302:
+            case.wait(STREAM, 300)
+            case.mode()
+        carriers = range(fm.LANES * number, fm.LANES * (number + 1))
+        bins = [case.make_bin(carrier, codes[carrier], False, 30) for carrier in carriers]
+        case.beat(bins, fm.LANES * number, number == 0)
+    floor_window(case, 200, 293, 302)
+    case.idle()
+    case.mode(gap=10, gap_max=2)
+
+
+def floor_window(case, floor, first, end):
+    """Ends a region opened before a marked VAR_FLOOR write with a read-back symbol."""
+    case.settle()
+    case.models[0].axi_write(fm.REG_VAR_FLOOR, floor, 0xF)
+    case.select(1, 1)
+    base = case.core.packer.fill
+    starts = [len(model.output) for model in case.models]
+    readback_symbol(case, lambda carrier, scale: other_than(
+        carrier, scale, case.models[1].core.states[carrier][3]), 24)
+    old, new = [[llr for word in model.output[start:] for llr in word.llrs]
+                for model, start in zip(case.models, starts)]
+    differing = [position for position, (a, b) in enumerate(zip(old, new)) if a != b]
+    assert min(differing) < 24 * first and max(differing) >= 24 * end, case.name
+    case.join_switch(base, 24, FLOOR_WINDOW)
 
 
 CASE_BUILDERS = [
diff -ruN a/tb/hussar_feq_tb.sv b/tb/hussar_feq_tb.sv
--- a/tb/hussar_feq_tb.sv
+++ b/tb/hussar_feq_tb.sv
@@ -31,11 +31,13 @@
   localparam logic [3:0] E_CUT = 4'd2;
   localparam logic [3:0] E_SWITCH = 4'd3;
   localparam logic [3:0] E_OUTCOMES = 4'd4;
+  localparam logic [3:0] E_WINDOW = 4'd5;
   localparam logic [3:0] E_END = 4'd15;
 
   localparam int BLOCK_NONE = 0;
   localparam int BLOCK_SWITCH = 1;
   localparam int BLOCK_OUTCOMES = 2;
+  localparam int BLOCK_WINDOW = 3;
 
   // ports
   logic clk;
@@ -126,6 +128,7 @@
   logic [127:0] stim [0:STIM_DEPTH-1];
   logic [159:0] expected [0:EXP_DEPTH-1];
   string test_name;
+  string cases_dir;
   int unsigned seed;
   real period_ns;
 
@@ -194,6 +197,8 @@
   bit [1:0] outcome_alive;
   int switch_base;
   int switch_per_beat;
+  int window_beats;
+  int window_taken;
   int words_seen;
   bit prev_valid;
   bit prev_ready;
@@ -218,6 +223,11 @@
   longint sweep_low_cycle;
   int sweep_low_beats;
 
+  // marked register write
+  bit mark_known;
+  longint mark_edge;
+  int mark_first;
+
   // failure
 
   task automatic fail(input string reason);
@@ -477,7 +487,7 @@
 
   task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input logic [1:0] response, input bit sweep_check, input bit unchecked,
-                           input bit overlap, input int epoch, output bit abandoned);
+                           input bit overlap, input bit mark, input int epoch, output bit abandoned);
     int aw_delay;
     int w_delay;
     int number;
@@ -504,6 +514,7 @@
       sweep_known = 1'b0;
       sweep_low = 1'b0;
     end
+    if (mark) mark_known = 1'b0;
     for (int step = 0; !(aw_done && w_done); step++) begin
       if (step == aw_delay) begin
         s_axi_awvalid = 1'b1;
@@ -524,6 +535,13 @@
       if (aw_done && w_done) begin
         write_queue.push_back({unchecked, response, strb, data, addr});
         writes_issued++;
+        // the beats up to this edge are counted from their cycles once all have
+        // transferred, because the stream thread may take this edge's beat later
+        if (mark) begin
+          mark_known = 1'b1;
+          mark_edge = cycle + 1;
+          mark_first = beats_total - beats_in_symbol;
+        end
       end
       cfg_drive_point();
       if (aw_done && s_axi_awvalid) begin
@@ -690,7 +708,7 @@
       case (line[123:120])
         OP_AXI: begin
           axi_write(line[119:104], line[103:72], line[71:68], line[67:66], line[65], line[64],
-                    line[63], epoch, abandoned);
+                    line[63], line[62], epoch, abandoned);
           skipping = abandoned;
         end
         OP_WAIT: for (int step = 0; step < int'(line[31:0]); step++) core_step();
@@ -882,6 +900,9 @@
     logic [159:0] new_word;
     logic [119:0] want;
     int position;
+    int beat;
+    logic [4:0] got_llr;
+    bit mismatch;
     bit match_a;
     bit match_b;
     words_seen++;
@@ -905,6 +926,21 @@
           block_index = 0;
           sweep_known = 1'b0;
         end
+        E_WINDOW: begin
+          if (!mark_known) fail("marked write not accepted before its window");
+          block = BLOCK_WINDOW;
+          block_first = expected_line + 1;
+          block_words = int'(entry[119:100]);
+          switch_base = int'(entry[99:92]);
+          switch_per_beat = int'(entry[91:84]);
+          window_beats = int'(entry[83:76]);
+          block_index = 0;
+          window_taken = 0;
+          while (mark_first + window_taken < beats_total
+                 && beat_cycle[(mark_first + window_taken) % 4096] <= mark_edge)
+            window_taken++;
+          $display("marked write accepted after %0d beats of its symbol", window_taken);
+        end
         E_OUTCOMES: begin
           block = BLOCK_OUTCOMES;
           block_first = expected_line + 1;
@@ -941,6 +977,39 @@
       end
       return;
     end
+    if (block == BLOCK_WINDOW) begin
+      old_word = expected[block_first + 2 * block_index];
+      new_word = expected[block_first + 2 * block_index + 1];
+      mismatch = last !== old_word[120];
+      for (int slot = 0; slot < 24; slot++) begin
+        position = 24 * block_index + slot;
+        beat = position < switch_base ? -1 : (position - switch_base) / switch_per_beat;
+        got_llr = data[5 * slot +: 5];
+        if (beat >= window_taken) begin
+          want[5 * slot +: 5] = new_word[5 * slot +: 5];
+          mismatch |= got_llr !== new_word[5 * slot +: 5];
+        end else if (beat < window_taken - window_beats) begin
+          want[5 * slot +: 5] = old_word[5 * slot +: 5];
+          mismatch |= got_llr !== old_word[5 * slot +: 5];
+        end else begin
+          want[5 * slot +: 5] = got_llr === new_word[5 * slot +: 5] ? new_word[5 * slot +: 5]
+                                                                   : old_word[5 * slot +: 5];
+          mismatch |= got_llr !== old_word[5 * slot +: 5] && got_llr !== new_word[5 * slot +: 5];
+        end
+      end
+      if (mismatch) begin
+        $display("  write accepted after %0d beats, window of %0d, old %h, new %h", window_taken,
+                 window_beats, old_word[119:0], new_word[119:0]);
+        word_mismatch("output word around the marked write differs from the model", last, data,
+                      {old_word[159:121], old_word[120], want});
+      end
+      block_index++;
+      if (block_index == block_words) begin
+        expected_line = block_first + 2 * block_words;
+        block = BLOCK_NONE;
+      end
+      return;
+    end
     match_a = outcome_alive[0] && block_index < block_words
               && expected[block_first + block_index][120] === last
               && expected[block_first + block_index][119:0] === data;
@@ -1118,6 +1187,11 @@
     sweep_low = 1'b0;
     sweep_low_cycle = 0;
     sweep_low_beats = 0;
+    window_beats = 0;
+    window_taken = 0;
+    mark_known = 1'b0;
+    mark_edge = 0;
+    mark_first = 0;
     for (int id = 0; id < 4; id++) begin
       arrivals[id] = 0;
       done[id] = 1'b0;
@@ -1133,8 +1207,10 @@
     void'($value$plusargs("seed=%d", seed));
     for (int id = 0; id < 4; id++) random_state[id] = 32'h9E3779B9 ^ (seed * 32'd2654435761) ^ id;
     for (int id = 0; id < 4; id++) random_state[id] = xorshift(random_state[id] | 32'd1);
-    $readmemh($sformatf("tests/cases/%s.stim.hex", test_name), stim);
-    $readmemh($sformatf("tests/cases/%s.exp.hex", test_name), expected);
+    cases_dir = "tests/cases";
+    void'($value$plusargs("cases=%s", cases_dir));
+    $readmemh($sformatf("%s/%s.stim.hex", cases_dir, test_name), stim);
+    $readmemh($sformatf("%s/%s.exp.hex", cases_dir, test_name), expected);
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     started = 1'b1;
