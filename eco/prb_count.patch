eco/prb_count.patch  Change 1, PRBs per symbol: reference model and RTL
Applied by make eco-src to a copy of the sources under build/eco/src.

diff --git a/model/bfc_model.py b/model/bfc_model.py
index a849b71..304f6ca 100644
--- a/model/bfc_model.py
+++ b/model/bfc_model.py
@@ -22,6 +22,7 @@ REG_SYMBOLS = 3
 REG_SATURATED = 4
 REG_DROPPED_SWAPS = 5
 REG_SMP_ERRORS = 6
+REG_PRB_COUNT = 7
 
 CMD_WRITE = 0x80
 CMD_DONE = 0x40
@@ -189,15 +190,24 @@ def prb_records(prb_beats, set_beats, local_prb, gain, offset):
 # ----------------------------------------------------------------------------
 
 class Symbol:
-    """One framed symbol: its PRBs, the weight sets it may use and the configurations (gain, offset, version) it may use."""
+    """One framed symbol: its PRB count, its PRBs, the weight sets it may use and the configurations (gain, offset, version) it may use."""
 
-    def __init__(self, index, set_choices, configs, group):
+    def __init__(self, index, set_choices, configs, group, count=PRBS):
         self.index = index
         self.set_choices = set_choices
         self.configs = configs
         self.group = group
+        self.count = count
         self.prbs = []
         self.cache = None
+        self.late_set = None
+        self.late_from = None
+
+    def change_set(self, set_beats):
+        """A swap applied while the slice is idle inside the symbol; its later PRBs use the new set."""
+        self.late_set = set_beats
+        self.late_from = len(self.prbs)
+        self.cache = None
 
     def candidates(self):
         """Expected beats and saturated-result count of each allowed choice, oldest first."""
@@ -208,8 +218,9 @@ class Symbol:
             for gain, offset, *_ in self.configs:
                 beats = []
                 saturated = 0
-                for local_prb, prb_beats in self.prbs:
-                    records, count = prb_records(prb_beats, set_beats, local_prb, gain, offset)
+                for n, (local_prb, prb_beats) in enumerate(self.prbs):
+                    used = self.late_set if self.late_from is not None and n >= self.late_from else set_beats
+                    records, count = prb_records(prb_beats, used, local_prb, gain, offset)
                     saturated += count
                     for record in records:
                         beats.extend(record_beats(record))
@@ -224,6 +235,12 @@ class SliceModel:
     Events are applied in the order in which they happen at the ports. Within
     one cycle the order is sample beat, swap strobe, weight beat, which gives
     the outcomes that the interface specification states for requests that meet.
+
+    An armed swap is applied when its symbol's smp_first beat is taken, not at
+    the symbol's first PRB start. A first PRB that a protocol error discards
+    gives no records, and the weight port is held until the swap, so the
+    symbol that the error beat starts sees the same sets as if the tag had
+    passed to it.
     """
 
     def __init__(self):
@@ -249,6 +266,14 @@ class SliceModel:
         self.symbol = None
         self.counters = {"symbols": 0, "saturated": 0, "dropped": 0, "errors": 0}
         self.symbols_framed = 0
+        self.prb_count = PRBS
+
+    # configuration
+    def receive_count(self, count):
+        """A configuration bundle reaches the core; None leaves the PRB count as it is."""
+        if count is not None:
+            assert 1 <= count <= PRBS
+            self.prb_count = count
 
     # weight port
     def weight_beat(self, beat, first):
@@ -285,10 +310,13 @@ class SliceModel:
             self.apply_swap()
         return True
 
-    def apply_swap(self):
-        """Exchange the sets. Called at the bound symbol or when the slice is idle."""
+    def apply_swap(self, idle=False):
+        """Exchange the sets. Called at the bound symbol or, with idle, when the slice holds no beats and runs no PRB."""
         if not self.armed:
             return
+        mid_symbol = idle and self.framed and self.position != 0
+        if mid_symbol:
+            assert self.position % PRB_BEATS == 0, "an idle swap needs a PRB boundary"
         previous = self.active
         self.active = self.inactive
         self.inactive = previous if previous is not None else 1 - self.active
@@ -302,6 +330,8 @@ class SliceModel:
         blocked, self.blocked = self.blocked, []
         for beat in blocked:
             self._store_weight(*beat)
+        if mid_symbol:
+            self.symbol.change_set(self.sets[self.active])
 
     # sample port
     def sample_beat(self, beat, first):
@@ -327,7 +357,7 @@ class SliceModel:
             if local_prb == 0:
                 self.counters["symbols"] += 1
             self.partial = []
-        if self.position == SYMBOL_BEATS:
+        if self.position == self.symbol.count * PRB_BEATS:
             self.position = 0
 
     def _start_symbol(self):
@@ -339,7 +369,7 @@ class SliceModel:
             if other is not None:
                 choices.append(other)
             self.either_set_next = False
-        self.symbol = Symbol(len(self.symbols), choices, list(self.configs), self.group)
+        self.symbol = Symbol(len(self.symbols), choices, list(self.configs), self.group, self.prb_count)
         self.symbols.append(self.symbol)
         self.symbols_framed += 1
         self.framed = True
@@ -370,12 +400,15 @@ class RingNode:
 
     def __init__(self):
         self.reset_inputs = [1, 1]
+        self.bundles = 0
         self.clear()
 
     def clear(self):
         self.offset = 0
         self.staged_low = 0
         self.gain = 0
+        self.prb_count = PRBS
+        self.count_written = False
         self.stage = 0
         self.hop = 0
         self.command = 0
@@ -390,15 +423,29 @@ class RingNode:
             return self.gain
         if address in (REG_SYMBOLS, REG_SATURATED, REG_DROPPED_SWAPS, REG_SMP_ERRORS):
             return None
+        if address == REG_PRB_COUNT:
+            return self.prb_count
         return 0
 
     def write(self, address, data):
+        """Perform a write; True when it sends the configuration bundle to the core."""
         if address == REG_OFFSET_LO:
             self.staged_low = data
         elif address == REG_OFFSET_HI:
             self.offset = ((data & 1) << 8) | self.staged_low
+            return True
         elif address == REG_GAIN:
             self.gain = data & 0xF
+            return True
+        elif address == REG_PRB_COUNT and 1 <= data <= PRBS:
+            self.prb_count = data
+            self.count_written = True
+            return True
+        return False
+
+    def bundle(self):
+        """Gain, offset and PRB count as sent to the core. The count is None until PRB_COUNT is written after a ring reset."""
+        return self.gain, self.offset, self.prb_count if self.count_written else None
 
     def step(self, rst_n, valid, first, data):
         in_reset = not self.reset_inputs[0]
@@ -431,7 +478,8 @@ class RingNode:
                 return (1, 0, data, None)
             address = self.command & 0xF
             if self.command & CMD_WRITE:
-                self.write(address, data)
+                if self.write(address, data):
+                    self.bundles += 1
                 return (1, 0, data, None)
             value = self.read(address)
             if value is None:
@@ -535,6 +583,82 @@ def self_check():
     assert outputs[7] == (1, 1, 1, None) and outputs[9] == (1, 0, 0x66, None)
     assert outputs[12] == (1, 0, 0x77, None)
 
+    # PRB_COUNT: reset value, write check, flag and ring reset
+    def access(node, command, data):
+        return [node.step(1, 1, 1, 0), node.step(1, 1, 0, command), node.step(1, 1, 0, data)][2]
+
+    node = RingNode()
+    assert access(node, REG_PRB_COUNT, 0x5A) == (1, 0, 0x12, None)
+    for value in (0, 19, 35, 0xF2, 255):
+        access(node, CMD_WRITE | REG_PRB_COUNT, value)
+    assert node.bundles == 0 and node.prb_count == PRBS and node.bundle() == (0, 0, None)
+    access(node, CMD_WRITE | REG_PRB_COUNT, 3)
+    assert node.bundles == 1 and node.bundle() == (0, 0, 3)
+    assert access(node, REG_PRB_COUNT, 0) == (1, 0, 3, None)
+    access(node, CMD_WRITE | REG_OFFSET_LO, 4)
+    assert node.bundles == 1
+    access(node, CMD_WRITE | REG_GAIN, 2)
+    assert node.bundles == 2 and node.bundle() == (2, 0, 3)
+    for _ in range(3):
+        node.step(0, 0, 0, 0)
+    node.step(1, 0, 0, 0)
+    node.step(1, 0, 0, 0)
+    assert node.bundle() == (0, 0, None) and access(node, REG_PRB_COUNT, 0) == (1, 0, 18, None)
+    access(node, CMD_WRITE | REG_GAIN, 5)
+    assert node.bundle() == (5, 0, None)
+
+    # framing at 3 PRBs, a misplaced and a missing smp_first
+    def active_model():
+        model = SliceModel()
+        for n in range(SET_BEATS):
+            model.weight_beat(n, n == 0)
+        model.swap_strobe()
+        return model
+
+    model = active_model()
+    model.receive_count(3)
+    for n in range(4 * PRB_BEATS):
+        model.sample_beat(n, n == 0)
+    assert [p for p, _ in model.symbols[0].prbs] == [0, 1, 2] and model.counters["errors"] == 1
+    assert model.symbols[0].count == 3 and not model.framed
+    model.sample_beat(0, True)
+    model.receive_count(1)
+    for n in range(3 * PRB_BEATS - 1):
+        model.sample_beat(n, False)
+    assert [p for p, _ in model.symbols[1].prbs] == [0, 1, 2] and model.position == 0
+    for n in range(PRB_BEATS + 10):
+        model.sample_beat(n, n == 0)
+    model.sample_beat(0, True)
+    assert model.counters["errors"] == 2 and model.symbols[2].count == 1 and len(model.symbols[2].prbs) == 1
+    assert model.counters["symbols"] == 3
+
+    # a swap bound to a 1-PRB symbol whose only PRB is discarded
+    model = active_model()
+    model.receive_count(1)
+    for n in range(SET_BEATS):
+        model.weight_beat(1000 + n, n == 0)
+    old = model.sets[model.active]
+    assert model.swap_strobe()
+    for n in range(100):
+        model.sample_beat(n, n == 0)
+    for n in range(PRB_BEATS):
+        model.sample_beat(n, n == 0)
+    assert model.counters["errors"] == 1 and not model.symbols[0].prbs
+    assert model.symbols[1].set_choices[0] is not old and model.symbols[1].set_choices[0][0] == 1000
+
+    # an idle swap between the PRBs of a symbol
+    model = active_model()
+    model.receive_count(3)
+    for n in range(PRB_BEATS):
+        model.sample_beat(n, n == 0)
+    for n in range(SET_BEATS):
+        model.weight_beat(2000 + n, n == 0)
+    assert model.swap_strobe()
+    model.apply_swap(idle=True)
+    for n in range(PRB_BEATS):
+        model.sample_beat(n, False)
+    assert model.symbols[0].late_from == 1 and model.symbols[0].late_set[0] == 2000
+
 
 if __name__ == "__main__":
     self_check()
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9cad4fe..4709576 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -42,12 +42,16 @@ OP_WAIT_SWAP = 0x16
 OP_BM_HOLD = 0x17
 OP_SETUP = 0x18
 
+FIGURE_SYMBOL = 0
+FIGURE_SHORT_SYMBOL = 1
+
 EXPECT_NONE = 0
 EXPECT_IDLE = 1
 EXPECT_EXACT = 2
 EXPECT_RANGE = 3
 
 FULL_RATE = 256
+PRB_CYCLES = 1536
 CORE_RESET_CYCLES = 16
 RING_RESET_CYCLES = 4
 SETTLE_RING_CYCLES = 52
@@ -114,6 +118,10 @@ class Case:
         self.windows = []
         self.prb_segments = 0
         self.notes = 0
+        self.count_target = None
+        self.first_seq = None
+        self.smp_waited = 0
+        self.strict_symbols = False
 
     # commands
     def command(self, op, *args):
@@ -154,6 +162,8 @@ class Case:
         if swap_before is not None:
             self.command(OP_SWAP_BEFORE_SMP, self.smp_seq + swap_before, self.arms_now())
         self.command(OP_SMP_SEND, base, count, int(first))
+        if first:
+            self.first_seq = self.smp_seq
         for n in range(count):
             if n == swap_before:
                 self.model.swap_strobe()
@@ -168,6 +178,8 @@ class Case:
         return int(not self.model.armed and self.model.inactive_state == "complete")
 
     def feed_sample(self, beat, first):
+        if first:
+            assert not self.count_moving(), "smp_first queued while a new PRB count crosses"
         before = sum(len(s.prbs) for s in self.model.symbols)
         self.model.sample_beat(beat, first)
         after = sum(len(s.prbs) for s in self.model.symbols)
@@ -179,6 +191,12 @@ class Case:
 
     def wait_smp(self):
         self.command(OP_SMP_WAIT, self.smp_seq)
+        self.smp_waited = self.smp_seq
+
+    def wait_first(self):
+        """Wait until the last queued smp_first beat has been accepted."""
+        self.command(OP_SMP_WAIT, self.first_seq + 1)
+        self.smp_waited = max(self.smp_waited, self.first_seq + 1)
 
     # weight port
     def send_weights(self, base, start=0, count=bfc.SET_BEATS, first=None, swap_with=None):
@@ -225,7 +243,7 @@ class Case:
         """Strobe while the slice holds no samples, so the swap is applied at once."""
         self.quiesce(read=False)
         arms = self.swap()
-        self.model.apply_swap()
+        self.model.apply_swap(idle=True)
         self.command(OP_WAIT_APPLIED)
         return arms
 
@@ -236,12 +254,18 @@ class Case:
         self.command(OP_WAIT_SEG_START, sum(len(symbol.prbs) for symbol in self.model.symbols[:index]))
         self.known_started = max(self.known_started, index + 1)
 
+    def pin_config(self, index):
+        """Only the newest configuration for a symbol whose first PRB is known to start after it has arrived."""
+        symbol = self.model.symbols[index]
+        symbol.configs = [self.model.configs[-1]]
+        symbol.cache = None
+
     def wait_outputs(self):
         self.command(OP_WAIT_SEG_DONE, self.prb_segments)
         self.known_started = len(self.model.symbols)
 
-    def figure(self, first_segment, second_segment):
-        self.command(OP_FIGURE, first_segment, second_segment)
+    def figure(self, first_segment, second_segment, name=FIGURE_SYMBOL, expect=0):
+        self.command(OP_FIGURE, first_segment, second_segment, name, expect)
 
     def bm_hold(self, cycles):
         """Hold bm_ready low once a beam beat is offered, for the given number of cycles."""
@@ -257,7 +281,7 @@ class Case:
             high += max(counts)
         counters = dict(self.model.counters)
         started = counters["symbols"]
-        framed = self.model.symbols_framed
+        framed = started if self.strict_symbols else self.model.symbols_framed
         clamp = bfc.COUNTER_MAX
         return {bfc.REG_SYMBOLS: (min(started, clamp), min(framed, clamp)),
                 bfc.REG_SATURATED: (min(low, clamp), min(high, clamp)),
@@ -335,20 +359,51 @@ class Case:
             self.command(OP_RING_WAIT)
 
     # configuration
-    def new_config(self):
-        """The ring's configuration has been committed; it reaches the core within the settling time."""
-        self.version += 1
-        config = (self.node.gain, self.node.offset, self.version)
-        for symbol in self.model.symbols[self.known_started:]:
-            symbol.configs.append(config)
-            symbol.cache = None
-        self.model.configs.append(config)
-
-    def settle(self):
+    def new_config(self, repeat_ok=False):
+        """The ring's configuration has been committed; it reaches the core within the settling time.
+
+        With repeat_ok, a bundle with the newest gain shift and offset adds no configuration to choose from.
+        """
+        gain, offset, count = self.node.bundle()
+        if not (repeat_ok and self.model.configs[-1][:2] == (gain, offset)):
+            self.version += 1
+            config = (gain, offset, self.version)
+            for symbol in self.model.symbols[self.known_started:]:
+                symbol.configs.append(config)
+                symbol.cache = None
+            self.model.configs.append(config)
+        if count is not None:
+            self.count_target = count
+            if self.count_moving():
+                assert self.first_seq is None or self.smp_waited > self.first_seq, \
+                    "new PRB count sent before the last smp_first beat is known accepted"
+
+    def count_moving(self):
+        return self.count_target is not None and self.count_target != self.model.prb_count
+
+    def settle(self, pin=False):
+        """Wait out the crossing. With pin, framed symbols that hold no whole PRB yet take the new configuration only."""
         self.ring_cycles(SETTLE_RING_CYCLES)
         self.model.configs = [self.model.configs[-1]]
-
-    def configure(self, gain=None, offset=None, settle=True, wait=True, offset_first=False, gaps=(0, 0, 0), run=True):
+        if self.count_target is not None:
+            self.model.receive_count(self.count_target)
+            self.count_target = None
+        if pin:
+            for symbol in self.model.symbols[self.known_started:]:
+                if not symbol.prbs:
+                    symbol.configs = [self.model.configs[-1]]
+                    symbol.cache = None
+
+    def write_count(self, value, gaps=(0, 0, 0)):
+        """PRB_COUNT write; a value of 1 to 18 sends the configuration."""
+        sent = self.node.bundles
+        self.ring_frame(0, bfc.CMD_WRITE | bfc.REG_PRB_COUNT, value, gaps)
+        assert self.node.bundles - sent == int(1 <= value <= bfc.PRBS)
+        if self.node.bundles != sent:
+            self.new_config(repeat_ok=True)
+
+    def configure(self, gain=None, offset=None, settle=True, wait=True, offset_first=False, gaps=(0, 0, 0), run=True,
+                  count=None, pin=False):
         def write_offset():
             self.ring_frame(0, bfc.CMD_WRITE | bfc.REG_OFFSET_LO, offset & 0xFF, gaps)
             self.ring_frame(0, bfc.CMD_WRITE | bfc.REG_OFFSET_HI, offset >> 8, gaps)
@@ -364,14 +419,16 @@ class Case:
             write_gain()
         if offset is not None and not offset_first:
             write_offset()
+        if count is not None:
+            self.write_count(count, gaps)
         if not run:
             return
         self.ring_run(wait)
         if settle:
-            self.settle()
+            self.settle(pin)
 
     def read_registers(self):
-        for address in (bfc.REG_OFFSET_LO, bfc.REG_OFFSET_HI, bfc.REG_GAIN, 7, 15):
+        for address in (bfc.REG_OFFSET_LO, bfc.REG_OFFSET_HI, bfc.REG_GAIN, bfc.REG_PRB_COUNT, 15):
             self.ring_frame(0, address, 0x5A)
 
     # resets
@@ -393,6 +450,10 @@ class Case:
             self.version += 1
             configs = [(self.node.gain, self.node.offset, self.version)]
         self.model.configs = configs
+        self.model.receive_count(self.node.bundle()[2])
+        self.count_target = None
+        self.first_seq = None
+        self.smp_waited = 0
 
     def end(self):
         self.quiesce()
@@ -1060,10 +1121,577 @@ def protocol():
     return case
 
 
+# ----------------------------------------------------------------------------
+# PRB count runs, each played after the run of the same name
+# ----------------------------------------------------------------------------
+
+def count_case(name, seed):
+    case = Case(name, seed)
+    case.strict_symbols = True
+    return case
+
+
+def start_count(case, gain, offset, count, set_base):
+    """Configure with a PRB count, load the first set and make it active."""
+    case.gaps()
+    case.cycles(8)
+    case.configure(gain=gain, offset=offset, count=count)
+    case.send_weights(set_base)
+    case.idle_swap()
+
+
+def send_symbol(case, prbs, trailing=()):
+    """A symbol, then PRBs without smp_first that only a longer PRB count would take."""
+    case.send_prbs(prbs)
+    case.send_prbs(list(trailing), first=False)
+
+
+def read_count(case):
+    case.ring_frame(0, bfc.REG_PRB_COUNT, 0x5A)
+
+
+def workload_prb():
+    case = count_case("workload_prb", 21)
+    set_a = case.add_set(random_set(case.rng))
+    set_b = case.add_set(random_set(case.rng))
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(bfc.PRBS)]
+
+    case.note("PRB_COUNT reads 18 after reset")
+    case.gaps()
+    read_count(case)
+    case.ring_run()
+
+    case.note("3-PRB symbols at full rate across PRB index 511 with the next set loading")
+    case.configure(gain=6, offset=510, count=3)
+    case.send_weights(set_a)
+    case.idle_swap()
+    for n in range(4):
+        case.send_prbs(prbs[3 * n:3 * n + 3])
+    case.send_weights(set_b)
+    case.figure(3, 6, FIGURE_SHORT_SYMBOL, 3 * PRB_CYCLES)
+    case.quiesce()
+
+    case.note("1-PRB symbols")
+    case.configure(offset=200, count=1)
+    for n in range(4):
+        case.send_prbs(prbs[n + 5:n + 6])
+    case.quiesce()
+
+    case.note("17-PRB symbols across PRB index 511")
+    case.configure(gain=7, offset=500, count=17)
+    case.send_prbs(prbs[:17])
+    case.send_prbs(prbs[1:])
+    case.quiesce()
+
+    case.note("18 written, 18-PRB symbol on the next set")
+    case.configure(gain=5, offset=37, count=18)
+    assert case.swap()
+    case.send_prbs(prbs)
+    case.read_registers()
+    case.ring_run()
+    case.end()
+    return case
+
+
+def stalls_prb():
+    case = count_case("stalls_prb", 22)
+    sets = [case.add_set(random_set(case.rng)) for _ in range(2)]
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(9)]
+
+    case.note("gappy weight load at count 3")
+    case.gaps(smp=180, wgt=150, bm=128)
+    case.configure(gain=7, offset=200, count=3)
+    case.send_weights(sets[0])
+    case.idle_swap()
+
+    case.note("3-PRB symbols with gaps, beams held while both compressor banks fill")
+    case.gaps(smp=180, wgt=150, bm=128)
+    for n in range(3):
+        case.send_prbs(prbs[3 * n:3 * n + 3])
+    case.send_weights(sets[1])
+    case.wait_started(0)
+    case.gaps(smp=180, wgt=150, bm=0)
+    case.cycles(6000)
+    case.gaps(smp=60, wgt=90, bm=200)
+    case.swap()
+
+    case.note("1-PRB symbols with starved samples and stalled beams")
+    case.configure(count=1)
+    case.gaps(smp=4, wgt=200, bm=256)
+    for n in range(4):
+        case.send_prbs(prbs[n:n + 1])
+    case.wait_started()
+    case.bm_hold(2500)
+    case.gaps(smp=220, wgt=200, bm=3)
+    case.cycles(3000)
+    case.gaps(smp=120, wgt=200, bm=90)
+    case.end()
+    return case
+
+
+def swap_prb():
+    case = count_case("swap_prb", 23)
+    sets = [case.add_set(random_set(case.rng)) for _ in range(4)]
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(9)]
+    next_set = iter(range(100))
+
+    def some_set():
+        return sets[next(next_set) % len(sets)]
+
+    case.note("count 3, first set made active while the slice is empty")
+    start_count(case, 6, 100, 3, some_set())
+
+    case.note("strobe one cycle after the last beat of a 3-PRB symbol")
+    case.send_weights(some_set())
+    case.wait_wgt()
+    case.send_prbs(prbs[0:3])
+    assert case.swap_after_samples(1)
+    case.send_prbs(prbs[3:6])
+    case.send_prbs(prbs[6:9])
+    case.quiesce()
+
+    case.note("strobe with the first beat of a 3-PRB symbol binds to the next symbol")
+    case.send_weights(some_set())
+    case.wait_wgt()
+    case.wait_smp()
+    case.send_samples(prbs[0], bfc.PRB_BEATS, True, swap_with=0)
+    case.send_prbs(prbs[1:3], first=False)
+    case.send_prbs(prbs[3:6])
+    case.quiesce()
+
+    case.note("count 1: a misplaced smp_first discards the only PRB of the tagged symbol")
+    case.configure(count=1)
+    for position in (1, 100, bfc.PRB_BEATS - 1):
+        case.send_weights(some_set())
+        case.wait_wgt()
+        case.send_prbs(prbs[0:1])
+        assert case.swap_after_samples(1)
+        case.send_samples(prbs[1], position, True)
+        case.send_prbs(prbs[2:3])
+        case.send_prbs(prbs[3:4])
+        case.quiesce()
+
+    case.note("idle swap between the PRBs of a 3-PRB symbol")
+    case.configure(count=3)
+    case.send_prbs(prbs[4:5])
+    case.send_weights(some_set())
+    assert case.idle_swap()
+    case.send_prbs(prbs[5:7], first=False)
+    case.send_prbs(prbs[6:9])
+    case.end()
+    return case
+
+
+def ring_prb():
+    case = count_case("ring_prb", 24)
+    sets = [case.add_set(random_set(case.rng)) for _ in range(2)]
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(12)]
+
+    case.note("PRB_COUNT after reset, writes outside 1 to 18 and frames that make no access")
+    case.gaps()
+    case.configure(gain=5, offset=100)
+    read_count(case)
+    for value in (0, 19, 255, 35, 0xF2, 0x80):
+        case.write_count(value)
+        read_count(case)
+    case.ring_frame(2, bfc.CMD_WRITE | bfc.REG_PRB_COUNT, 3)
+    case.ring_frame(0, bfc.CMD_DONE | bfc.CMD_WRITE | bfc.REG_PRB_COUNT, 3)
+    case.ring_frame(0, 0x30 | bfc.REG_PRB_COUNT, 0)
+    case.ring_run()
+    case.ring_cycles(SETTLE_RING_CYCLES)
+    case.send_weights(sets[0])
+    case.idle_swap()
+    send_symbol(case, prbs[:4])
+    case.quiesce()
+
+    case.note("write before a symbol's first beat")
+    case.configure(count=3)
+    read_count(case)
+    case.ring_run()
+    send_symbol(case, prbs[:3], prbs[3:4])
+    case.quiesce()
+
+    case.note("write between a symbol's first beat and its first PRB start")
+    case.send_samples(prbs[4], 1, True)
+    case.wait_first()
+    case.configure(gain=9, offset=300, count=1, pin=True)
+    case.send_samples(prbs[4] + 1, bfc.PRB_BEATS - 1, False)
+    case.send_prbs(prbs[5:7], first=False)
+    case.send_prbs(prbs[7:8])
+    send_symbol(case, prbs[8:9], prbs[9:10])
+    case.quiesce()
+
+    case.note("write during a symbol's PRBs")
+    case.configure(count=3)
+    case.send_prbs(prbs[:3])
+    case.wait_started()
+    case.wait_first()
+    case.configure(gain=4, offset=20, count=2)
+    send_symbol(case, prbs[3:5], prbs[5:6])
+    case.quiesce()
+
+    case.note("write during the last PRB, after the next symbol's first beat")
+    case.configure(gain=6, offset=450, count=3)
+    case.send_prbs(prbs[:3])
+    current = len(case.model.symbols) - 1
+    case.send_prbs(prbs[3:4])
+    case.wait_started(current)
+    case.wait_smp()
+    case.configure(gain=8, offset=60, count=1)
+    # The next symbol's first PRB waits for the last PRB, over 1,000 cycles
+    # after the bundle, so it takes the new gain shift and offset.
+    case.pin_config(current + 1)
+    case.send_prbs(prbs[4:6], first=False)
+    case.send_prbs(prbs[6:7])
+    send_symbol(case, prbs[7:8], prbs[8:9])
+    case.quiesce()
+
+    case.note("write between symbols with OFFSET_LO staged, and reads of PRB_COUNT during traffic")
+    case.ring_frame(0, bfc.CMD_WRITE | bfc.REG_OFFSET_LO, 0x33)
+    case.configure(count=2)
+    assert case.node.offset == 60
+    send_symbol(case, prbs[:2], prbs[2:3])
+    case.wait_started()
+    read_count(case)
+    case.ring_run()
+    case.quiesce()
+
+    case.note("second write in each cycle of a configuration crossing")
+    for delay in range(24):
+        second = 1 + delay % 2
+        if delay % 3 == 0:
+            case.ring_frame(0, bfc.CMD_WRITE | bfc.REG_GAIN, 1 + delay % 15)
+            case.new_config()
+        else:
+            case.write_count(second + 1 + delay % 3)
+        case.ring_idle(delay)
+        case.write_count(second)
+        read_count(case)
+        case.ring_run()
+        case.settle()
+        send_symbol(case, prbs[delay % 9:delay % 9 + second], prbs[11:12])
+        case.wait_smp()
+        case.wait_outputs()
+    case.end()
+    return case
+
+
+def rst_core_prb():
+    case = count_case("rst_core_prb", 25)
+    sets = [case.add_set(random_set(case.rng)) for _ in range(2)]
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(6)]
+
+    case.note("rst_n alone in mid-symbol at count 3")
+    start_count(case, 5, 300, 3, sets[0])
+    case.send_prbs(prbs[0:3])
+    case.send_prbs(prbs[3:6])
+    case.wait_started()
+    case.cycles(700)
+    case.rst_core()
+    case.read_registers()
+    case.ring_run()
+    case.send_weights(sets[1])
+    case.idle_swap()
+    send_symbol(case, prbs[0:3], prbs[3:4])
+    case.quiesce()
+
+    case.note("rst_n alone at count 1, beats in the first cycle after it")
+    case.configure(gain=6, count=1)
+    for n in range(3):
+        case.send_prbs(prbs[n:n + 1])
+    case.wait_started()
+    case.cycles(300)
+    case.rst_core()
+    case.send_weights(sets[0])
+    case.send_prbs(prbs[:1])
+    case.idle_swap()
+    send_symbol(case, prbs[1:2], prbs[2:3])
+    case.quiesce()
+
+    case.note("PRB_COUNT written while the core is in reset")
+    case.wait_smp()
+    case.ring_idle(6)
+    case.configure(gain=9, count=2, settle=False, wait=False)
+    case.rst_core(length=240)
+    case.command(OP_RING_WAIT)
+    case.send_weights(sets[1])
+    case.idle_swap()
+    send_symbol(case, prbs[3:5], prbs[5:6])
+    case.quiesce()
+
+    case.note("ring reset at count 3, then rst_n: the core's count returns to 18")
+    case.configure(count=3)
+    send_symbol(case, prbs[0:3])
+    case.quiesce()
+    case.ring_reset()
+    case.ring_idle(2)
+    case.read_registers()
+    case.ring_run()
+    send_symbol(case, prbs[1:4], prbs[4:5])
+    case.quiesce()
+    case.rst_core()
+    case.read_registers()
+    case.ring_run()
+    case.send_weights(sets[1])
+    case.idle_swap()
+    send_symbol(case, prbs[0:4])
+    case.quiesce()
+
+    case.note("PRB_COUNT written after the resets")
+    case.configure(gain=3, offset=5, count=2)
+    send_symbol(case, prbs[0:2], prbs[2:3])
+    case.end()
+    return case
+
+
+def rst_ring_prb():
+    case = count_case("rst_ring_prb", 26)
+    set_a = case.add_set(random_set(case.rng))
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(6)]
+
+    case.note("ring_rst_n alone in mid-symbol at count 3")
+    start_count(case, 4, 77, 3, set_a)
+    case.send_prbs(prbs[0:3])
+    case.send_prbs(prbs[3:6])
+    case.wait_started()
+    case.cycles(900)
+    case.ring_reset()
+    case.ring_idle(2)
+    case.read_registers()
+    case.ring_run()
+    case.ring_cycles(QUIET_RING_CYCLES)
+    case.read_counters()
+    send_symbol(case, prbs[0:3], prbs[3:4])
+    case.quiesce()
+
+    case.note("writes outside 1 to 18 after the ring reset send nothing")
+    for value in (0, 19, 255, 35):
+        case.write_count(value)
+    read_count(case)
+    case.ring_run()
+    case.ring_cycles(SETTLE_RING_CYCLES)
+    send_symbol(case, prbs[1:4], prbs[4:5])
+    case.quiesce()
+
+    case.note("OFFSET_LO, OFFSET_HI and GAIN rewritten before PRB_COUNT")
+    case.configure(gain=7, offset=333, offset_first=True)
+    case.read_registers()
+    case.ring_run()
+    send_symbol(case, prbs[2:5], prbs[5:6])
+    case.quiesce()
+
+    case.note("PRB_COUNT rewritten")
+    case.configure(count=3)
+    send_symbol(case, prbs[0:3], prbs[3:4])
+    case.quiesce()
+    case.configure(count=1)
+    send_symbol(case, prbs[4:5], prbs[5:6])
+    case.quiesce()
+
+    case.note("ring reset in each cycle of a PRB_COUNT crossing, then PRB_COUNT rewritten")
+    for delay in range(26):
+        case.write_count(2 + delay % 3)
+        case.ring_idle(delay)
+        case.ring_reset()
+        case.ring_idle(2)
+        read_count(case)
+        case.ring_run()
+        case.configure(gain=delay % 16, offset=delay * 19, count=1 + delay % 2)
+        if delay % 3 == 0:
+            send_symbol(case, prbs[delay % 4:delay % 4 + 1 + delay % 2], prbs[5:6])
+            case.wait_smp()
+            case.wait_outputs()
+    case.end()
+    return case
+
+
+def rst_both_prb():
+    case = count_case("rst_both_prb", 27)
+    sets = [case.add_set(random_set(case.rng)) for _ in range(2)]
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(6)]
+
+    case.note("both resets together in mid-symbol at count 3")
+    start_count(case, 3, 411, 3, sets[0])
+    case.send_prbs(prbs[0:3])
+    case.send_prbs(prbs[3:6])
+    case.wait_started()
+    case.cycles(1200)
+    case.ring_reset()
+    case.ring_run(wait=False)
+    case.rst_core(configs=[(0, 0, case.version + 1)])
+    case.version += 1
+    case.send_weights(sets[1])
+    case.idle_swap()
+    send_symbol(case, prbs[0:4])
+    case.read_registers()
+    case.ring_run()
+    case.quiesce()
+
+    case.note("count 2 written after both resets")
+    case.configure(gain=5, offset=20, count=2)
+    send_symbol(case, prbs[0:2], prbs[2:3])
+    case.quiesce()
+
+    case.note("symbol framed before the configuration arrives takes 18 PRBs")
+    case.configure(count=3)
+    case.ring_reset(2500)
+    case.ring_run(wait=False)
+    case.rst_core(configs=[(0, 0, case.version + 1)])
+    case.version += 1
+    case.send_weights(sets[1])
+    case.idle_swap()
+    send_symbol(case, prbs[1:5])
+    case.command(OP_RING_WAIT)
+    case.quiesce()
+
+    case.note("both resets together at count 2 between symbols")
+    case.configure(count=2)
+    case.ring_reset()
+    case.ring_run(wait=False)
+    case.rst_core(configs=[(0, 0, case.version + 1)])
+    case.version += 1
+    case.send_weights(sets[0])
+    case.idle_swap()
+    send_symbol(case, prbs[2:4], prbs[4:5])
+    case.read_registers()
+    case.ring_run()
+    case.end()
+    return case
+
+
+def saturate_prb():
+    case = count_case("saturate_prb", 28)
+    prb, pattern = saturating_prb(case.rng)
+    weights = saturating_set(case.rng, pattern)
+    extreme = case.add_prb(prb)
+    negative = case.add_prb((-prb[0] - 1, -prb[1] - 1))
+    set_base = case.add_set(weights)
+
+    case.note("full-scale 2-PRB symbols at gain shifts 12 to 9")
+    start_count(case, 12, 7, 2, set_base)
+    for gain in (12, 11, 10, 9):
+        case.configure(gain=gain)
+        send_symbol(case, [extreme, negative], [extreme])
+        case.quiesce()
+
+    case.note("count 1, saturated-result counter stops at 255")
+    case.configure(gain=2, count=1)
+    for prb_base in (extreme, negative):
+        send_symbol(case, [prb_base])
+    case.end()
+    return case
+
+
+def random_prb_run(seed):
+    case = count_case(f"random_{seed}_prb", 200 + seed)
+    rng = case.rng
+    sets = [case.add_set(random_set(rng)) for _ in range(3)]
+    prbs = [case.add_prb(random_prb(rng)) for _ in range(24)]
+
+    def rate():
+        return int(rng.choice([256, 256, 200, 128, 40]))
+
+    def count():
+        return int(rng.choice([1, 1, 2, 3, 3, 4, 6, 17]))
+
+    case.note("random PRB counts, sender lengths, gaps, writes and swap timing")
+    case.gaps(rate(), rate(), rate())
+    case.configure(gain=int(rng.integers(4, 9)), offset=int(rng.integers(512)), count=count())
+    case.send_weights(sets[0])
+    case.idle_swap()
+    for slot in range(7):
+        case.gaps(rate(), rate(), rate())
+        length = case.model.prb_count
+        if rng.random() < 0.3:
+            length = max(1, length + int(rng.choice([-2, -1, 1, 2])))
+        chosen = [prbs[int(rng.integers(len(prbs)))] for _ in range(length)]
+        case.send_prbs(chosen)
+        if slot % 2:
+            case.wait_started()
+            case.wait_first()
+            case.configure(gain=int(rng.integers(3, 10)), offset=int(rng.integers(512)), count=count(), settle=False)
+            case.settle()
+        case.send_weights(sets[(slot + 1) % 3])
+        case.wait_wgt()
+        if length > 2:
+            case.swap_after_samples(int(rng.integers(1, 60)))
+        else:
+            case.swap()
+    case.gaps(rate(), rate(), rate())
+    case.send_prbs(prbs[:2])
+    case.end()
+    return case
+
+
+def protocol_prb():
+    case = count_case("protocol_prb", 29)
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(bfc.PRBS)]
+    set_a = case.add_set(random_set(case.rng))
+
+    case.note("count 3: smp_first inside PRB 1, at the last beat and at a PRB boundary")
+    start_count(case, 6, 17, 3, set_a)
+    case.send_prbs(prbs[0:1])
+    case.send_samples(prbs[1], 50, False)
+    case.send_prbs(prbs[2:4])
+    case.send_samples(prbs[4], bfc.PRB_BEATS - 1, False)
+    case.send_prbs(prbs[5:6])
+    case.send_prbs(prbs[6:8], first=False)
+    case.send_prbs(prbs[8:9])
+    case.send_prbs(prbs[9:12])
+    case.quiesce()
+
+    case.note("count 3: missing smp_first at beat 576")
+    case.send_prbs(prbs[0:3])
+    case.send_samples(prbs[3], 150, False)
+    case.send_samples(prbs[4], 150, False)
+    case.send_prbs(prbs[5:8])
+    case.quiesce()
+
+    case.note("sender of 18 PRBs, count 3")
+    case.send_prbs(prbs)
+    case.send_prbs(prbs[1:] + prbs[:1])
+    case.quiesce()
+
+    case.note("sender of 3 PRBs, count 18")
+    case.configure(count=18)
+    for n in range(4):
+        case.send_prbs(prbs[3 * n:3 * n + 3])
+    case.quiesce()
+
+    case.note("sender of 18 PRBs, count 17")
+    case.configure(count=17)
+    case.send_prbs(prbs)
+    case.send_prbs(prbs[0:1])
+    case.quiesce()
+
+    case.note("count 1: misplaced smp_first and missing smp_first at beat 192")
+    case.configure(count=1)
+    case.send_prbs(prbs[0:1])
+    case.send_samples(prbs[1], 100, True)
+    case.send_prbs(prbs[2:3])
+    case.send_prbs(prbs[3:4], first=False)
+    case.send_prbs(prbs[4:5])
+    case.send_prbs(prbs[5:6])
+    case.quiesce()
+
+    case.note("a misplaced smp_first takes the count of its own cycle")
+    case.configure(count=3)
+    case.send_samples(prbs[0], 100, True)
+    case.wait_smp()
+    case.configure(count=1)
+    case.send_prbs(prbs[1:2])
+    case.send_prbs(prbs[2:3], first=False)
+    case.send_prbs(prbs[3:4])
+    case.end()
+    return case
+
+
 def main():
     bfc.self_check()
     builders = [workload, stalls, swap, ring, rst_core, rst_ring, rst_both, saturate,
-                lambda: random_run(1), lambda: random_run(2), protocol]
+                lambda: random_run(1), lambda: random_run(2), protocol,
+                workload_prb, stalls_prb, swap_prb, ring_prb, rst_core_prb, rst_ring_prb, rst_both_prb, saturate_prb,
+                lambda: random_prb_run(1), lambda: random_prb_run(2), protocol_prb]
     only = sys.argv[1:]
     for builder in builders:
         case = builder()
diff --git a/rtl/bfc_cdc.sv b/rtl/bfc_cdc.sv
index 5b47b96..f5a7929 100644
--- a/rtl/bfc_cdc.sv
+++ b/rtl/bfc_cdc.sv
@@ -10,9 +10,12 @@ module bfc_cdc (
   output logic        cfg_valid,
   output logic [8:0]  cfg_offset,
   output logic [3:0]  cfg_gain,
+  output logic [4:0]  cfg_prb_count,
   input  logic [31:0] counters,
   input  logic [8:0]  ring_cfg_offset,
   input  logic [3:0]  ring_cfg_gain,
+  input  logic [4:0]  ring_cfg_prb_count,
+  input  logic        ring_cfg_count_written,
   input  logic        ring_cfg_changed,
   output logic [31:0] ring_counters
 );
@@ -26,6 +29,8 @@ module bfc_cdc (
   logic        cfg_start;
   logic [8:0]  cfg_offset_held;
   logic [3:0]  cfg_gain_held;
+  logic [4:0]  cfg_prb_count_held;
+  logic        cfg_count_written_held;
 
   logic        cnt_req;
   logic        cnt_req_ring;
@@ -80,24 +85,32 @@ module bfc_cdc (
   // Held while cfg_req is high
   always_ff @(posedge ring_clk) begin
     if (cfg_start) begin
-      cfg_offset_held <= ring_cfg_offset;
-      cfg_gain_held   <= ring_cfg_gain;
+      cfg_offset_held        <= ring_cfg_offset;
+      cfg_gain_held          <= ring_cfg_gain;
+      cfg_prb_count_held     <= ring_cfg_prb_count;
+      cfg_count_written_held <= ring_cfg_count_written;
     end
   end
 
   // Core side receiver
+  // A bundle sent after a ring reset, before PRB_COUNT was written again,
+  // leaves the core's PRB count as it is.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cfg_ack    <= 1'b0;
-      cfg_valid  <= 1'b0;
-      cfg_offset <= 9'd0;
-      cfg_gain   <= 4'd0;
+      cfg_ack       <= 1'b0;
+      cfg_valid     <= 1'b0;
+      cfg_offset    <= 9'd0;
+      cfg_gain      <= 4'd0;
+      cfg_prb_count <= 5'd18;
     end else begin
       cfg_ack <= cfg_req_core;
       if (cfg_req_core && !cfg_ack) begin
         cfg_valid  <= 1'b1;
         cfg_offset <= cfg_offset_held;
         cfg_gain   <= cfg_gain_held;
+        if (cfg_count_written_held) begin
+          cfg_prb_count <= cfg_prb_count_held;
+        end
       end
     end
   end
diff --git a/rtl/bfc_ibuf.sv b/rtl/bfc_ibuf.sv
index d8e3e47..670e9a0 100644
--- a/rtl/bfc_ibuf.sv
+++ b/rtl/bfc_ibuf.sv
@@ -12,6 +12,9 @@ module bfc_ibuf (
   input  logic [95:0]  smp_data,
   input  logic         smp_first,
 
+  // Configuration
+  input  logic [4:0]   cfg_prb_count,
+
   // Weight sets
   input  logic         set_valid,
   input  logic         swap_armed,
@@ -53,6 +56,7 @@ module bfc_ibuf (
   logic        miss_first;
   logic        error;
   logic        tag_bind;
+  logic [4:0]  symbol_last;
 
   // Without an active set nothing is held, so an armed swap is applied in
   // this cycle and its set already counts as active.
@@ -77,7 +81,7 @@ module bfc_ibuf (
   assign step_prb_done = (antenna == 6'd63) & (quarter == 2'd2);
   assign step_quarter  = (quarter == 2'd2) ? 2'd0 : quarter + 2'd1;
   assign step_antenna  = (quarter == 2'd2) ? antenna + 6'd1 : antenna;
-  assign step_prb      = ~step_prb_done ? prb : (prb == 5'd17) ? 5'd0 : prb + 5'd1;
+  assign step_prb      = ~step_prb_done ? prb : (prb == symbol_last) ? 5'd0 : prb + 5'd1;
 
   // Next state
   logic [1:0]  full_next;
@@ -119,22 +123,29 @@ module bfc_ibuf (
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ready      <= 1'b1;
-      framed     <= 1'b0;
-      prb        <= 5'd0;
-      antenna    <= 6'd0;
-      quarter    <= 2'd0;
-      write_half <= 1'b0;
-      full       <= 2'b00;
-      fill_tag   <= 1'b0;
-      bound      <= 1'b0;
-      smp_tag    <= 2'b00;
-      smp_empty  <= 1'b1;
-      smp_error  <= 1'b0;
+      ready       <= 1'b1;
+      framed      <= 1'b0;
+      symbol_last <= 5'd17;
+      prb         <= 5'd0;
+      antenna     <= 6'd0;
+      quarter     <= 2'd0;
+      write_half  <= 1'b0;
+      full        <= 2'b00;
+      fill_tag    <= 1'b0;
+      bound       <= 1'b0;
+      smp_tag     <= 2'b00;
+      smp_empty   <= 1'b1;
+      smp_error   <= 1'b0;
     end else begin
       ready      <= ~full_next[write_half_next];
       framed     <= framed_next;
       prb        <= prb_next;
+
+      // The symbol's PRB count is taken with its first beat
+      if (take_first) begin
+        symbol_last <= cfg_prb_count - 5'd1;
+      end
+
       antenna    <= antenna_next;
       quarter    <= quarter_next;
       write_half <= write_half_next;
diff --git a/rtl/bfc_ring.sv b/rtl/bfc_ring.sv
index 24bee07..5838c1c 100644
--- a/rtl/bfc_ring.sv
+++ b/rtl/bfc_ring.sv
@@ -13,6 +13,8 @@ module bfc_ring (
   output logic        ring_out_first,
   output logic [8:0]  cfg_offset,
   output logic [3:0]  cfg_gain,
+  output logic [4:0]  cfg_prb_count,
+  output logic        cfg_count_written,
   output logic        cfg_changed,
   input  logic [31:0] counters
 );
@@ -28,6 +30,9 @@ module bfc_ring (
   localparam logic [3:0] ADDR_SATURATED    = 4'd4;
   localparam logic [3:0] ADDR_DROPPED      = 4'd5;
   localparam logic [3:0] ADDR_SMP_ERRORS   = 4'd6;
+  localparam logic [3:0] ADDR_PRB_COUNT    = 4'd7;
+
+  localparam logic [4:0] PRBS = 5'd18;
 
   logic [1:0] position;
   logic       hop_zero;
@@ -42,6 +47,7 @@ module bfc_ring (
   logic       byte_data;
   logic       command_access;
   logic       write_strobe;
+  logic       count_accept;
 
   // ---------------------------------------------------------------------------
   // Framing
@@ -131,21 +137,27 @@ module bfc_ring (
       ADDR_SATURATED  : read_value = counters[15:8];
       ADDR_DROPPED    : read_value = counters[23:16];
       ADDR_SMP_ERRORS : read_value = counters[31:24];
+      ADDR_PRB_COUNT  : read_value = {3'd0, cfg_prb_count};
       default         : read_value = 8'd0;
     endcase
   end
 
   assign write_strobe = byte_data & access & write;
 
+  // A PRB count outside 1 to 18 is ignored and sends nothing
+  assign count_accept = write_strobe & (address == ADDR_PRB_COUNT) & (ring_in != 8'd0) & (ring_in <= {3'd0, PRBS});
+
   // cfg_changed rises with the new register value
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      offset_staged <= 8'd0;
-      cfg_offset    <= 9'd0;
-      cfg_gain      <= 4'd0;
-      cfg_changed   <= 1'b0;
+      offset_staged     <= 8'd0;
+      cfg_offset        <= 9'd0;
+      cfg_gain          <= 4'd0;
+      cfg_prb_count     <= PRBS;
+      cfg_count_written <= 1'b0;
+      cfg_changed       <= 1'b0;
     end else begin
-      cfg_changed <= write_strobe & (address == ADDR_OFFSET_HI || address == ADDR_GAIN);
+      cfg_changed <= (write_strobe & (address == ADDR_OFFSET_HI || address == ADDR_GAIN)) | count_accept;
       if (write_strobe && address == ADDR_OFFSET_LO) begin
         offset_staged <= ring_in;
       end
@@ -155,6 +167,10 @@ module bfc_ring (
       if (write_strobe && address == ADDR_GAIN) begin
         cfg_gain <= ring_in[3:0];
       end
+      if (count_accept) begin
+        cfg_prb_count     <= ring_in[4:0];
+        cfg_count_written <= 1'b1;
+      end
     end
   end
 
diff --git a/rtl/bfc_slice.sv b/rtl/bfc_slice.sv
index 0b0fd3d..ecf5ee9 100644
--- a/rtl/bfc_slice.sv
+++ b/rtl/bfc_slice.sv
@@ -107,28 +107,30 @@ module bfc_slice #(
   logic               cfg_valid;
   logic [8:0]         cfg_offset;
   logic [3:0]         cfg_gain;
+  logic [4:0]         cfg_prb_count;
   logic [31:0]        counters;
 
   bfc_ibuf u_ibuf (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .smp_valid   (smp_valid),
-    .smp_ready   (smp_ready),
-    .smp_data    (smp_data),
-    .smp_first   (smp_first),
-    .set_valid   (set_valid),
-    .swap_armed  (swap_armed),
-    .swap_apply  (swap_apply),
-    .smp_full    (smp_full),
-    .smp_prb     (smp_prb),
-    .smp_tag     (smp_tag),
-    .smp_empty   (smp_empty),
-    .smp_error   (smp_error),
-    .smp_release (smp_release),
-    .smp_rd      (smp_rd),
-    .smp_index   (smp_index),
-    .smp_rot     (smp_rot),
-    .op_smp_word (op_smp_word)
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .smp_valid     (smp_valid),
+    .smp_ready     (smp_ready),
+    .smp_data      (smp_data),
+    .smp_first     (smp_first),
+    .cfg_prb_count (cfg_prb_count),
+    .set_valid     (set_valid),
+    .swap_armed    (swap_armed),
+    .swap_apply    (swap_apply),
+    .smp_full      (smp_full),
+    .smp_prb       (smp_prb),
+    .smp_tag       (smp_tag),
+    .smp_empty     (smp_empty),
+    .smp_error     (smp_error),
+    .smp_release   (smp_release),
+    .smp_rd        (smp_rd),
+    .smp_index     (smp_index),
+    .smp_rot       (smp_rot),
+    .op_smp_word   (op_smp_word)
   );
 
   bfc_wstore u_wstore (
@@ -294,37 +296,44 @@ module bfc_slice #(
 
   logic [8:0]  ring_cfg_offset;
   logic [3:0]  ring_cfg_gain;
+  logic [4:0]  ring_cfg_prb_count;
+  logic        ring_cfg_count_written;
   logic        ring_cfg_changed;
   logic [31:0] ring_counters;
 
   bfc_ring u_ring (
-    .ring_clk       (ring_clk),
-    .ring_rst_n     (ring_core_rst_n),
-    .ring_in        (ring_in),
-    .ring_in_valid  (ring_in_valid),
-    .ring_in_first  (ring_in_first),
-    .ring_out       (ring_out),
-    .ring_out_valid (ring_out_valid),
-    .ring_out_first (ring_out_first),
-    .cfg_offset     (ring_cfg_offset),
-    .cfg_gain       (ring_cfg_gain),
-    .cfg_changed    (ring_cfg_changed),
-    .counters       (ring_counters)
+    .ring_clk          (ring_clk),
+    .ring_rst_n        (ring_core_rst_n),
+    .ring_in           (ring_in),
+    .ring_in_valid     (ring_in_valid),
+    .ring_in_first     (ring_in_first),
+    .ring_out          (ring_out),
+    .ring_out_valid    (ring_out_valid),
+    .ring_out_first    (ring_out_first),
+    .cfg_offset        (ring_cfg_offset),
+    .cfg_gain          (ring_cfg_gain),
+    .cfg_prb_count     (ring_cfg_prb_count),
+    .cfg_count_written (ring_cfg_count_written),
+    .cfg_changed       (ring_cfg_changed),
+    .counters          (ring_counters)
   );
 
   bfc_cdc u_cdc (
-    .clk              (clk),
-    .rst_n            (core_rst_n),
-    .ring_clk         (ring_clk),
-    .ring_rst_n       (ring_core_rst_n),
-    .cfg_valid        (cfg_valid),
-    .cfg_offset       (cfg_offset),
-    .cfg_gain         (cfg_gain),
-    .counters         (counters),
-    .ring_cfg_offset  (ring_cfg_offset),
-    .ring_cfg_gain    (ring_cfg_gain),
-    .ring_cfg_changed (ring_cfg_changed),
-    .ring_counters    (ring_counters)
+    .clk                    (clk),
+    .rst_n                  (core_rst_n),
+    .ring_clk               (ring_clk),
+    .ring_rst_n             (ring_core_rst_n),
+    .cfg_valid              (cfg_valid),
+    .cfg_offset             (cfg_offset),
+    .cfg_gain               (cfg_gain),
+    .cfg_prb_count          (cfg_prb_count),
+    .counters               (counters),
+    .ring_cfg_offset        (ring_cfg_offset),
+    .ring_cfg_gain          (ring_cfg_gain),
+    .ring_cfg_prb_count     (ring_cfg_prb_count),
+    .ring_cfg_count_written (ring_cfg_count_written),
+    .ring_cfg_changed       (ring_cfg_changed),
+    .ring_counters          (ring_counters)
   );
 
 endmodule
