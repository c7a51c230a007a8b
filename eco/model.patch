--- a/model/pud_model.py
+++ b/model/pud_model.py
@@ -160,6 +160,11 @@
 RAMP = ramp_table()
 
 
+def beyond_delay_limit(n, delay_limit):
+    # zero and every value from 31 up keep every tap, and no limit reaches the precursor taps
+    return 0 < delay_limit < 32 and signed_delay(n) > delay_limit
+
+
 def ramp(tap, n, plus):
     rho = RAMP[n] if plus else conj(RAMP[n])
     product = cmul(tap, rho)
@@ -193,7 +198,7 @@
         return self.floors[3]
 
 
-def estimate_stream(pilots, prb_count, thr_mult):
+def estimate_stream(pilots, prb_count, thr_mult, delay_limit=0):
     pilot_count = 4 * prb_count
     padded = [tuple(p) for p in pilots[:pilot_count]] + [(0, 0)] * (TAPS - pilot_count)
 
@@ -216,9 +221,10 @@
     else:
         noise3, floor3 = classify(power, thr_mult, min(floor2, cap), floor2)
 
-    # window
-    limit = thr_mult * min(floor3, cap)
-    window = [taps[n] if 4 * power[n] > limit else (0, 0) for n in range(TAPS)]
+    # window, the only step that the delay limit reaches
+    threshold = thr_mult * min(floor3, cap)
+    window = [taps[n] if 4 * power[n] > threshold and not beyond_delay_limit(n, delay_limit) else (0, 0)
+              for n in range(TAPS)]
 
     # back transforms onto both offsets
     bank0 = [(sat16(v[0]), sat16(v[1])) for v in fft([ramp(window[n], n, False) for n in range(TAPS)])]
@@ -303,11 +309,13 @@
     ("thr_mult", 2, 16, 6),
     ("clip_k", 2, 24, 4),
     ("llr_scale", 3, 0, 12),
-    ("reserved", 3, 16, 8),
+    ("delay_limit", 3, 16, 8),
 ]
 
 
 def pack_packet(fields):
+    unknown = set(fields) - {name for name, _, _, _ in PACKET_FIELDS}
+    assert not unknown, f"{sorted(unknown)} not packet fields"
     words = [0, 0, 0, 0]
     for name, word, low, width in PACKET_FIELDS:
         value = fields.get(name, 0)
@@ -375,7 +383,8 @@
                 position += 1
 
         # estimation
-        estimates = [estimate_stream(pilots[s], prb_count, fields["thr_mult"]) for s in range(STREAMS)]
+        estimates = [estimate_stream(pilots[s], prb_count, fields["thr_mult"], fields["delay_limit"])
+                     for s in range(STREAMS)]
         partition_floors = [sum(estimates[s].floor for s in range(p * STREAMS_PER_PART, (p + 1) * STREAMS_PER_PART))
                             for p in range(PARTS)]
         floor_sum = sum(partition_floors)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -295,12 +295,14 @@
 
 def test_pack_packet():
     fields = gc.base_fields(prb_minus_1=5, first_symbol=3, slot=19, n_id=1234, crb0=40, crb1=41,
-                            thr_mult=24, clip_k=4, llr_scale=32, reserved=0x3C)
+                            thr_mult=24, clip_k=4, llr_scale=32, delay_limit=0x3C)
     words = pm.pack_packet(fields)
     assert words == [0x00130315, 0x002804D2, 0x04180029, 0x003C0020]
     assert pm.unpack_packet(words) == fields
     with pytest.raises(AssertionError):
         pm.pack_packet(gc.base_fields(crb0=512))
+    with pytest.raises(AssertionError):
+        pm.pack_packet(gc.base_fields(reserved=0))
 
 
 def test_framing_errors_reported():
@@ -344,6 +346,172 @@
     assert counts == set(range(1, 17))
 
 
+# delay limit
+
+ESTIMATE = pm.estimate_stream
+
+
+def random_pilots(rng, prb_count):
+    delays = sorted(int(d) for d in rng.choice(np.arange(-8, 32), 3, replace=False))
+    paths = gc.random_paths(rng, delays, [0.5, 0.3, 0.2])
+    values = [9000 * gc.response(paths, 3 * m + 1) + 750 * complex(*rng.standard_normal(2))
+              for m in range(4 * prb_count)]
+    return [gc.quantize(v) for v in values]
+
+
+def estimate_counting_zeroed_taps_as_noise(pilots, prb_count, thr_mult, delay_limit=0):
+    # the rule not taken, in which taps beyond the limit count as noise in every floor pass
+    frozen = ESTIMATE(pilots, prb_count, thr_mult)
+    power = frozen.power
+    cap = frozen.cap
+    beyond = frozenset(n for n in range(pm.TAPS) if pm.beyond_delay_limit(n, delay_limit))
+
+    def classify(compare_floor, previous_floor):
+        noise_taps = frozenset(n for n in range(pm.TAPS) if 4 * power[n] <= thr_mult * compare_floor) | beyond
+        if not noise_taps:
+            return noise_taps, previous_floor
+        return noise_taps, max(1, sum(power[n] for n in noise_taps) // len(noise_taps))
+
+    floor0 = frozen.floors[0]
+    noise1, floor1 = classify(cap, floor0)
+    noise2, floor2 = classify(min(floor1, cap), floor1)
+    skipped = noise2 == noise1
+    noise3, floor3 = (noise2, floor2) if skipped else classify(min(floor2, cap), floor2)
+    threshold = thr_mult * min(floor3, cap)
+    window = [frozen.taps[n] if 4 * power[n] > threshold and n not in beyond else (0, 0) for n in range(pm.TAPS)]
+    banks = [[(pm.sat16(v[0]), pm.sat16(v[1])) for v in pm.fft([pm.ramp(window[n], n, plus) for n in range(pm.TAPS)])]
+             for plus in (False, True)]
+    return pm.StreamEstimate(frozen.taps, power, frozen.pilot_energy, (floor0, floor1, floor2, floor3), cap,
+                             (noise1, noise2, noise3), skipped, window, banks[0], banks[1])
+
+
+def read_case(name):
+    return pm.read_entries(os.path.join(gc.CASE_DIRECTORY, name + ".in"))
+
+
+def test_delay_limit_field():
+    words = pm.pack_packet(gc.base_fields(delay_limit=0xA5, llr_scale=4095))
+    assert words[3] == 0x00A50FFF
+    assert pm.unpack_packet(words)["delay_limit"] == 0xA5
+
+
+@pytest.mark.parametrize("prb_count", [1, 3, 16])
+def test_zero_limit_gives_frozen_window(prb_count):
+    rng = np.random.default_rng(60 + prb_count)
+    for thr_mult in (0, 16, 63):
+        pilots = random_pilots(rng, prb_count)
+        estimate = pm.estimate_stream(pilots, prb_count, thr_mult, 0)
+        threshold = thr_mult * min(estimate.floor, estimate.cap)
+        assert estimate.window == [t if 4 * p > threshold else (0, 0) for t, p in zip(estimate.taps, estimate.power)]
+
+        # no tap has a delay above 31, and values of 32 and up fold to zero
+        for delay_limit in (31, 32, 60, 65, 128, 129, 165, 193, 255):
+            assert pm.estimate_stream(pilots, prb_count, thr_mult, delay_limit) == estimate
+
+
+@pytest.mark.parametrize("name", sorted(name for name in gc.CASES if not name.startswith("eco_")))
+def test_frozen_cases_at_zero_limit(name):
+    entries = gc.with_delay_limit(read_case(name), 0)
+    expected = pm.read_entries(os.path.join(gc.CASE_DIRECTORY, name + ".llr"))
+    assert pm.run_stream(entries).llr_words == expected
+
+
+@pytest.mark.parametrize("prb_count", [1, 6, 16])
+def test_limit_zeroes_positive_delays_only(prb_count):
+    rng = np.random.default_rng(70 + prb_count)
+    pilots = random_pilots(rng, prb_count)
+    frozen = pm.estimate_stream(pilots, prb_count, 12)
+    assert any(frozen.window[n] != (0, 0) for n in range(32, 64))
+    for delay_limit in range(1, 32):
+        estimate = pm.estimate_stream(pilots, prb_count, 12, delay_limit)
+        for n in range(pm.TAPS):
+            expected = (0, 0) if delay_limit < n < 32 else frozen.window[n]
+            assert estimate.window[n] == expected, (delay_limit, n)
+
+
+def test_precursor_kept_at_smallest_limit():
+    fields = gc.base_fields(clip_k=6, delay_limit=1)
+    channels = single_path_channels(-2, 18)
+    allocation, result = run_case(fields, channels, 30.0, 28)
+    for symbol, bits in zip(result.symbols, allocation.bits):
+        assert (gc.decoded_bits(symbol) == bits).all()
+        for estimate in symbol.estimates:
+            assert estimate.window[62] == estimate.taps[62] != (0, 0)
+            assert estimate.window[2:32] == [(0, 0)] * 30
+
+
+@pytest.mark.parametrize("delay_limit", [1, 2, 8, 20, 31])
+def test_limit_leaves_floors_alone(delay_limit):
+    rng = np.random.default_rng(80 + delay_limit)
+    for prb_count in (1, 4, 16):
+        pilots = random_pilots(rng, prb_count)
+        frozen = pm.estimate_stream(pilots, prb_count, 16)
+        estimate = pm.estimate_stream(pilots, prb_count, 16, delay_limit)
+        assert estimate.floors == frozen.floors and estimate.cap == frozen.cap
+        assert estimate.noise_sets == frozen.noise_sets and estimate.skipped == frozen.skipped
+
+
+@pytest.mark.parametrize("name, floor_ratio", [("eco_beyond", 4), ("eco_noise_beyond", 1)])
+def test_zeroed_taps_stay_out_of_the_floor(monkeypatch, name, floor_ratio):
+    # in eco_beyond a strong path lies beyond the limit, and in eco_noise_beyond only noise does
+    entries = read_case(name)
+    chosen = pm.run_stream(entries)
+    frozen = pm.run_stream(gc.with_delay_limit(entries, 0))
+    monkeypatch.setattr(pm, "estimate_stream", estimate_counting_zeroed_taps_as_noise)
+    other = pm.run_stream(entries)
+
+    for symbol, frozen_symbol, other_symbol in zip(chosen.allocations[0].symbols, frozen.allocations[0].symbols,
+                                                   other.allocations[0].symbols):
+        assert [e.floors for e in symbol.estimates] == [e.floors for e in frozen_symbol.estimates]
+        assert symbol.partition_floors == frozen_symbol.partition_floors and symbol.noise == frozen_symbol.noise
+        assert other_symbol.floor_sum > floor_ratio * symbol.floor_sum
+    assert chosen.llr_words != frozen.llr_words
+    differing = sum(a != b for a, b in zip(chosen.llr_words, other.llr_words))
+    assert differing > len(chosen.llr_words) // 2
+
+
+def test_limit_is_the_largest_delay_kept():
+    channels = single_path_channels(12, 32)
+    for delay_limit, kept in ((11, False), (12, True), (13, True)):
+        _, result = run_case(gc.base_fields(clip_k=6, delay_limit=delay_limit), channels, 30.0, 42)
+        for symbol in result.symbols:
+            assert all((estimate.window[12] != (0, 0)) == kept for estimate in symbol.estimates)
+
+
+def estimate_error_db(prb_count, delay, delay_limit):
+    rng = np.random.default_rng(90)
+    fields = gc.base_fields(prb_minus_1=prb_count - 1, two_symbols=0, clip_k=15, delay_limit=delay_limit)
+    channels = [gc.unit_path(rng, delay) for _ in range(pm.STREAMS)]
+    allocation, result = run_case(fields, channels, 30.0, 91)
+    truth = gc.true_estimates(fields, channels, allocation.amplitude)
+    error = 0.0
+    power = 0.0
+    for s, estimate in enumerate(result.symbols[0].estimates):
+        for e in range(8 * prb_count):
+            h = estimate.bank0[e // 2] if e % 2 == 0 else estimate.bank1[e // 2]
+            error += abs(complex(*h) - truth[s][e]) ** 2
+            power += abs(truth[s][e]) ** 2
+    return 10 * math.log10(error / power)
+
+
+@pytest.mark.parametrize("prb_count, delay", [(1, 0), (1, -2), (2, 0), (8, 0), (8, 3.5), (16, 0.5)])
+def test_limit_margin_over_path_spread(prb_count, delay):
+    # zero padding spreads a path over 64 / Np taps on each side, so a limit just past the path cuts its lobe
+    frozen = estimate_error_db(prb_count, delay, 0)
+    margin = max(8, 64 // (4 * prb_count))
+    assert estimate_error_db(prb_count, delay, math.ceil(delay + margin)) < frozen + 1.5
+    assert estimate_error_db(prb_count, delay, max(1, math.floor(delay))) > frozen + 3
+
+
+@pytest.mark.parametrize("name", sorted(name for name in gc.CASES if name.startswith("eco_")))
+def test_eco_case_needs_the_limit(name):
+    # a case whose limit zeroes taps must fail on the frozen design, and one whose limit is 31 or more must pass
+    entries = read_case(name)
+    result = pm.run_stream(entries)
+    limited = any(0 < allocation.fields["delay_limit"] < 31 for allocation in result.allocations)
+    assert (result.llr_words != pm.run_stream(gc.with_delay_limit(entries, 0)).llr_words) == limited
+
+
 @pytest.mark.parametrize("name", sorted(gc.CASES))
 def test_case_files_are_current(name):
     directory = gc.CASE_DIRECTORY
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -39,7 +39,7 @@
 
 def base_fields(**changes):
     fields = dict(prb_minus_1=15, two_symbols=1, first_symbol=0, slot=0, n_id=0, crb0=0, crb1=0,
-                  thr_mult=16, clip_k=8, llr_scale=16, reserved=0)
+                  thr_mult=16, clip_k=8, llr_scale=16, delay_limit=0)
     fields.update(changes)
     return fields
 
@@ -153,7 +153,7 @@
 def case_fullscale():
     rng = np.random.default_rng(105)
     fields = base_fields(slot=159, first_symbol=13, n_id=65535, crb0=274, crb1=260, thr_mult=63, clip_k=15,
-                         llr_scale=4095, reserved=0xA5)
+                         llr_scale=4095, delay_limit=0xA5)
     prb_count = 16
     entries = [(word, int(k == 3)) for k, word in enumerate(pm.pack_packet(fields))]
     saturated = set()
@@ -197,7 +197,7 @@
     first = base_fields(prb_minus_1=5, first_symbol=3, slot=19, n_id=1234, crb0=40, crb1=41,
                         thr_mult=24, clip_k=4, llr_scale=32)
     second = base_fields(prb_minus_1=10, two_symbols=0, first_symbol=9, slot=120, n_id=54321, crb0=200,
-                         thr_mult=12, clip_k=10, llr_scale=8, reserved=0x3C)
+                         thr_mult=12, clip_k=10, llr_scale=8, delay_limit=0x3C)
     entries = []
     for fields, delays, snr in ((first, [0, 3, 7], 12.0), (second, [-2, 1, 15], 20.0)):
         channels = [random_paths(rng, delays, [0.5, 0.3, 0.2]) for _ in range(pm.STREAMS)]
@@ -511,6 +511,148 @@
     return "one symbol, every even stream skips read pass 2 and the next stream's pass 2 changes an early tap", entries
 
 
+def fixed_paths(rng, delays, powers):
+    # random phases on fixed powers, so that every stream keeps every path
+    return [(d, math.sqrt(p) * np.exp(2j * math.pi * rng.random())) for d, p in zip(delays, powers)]
+
+
+def with_delay_limit(entries, delay_limit):
+    result = list(entries)
+    position = 0
+    while position < len(result):
+        packet = result[position:position + 4]
+        fields = pm.unpack_packet([data for data, _ in packet])
+        words = pm.pack_packet(dict(fields, delay_limit=delay_limit))
+        result[position:position + 4] = [(word, last) for word, (_, last) in zip(words, packet)]
+        position += 4 + pm.allocation_length(fields)
+    return result
+
+
+def limit_changes_llrs(entries):
+    return pm.run_stream(entries).llr_words != pm.run_stream(with_delay_limit(entries, 0)).llr_words
+
+
+def case_eco_precursor():
+    rng = np.random.default_rng(161)
+    fields = base_fields(slot=11, first_symbol=2, n_id=461, crb0=8, crb1=8, clip_k=15, delay_limit=1)
+    channels = [fixed_paths(rng, [-2, 1, 2], [0.5, 0.25, 0.25]) for _ in range(pm.STREAMS)]
+    entries = make_allocation(fields, channels, 30.0, rng).entries
+    for symbol in pm.run_stream(entries).allocations[0].symbols:
+        for estimate in symbol.estimates:
+            assert estimate.window[62] != (0, 0) and estimate.window[1] != (0, 0)
+            assert estimate.window[2] == (0, 0) != estimate.taps[2]
+    assert limit_changes_llrs(entries)
+    return "paths at taps -2, +1 and +2 on every stream, delay_limit 1, 16 PRBs, two symbols, SNR 30 dB", entries
+
+
+def case_eco_beyond():
+    rng = np.random.default_rng(162)
+    fields = base_fields(slot=23, first_symbol=4, n_id=2718, crb0=50, crb1=50, clip_k=15, delay_limit=8)
+    channels = [fixed_paths(rng, [0, 12], [0.2, 0.8]) for _ in range(pm.STREAMS)]
+    entries = make_allocation(fields, channels, 15.0, rng).entries
+    for symbol in pm.run_stream(entries).allocations[0].symbols:
+        for estimate in symbol.estimates:
+            assert estimate.window[0] != (0, 0) and 12 not in estimate.noise_sets[2]
+    assert limit_changes_llrs(entries)
+    return ("a weak path at tap 0 and a strong one at tap +12 beyond delay_limit 8, 16 PRBs, two symbols,"
+            " SNR 15 dB, clip_k 15"), entries
+
+
+def case_eco_backtoback():
+    rng = np.random.default_rng(163)
+    settings = [
+        (dict(prb_minus_1=5, first_symbol=3, slot=19, n_id=1234, crb0=40, crb1=41, thr_mult=24, clip_k=4,
+              llr_scale=32, delay_limit=4), [0, 3, 7]),
+        (dict(prb_minus_1=10, two_symbols=0, first_symbol=9, slot=120, n_id=54321, crb0=200, thr_mult=12,
+              clip_k=10, llr_scale=8, delay_limit=0), [-2, 1, 15]),
+        (dict(prb_minus_1=2, first_symbol=0, slot=140, n_id=9, crb0=3, crb1=7, thr_mult=20, clip_k=15,
+              llr_scale=64, delay_limit=12), [-3, 6, 14]),
+    ]
+    entries = []
+    for changes, delays in settings:
+        channels = [fixed_paths(rng, delays, [0.4, 0.3, 0.3]) for _ in range(pm.STREAMS)]
+        entries += make_allocation(base_fields(**changes), channels, 20.0, rng).entries
+
+    # each allocation's LLRs change under the limit of either neighbour
+    position = 0
+    limits = [changes["delay_limit"] for changes, _ in settings]
+    for number, (changes, _) in enumerate(settings):
+        fields = base_fields(**changes)
+        words = [data for data, _ in entries[position + 4:position + 4 + pm.allocation_length(fields)]]
+        own = pm.run_allocation(fields, words).llr_words
+        for other in limits[max(0, number - 1):number] + limits[number + 1:number + 2]:
+            assert pm.run_allocation(dict(fields, delay_limit=other), words).llr_words != own
+        position += 4 + len(words)
+    return "6, 11 and 3 PRBs back to back with delay_limit 4, 0 and 12, each changed by a neighbour's limit", entries
+
+
+def case_eco_limit(delay_limit, prb_count, delays, seed):
+    def build():
+        rng = np.random.default_rng(seed)
+        fields = base_fields(prb_minus_1=prb_count - 1, slot=seed % 160, first_symbol=seed % 13, n_id=97 * seed,
+                             crb0=seed % 251, crb1=seed % 251 + prb_count, delay_limit=delay_limit)
+        channels = [fixed_paths(rng, delays, [0.4, 0.3, 0.3]) for _ in range(pm.STREAMS)]
+        entries = make_allocation(fields, channels, 25.0, rng).entries
+        if delay_limit < 31:
+            assert limit_changes_llrs(entries)
+        else:
+            # tap 31 is kept, so a compare that zeroes the limit's own tap would show
+            for symbol in pm.run_stream(entries).allocations[0].symbols:
+                assert all(estimate.window[31] != (0, 0) for estimate in symbol.estimates)
+        taps = ", ".join(f"{d:+d}" if d else "0" for d in delays)
+        return (f"paths at taps {taps} on every stream, delay_limit {delay_limit}, {prb_count} PRB(s), two symbols,"
+                f" SNR 25 dB"), entries
+    return build
+
+
+def case_eco_noise_beyond():
+    rng = np.random.default_rng(164)
+    fields = base_fields(slot=61, first_symbol=6, n_id=8080, crb0=90, crb1=90, thr_mult=24, clip_k=15, delay_limit=8)
+    channels = [fixed_paths(rng, [0, 3], [0.5, 0.5]) for _ in range(pm.STREAMS)]
+    entries = make_allocation(fields, channels, 3.0, rng).entries
+    assert limit_changes_llrs(entries)
+    return "paths at taps 0 and +3 within delay_limit 8, so that only noise lies beyond it, SNR 3 dB, thr_mult 24", entries
+
+
+def replayed(build, limits):
+    _, entries = build()
+    return sum((with_delay_limit(entries, limit) for limit in limits), [])
+
+
+def case_eco_path_p12():
+    entries = replayed(CASES["path_p12"], [11, 12, 13])
+    for allocation, kept in zip(pm.run_stream(entries).allocations, (False, True, True)):
+        for symbol in allocation.symbols:
+            assert all((estimate.window[12] != (0, 0)) == kept for estimate in symbol.estimates)
+    return "path_p12 three times with delay_limit 11, 12 and 13, where 11 removes the path at tap +12", entries
+
+
+def case_eco_workload(limits):
+    def build():
+        entries = replayed(case_workload, limits)
+        frozen = pm.run_stream(replayed(case_workload, [0])).llr_words
+        assert pm.run_stream(entries).llr_words == frozen * len(limits)
+        text = ", ".join(str(limit) for limit in limits[:-1]) + f" and {limits[-1]}"
+        return f"workload three times with delay_limit {text}, each of which keeps every tap", entries
+    return build
+
+
+def case_eco_spread():
+    rng = np.random.default_rng(165)
+    settings = [(1, 0, 1), (1, 0, 16), (1, -2, 1), (1, -2, 16), (8, 0, 1), (8, 0, 8), (16, 0.5, 1), (16, 0.5, 2),
+                (16, 0.5, 8)]
+    entries = []
+    for prb_count, delay, delay_limit in settings:
+        fields = base_fields(prb_minus_1=prb_count - 1, two_symbols=int(prb_count == 1), slot=prb_count,
+                             first_symbol=delay_limit % 13, n_id=1000 + delay_limit, crb0=77, crb1=78, clip_k=15,
+                             delay_limit=delay_limit)
+        channels = [unit_path(rng, delay) for _ in range(pm.STREAMS)]
+        entries += make_allocation(fields, channels, 30.0, rng).entries
+    assert limit_changes_llrs(entries)
+    return ("one path per allocation, at taps 0 and -2 at 1 PRB, 0 at 8 PRBs and +0.5 at 16 PRBs, under limits"
+            " near the path, SNR 30 dB"), entries
+
+
 CASES = {
     "workload": case_workload,
     "prb1": case_prb(1, 111),
@@ -534,6 +676,24 @@
     "weak_clean": case_weak_clean,
     "tiny_energy": case_tiny_energy,
     "early_reclassify": case_early_reclassify,
+    "eco_precursor": case_eco_precursor,
+    "eco_beyond": case_eco_beyond,
+    "eco_backtoback": case_eco_backtoback,
+    "eco_limit1_prb1": case_eco_limit(1, 1, [-1, 1, 2], 171),
+    "eco_limit30_prb1": case_eco_limit(30, 1, [-1, 30, 31], 172),
+    "eco_limit31_prb1": case_eco_limit(31, 1, [-32, 0, 31], 179),
+    "eco_limit32_prb1": case_eco_limit(32, 1, [-32, 0, 31], 173),
+    "eco_limit255_prb1": case_eco_limit(255, 1, [-32, 5, 31], 174),
+    "eco_limit1_prb16": case_eco_limit(1, 16, [-1, 1, 2], 175),
+    "eco_limit30_prb16": case_eco_limit(30, 16, [-1, 30, 31], 176),
+    "eco_limit31_prb16": case_eco_limit(31, 16, [-32, 0, 31], 180),
+    "eco_limit32_prb16": case_eco_limit(32, 16, [-32, 0, 31], 177),
+    "eco_limit255_prb16": case_eco_limit(255, 16, [-32, 5, 31], 178),
+    "eco_noise_beyond": case_eco_noise_beyond,
+    "eco_path_p12": case_eco_path_p12,
+    "eco_workload_32_65_128": case_eco_workload([0x20, 0x41, 0x80]),
+    "eco_workload_129_193_255": case_eco_workload([0x81, 0xC1, 0xFF]),
+    "eco_spread": case_eco_spread,
 }
 
 
