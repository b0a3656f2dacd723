diff -ruN a/model/chest_model.py b/model/chest_model.py
--- a/model/chest_model.py
+++ b/model/chest_model.py
@@ -259,22 +259,32 @@
     return large + (small >> 1)
 
 
+def stop_level(value):
+    """Bits 21:6 of a magnitude, or 0xFFFF from 2^22 on."""
+    if value >> 22:
+        return 0xFFFF
+    return value >> 6
+
+
 class PursuitResult:
     def __init__(self):
         self.slots = []
         self.iterations = 0
         self.stop = None
         self.selected = []
+        self.magnitudes = []
         self.residual_saturations = 0
         self.tap_saturations = 0
 
 
-def pursue(corr_i, corr_q, row_words, settings, exact_select=False, exact_stop=False):
+def pursue(corr_i, corr_q, row_words, settings, exact_select=False, exact_stop=False, stop_rule=stop_level):
     """Thin one channel to at most 16 taps; slots hold [lag, value I, value Q].
 
     exact_select selects on I^2 + Q^2 and exact_stop compares the integer square
     root of I^2 + Q^2 with the threshold. The block does neither, and both are
-    kept only to measure what m(d) costs (model/magnitude_cost.py)."""
+    kept only to measure what m(d) costs (model/magnitude_cost.py). stop_rule
+    gives the level that meets the threshold; other rules serve only to show
+    that a test case tells them apart (model/generate_cases.py)."""
     residual_i = list(corr_i)
     residual_q = list(corr_q)
     row = [unpack_row_word(word) for word in row_words]
@@ -297,7 +307,8 @@
         else:
             level = magnitude(g_i, g_q)
 
-        if (level >> 8) < settings.threshold:
+        result.magnitudes.append(level)
+        if stop_rule(level) < settings.threshold:
             result.stop = "threshold"
             break
 
@@ -500,14 +511,21 @@
     ranked_q = [0] * 256
     ranked[3], ranked_q[3] = 100 << 8, 50 << 8
     ranked[7] = 118 << 8
-    assert pursue(ranked, ranked_q, row, Settings(threshold=112, cap=1)).selected == [3]
-    assert pursue(ranked, ranked_q, row, Settings(threshold=112, cap=1), exact_select=True).selected == [7]
-    assert pursue(ranked, ranked_q, row, Settings(threshold=112, cap=1), exact_stop=True).stop == "threshold"
-    assert pursue(ranked, ranked_q, row, Settings(threshold=112, cap=1), True, True).selected == [7]
+    assert pursue(ranked, ranked_q, row, Settings(threshold=448, cap=1)).selected == [3]
+    assert pursue(ranked, ranked_q, row, Settings(threshold=448, cap=1), exact_select=True).selected == [7]
+    assert pursue(ranked, ranked_q, row, Settings(threshold=448, cap=1), exact_stop=True).stop == "threshold"
+    assert pursue(ranked, ranked_q, row, Settings(threshold=448, cap=1), True, True).selected == [7]
     boundary = [0] * 256
-    boundary[9] = 511 << 8
+    boundary[9] = 511 << 6
     assert pursue(boundary, [0] * 256, row, Settings(threshold=511, cap=1)).selected == [9]
     assert pursue(boundary, [0] * 256, row, Settings(threshold=512, cap=1)).stop == "threshold"
+    boundary[9] = (511 << 6) - 1
+    assert pursue(boundary, [0] * 256, row, Settings(threshold=511, cap=1)).stop == "threshold"
+    assert stop_level(3 << 22) == 0xFFFF and stop_level((1 << 22) + 63) == 0xFFFF
+    assert stop_level((1 << 22) - 1) == 0xFFFF and stop_level((1 << 22) - 65) == 0xFFFE
+    saturated = [0] * 256
+    saturated[9] = 1 << 22
+    assert pursue(saturated, [0] * 256, row, Settings(threshold=0xFFFF, cap=1)).selected == [9]
     return True
 
 
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -1,6 +1,7 @@
 """Writes the testbench vectors into tests/cases/ from the reference model."""
 
 import argparse
+import itertools
 import os
 import random
 import sys
@@ -157,7 +158,7 @@
 def case_workload():
     rng = random.Random(101)
     case = Case("workload")
-    settings = model.Settings(threshold=64, cap=24, shift=11)
+    settings = model.Settings(threshold=256, cap=24, shift=11)
     row = model.row_from_pulse(WORKLOAD_PULSE)
     case.settings = [settings]
     case.rows = [row]
@@ -202,7 +203,7 @@
 def case_lags():
     rng = random.Random(103)
     case = Case("lags")
-    settings = model.Settings(threshold=16, cap=24, shift=11)
+    settings = model.Settings(threshold=64, cap=24, shift=11)
     case.settings = [settings]
     transmitter = Transmitter(rng)
     delays = [0, 31, 32, 33, -1]
@@ -220,7 +221,7 @@
 def case_range():
     rng = random.Random(104)
     case = Case("range")
-    settings = model.Settings(threshold=8, cap=24, shift=10)
+    settings = model.Settings(threshold=32, cap=24, shift=10)
     case.settings = [settings]
     transmitter = Transmitter(rng)
     layouts = [
@@ -266,9 +267,9 @@
     case.settings = [
         model.Settings(threshold=0, cap=24, shift=11),
         model.Settings(threshold=0, cap=31, shift=6),
-        model.Settings(threshold=0x0200, cap=24, shift=11),
+        model.Settings(threshold=0x0800, cap=24, shift=11),
         model.Settings(threshold=0, cap=6, shift=0),
-        model.Settings(threshold=16, cap=3, shift=11),
+        model.Settings(threshold=64, cap=3, shift=11),
     ]
 
     # ties (three-way with the lowest lag in lane 2, and across lag 0), sixteen taps, zero residual
@@ -309,7 +310,7 @@
     corr_i, corr_q = result.correlations[0]
     threshold = case.settings[2].threshold
     below = model.magnitude(corr_i[150], corr_q[150])
-    check(model.magnitude(corr_i[60], corr_q[60]) >> 8 == threshold and below >> 8 == threshold - 1 and below & 0xFF >= 0x80,
+    check(model.magnitude(corr_i[60], corr_q[60]) >> 8 == threshold >> 2 and below >> 8 == (threshold >> 2) - 1 and below & 0xFF >= 0x80,
           "limits: boundary magnitudes")
     check(result.results[0].selected == [60], "limits: threshold boundary")
     check(result.results[1].selected == [0, 1, 255], "limits: centred tie")
@@ -348,17 +349,22 @@
 def case_settings():
     rng = random.Random(106)
     case = Case("settings")
-    old = model.Settings(threshold=0x0180, cap=24, shift=11)
-    new = model.Settings(threshold=0x0060, cap=24, shift=11)
+    old = model.Settings(threshold=0x0600, cap=24, shift=11)
+    new = model.Settings(threshold=0x0180, cap=24, shift=11)
     case.settings = [old, new]
-    halves = [0x0180, 0x0060, 0x0160, 0x0080]
+    halves = [old.threshold, new.threshold, (old.threshold & 0xFF00) | (new.threshold & 0x00FF),
+              (new.threshold & 0xFF00) | (old.threshold & 0x00FF)]
+
+    # a real path of gain g has level 8g, so the gains put levels between neighbouring thresholds and above them
+    levels = sorted(halves)
+    gains = [(low + high) // 16 for low, high in zip(levels, levels[1:])] + [levels[-1] // 8 + 16]
     transmitter = Transmitter(rng)
     f = 0
     attempts = 0
     while f < 6:
         attempts += 1
         check(attempts <= RETRIES, "settings: no frame tells the four thresholds apart")
-        channel_paths = [[(d, complex(m, 0)) for d, m in zip(random_delays(rng, 3, 3), rng.sample([56, 100, 184, 210, 120], 3))]
+        channel_paths = [[(d, complex(m, 0)) for d, m in zip(random_delays(rng, 3, 3), rng.sample(gains, 3))]
                          for _ in range(4)]
         payload = transmitter.previous
         frame = transmitter.frame(channel_paths, noise=1.0)
@@ -375,8 +381,8 @@
 def case_commit():
     rng = random.Random(111)
     case = Case("commit")
-    old = model.Settings(threshold=16, cap=24, shift=11)
-    new = model.Settings(threshold=16, cap=24, shift=10)
+    old = model.Settings(threshold=64, cap=24, shift=11)
+    new = model.Settings(threshold=64, cap=24, shift=10)
     case.settings = [old, new]
     transmitter = Transmitter(rng)
     for f in range(2):
@@ -392,7 +398,7 @@
 def case_capture():
     rng = random.Random(107)
     case = Case("capture")
-    settings = model.Settings(threshold=16, cap=24, shift=11)
+    settings = model.Settings(threshold=64, cap=24, shift=11)
     case.settings = [settings]
     transmitter = Transmitter(rng)
     frames = [transmitter.frame(sparse_channel(rng, [2, 3, 2, 3], 80, 400), noise=2.0) for _ in range(9)]
@@ -442,7 +448,7 @@
 def case_backpressure():
     rng = random.Random(108)
     case = Case("backpressure")
-    settings = model.Settings(threshold=16, cap=24, shift=11)
+    settings = model.Settings(threshold=64, cap=24, shift=11)
     case.settings = [settings]
     transmitter = Transmitter(rng)
     channel_paths = sparse_channel(rng, [3, 3, 3, 3], 150, 400, spacing=3)
@@ -458,7 +464,7 @@
 def case_ring():
     rng = random.Random(109)
     case = Case("ring")
-    settings = model.Settings(threshold=16, cap=24, shift=11)
+    settings = model.Settings(threshold=64, cap=24, shift=11)
     case.settings = [settings]
     transmitter = Transmitter(rng)
     for f in range(3):
@@ -472,8 +478,8 @@
 def case_reset():
     rng = random.Random(110)
     case = Case("reset")
-    first = model.Settings(threshold=16, cap=24, shift=11)
-    second = model.Settings(threshold=0x0030, cap=24, shift=11)
+    first = model.Settings(threshold=64, cap=24, shift=11)
+    second = model.Settings(threshold=0x00C0, cap=24, shift=11)
     case.settings = [first, second]
     transmitter = Transmitter(rng)
     frames = []
@@ -483,7 +489,7 @@
         frames.append(transmitter.frame(channel_paths, noise=2.0))
     for frame in frames:
         case.both(frame)
-    check(distinct_thresholds(frames[3], [16, 0x30]) and distinct_thresholds(frames[5], [16, 0x30]),
+    check(distinct_thresholds(frames[3], [64, 0xC0]) and distinct_thresholds(frames[5], [64, 0xC0]),
           "reset: thresholds give the same estimate")
     case.expect_frame(frames[0], NOMINAL_ROW, first, "f0 cut by core reset")
     case.expect_frame(frames[3], NOMINAL_ROW, second, "f3 after commit")
@@ -491,12 +497,240 @@
     return case
 
 
+# stop levels that the finer threshold must tell apart from its own
+STOP_RULES = [
+    ("bits 21:6 unsaturated", lambda value: (value >> 6) & 0xFFFF),
+    ("saturated on bit 23 alone", lambda value: 0xFFFF if value >> 23 else (value >> 6) & 0xFFFF),
+    ("saturated on bit 22 alone", lambda value: 0xFFFF if (value >> 22) & 1 else (value >> 6) & 0xFFFF),
+    ("bits 7:6 dropped", lambda value: model.stop_level(value) & 0xFFFC),
+    ("bit 7 dropped", lambda value: model.stop_level(value) & 0xFFFD),
+    ("bit 6 dropped", lambda value: model.stop_level(value) & 0xFFFE),
+    ("bits 23:8", lambda value: value >> 8),
+]
+
+
+def rule_words(frame, row, settings, stop_rule, channels=range(model.CHANNELS)):
+    channel_bins = []
+    for p in range(model.CHANNELS):
+        rx, t = p >> 1, p & 1
+        corr_i, corr_q = model.correlate(frame.fields[rx][0], frame.fields[rx][1], t)
+        result = model.pursue(corr_i, corr_q, row, settings, stop_rule=stop_rule if p in channels else model.stop_level)
+        channel_bins.append(model.rebuild(model.tap_slots(result), QUARTER))
+    return model.eq_words(channel_bins)
+
+
+def unsaturated_at(iteration):
+    """A stop rule that reads bits 21:6 alone at one iteration, as a fault on one source of the level does
+    where it first meets a magnitude below the threshold."""
+    calls = itertools.count()
+    return lambda value: (value >> 6) & 0xFFFF if next(calls) == iteration else model.stop_level(value)
+
+
+def saturated_selections(result, threshold):
+    """The later iterations that select a magnitude of 2^22 or more with bits 21:6 below the threshold, as
+    (iteration, block against the window before it, bits 23:22)."""
+    found = []
+    for iteration in range(1, result.iterations):
+        value = result.magnitudes[iteration]
+        if value >> 22 and (value >> 6) & 0xFFFF < threshold:
+            window = ((result.selected[iteration - 1] - 16) % model.LAGS) >> 5
+            block = {window: "lower", (window + 1) % 8: "upper"}.get(result.selected[iteration] >> 5, "untouched")
+            found.append((iteration, block, value >> 22))
+    return found
+
+
+def saturating_frame(rng, transmitter, settings, wanted, message):
+    """A row of random large words and a frame of four random paths whose estimate satisfies wanted."""
+    attempts = 0
+    while True:
+        attempts += 1
+        check(attempts <= 10 * RETRIES, message)
+        row = [0] * model.ROW_SPAN
+        row[16] = model.pack_row_word(model.ROW_ONE, 0)
+        for address in rng.sample([a for a in range(model.ROW_SPAN) if a != 16], rng.randint(2, 6)):
+            row[address] = model.pack_row_word(rng.randint(-(1 << 22), (1 << 22) - 1), rng.randint(-(1 << 22), (1 << 22) - 1))
+        payload = transmitter.previous
+        frame = transmitter.frame([[(d, random_gain(rng, 300, 900))] for d in random_delays(rng, 4, 40)])
+        result = model.estimate(frame.fields[0], frame.fields[1], row, QUARTER, settings)
+        if wanted(result):
+            return row, frame
+        transmitter.previous = payload
+
+
+def tuned(frame, rx, t, lag, target):
+    """The frame with one window sample of rx moved, so that channel (rx, t) correlates to target at lag in I."""
+    sample_i = frame.fields[rx][0].copy()
+    corr_i, _ = model.correlate(sample_i, frame.fields[rx][1], t)
+    sample_i[model.WINDOW_A] += model.MATRICES[t][0][lag][0] * (target - corr_i[lag])
+    check(model.SAMPLE_MIN <= sample_i[model.WINDOW_A] <= model.SAMPLE_MAX, "threshold: tuned sample out of range")
+    fields = list(frame.fields)
+    fields[rx] = (sample_i, frame.fields[rx][1])
+    return Frame(fields)
+
+
+# finer stop threshold: levels on both sides of odd thresholds, the largest threshold, saturated magnitudes
+def case_threshold():
+    rng = random.Random(112)
+    case = Case("threshold")
+    transmitter = Transmitter(rng)
+    saturating_row = [0] * model.ROW_SPAN
+    saturating_row[16] = model.pack_row_word(model.ROW_ONE, 0)
+    saturating_row[15] = model.pack_row_word(-(1 << 22), 0)
+    saturating_row[17] = model.pack_row_word(-(1 << 22), 0)
+    case.rows = [NOMINAL_ROW] * 5 + [saturating_row]
+    case.settings = [
+        model.Settings(threshold=4 * 100 + 1, cap=24, shift=11),
+        model.Settings(threshold=4 * 3000 + 3, cap=24, shift=11),
+        model.Settings(threshold=4 * 200 + 1, cap=24, shift=11),
+        model.Settings(threshold=4 * 150 + 3, cap=24, shift=11),
+        model.Settings(threshold=0xFFFF, cap=24, shift=11),
+        model.Settings(threshold=0x0101, cap=24, shift=11),
+    ]
+    told_apart = set()
+    sides = set()
+
+    # first selections of 64T - 1 and 64T, one on each receive polarization, with other paths beside them
+    boundaries = [(0, 2, 60, 600), (3, 1, 50, 250)]
+    for phase, (below, above, low, high) in enumerate(boundaries):
+        threshold = case.settings[phase].threshold
+        targets = {below: 64 * threshold - 1, above: 64 * threshold}
+        delays = random_delays(rng, 6, 3, margin=2)
+        channel_paths = []
+        for p in range(model.CHANNELS):
+            if p in targets:
+                channel_paths.append([(delays.pop(), complex(targets[p] // 512, 0))])
+            else:
+                channel_paths.append([(delays.pop(), random_gain(rng, low, high)) for _ in range(2)])
+        frame = transmitter.frame(channel_paths)
+        for p, target in targets.items():
+            frame = tuned(frame, p >> 1, p & 1, channel_paths[p][0][0] % model.LAGS, target)
+        case.both(frame)
+        result = case.expect_frame(frame, case.rows[phase], case.settings[phase], "threshold 0x%04x" % threshold)
+        check(result.results[below].magnitudes[:1] == [targets[below]] and result.results[below].iterations == 0,
+              "threshold: 64T - 1 does not stop the first iteration")
+        check(result.results[above].magnitudes[:1] == [targets[above]] and result.results[above].iterations > 0,
+              "threshold: 64T stops the first iteration")
+        sides |= {("untouched", threshold & 3, "below"), ("untouched", threshold & 3, "above")}
+        for name, rule in STOP_RULES:
+            if rule_words(frame, case.rows[phase], case.settings[phase], rule) != case.blocks[-1]:
+                told_apart.add(name)
+
+    # second selections beside a stronger first path, from the lower and the upper block that the first
+    # one's window touched: 64T - 1 below 4T + 1 and 64T at 4T + 3, which every single fault of bits 7:6 turns
+    for phase, side, lanes in ((2, "below", (0, 2)), (3, "above", (1, 3))):
+        threshold = case.settings[phase].threshold
+        targets = {p: 64 * threshold - (side == "below") for p in lanes}
+        firsts = dict(zip(lanes, (50, 40)))
+        channel_paths = [[] for _ in range(model.CHANNELS)]
+        for p, target in targets.items():
+            channel_paths[p] = [(firsts[p], complex(target // 512 + 100, 0)), (firsts[p] + 5, complex(target // 512, 0))]
+        for p in range(model.CHANNELS):
+            if p not in targets:
+                channel_paths[p] = [(rng.randint(120, 200), random_gain(rng, 100, 300))]
+        frame = transmitter.frame(channel_paths)
+        for p, target in targets.items():
+            frame = tuned(frame, p >> 1, p & 1, firsts[p] + 5, target)
+        case.both(frame)
+        result = case.expect_frame(frame, case.rows[phase], case.settings[phase], "threshold 0x%04x second" % threshold)
+        for p in lanes:
+            pursuit = result.results[p]
+            check(pursuit.selected[:2] == [firsts[p], firsts[p] + 5][:len(pursuit.selected)] and pursuit.magnitudes[1:2] == [targets[p]],
+                  "threshold: second selection not at 64T - 1 or 64T")
+            check(pursuit.iterations == 1 if side == "below" else pursuit.iterations > 1, "threshold: second selection stops wrongly")
+            block = "lower" if (firsts[p] + 5) >> 5 == ((firsts[p] - 16) % model.LAGS) >> 5 else "upper"
+            sides.add((block, threshold & 3, side))
+        for name, rule in STOP_RULES:
+            if rule_words(frame, case.rows[phase], case.settings[phase], rule) != case.blocks[-1]:
+                told_apart.add(name)
+    needed = {(block, bits, side) for block in ("untouched", "lower", "upper") for bits, side in ((1, "below"), (3, "above"))}
+    check(needed <= sides, "threshold: no boundary for %s" % sorted(needed - sides))
+
+    # the largest threshold stops every first iteration, since a correlation stays below 2^21
+    frame = transmitter.frame(sparse_channel(rng, [2, 2, 2, 2], 400, 900))
+    case.both(frame)
+    result = case.expect_frame(frame, case.rows[4], case.settings[4], "threshold 0xffff")
+    check(all(r.stop == "threshold" and r.iterations == 0 for r in result.results), "threshold: 0xffff does not stop")
+
+    # residuals doubled by the row until they saturate: magnitudes of 2^22 and more with bits 21:6 below the threshold
+    threshold = case.settings[5].threshold
+    delays = random_delays(rng, 2, 40, margin=4)
+    frame = transmitter.frame([[(delays[0], complex(-1639, 0))], [], [(delays[1], complex(-1000, -1000))], []])
+    case.both(frame)
+    result = case.expect_frame(frame, case.rows[5], case.settings[5], "saturation")
+    for bits in (1, 2, 3):
+        check(any(value >> 22 == bits and (value >> 6) & 0xFFFF < threshold
+                  for r in result.results for value in r.magnitudes[:r.iterations]),
+              "threshold: no saturated magnitude with bits 23:22 at %d and small bits 21:6" % bits)
+    for name, rule in STOP_RULES:
+        if rule_words(frame, case.rows[5], case.settings[5], rule) != case.blocks[-1]:
+            told_apart.add(name)
+
+    # a saturated magnitude left by an earlier window and selected from an untouched block, from rows of
+    # random large words, of which only about one in two hundred gives one
+    settings = model.Settings(threshold=0x0101, cap=24, shift=11)
+    row, frame = saturating_frame(rng, transmitter, settings,
+                                  lambda result: any(block == "untouched" for r in result.results
+                                                     for _, block, _ in saturated_selections(r, settings.threshold)),
+                                  "threshold: no saturated selection from an untouched block")
+    case.rows.append(row)
+    case.settings.append(settings)
+    case.both(frame)
+    case.expect_frame(frame, row, settings, "saturation untouched")
+    for name, rule in STOP_RULES:
+        if rule_words(frame, row, settings, rule) != case.blocks[-1]:
+            told_apart.add(name)
+
+    # saturated magnitudes with bit 22 alone and with bit 23 alone from the lower touched block, which the
+    # frames above give below the threshold only with both bits set. A threshold of 0x1001 keeps bits 21:6
+    # below it in one of sixteen, and about one frame in sixty gives both
+    settings = model.Settings(threshold=0x1001, cap=24, shift=11)
+    lower = {("lower", 1), ("lower", 2)}
+    row, frame = saturating_frame(rng, transmitter, settings,
+                                  lambda result: lower <= {(block, bits) for r in result.results
+                                                           for _, block, bits in saturated_selections(r, settings.threshold)},
+                                  "threshold: no selection from the lower block saturated on one bit")
+    case.rows.append(row)
+    case.settings.append(settings)
+    case.both(frame)
+    result = case.expect_frame(frame, row, settings, "saturation lower")
+    for bits in (1, 2):
+        changed = False
+        for p, r in enumerate(result.results):
+            iterations = [iteration for iteration, block, value in saturated_selections(r, settings.threshold) if (block, value) == ("lower", bits)]
+            if iterations and rule_words(frame, row, settings, unsaturated_at(iterations[0]), [p]) != case.blocks[-1]:
+                changed = True
+        check(changed, "threshold: no selection from the lower block tells saturation on bit %d alone" % (21 + bits))
+
+    # bit 22 alone and bit 23 alone from an untouched block. Row words of -0.8 ten lags either side feed each
+    # selection back to its neighbours, so the residuals of a single path grow slowly as real multiples of
+    # its gain, and the order of selection does not depend on the gain until a residual saturates. At
+    # iteration 19 lag 96 (block 3) follows lag 76, whose window holds blocks 1 and 2, and the gains put that
+    # magnitude just above 2^22 on channel 0 and just above 2^23 on channel 2
+    settings = model.Settings(threshold=0x1001, cap=24, shift=11)
+    feedback_row = [0] * model.ROW_SPAN
+    feedback_row[16] = model.pack_row_word(model.ROW_ONE, 0)
+    feedback_row[6] = feedback_row[26] = model.pack_row_word(-model.ROW_ONE * 4 // 5, 0)
+    frame = transmitter.frame([[(106, complex(1100, 0))], [], [(106, complex(1900, 560))], []])
+    case.rows.append(feedback_row)
+    case.settings.append(settings)
+    case.both(frame)
+    result = case.expect_frame(frame, feedback_row, settings, "saturation untouched one bit")
+    for p, bits in ((0, 1), (2, 2)):
+        iterations = [iteration for iteration, block, value in saturated_selections(result.results[p], settings.threshold)
+                      if (block, value) == ("untouched", bits)]
+        check(iterations[:1] == [19] and rule_words(frame, feedback_row, settings, unsaturated_at(19), [p]) != case.blocks[-1],
+              "threshold: no selection from an untouched block tells saturation on bit %d alone" % (21 + bits))
+    missed = [name for name, _ in STOP_RULES if name not in told_apart]
+    check(not missed, "threshold: no frame tells the stop level from " + ", ".join(missed))
+    return case
+
+
 def generate(directory, verbose):
     os.makedirs(directory, exist_ok=True)
     write_hex(directory, "quarter_nominal.hex", QUARTER, 8)
     write_hex(directory, "row_nominal.hex", NOMINAL_ROW, 12)
     for build in (case_workload, case_cap, case_lags, case_range, case_limits, case_settings,
-                  case_capture, case_backpressure, case_ring, case_reset, case_commit):
+                  case_capture, case_backpressure, case_ring, case_reset, case_commit, case_threshold):
         build().write(directory, verbose)
 
 
diff -ruN a/model/magnitude_cost.py b/model/magnitude_cost.py
--- a/model/magnitude_cost.py
+++ b/model/magnitude_cost.py
@@ -119,7 +119,7 @@
     # the frame loop of the workload case, continued past its six frames
     committed = [committed_beats(rx) for rx in range(2)]
     rng = random.Random(seed)
-    settings = model.Settings(threshold=64, cap=24, shift=11)
+    settings = model.Settings(threshold=256, cap=24, shift=11)
     row = model.row_from_pulse(cases.WORKLOAD_PULSE)
     pulse_gain = sum(abs(c.real) + abs(c.imag) for c in cases.WORKLOAD_PULSE.values())
     scale = pulse_center(cases.WORKLOAD_PULSE) / (1 << settings.shift)
