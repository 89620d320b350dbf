diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -4,8 +4,10 @@
 that also draws the calibration patches which set the biases, scales and
 shifts), scores patches through the weight memory image and the descriptor
 words exactly as the block does, parses the patch stream, keeps the result
-ring and forms the window score words. It also gives the estimated cycles per
-patch for every column count from 3 to 10. ``python3 model/oatmeal_model.py
+ring and forms the window score words, with CONTROL.WEIGHTED_ONLY given for
+each phase, together with the cycles by which a second walk delays each word.
+It also gives the estimated cycles per patch for every column count from 3 to
+10. ``python3 model/oatmeal_model.py
 --help`` lists the commands: ``cases`` writes the test cases, ``check``
 recomputes one scenario folder from its stimulus files, ``selftest`` runs the
 model's own checks, ``cycles`` prints the cycle table, and ``trace`` and
diff -ruN a/model/casefiles.py b/model/casefiles.py
--- a/model/casefiles.py
+++ b/model/casefiles.py
@@ -21,7 +21,7 @@
     """score every phase's stream with that phase's network; ring and window state carry over"""
     pool = Pool()
     summaries = []
-    for memory, config, beats in phases:
+    for memory, config, beats, weighted_only in phases:
         network = Network(memory, config[2:], config[0] & 0xF)
         parsed = parse(beats)
         if parsed.pending:
@@ -29,7 +29,7 @@
         before = len(pool.scores)
         for header, patch in parsed.packets:
             score, weight = network.score(patch)
-            pool.add(header, score, weight, config[1] & 0xFF)
+            pool.add(header, score, weight, config[1] & 0xFF, weighted_only)
         summaries.append(PhaseSummary(len(parsed.packets), parsed.drops,
                                       len(pool.scores) - before))
     return pool, summaries
@@ -41,10 +41,12 @@
 
 def render(phases, pool, summaries):
     files = {"phases.hex": lines([len(phases)], COUNT_DIGITS)}
-    for number, ((memory, config, beats), summary) in enumerate(zip(phases, summaries)):
+    for number, (phase, summary) in enumerate(zip(phases, summaries)):
+        memory, config, beats, weighted_only = phase
         prefix = "phase%d_" % number
         files[prefix + "weights.hex"] = lines(memory, 16)
         files[prefix + "config.hex"] = lines(config, 8)
+        files[prefix + "control.hex"] = lines([weighted_only], COUNT_DIGITS)
         files[prefix + "stream.hex"] = "".join("%d%032x\n" % beat for beat in beats)
         files[prefix + "beats.hex"] = lines([len(beats)], COUNT_DIGITS)
         files[prefix + "packets.hex"] = lines([summary.packets], COUNT_DIGITS)
@@ -52,6 +54,7 @@
         files[prefix + "score_count.hex"] = lines([summary.scores], COUNT_DIGITS)
     files["scores.hex"] = lines(pool.scores, 16)
     files["scores_count.hex"] = lines([len(pool.scores)], COUNT_DIGITS)
+    files["window_cycles.hex"] = lines(pool.delays, COUNT_DIGITS)
     files["results.hex"] = lines(pool.results, 16)
     files["results_count.hex"] = lines([len(pool.results)], COUNT_DIGITS)
     return files
@@ -90,6 +93,9 @@
         prefix = os.path.join(directory, "phase%d_" % number)
         memory = read_words(prefix + "weights.hex", 16, WEIGHT_WORDS)
         config = read_words(prefix + "config.hex", 8, CONFIG_LINES)
+        weighted_only = read_words(prefix + "control.hex", COUNT_DIGITS, 1)[0]
+        if weighted_only > 1:
+            raise ValueError("%scontrol.hex: WEIGHTED_ONLY must be 0 or 1" % prefix)
         length = read_words(prefix + "beats.hex", COUNT_DIGITS, 1)[0]
         stream = read_words(prefix + "stream.hex", 33, length)
         beats = []
@@ -97,7 +103,7 @@
             if word >> 128 > 1:
                 raise ValueError("%sstream.hex: tlast digit must be 0 or 1" % prefix)
             beats.append((word >> 128, word & ((1 << 128) - 1)))
-        phases.append((memory, config, beats))
+        phases.append((memory, config, beats, weighted_only))
     return phases
 
 
diff -ruN a/model/oatmeal_model.py b/model/oatmeal_model.py
--- a/model/oatmeal_model.py
+++ b/model/oatmeal_model.py
@@ -47,6 +47,9 @@
    * - ``phase<p>_config.hex``
      - 34
      - LAYERS, WINDOW, then word j of descriptor n at line 2 + 4n + j (8 digits)
+   * - ``phase<p>_control.hex``
+     - 1
+     - CONTROL.WEIGHTED_ONLY (0 or 1) while the phase streams
    * - ``phase<p>_stream.hex``
      - beats
      - one stream beat: tlast (1 digit), then ``patch_tdata[127:0]`` (32 digits)
@@ -68,6 +71,10 @@
    * - ``scores_count.hex``
      - 1
      - number of score words
+   * - ``window_cycles.hex``
+     - scores
+     - for each score word, the cycles by which its second walk delays it and
+       the next patch start against release 1.1 (0 without one)
    * - ``results.hex``
      - results
      - every result ring entry in write order (16 digits), for debugging
@@ -125,6 +132,16 @@
      - 124 zero-weight results of that network, then the reference network with
        the saliency weight's scale at 0 on six patches in frames of one, WINDOW
        255, so every window walks a nearly full ring
+   * - ``zero_mean_only``, ``zero_wrap_only``, ``zero_reference_only``
+     - the stimulus of the scenario without the suffix, with
+       CONTROL.WEIGHTED_ONLY set in every phase
+   * - ``weighted_switch``
+     - the network of ``zero_mean`` in six phases whose WEIGHTED_ONLY and
+       WINDOW change from phase to phase, with zero-weight and weighted
+       windows in each, so the bit changes between windows while RUN is set
+   * - ``zero_sweep``, ``zero_sweep_only``
+     - 200 frames of one zero-weight patch each, every one with its own mean,
+       WINDOW 1, with WEIGHTED_ONLY clear and set
 """
 
 
@@ -134,7 +151,8 @@
         if names and name not in names:
             continue
         phases = build()
-        stimulus = [(phase.memory(), phase.config(), phase.beats) for phase in phases]
+        stimulus = [(phase.memory(), phase.config(), phase.beats, phase.weighted_only)
+                    for phase in phases]
         pool, summaries = casefiles.simulate(stimulus)
         casefiles.write(os.path.join(directory, name), casefiles.render(stimulus, pool, summaries))
         if not quiet:
@@ -149,7 +167,7 @@
 
 def trace(directory, phase_number, packet_number):
     phases = casefiles.read_phases(directory)
-    memory, config, beats = phases[phase_number]
+    memory, config, beats, _ = phases[phase_number]
     network = Network(memory, config[2:], config[0] & 0xF)
     header, patch = parse(beats).packets[packet_number]
     print("frame %08x index %d last %d" % (header.frame, header.index, header.last))
diff -ruN a/model/pool.py b/model/pool.py
--- a/model/pool.py
+++ b/model/pool.py
@@ -2,6 +2,8 @@
 
 RING_ENTRIES = 128
 MASK32 = (1 << 32) - 1
+# sums, dividend, magnitude and the 16 division steps after the second walk's m + 4 cycles
+SECOND_WALK_EXTRA = 23
 
 
 def pack_entry(frame, index, score, weight):
@@ -35,26 +37,32 @@
     written: int = 0
     results: list = field(default_factory=list)
     scores: list = field(default_factory=list)
+    delays: list = field(default_factory=list)
 
-    def add(self, header, score, weight, window):
+    def add(self, header, score, weight, window, weighted_only=0):
         entry = pack_entry(header.frame, header.index, score, weight)
         self.ring[self.pointer] = entry
         self.pointer = (self.pointer + 1) % RING_ENTRIES
         self.written += 1
         self.results.append(entry)
         if header.last:
-            self.scores.append(self.window_score(header.frame, window))
+            word, delay = self.window_score(header.frame, window, weighted_only)
+            self.scores.append(word)
+            self.delays.append(delay)
 
     def held(self):
         count = min(self.written, RING_ENTRIES)
         return [unpack_entry(self.ring[(self.pointer - 1 - age) % RING_ENTRIES])
                 for age in range(count)]
 
-    def window_score(self, frame, window):
+    def window_score(self, frame, window, weighted_only=0):
+        """score word, and the cycles by which a second walk delays it against release 1.1"""
         window = window & 0xFF or 1
         kept = []
         reached_oldest = True
+        checked = 0
         for entry in self.held():
+            checked += 1
             if (frame - entry[0]) & MASK32 < window:
                 kept.append(entry)
             else:
@@ -70,13 +78,17 @@
         frames = sum(1 for age, entry in enumerate(kept)
                      if age == 0 or entry[0] != kept[age - 1][0])
         if not kept:
-            return pack_score(frame, 0, frames, cut, True)
+            return pack_score(frame, 0, frames, cut, True), 0
         numerator = sum(score * weight for _, _, score, weight in kept)
         denominator = sum(weight for _, _, _, weight in kept)
+        if denominator == 0 and weighted_only:
+            # CONTROL.WEIGHTED_ONLY keeps release 1.1's word and timing
+            return pack_score(frame, 0, frames, cut, True), 0
         if denominator == 0:
             # weights that sum to zero give the plain mean of the kept scores, still flagged
             count = len(kept)
             total = sum(score for _, _, score, _ in kept)
-            return pack_score(frame, (2 * total + count) // (2 * count), frames, cut, True)
+            return (pack_score(frame, (2 * total + count) // (2 * count), frames, cut, True),
+                    SECOND_WALK_EXTRA + checked)
         mean = (2 * numerator + denominator) // (2 * denominator)
-        return pack_score(frame, mean, frames, cut, False)
+        return pack_score(frame, mean, frames, cut, False), 0
diff -ruN a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -19,6 +19,7 @@
     layers: list
     window: int
     beats: list
+    weighted_only: int = 0
 
     def memory(self):
         return memory_image(self.layers)
@@ -503,6 +504,62 @@
             Phase(layers, 255, frames_of(9000 + len(fill), [[patch] for patch in patch_list]))]
 
 
+def weighted_only(build):
+    """the same stimulus with CONTROL.WEIGHTED_ONLY set in every phase"""
+    phases = build()
+    for phase in phases:
+        phase.weighted_only = 1
+    return phases
+
+
+def zero_mean_only():
+    return weighted_only(zero_mean)
+
+
+def zero_wrap_only():
+    return weighted_only(zero_wrap)
+
+
+def zero_reference_only():
+    return weighted_only(zero_reference)
+
+
+def weighted_switch():
+    """one network throughout, so WINDOW and CONTROL change between windows with RUN set"""
+    source = Source(reference.SEED * 1000 + 13)
+    layers = mean_network(120, 160)
+    plan = [
+        (0, 2, [unweighted(100, 200), [(10, 1)], unweighted(-50), unweighted(7, 8)]),
+        (1, 2, [unweighted(300), unweighted(-4, 5), [(20, 3), (30, 0)], unweighted(9)]),
+        (0, 1, [unweighted(-77), unweighted(11, 12), [(-6, 4)], unweighted(31, -2)]),
+        (1, 1, [unweighted(-1000, 997), [(500, 0), (-90, 1)], unweighted(64), unweighted(-3)]),
+        (1, 1, [unweighted(2, 3), unweighted(-5)]),
+        (0, 1, [unweighted(2, 3), unweighted(-5)]),
+    ]
+    phases = []
+    frame = 0x7FFFFFF0
+    for bit, window, groups in plan:
+        phases.append(Phase(layers, window, mean_frames(source, layers, frame, groups), bit))
+        frame += len(groups)
+    return phases
+
+
+# frames of one zero-weight patch with distinct means, for CONTROL writes swept across the
+# cycle that reads WEIGHTED_ONLY
+SWEEP_FRAMES = 200
+
+
+def zero_sweep():
+    source = Source(reference.SEED * 1000 + 14)
+    layers = mean_network(700, 720)
+    groups = [unweighted(37 * number - 2000 + (number % 3)) for number in range(SWEEP_FRAMES)]
+    return [Phase(layers, 1, mean_frames(source, layers, 20000, groups))]
+
+
+def zero_sweep_only():
+    return weighted_only(zero_sweep)
+
+
 SCENARIOS = {
     "workload": workload,
     "stalls": stalls,
@@ -516,4 +573,10 @@
     "zero_mean": zero_mean,
     "zero_wrap": zero_wrap,
     "zero_reference": zero_reference,
+    "zero_mean_only": zero_mean_only,
+    "zero_wrap_only": zero_wrap_only,
+    "zero_reference_only": zero_reference_only,
+    "weighted_switch": weighted_switch,
+    "zero_sweep": zero_sweep,
+    "zero_sweep_only": zero_sweep_only,
 }
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -205,10 +205,10 @@
     assert parsed.drops == 1 and parsed.pending == 65
 
 
-def pool_with(entries, window):
+def pool_with(entries, window, weighted_only=0):
     pool = Pool()
     for frame, index, last, score, weight in entries:
-        pool.add(Header(frame, index, last), score, weight, window)
+        pool.add(Header(frame, index, last), score, weight, window, weighted_only)
     return pool
 
 
@@ -313,10 +313,63 @@
                 assert word["score"] == (reference_word["score"] if word["frames"] else 0), word
 
 
+@check
+def weighted_only_words():
+    # a zero-weight window keeps FRAMES and CUT, scores 0 and takes no second walk
+    entries = [(3, 0, 1, 40, 2), (4, 0, 0, 256, 0), (4, 1, 1, 768, 0)]
+    pool = pool_with(entries, 1, 1)
+    assert unpack_score(pool.scores[1]) == {"frame": 4, "score": 0, "frames": 1, "cut": 0, "zero": 1}
+    assert pool.delays == [0, 0], pool.delays
+    # without the bit the walk checks both entries of frame 4 and stops at frame 3's
+    pool = pool_with(entries, 1)
+    assert unpack_score(pool.scores[1])["score"] == 512 and pool.delays == [0, 26], pool.delays
+    pool = pool_with(entries[1:], 1)
+    assert pool.delays == [25], pool.delays
+
+    # weighted windows and windows that keep nothing are the same either way
+    word = unpack_score(pool_with([(8, 0, 0, 1000, 0), (8, 1, 1, -1000, 2)], 1, 1).scores[0])
+    assert word == {"frame": 8, "score": -1000, "frames": 1, "cut": 0, "zero": 0}, word
+    whole = [(4, index, int(index == 127), -index - 1, 0) for index in range(128)]
+    for bit in (0, 1):
+        pool = pool_with([(3, 0, 1, 500, 0)] + whole, 255, bit)
+        word = unpack_score(pool.scores[-1])
+        assert word == {"frame": 4, "score": 0, "frames": 0, "cut": 1, "zero": 1}, word
+        assert pool.delays[-1] == 0
+
+    # cut windows keep their FRAMES and CUT; a full ring walk adds 23 + 128 cycles
+    entries = [(frame, 0, 1, frame + 1, 0) for frame in range(130)]
+    word = unpack_score(pool_with(entries, 255, 1).scores[-1])
+    assert word == {"frame": 129, "score": 0, "frames": 127, "cut": 1, "zero": 1}, word
+    pool = pool_with(entries, 255)
+    assert unpack_score(pool.scores[-1])["score"] == 67 and pool.delays[-1] == 151, pool.delays[-1]
+
+    # against the plain rule: the bit zeroes SCORE of exactly the zero-weight windows that
+    # keep results, and removes their delay
+    source = Source(6)
+    for _ in range(20):
+        window = source.between(1, 40)
+        entries = []
+        frame = source.below(1 << 32)
+        while len(entries) < 200:
+            size = source.between(1, 6)
+            for index in range(size):
+                weight = 0 if source.below(3) else source.between(0, 255)
+                entries.append((frame, index, int(index == size - 1),
+                                source.between(-32768, 32767), weight))
+            frame = (frame + 1) & 0xFFFFFFFF
+        plain = pool_with(entries, window)
+        only = pool_with(entries, window, 1)
+        for word, delay, other in zip(plain.scores, plain.delays, only.scores):
+            second = word >> 57 & 1 and word >> 48 & 0xFF != 0
+            assert other == (word & ~(0xFFFF << 32) if second else word)
+            assert (delay >= 24) == bool(second) and delay <= 151
+        assert not any(only.delays)
+
+
 def outcome(name):
     phases = scenarios.SCENARIOS[name]()
-    pool, summaries = casefiles.simulate([(phase.memory(), phase.config(), phase.beats)
-                                          for phase in phases])
+    pool, summaries = casefiles.simulate([(phase.memory(), phase.config(), phase.beats,
+                                           phase.weighted_only) for phase in phases])
     return phases, pool, summaries, [unpack_score(word) for word in pool.scores]
 
 
@@ -381,6 +434,40 @@
     assert all(word["zero"] and word["frames"] >= 125 for word in last), last
     assert phases[-1].layers[:-1] == reference.layers()[:-1]
 
+    # the bit-set copies give release 1.1's word and timing for every zero-weight window
+    for name in ("zero_mean", "zero_wrap", "zero_reference", "zero_sweep"):
+        plain = outcome(name)
+        only = outcome(name + "_only")
+        assert all(phase.weighted_only for phase in only[0])
+        assert not any(only[1].delays) and any(plain[1].delays), name
+        changed = 0
+        for word, other in zip(plain[3], only[3]):
+            if word["zero"] and word["frames"]:
+                assert other == dict(word, score=0), (name, word, other)
+                changed += word["score"] != 0
+            else:
+                assert other == word, (name, word, other)
+        assert changed, name
+    delays = outcome("zero_reference")[1].delays
+    assert all(delay >= 23 + 125 for delay in delays[-6:]), delays[-6:]
+
+    phases, pool, summaries, words = outcome("zero_sweep")
+    assert all(word["zero"] and word["frames"] == 1 and word["score"] for word in words)
+    assert len({word["score"] for word in words}) == len(words) == scenarios.SWEEP_FRAMES
+
+    # the bit changes between phases, each with windows that it decides
+    phases, pool, summaries, words = outcome("weighted_switch")
+    bits = [phase.weighted_only for phase in phases]
+    assert all(left != right for left, right in zip(bits[:3], bits[1:4])), bits
+    assert all(phase.layers == phases[0].layers for phase in phases)
+    start = 0
+    for phase, summary in zip(phases, summaries):
+        decided = [word for word in words[start:start + summary.scores]
+                   if word["zero"] and word["frames"]]
+        assert decided and all((word["score"] == 0) == bool(phase.weighted_only) for word in decided)
+        start += summary.scores
+    assert any(not word["zero"] for word in words)
+
     phases, pool, summaries, words = outcome("malformed")
     assert summaries[0].drops == 5 and summaries[0].packets == 8, summaries
 
