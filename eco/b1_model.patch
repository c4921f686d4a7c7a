B1 reference model, case generator and model tests

--- a/model/czt_model.py
+++ b/model/czt_model.py
@@ -25,6 +25,7 @@
 REGISTER_CTRL = 0x004
 REGISTER_WINDOW = 0x00C
 REGISTER_IRQ_MASK = 0x014
+IRQ_OVERFLOW = 1 << 8
 REGISTER_LANE_BASE = 0x4000
 REGISTER_LANE_STRIDE = 0x1000
 GAIN_OFFSET_BASE = 0x000
@@ -113,6 +114,7 @@
     share_window: int = WINDOW_RESET >> 16 & 0xFFF
     irq_mask: int = 0
     enable: int = 0
+    b1: bool = False
     lanes: list = field(default_factory=lambda: [LaneSettings() for _ in range(LANES)])
 
     def window_word(self):
@@ -129,7 +131,7 @@
             self.share_window = data >> 16 & 0xFFF
             return
         if address == REGISTER_IRQ_MASK:
-            self.irq_mask = data & lane_mask
+            self.irq_mask = data & (lane_mask | (IRQ_OVERFLOW if self.b1 else 0))
             return
         lane, offset = divmod(address - REGISTER_LANE_BASE, REGISTER_LANE_STRIDE)
         if not 0 <= lane < LANES:
@@ -271,27 +273,34 @@
     return row * PAIRS_PER_ROW + column
 
 
-def commit_pairings(steered, time_window):
+def commit_pairings(steered, time_window, b1=False):
+    # In B1 a shared cathode pairs only with its adjacent anodes, and its column stays open after
+    # its first pairing, which clears its shared flag.
     scores = {}
     for row, anode in enumerate(steered.anodes):
         for column, cathode in enumerate(steered.cathodes):
+            if b1 and steered.shared[column] and not steered.adjacent[row][column]:
+                continue
             if in_time_window(anode.time, cathode.time, time_window):
                 score = abs(steered.anode_energies[row] - steered.cathode_energies[column])
                 scores[pair_index(row, column)] = score
 
     candidates = set(scores)
+    open_shared = {column for column, shared in enumerate(steered.shared) if b1 and shared}
     picks = []
     while candidates and len(picks) < PAIRINGS_MAX:
         pick = min(candidates, key=lambda index: (scores[index], index))
         row, column = divmod(pick, PAIRS_PER_ROW)
         picks.append((row, column))
+        retired = -1 if column in open_shared else column
+        open_shared.discard(column)
         candidates = {index for index in candidates
-                      if index // PAIRS_PER_ROW != row and index % PAIRS_PER_ROW != column}
+                      if index // PAIRS_PER_ROW != row and index % PAIRS_PER_ROW != retired}
     return picks
 
 
-def pairings_of(steered, time_window):
-    picks = commit_pairings(steered, time_window)
+def pairings_of(steered, time_window, b1=False):
+    picks = commit_pairings(steered, time_window, b1)
     pairings = []
     for number, (row, column) in enumerate(picks):
         anode = steered.anodes[row]
@@ -368,6 +377,7 @@
         self.drops_strip = 0
         self.drops_other = 0
         self.reserved_seen = False
+        self.overflow_seen = False
         self.records = []
         self.open_event = OpenEvent()
 
@@ -389,6 +399,7 @@
             self.drops_other = min(COUNT_MAX, self.drops_other + 1)
         else:
             self.drops_strip = min(COUNT_MAX, self.drops_strip + 1)
+            self.overflow_seen = True
 
         if hit.end:
             self.close_event()
@@ -400,7 +411,7 @@
 
         steered = add_back(event.kept[ANODE], event.kept[CATHODE], event.kept[STEERING],
                            self.settings.share_window)
-        pairings = pairings_of(steered, self.settings.time_window)
+        pairings = pairings_of(steered, self.settings.time_window, self.settings.b1)
         words = [correct(self.index, pairing, self.lane_settings()) for pairing in pairings]
         self.records.append(EventRecord(event.hit_count, pairings, words))
 
@@ -427,7 +438,10 @@
         return self
 
     def irq_status(self):
-        return sum(int(lane.reserved_seen) << lane.index for lane in self.lanes)
+        status = sum(int(lane.reserved_seen) << lane.index for lane in self.lanes)
+        if self.settings.b1 and any(lane.overflow_seen for lane in self.lanes):
+            status |= IRQ_OVERFLOW
+        return status
 
     def irq(self):
         return self.irq_status() & self.settings.irq_mask != 0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -279,6 +279,24 @@
     ])
 
 
+def build_sharing(case):
+    # Anodes 10 and 11 share the cathode. Anode 6 lies outside the time window, so cathode 8 has
+    # a single adjacent anode left, and cathode 25 is not shared.
+    directed(case, [
+        [anode(10, 300), anode(11, 200), cathode(4, 500)],
+        [anode(5, 1000), anode(6, 200, 2148), anode(20, 1340), cathode(8, 1350), cathode(25, 1250)],
+        [anode(10, 300), anode(11, 200), anode(2, 900), anode(17, 1500), anode(27, 2200),
+         cathode(4, 500), cathode(13, 880), cathode(19, 1490), cathode(29, 2190)],
+        [anode(10, 300), anode(11, 200), cathode(4, 500), cathode(7, 540)],
+        [anode(14, 400), anode(15, 300), anode(16, 400), cathode(3, 780)],
+        [anode(10, 300), anode(11, 200), cathode(4, 500), cathode(20, 330), cathode(21, 240)],
+        [cathode(2, 500), cathode(9, 700)] + [anode(strip, 510 + 40 * strip) for strip in range(1, 22, 4)]
+        + [anode(25, 300)],
+    ])
+    if case.settings.b1:
+        case.settings.irq_mask |= model.IRQ_OVERFLOW
+
+
 def build_depth(case):
     pairs = [(0, 30), (0, 0), (500, 600), (1024, 512), (1024, 511), (1000, 1000),
              (1000, 984), (4095, 64), (4095, 63), (100, 0), (640, 10), (640, 9), (3, 3)]
@@ -409,6 +427,7 @@
     "depth": build_depth,
     "neighbours": build_neighbours,
     "window": build_window,
+    "sharing": build_sharing,
 }
 
 
@@ -488,6 +507,7 @@
     parser = argparse.ArgumentParser(description="Write the czt_recon test cases.")
     parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_OUT)
     parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--b1", action="store_true", help="expect the B1 stepping")
     parser.add_argument("cases", nargs="*", help="case names (default: every case)")
     arguments = parser.parse_args()
     unknown = set(arguments.cases) - set(CASES)
@@ -496,6 +516,7 @@
 
     for name in arguments.cases or CASES:
         case = Case(name, arguments.seed)
+        case.settings.b1 = arguments.b1
         CASES[name](case)
         sizes = write_case(arguments.out / name, case)
         print(f"case {name}: {sizes['hits']} hits, {sizes['events']} events, "
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -190,3 +190,76 @@
     counts = gen_cases.read_lines(directory / "counts.hex")
     assert counts == ([lane.events_closed for lane in result.lanes]
                       + [lane.drops_register() for lane in result.lanes])
+
+
+# B1 stepping
+
+def b1_settings():
+    settings = unity_settings()
+    settings.b1 = True
+    return settings
+
+
+def pairs_of(lane):
+    return [(pairing.x, pairing.y) for record in lane.records for pairing in record.pairings]
+
+
+def test_b1_shared_cathode_pairs_with_both_adjacent_anodes():
+    words = event(encode_hit(ANODE, 10, 300, 100), encode_hit(ANODE, 11, 200, 100),
+                  encode_hit(CATHODE, 4, 500, 100))
+    assert pairs_of(run_lane(words)) == [(10, 4)]
+    lane = run_lane(words, b1_settings())
+    assert pairs_of(lane) == [(10, 4), (11, 4)]
+    assert [pairing.last for pairing in lane.records[0].pairings] == [False, True]
+
+
+def test_b1_shared_cathode_pairs_only_with_adjacent_anodes():
+    # Anode 6 makes cathode 8 shared with anode 5 but lies outside the time window.
+    words = event(encode_hit(ANODE, 5, 1000, 100), encode_hit(ANODE, 6, 200, 2148),
+                  encode_hit(ANODE, 20, 1340, 100), encode_hit(CATHODE, 8, 1350, 100),
+                  encode_hit(CATHODE, 25, 1250, 100))
+    steered = steer(words)
+    assert steered.shared == [True, False]
+    assert pairs_of(run_lane(words)) == [(20, 8), (5, 25)]
+    assert sorted(pairs_of(run_lane(words, b1_settings()))) == [(5, 8), (20, 25)]
+
+
+def test_b1_shared_cathode_pairs_at_most_twice():
+    words = event(encode_hit(ANODE, 14, 400, 100), encode_hit(ANODE, 15, 300, 100),
+                  encode_hit(ANODE, 16, 400, 100), encode_hit(CATHODE, 3, 780, 100))
+    assert steer(words).adjacent_bits() == 0b1000001000001
+    assert pairs_of(run_lane(words, b1_settings())) == [(14, 3), (16, 3)]
+
+
+def test_b1_shared_pairing_counts_toward_four():
+    words = event(encode_hit(ANODE, 10, 300, 100), encode_hit(ANODE, 11, 200, 100),
+                  encode_hit(ANODE, 2, 900, 100), encode_hit(ANODE, 17, 1500, 100),
+                  encode_hit(ANODE, 27, 2200, 100), encode_hit(CATHODE, 4, 500, 100),
+                  encode_hit(CATHODE, 13, 880, 100), encode_hit(CATHODE, 19, 1490, 100),
+                  encode_hit(CATHODE, 29, 2190, 100))
+    lane = run_lane(words, b1_settings())
+    assert pairs_of(lane) == [(17, 19), (27, 29), (2, 13), (10, 4)]
+    assert lane.records[0].pairings[-1].last
+
+
+def test_b1_overflow_status():
+    seven = event(*[encode_hit(ANODE, strip, 500, 100) for strip in range(1, 22, 3)])
+    settings = b1_settings()
+    settings.write(model.REGISTER_IRQ_MASK, 0xFFFFFFFF)
+    assert settings.irq_mask == 0x107
+    result = model.Model(settings).run([seven, [], []])
+    assert result.irq_status() == model.IRQ_OVERFLOW
+    assert result.irq()
+    settings.write(model.REGISTER_IRQ_MASK, 0x7)
+    assert not result.irq()
+
+    a0 = unity_settings()
+    a0.write(model.REGISTER_IRQ_MASK, 0xFFFFFFFF)
+    assert a0.irq_mask == 0x7
+    assert model.Model(a0).run([seven, [], []]).irq_status() == 0
+
+
+def test_b1_steering_and_reserved_drops_leave_overflow_clear():
+    words = event(*([encode_hit(STEERING, 0, 100, 100)] * 9 + [encode_hit(RESERVED, 3, 100, 100)]))
+    result = model.Model(b1_settings()).run([words, [], []])
+    assert result.irq_status() == 0b001
