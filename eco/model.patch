diff -ruN a/model/oatmeal_model.py b/model/oatmeal_model.py
--- a/model/oatmeal_model.py
+++ b/model/oatmeal_model.py
@@ -110,6 +110,21 @@
    * - ``reset_traffic``
      - 20 patches of one frame each, WINDOW 1, every score independent of the
        earlier ones
+   * - ``zero_mean``
+     - windows whose weights sum to zero, on a one-layer network that sets each
+       score and weight from the top-left pixels: the first frame after a reset,
+       single entries, rounding ties on both sides of 0 and both ends of the
+       score range with WINDOW 1; zero-weight windows before and after weighted
+       ones with WINDOW 3; frame numbers wrapping through 0 with WINDOW 2
+   * - ``zero_wrap``
+     - the same network with WINDOW 255: 128 zero-weight results of the highest
+       score, cut windows once the ring wraps, a weighted frame among them, and
+       a frame of 128 patches that leaves no kept entry; then WINDOW 1 and 3
+       with mixed windows
+   * - ``zero_reference``
+     - 124 zero-weight results of that network, then the reference network with
+       the saliency weight's scale at 0 on six patches in frames of one, WINDOW
+       255, so every window walks a nearly full ring
 """
 
 
diff -ruN a/model/pool.py b/model/pool.py
--- a/model/pool.py
+++ b/model/pool.py
@@ -69,9 +69,14 @@
 
         frames = sum(1 for age, entry in enumerate(kept)
                      if age == 0 or entry[0] != kept[age - 1][0])
+        if not kept:
+            return pack_score(frame, 0, frames, cut, True)
         numerator = sum(score * weight for _, _, score, weight in kept)
         denominator = sum(weight for _, _, _, weight in kept)
         if denominator == 0:
-            return pack_score(frame, 0, frames, cut, True)
+            # weights that sum to zero give the plain mean of the kept scores, still flagged
+            count = len(kept)
+            total = sum(score for _, _, score, _ in kept)
+            return pack_score(frame, (2 * total + count) // (2 * count), frames, cut, True)
         mean = (2 * numerator + denominator) // (2 * denominator)
         return pack_score(frame, mean, frames, cut, False)
diff -ruN a/model/scenarios.py b/model/scenarios.py
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -398,6 +398,111 @@
     return [Phase(layers, 1, frames_of(7000, [[patch] for patch in patch_list]))]
 
 
+def mean_network(weight_base, param_base):
+    """one queue layer that sets score and weight from the top-left 4x4 block"""
+    descriptor = queue_descriptor(to_pool=1, weight_base=weight_base, param_base=param_base)
+    # score 64 x (elements 0 to 6) + (elements 7 to 14), weight the luma of element 15
+    rows = [[64] * 7 + [1] * 8 + [0], [0] * 15 + [1]]
+    return [LayerSpec(descriptor, rows, [0, 128], [1, 1], [0, 0])]
+
+
+def operands_for(total, count):
+    quotient, remainder = divmod(total, count)
+    operands = [quotient + (1 if index < remainder else 0) for index in range(count)]
+    assert all(-128 <= value <= 127 for value in operands)
+    return operands
+
+
+def mean_frames(source, layers, first_frame, groups):
+    """beats of consecutive frames, each a list of (score, weight) of the mean network"""
+    network = Network.from_layers(layers)
+    patch_groups = []
+    for group in groups:
+        patch_list = []
+        for score, weight in group:
+            coarse = (score + 32) // 64
+            operands = operands_for(coarse, 7) + operands_for(score - 64 * coarse, 8)
+            operands.append(weight - 128)
+            patch = with_block(source, [value + 128 for value in operands])
+            assert network.score(patch) == (score, weight), (score, weight)
+            patch_list.append(patch)
+        patch_groups.append(patch_list)
+    return frames_of(first_frame, patch_groups)
+
+
+def unweighted(*scores):
+    return [(score, 0) for score in scores]
+
+
+def zero_mean():
+    source = Source(reference.SEED * 1000 + 10)
+    layers = mean_network(200, 400)
+
+    # one frame a window, the first of them right after a reset
+    single = [unweighted(256, 512, 768), unweighted(-1), unweighted(32767), unweighted(-32768),
+              unweighted(3, 4), unweighted(-3, -4), unweighted(0, 1), unweighted(0, -1),
+              unweighted(-1, -2), unweighted(-1, -1, 0), unweighted(-1, 0, 0), unweighted(1, 0, 0),
+              unweighted(1, 1, 0), unweighted(-301, -300), unweighted(-257, -256, -256, -256),
+              unweighted(-5, 6, -7, 8, -9), unweighted(32767, 32766), unweighted(-32768, -32767),
+              unweighted(*[32767, -32768] * 4), [(1000, 0), (-1000, 2)],
+              [(500, 0), (700, 0), (-90, 1)]]
+
+    # zero-weight windows before and after weighted ones
+    mixed = [[(1000, 10)], unweighted(-500), unweighted(300, 301), unweighted(-20),
+             [(50, 1), (60, 0)], unweighted(7), unweighted(8), unweighted(-9, -10),
+             [(-2000, 255)], unweighted(-2001, 4000), unweighted(12), unweighted(-11, 3, 5)]
+
+    # frame numbers wrapping through 0
+    across = [unweighted(-100, 101), unweighted(-300), unweighted(77, 78), unweighted(-1, -1)]
+
+    frame = 16
+    phases = [Phase(layers, 1, mean_frames(source, layers, frame, single))]
+    frame += len(single)
+    phases.append(Phase(layers, 3, mean_frames(source, layers, frame, mixed)))
+    phases.append(Phase(layers, 2, mean_frames(source, layers, 0xFFFFFFFE, across)))
+    return phases
+
+
+def zero_wrap():
+    source = Source(reference.SEED * 1000 + 11)
+    layers = mean_network(600, 800)
+
+    # the ring filled with the highest score, then overwritten a few entries at a time, so
+    # every window from there on is cut to whole frames
+    fill = [unweighted(32767) * 16 for _ in range(8)]
+    cut = [unweighted(-32768), unweighted(-32768, -32768, -32768), unweighted(-1, 1),
+           unweighted(*[100] * 5), unweighted(32767), unweighted(20000, -20000, 5),
+           [(12345, 7), (-222, 0)], unweighted(321), unweighted(-4321, 99)]
+    # one frame of 128 patches: nothing is kept once it has overwritten the whole ring
+    whole = [[(source.between(-32768, 32767), 0) for _ in range(128)]]
+    groups = fill + cut + whole
+    frame = 100
+    phases = [Phase(layers, 255, mean_frames(source, layers, frame, groups))]
+    frame += len(groups)
+
+    phases.append(Phase(layers, 1, mean_frames(source, layers, frame, [unweighted(-7, -8)])))
+    frame += 1
+    after = [unweighted(9), [(40, 3)], unweighted(1000), unweighted(-1000, 999), unweighted(2)]
+    phases.append(Phase(layers, 3, mean_frames(source, layers, frame, after)))
+    return phases
+
+
+def zero_reference():
+    source = Source(reference.SEED * 1000 + 12)
+    filler = mean_network(880, 1000)
+    fill = [unweighted(source.between(-32768, 32767)) for _ in range(124)]
+
+    # the reference network with the saliency weight's scale at 0
+    layers = reference.layers()
+    last = layers[-1]
+    layers[-1] = LayerSpec(last.descriptor, last.weights, last.biases, [last.scales[0], 0],
+                           last.shifts)
+    kinds = ["texture", "edge", "bright", "gradient", "blobs", "dark"]
+    patch_list = [natural(source, kind) for kind in kinds]
+    return [Phase(filler, 1, mean_frames(source, filler, 9000, fill)),
+            Phase(layers, 255, frames_of(9000 + len(fill), [[patch] for patch in patch_list]))]
+
+
 SCENARIOS = {
     "workload": workload,
     "stalls": stalls,
@@ -408,4 +513,7 @@
     "malformed": malformed,
     "reprogram": reprogram,
     "reset_traffic": reset_traffic,
+    "zero_mean": zero_mean,
+    "zero_wrap": zero_wrap,
+    "zero_reference": zero_reference,
 }
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -219,7 +219,7 @@
     word = unpack_score(pool_with([(5, 0, 0, 3, 1), (5, 1, 1, 4, 1)], 0).scores[0])
     assert word["score"] == 4
     word = unpack_score(pool_with([(4, 0, 1, 100, 3), (5, 0, 1, -7, 0)], 1).scores[1])
-    assert word == {"frame": 5, "score": 0, "frames": 1, "cut": 0, "zero": 1}, word
+    assert word == {"frame": 5, "score": -7, "frames": 1, "cut": 0, "zero": 1}, word
     word = unpack_score(pool_with([(4, 0, 1, 100, 3), (5, 0, 1, -7, 0)], 2).scores[1])
     assert word["score"] == 100 and word["frames"] == 2 and not word["zero"]
     word = unpack_score(pool_with([(0xFFFFFFFF, 0, 1, 10, 1), (0, 0, 1, 20, 1)], 2).scores[1])
@@ -239,7 +239,78 @@
     assert word["frames"] == 127 and not word["cut"]
     entries = [(7, index, int(index == 129), 1, 1) for index in range(130)]
     word = unpack_score(pool_with(entries, 1).scores[-1])
-    assert word["frames"] == 0 and word["cut"] and word["zero"]
+    assert word["frames"] == 0 and word["cut"] and word["zero"] and word["score"] == 0, word
+
+
+def zero_weight_word(scores):
+    entries = [(9, index, int(index == len(scores) - 1), score, 0)
+               for index, score in enumerate(scores)]
+    return unpack_score(pool_with(entries, 1).scores[-1])
+
+
+@check
+def zero_weight_means():
+    # the first frame after a reset: nothing is cut before the ring wraps
+    entries = [(16, 0, 0, 256, 0), (16, 1, 0, 512, 0), (16, 2, 1, 768, 0)]
+    word = unpack_score(pool_with(entries, 1).scores[0])
+    assert word == {"frame": 16, "score": 512, "frames": 1, "cut": 0, "zero": 1}, word
+
+    # rounded half up on both sides of 0
+    known = [([5], 5), ([-5], -5), ([3, 4], 4), ([-3, -4], -3), ([0, 1], 1), ([0, -1], 0),
+             ([-1, -2], -1), ([-1, -1, 0], -1), ([-1, 0, 0], 0), ([1, 0, 0], 0), ([1, 1, 0], 1),
+             ([-301, -300], -300), ([32767, 32766], 32767), ([-32768, -32767], -32767),
+             ([32767, -32768] * 4, 0), ([-32768] * 3, -32768)]
+    for scores, mean in known:
+        word = zero_weight_word(scores)
+        assert word["score"] == mean and word["zero"] and word["frames"] == 1, (scores, word)
+    source = Source(4)
+    for _ in range(300):
+        scores = [source.between(-32768, 32767) for _ in range(source.between(1, 9))]
+        exact = floor(Fraction(sum(scores), len(scores)) + Fraction(1, 2))
+        assert zero_weight_word(scores)["score"] == exact, scores
+
+    # a weighted entry anywhere in the window keeps the weighted mean
+    word = unpack_score(pool_with([(8, 0, 0, 1000, 0), (8, 1, 1, -1000, 2)], 1).scores[0])
+    assert word == {"frame": 8, "score": -1000, "frames": 1, "cut": 0, "zero": 0}, word
+
+    # the widest sums: 128 entries before the wrap, then cut windows
+    entries = [(frame, 0, 1, 32767, 0) for frame in range(128)]
+    word = unpack_score(pool_with(entries, 255).scores[-1])
+    assert word == {"frame": 127, "score": 32767, "frames": 128, "cut": 0, "zero": 1}, word
+    entries = [(frame, 0, 1, -32768, 0) for frame in range(128)]
+    assert unpack_score(pool_with(entries, 255).scores[-1])["score"] == -32768
+    entries = [(frame, 0, 1, frame, 0) for frame in range(130)]
+    word = unpack_score(pool_with(entries, 255).scores[-1])
+    assert word == {"frame": 129, "score": 66, "frames": 127, "cut": 1, "zero": 1}, word
+
+    # nothing kept: the ring has wrapped and every held entry is in frame F
+    whole = [(4, index, int(index == 127), -index, 0) for index in range(128)]
+    word = unpack_score(pool_with([(3, 0, 1, 500, 0)] + whole, 255).scores[-1])
+    assert word == {"frame": 4, "score": 0, "frames": 0, "cut": 1, "zero": 1}, word
+    word = unpack_score(pool_with(whole, 255).scores[-1])
+    assert word == {"frame": 4, "score": -63, "frames": 1, "cut": 0, "zero": 1}, word
+
+    # with every weight 1 the weighted mean is the plain one, so a zero-weight window must give
+    # the word of the same entries at weight 1, with ZERO set
+    source = Source(5)
+    for _ in range(20):
+        window = source.between(1, 40)
+        entries = []
+        frame = source.below(1 << 32)
+        while len(entries) < 200:
+            size = source.between(1, 6)
+            for index in range(size):
+                weight = 0 if source.below(3) else source.between(0, 255)
+                score = source.between(-32768, 32767)
+                entries.append((frame, index, int(index == size - 1), score, weight))
+            frame = (frame + 1) & 0xFFFFFFFF
+        weighted = pool_with(entries, window).scores
+        unit = pool_with([entry[:4] + (1,) for entry in entries], window).scores
+        for word, reference_word in zip(map(unpack_score, weighted), map(unpack_score, unit)):
+            assert (word["frame"], word["frames"], word["cut"]) == (
+                reference_word["frame"], reference_word["frames"], reference_word["cut"])
+            if word["zero"]:
+                assert word["score"] == (reference_word["score"] if word["frames"] else 0), word
 
 
 def outcome(name):
@@ -285,6 +356,30 @@
     phases, pool, summaries, words = outcome("zero_weight")
     assert any(word["zero"] for word in words) and not all(word["zero"] for word in words)
     assert any(entry >> 56 == 255 for entry in pool.results)
+    assert any(word["zero"] and word["score"] != 0 for word in words)
+
+    phases, pool, summaries, words = outcome("zero_mean")
+    assert words[0] == {"frame": 16, "score": 512, "frames": 1, "cut": 0, "zero": 1}, words[0]
+    means = [word["score"] for word in words if word["zero"]]
+    assert {32767, -32768, 4, -3, 1, 0, -1, -300}.issubset(means), sorted(means)
+    assert any(word["zero"] and word["frames"] > 1 for word in words)
+    assert any(not word["zero"] for word in words[:-summaries[-1].scores])
+    assert any(word["frame"] == 0 and word["frames"] == 2 for word in words)
+
+    phases, pool, summaries, words = outcome("zero_wrap")
+    assert len(pool.results) > 128
+    assert words[7] == {"frame": 107, "score": 32767, "frames": 8, "cut": 0, "zero": 1}, words[7]
+    assert all(entry >> 40 & 0xFFFF == 32767 for entry in pool.results[:128])
+    assert any(word["frames"] == 0 and word["cut"] and word["zero"] for word in words)
+    assert any(word["frames"] > 0 and word["cut"] and word["zero"] for word in words)
+    assert any(word["cut"] and not word["zero"] for word in words)
+    assert any(word["frames"] == 1 and word["zero"] and not word["cut"]
+               for word in words[-summaries[-1].scores - 1:])
+
+    phases, pool, summaries, words = outcome("zero_reference")
+    last = words[-summaries[-1].scores:]
+    assert all(word["zero"] and word["frames"] >= 125 for word in last), last
+    assert phases[-1].layers[:-1] == reference.layers()[:-1]
 
     phases, pool, summaries, words = outcome("malformed")
     assert summaries[0].drops == 5 and summaries[0].packets == 8, summaries
