diff -ru a/model/generate_vectors.py b/model/generate_vectors.py
--- a/model/generate_vectors.py
+++ b/model/generate_vectors.py
@@ -4,6 +4,7 @@
 # =============================================================================
 
 import cmath
+import copy
 import math
 import pathlib
 import random
@@ -15,17 +16,22 @@
     ADDR_CODE,
     ADDR_CTRL,
     ADDR_ID,
+    ADDR_SATCNT,
     ADDR_STATUS,
     ADDR_TAGERR,
     ADDR_WEIGHTS,
     BEATS,
     LINES,
+    SATCNT_LIMIT,
     SEGMENT_BEATS,
     SEGMENTS,
     Lazurite,
+    combine_sums,
     correlation_product,
     pack_beat,
     remove_code,
+    round_half_even,
+    sample_saturated,
     unpack_beat,
 )
 
@@ -57,6 +63,13 @@
 BUS_PIPELINED    = 0x10
 BUS_DROP_SELECT  = 0x20
 BUS_SEQUENTIAL   = 0x40
+COUNT_BOUNDED    = 0x80
+COUNT_KEEP       = 0x100
+COUNT_CLEARED    = 0x200
+COUNT_SWEPT      = 0x400
+
+MARK_REPLAY      = 0x1
+WAIT_ALIGN       = 0x1
 
 UP_HIGH          = 0
 UP_LOW           = 1
@@ -71,6 +84,7 @@
 CHECK_LATENCY    = 0x2
 
 SWEEP_WRITE      = 0x4
+SWEEP_IN_BURST   = 0x8
 
 MINIMUM_RESET_NS = 100
 SOLVE_SETTLE     = 1500
@@ -230,16 +244,59 @@
         self.model = Lazurite()
         self.operations = []
         self.expected = []
+        self.expected_before = []
+        self.outputs = 0
+        self.replay_at = None
+        self.replay_expected = None
         self.pending_reset = None
 
+    # During a replay the operations and outputs are compared with the recorded ones
     def emit(self, operation, argument=0, data=0):
-        self.operations.append(operation << 76 | argument << 64 | data)
+        word = operation << 76 | argument << 64 | data
+        if self.replay_at is None:
+            self.expected_before.append(len(self.expected))
+            self.operations.append(word)
+        else:
+            assert self.operations[self.replay_at] == word, (self.name, self.replay_at)
+            self.replay_at += 1
 
     def collect(self):
-        for line, last, word in self.model.outputs:
-            self.expected.append(line << 66 | last << 64 | word)
+        for line, last, word, saturated in self.model.outputs:
+            entry = saturated << 68 | line << 66 | last << 64 | word
+            if self.replay_at is None:
+                self.expected.append(entry)
+            else:
+                assert self.expected[self.replay_expected] == entry, (self.name, self.replay_expected)
+                self.replay_expected += 1
+            self.outputs += 1
         self.model.outputs.clear()
 
+    def record(self, steps):
+        """Emit steps one by one; returns the first operation of each and the end."""
+        starts = []
+        for step in steps:
+            starts.append(len(self.operations))
+            step()
+        starts.append(len(self.operations))
+        return starts
+
+    def replay(self, steps, starts, first=0, last=None, times=1):
+        """The bench runs the recorded operations of steps[first:last] again, times over."""
+        assert self.replay_at is None
+        last = len(steps) if last is None else last
+        begin, end = starts[first], starts[last]
+        assert end > begin
+        for word in self.operations[begin:end]:
+            assert word >> 76 != OP_MARK or not (word >> 64) & MARK_REPLAY, "nested replay"
+        self.emit(OP_MARK, MARK_REPLAY, times << 32 | (end - begin) << 16 | begin)
+        for _ in range(times):
+            self.replay_at = begin
+            self.replay_expected = self.expected_before[begin]
+            for step in steps[first:last]:
+                step()
+            assert self.replay_at == end
+        self.replay_at = None
+
     # Stream
     def beat(self, pulse, line, word, gap=0):
         errors = self.model.tag_errors
@@ -247,9 +304,9 @@
         self.model.beat_in(pulse, line, word)
         dropped = int(self.model.tag_errors != errors)
         produced = len(self.model.outputs) - count
-        self.collect()
         flags = dropped | produced << 1
         self.emit(OP_BEAT, flags << 10 | gap << 4 | pulse << 2 | line, word)
+        self.collect()
 
     def line(self, pulse, line, words, gaps=None, first=0, last=BEATS, hooks=None):
         for beat in range(first, last):
@@ -292,6 +349,19 @@
             expected &= ~0xFF
         self.emit(OP_READ, flags | size, address << 32 | expected)
 
+    def count_read(self, keep=False):
+        """SATCNT read while samples are counted, checked against the bench's bounds."""
+        flags = COUNT_BOUNDED | (COUNT_KEEP if keep else 0)
+        self.emit(OP_READ, flags | 2, ADDR_SATCNT << 32)
+
+    def cleared_read(self, total):
+        """Read after a clear in a burst: total less the kept count read, or one more."""
+        self.emit(OP_READ, COUNT_CLEARED | 2, ADDR_SATCNT << 32 | total)
+
+    def swept_read(self, total):
+        """Read after a bus reset met a clear in a burst: total, or as cleared_read."""
+        self.emit(OP_READ, COUNT_SWEPT | 2, ADDR_SATCNT << 32 | total)
+
     def read_registers(self):
         for address in (ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_TAGERR, ADDR_CODE):
             self.read(address)
@@ -312,8 +382,8 @@
     def drain(self, settle=0):
         self.emit(OP_DRAIN, 0, settle)
 
-    def wait(self, cycles):
-        self.emit(OP_WAIT, 0, cycles)
+    def wait(self, cycles, align=False):
+        self.emit(OP_WAIT, WAIT_ALIGN if align else 0, cycles)
 
     def up_ready(self, mode, cycles=0):
         self.emit(OP_UP_READY, mode, cycles)
@@ -326,6 +396,7 @@
         self.emit(OP_BUS_LOAD, int(enable))
 
     def reset(self, which, length=MINIMUM_RESET_NS, delay=(0, 0)):
+        assert self.replay_at is None
         self.pending_reset = (len(self.operations), which, length, delay)
         self.emit(OP_RESET, which)
 
@@ -334,7 +405,7 @@
         index, which, length, delay = self.pending_reset
         if which & RESET_COMPUTE:
             self.model = Lazurite()
-        data = delay[1] << 48 | delay[0] << 32 | length << 16 | len(self.expected)
+        data = delay[1] << 48 | delay[0] << 32 | length << 16 | self.outputs
         self.operations[index] = OP_RESET << 76 | which << 64 | data
         self.emit(OP_EPOCH)
 
@@ -342,6 +413,15 @@
         argument = which | (SWEEP_WRITE if write else 0)
         self.emit(OP_SWEEP, argument, steps << 48 | start_ps << 24 | step_ps)
 
+    def burst_sweep(self, which, write, step, length, start_ps, step_ps):
+        """One step of a reset sweep across a SATCNT access, while the script goes on."""
+        argument = SWEEP_IN_BURST | which | (SWEEP_WRITE if write else 0)
+        self.emit(OP_SWEEP, argument, step << 48 | length << 32 | start_ps << 16 | step_ps)
+
+    def settle(self):
+        """Wait for the end of a reset that has no compute part."""
+        self.emit(OP_EPOCH)
+
     def mark(self):
         self.emit(OP_MARK)
 
@@ -349,10 +429,10 @@
         self.emit(OP_SEQUENCE_END)
 
     # Files
-    def save(self):
+    def save(self, cases):
         self.emit(OP_END)
-        stimulus = CASES / f"{self.name}.stim.hex"
-        expected = CASES / f"{self.name}.expect.hex"
+        stimulus = cases / f"{self.name}.stim.hex"
+        expected = cases / f"{self.name}.expect.hex"
         stimulus.write_text("\n".join([HEADER] + [f"{word:020x}" for word in self.operations]) + "\n")
         expected.write_text("\n".join([HEADER] + [f"{word:017x}" for word in self.expected]) + "\n")
         return len(self.operations), len(self.expected)
@@ -837,18 +917,378 @@
 
 
 # -----------------------------------------------------------------------------
+# Saturation count
+# -----------------------------------------------------------------------------
+
+SUM_UNIT = 1 << 13
+RESULT_MAX = 32767
+RESULT_MIN = -32768
+
+# Exact combiner sums for each kind of result component
+SUM_RANGES = {
+    "high":         (33000 * SUM_UNIT, 45000 * SUM_UNIT),
+    "low":          (-45000 * SUM_UNIT, -33000 * SUM_UNIT),
+    "mid":          (-20000 * SUM_UNIT, 20000 * SUM_UNIT),
+    "max":          (RESULT_MAX * SUM_UNIT, RESULT_MAX * SUM_UNIT),
+    "min":          (RESULT_MIN * SUM_UNIT, RESULT_MIN * SUM_UNIT),
+    "max_rounded":  (RESULT_MAX * SUM_UNIT + 3500, RESULT_MAX * SUM_UNIT + 4095),
+    "max_tie":      (RESULT_MAX * SUM_UNIT + 4096, RESULT_MAX * SUM_UNIT + 4096),
+    "max_past_tie": (RESULT_MAX * SUM_UNIT + 4097, RESULT_MAX * SUM_UNIT + 4600),
+    "over_max":     ((RESULT_MAX + 1) * SUM_UNIT, (RESULT_MAX + 1) * SUM_UNIT),
+    "min_rounded":  (RESULT_MIN * SUM_UNIT - 4095, RESULT_MIN * SUM_UNIT - 3500),
+    "min_tie":      (RESULT_MIN * SUM_UNIT - 4096, RESULT_MIN * SUM_UNIT - 4096),
+    "min_past_tie": (RESULT_MIN * SUM_UNIT - 4600, RESULT_MIN * SUM_UNIT - 4097),
+    "under_min":    ((RESULT_MIN - 1) * SUM_UNIT, (RESULT_MIN - 1) * SUM_UNIT),
+}
+
+# I and Q of each group of boundary samples, and whether they are counted.
+# A tie rounds to even, so 32767.5 saturates and -32768.5 does not.
+BOUNDARY_GROUPS = [
+    ("high", "mid", True), ("low", "mid", True), ("mid", "high", True), ("mid", "low", True),
+    ("high", "high", True), ("low", "low", True), ("high", "low", True), ("low", "high", True),
+    ("max", "mid", False), ("min", "mid", False), ("mid", "max", False), ("mid", "min", False),
+    ("max", "min", False), ("min", "max", False),
+    ("max_rounded", "mid", False), ("mid", "max_rounded", False),
+    ("min_rounded", "mid", False), ("mid", "min_rounded", False),
+    ("max_rounded", "min_rounded", False),
+    ("max_tie", "mid", True), ("mid", "max_tie", True),
+    ("min_tie", "mid", False), ("mid", "min_tie", False),
+    ("max_past_tie", "mid", True), ("mid", "min_past_tie", True),
+    ("min_past_tie", "mid", True), ("mid", "max_past_tie", True),
+    ("over_max", "mid", True), ("mid", "under_min", True),
+    ("under_min", "mid", True),
+]
+
+BOUNDARY_PHASES = [30, -70, 115, -160, 55]
+GROUP_BEATS = 2
+PHASE_BEATS = 4
+SATURATING_SIGNS = [(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)]
+
+
+def settled_read(vectors):
+    """Exact SATCNT read once every output has left, before any further beat."""
+    vectors.drain()
+    vectors.read(ADDR_SATCNT)
+    vectors.bus_sync()
+
+
+def fit_pulse_two(generator, kind, part):
+    """Pulse-2 component that puts part + 2^13 r2 into the range of kind, or None."""
+    low, high = SUM_RANGES[kind]
+    if high - low > SUM_UNIT:
+        low = generator.randint(low, high - SUM_UNIT)
+        high = low + SUM_UNIT - 1
+    value = -((part - low) // SUM_UNIT)
+    if part + value * SUM_UNIT > high or not -32768 <= value <= 32767:
+        return None
+    return value
+
+
+def rounded_kind(total, kind):
+    low, high = SUM_RANGES[kind]
+    return low <= total <= high
+
+
+def boundary_sample(generator, coefficient, kinds):
+    """Pulse-2 and pulse-3 samples with r1 = 0 whose sums fall into the given kinds."""
+    c3r, c3i = coefficient[2], coefficient[3]
+    for attempt in range(400000):
+        i3, q3 = (0, 0) if attempt == 0 else random_sample(generator, 20000)
+        i2 = fit_pulse_two(generator, kinds[0], c3r * i3 - c3i * q3)
+        q2 = fit_pulse_two(generator, kinds[1], c3i * i3 + c3r * q3)
+        if i2 is not None and q2 is not None:
+            return (i2, q2), (i3, q3)
+    raise RuntimeError(f"no sample for {kinds} with {coefficient}")
+
+
+def boundary_sequence(vectors):
+    """Pulse 3 of one line carries every boundary group, each read back when it has left."""
+    code = 0b1010
+    set_up(vectors, code)
+    data = imaging_data(vectors.random, code, 6000)
+    orders = [vectors.order() for _ in range(3)]
+    line = orders[2][1]
+
+    # Segments with a set motion phase carried by their first beats alone
+    designed = {}
+    groups = iter(BOUNDARY_GROUPS)
+    for segment, phase in enumerate(BOUNDARY_PHASES):
+        for beat in range(segment * SEGMENT_BEATS, (segment + 1) * SEGMENT_BEATS):
+            if beat - segment * SEGMENT_BEATS < PHASE_BEATS:
+                first = [random_sample(vectors.random, 8000) for _ in range(2)]
+                second = [rotate_sample(sample, phase) for sample in first]
+                data[1][line][beat] = pack_beat(first)
+                data[2][line][beat] = pack_beat(second)
+                data[3][line][beat] = random_word(vectors.random, 3000)
+            else:
+                data[1][line][beat] = 0
+                data[2][line][beat] = 0
+        for index in range((SEGMENT_BEATS - PHASE_BEATS) // GROUP_BEATS):
+            group = next(groups, None)
+            if group is not None:
+                start = segment * SEGMENT_BEATS + PHASE_BEATS + index * GROUP_BEATS
+                designed[start] = group
+
+    # Coefficients from a copy of the model, since the designed beats add nothing to the correlation
+    probe = copy.deepcopy(vectors.model)
+    for pulse in (1, 2):
+        for probe_line in orders[pulse - 1]:
+            for beat in range(BEATS):
+                probe.beat_in(pulse, probe_line, data[pulse][probe_line][beat])
+    probe.outputs.clear()
+
+    for start, (real_kind, imag_kind, counted) in designed.items():
+        coefficient = probe.coefficients[(line, start // SEGMENT_BEATS)]
+        for beat in range(start, start + GROUP_BEATS):
+            second, third = [], []
+            for _ in range(2):
+                r2, r3 = boundary_sample(vectors.random, coefficient, (real_kind, imag_kind))
+                real, imag = combine_sums((0, 0), r2, r3, coefficient)
+                assert rounded_kind(real, real_kind) and rounded_kind(imag, imag_kind)
+                assert sample_saturated((0, 0), r2, r3, coefficient) == counted
+                second.append(r2)
+                third.append(r3)
+            data[2][line][beat] = pack_beat(second)
+            data[3][line][beat] = pack_beat(third)
+
+    vectors.pulse(1, orders[0], data)
+    vectors.pulse(2, orders[1], data)
+    assert all(vectors.model.coefficients[(line, segment)] == probe.coefficients[(line, segment)]
+               for segment in range(SEGMENTS))
+    vectors.bus_sync()
+
+    expected_count = 0
+    for pulse_line in orders[2]:
+        if pulse_line != line:
+            vectors.line(3, pulse_line, data[3][pulse_line])
+            assert vectors.model.saturated_samples == expected_count
+            continue
+        beat = 0
+        while beat < BEATS:
+            group = designed.get(beat)
+            if group is None:
+                vectors.beat(3, line, data[3][line][beat])
+                beat += 1
+                continue
+            for _ in range(GROUP_BEATS):
+                vectors.beat(3, line, data[3][line][beat])
+                beat += 1
+            expected_count += 2 * GROUP_BEATS if group[2] else 0
+            assert vectors.model.saturated_samples == expected_count
+            settled_read(vectors)
+    settled_read(vectors)
+    vectors.read(ADDR_STATUS)
+    return expected_count
+
+
+def saturating_data(generator):
+    """Zero motion and code, every sample's I or Q (or both) well past full scale."""
+    signs = {}
+    data = {pulse: {} for pulse in (1, 2, 3)}
+    for line in range(LINES):
+        first, second = [], []
+        for beat in range(BEATS):
+            samples_one, samples_two = [], []
+            for index in range(2):
+                sample_signs = generator.choice(SATURATING_SIGNS)
+                signs[(line, beat, index)] = sample_signs
+                sample = tuple(sign * generator.randint(9000, 14000) if sign else generator.randint(-2000, 2000)
+                               for sign in sample_signs)
+                noise = random_sample(generator, 140)
+                samples_one.append(sample)
+                samples_two.append((clamp16(sample[0] + noise[0]), clamp16(sample[1] + noise[1])))
+            first.append(pack_beat(samples_one))
+            second.append(pack_beat(samples_two))
+        data[1][line] = first
+        data[2][line] = second
+    return data, signs
+
+
+def saturating_pulse_three(generator, model, data, signs):
+    """Pulse-3 samples that saturate the rounded sum in the chosen components."""
+    for line in range(LINES):
+        third = []
+        for beat in range(BEATS):
+            coefficient = model.coefficients[(line, beat // SEGMENT_BEATS)]
+            c3 = complex(coefficient[2], coefficient[3])
+            pulse_one = unpack_beat(data[1][line][beat])
+            pulse_two = unpack_beat(data[2][line][beat])
+            samples = []
+            for index in range(2):
+                sample_signs = signs[(line, beat, index)]
+                r1, r2 = pulse_one[index], pulse_two[index]
+                base = complex(*combine_sums(r1, r2, (0, 0), coefficient))
+                while True:
+                    target = [sign * generator.randint(34000, 44000) if sign else generator.randint(-15000, 15000)
+                              for sign in sample_signs]
+                    r3 = (complex(*target) * SUM_UNIT - base) / c3
+                    r3 = (clamp16(round(r3.real)), clamp16(round(r3.imag)))
+                    rounded = [round_half_even(value, 13) for value in combine_sums(r1, r2, r3, coefficient)]
+                    over = [(value > RESULT_MAX) - (value < RESULT_MIN) for value in rounded]
+                    if tuple(over) == sample_signs:
+                        break
+                samples.append(r3)
+            third.append(pack_beat(samples))
+        data[3][line] = third
+
+
+# A 200 ns bus reset from 5 ns to 149 ns after the clear is queued, across its whole handshake.
+# The step is shorter than a clk period, so some step drops the request after exactly one clk
+# edge has seen it.
+CLEAR_SWEEP = (200, 5000, 8000)
+CLEAR_SWEEP_STEPS = 19
+
+
+def satcnt():
+    """Saturation count: boundaries, reads and clears in bursts, resets, hold and calibration."""
+    vectors = Vectors("satcnt", 21)
+    vectors.read(ADDR_ID)
+    vectors.read(ADDR_SATCNT)
+    vectors.bus_sync()
+
+    boundary_sequence(vectors)
+    vectors.write(ADDR_SATCNT, 0)
+    vectors.read(ADDR_SATCNT)
+    vectors.write(ADDR_CODE, 0)
+    vectors.bus_sync()
+
+    # A sequence saturated in every sample, recorded step by step for replays
+    data, signs = saturating_data(vectors.random)
+    orders = [vectors.order() for _ in range(3)]
+
+    # Pulse 3 is chosen once the model holds the coefficients
+    def pulses_one_two():
+        vectors.pulse(1, orders[0], data)
+        vectors.pulse(2, orders[1], data)
+        if not data[3]:
+            saturating_pulse_three(vectors.random, vectors.model, data, signs)
+
+    steps = [pulses_one_two]
+    reads = {orders[2][0]: (40, 100, 170), orders[2][1]: (60, 200), orders[2][2]: (120,), orders[2][3]: (30, 230)}
+    keep_line, keep_beat = orders[2][0], 100
+    for line in orders[2]:
+        for beat in range(BEATS):
+            steps.append(lambda line=line, beat=beat: vectors.beat(3, line, data[3][line][beat]))
+            if beat in reads[line]:
+                if (line, beat) == (keep_line, keep_beat):
+                    keep_step = len(steps)
+                    steps.append(lambda: vectors.count_read(keep=True))
+                else:
+                    steps.append(vectors.count_read)
+    bus_reset_step = 1 + BEATS + 110
+    compute_reset_step = 1 + 2 * BEATS + 140
+
+    starts = vectors.record(steps)
+    per_sequence = 2 * LINES * BEATS
+    assert vectors.model.saturated_samples == per_sequence
+    settled_read(vectors)
+
+    def quiet_clear(value):
+        vectors.write(ADDR_SATCNT, value)
+        vectors.read(ADDR_SATCNT)
+        vectors.bus_sync()
+
+    quiet_clear(0xFFFFFFFF)
+
+    # A read and a clear at the same point of the same burst, at the same phase of both clocks
+    for offset in (20, 21):
+        vectors.replay(steps, starts, 0, 1)
+        vectors.drain()
+        vectors.wait(offset, align=True)
+        vectors.replay(steps, starts, 1)
+        settled_read(vectors)
+        quiet_clear(0)
+
+        vectors.replay(steps, starts, 0, 1)
+        vectors.drain()
+        vectors.wait(offset, align=True)
+        vectors.replay(steps, starts, 1, keep_step)
+        vectors.emit(OP_WRITE, 2, ADDR_SATCNT << 32 | 0x0000FFFF)
+        vectors.replay(steps, starts, keep_step + 1)
+        vectors.drain()
+        vectors.cleared_read(vectors.model.saturated_samples)
+        quiet_clear(0x80000000)
+
+    # Bus reset at growing offsets from a clear in a burst, against a kept read at that point
+    def burst_with(access):
+        vectors.replay(steps, starts, 0, 1)
+        vectors.drain()
+        vectors.wait(20, align=True)
+        vectors.replay(steps, starts, 1, keep_step)
+        access()
+        vectors.replay(steps, starts, keep_step + 1)
+        vectors.settle()
+        vectors.drain()
+
+    burst_with(lambda: vectors.burst_sweep(0, False, 0, *CLEAR_SWEEP))
+    settled_read(vectors)
+    quiet_clear(0)
+    for step in range(CLEAR_SWEEP_STEPS):
+        burst_with(lambda step=step: vectors.burst_sweep(RESET_BUS, True, step, *CLEAR_SWEEP))
+        vectors.swept_read(vectors.model.saturated_samples)
+        quiet_clear(0)
+
+    # Bus reset in mid-burst, the count goes on
+    vectors.replay(steps, starts, 0, bus_reset_step)
+    vectors.reset(RESET_BUS, 200)
+    vectors.count_read()
+    vectors.replay(steps, starts, bus_reset_step)
+    vectors.epoch()
+    settled_read(vectors)
+
+    # Compute reset in mid-burst clears the count, which then starts again from 0
+    vectors.replay(steps, starts, 0, compute_reset_step)
+    vectors.reset(RESET_COMPUTE, 200)
+    vectors.epoch()
+    vectors.wait(40)
+    vectors.read(ADDR_SATCNT)
+    vectors.read(ADDR_ID)
+    vectors.bus_sync()
+    vectors.replay(steps, starts)
+    settled_read(vectors)
+
+    # Past 0xFFFF the count holds
+    sequences = (SATCNT_LIMIT - vectors.model.saturated_samples) // per_sequence
+    vectors.replay(steps, starts, times=sequences)
+    settled_read(vectors)
+    assert vectors.model.saturated_samples < SATCNT_LIMIT
+    for _ in range(2):
+        vectors.replay(steps, starts)
+        settled_read(vectors)
+    assert vectors.model.saturated_samples == SATCNT_LIMIT
+    quiet_clear(0x12345678)
+
+    # Calibration at full scale leaves the count as it is
+    vectors.replay(steps, starts)
+    settled_read(vectors)
+    vectors.write(ADDR_CTRL, 1)
+    vectors.bus_sync()
+    plans = ["negative_full_scale", (1500, -600, 900, 300), (-1200, 800, 2000, -1000), (2047, 2047, -2048, -2048)]
+    calibration = calibration_data(vectors.random, plans)
+    hooks = {line: {64: vectors.count_read, 192: vectors.count_read} for line in range(LINES)}
+    vectors.sequence(calibration, hooks={3: hooks})
+    vectors.drain(SOLVE_SETTLE)
+    assert vectors.model.saturated_samples == per_sequence
+    settled_read(vectors)
+    vectors.read(ADDR_STATUS)
+    vectors.read_registers()
+    return vectors
+
+
+# -----------------------------------------------------------------------------
 # Main
 # -----------------------------------------------------------------------------
 
 def main():
-    CASES.mkdir(parents=True, exist_ok=True)
+    cases = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
+    cases.mkdir(parents=True, exist_ok=True)
     runs = (workload, idle, calibration, backpressure, reset_alone, reset_min,
-            reset_sweep, tags, review, bus)
+            reset_sweep, tags, review, bus, satcnt)
     for run in runs:
         vectors = run()
-        operations, outputs = vectors.save()
+        operations, outputs = vectors.save(cases)
         print(f"{vectors.name:14} {operations:6} operations {outputs:6} outputs")
-    total = sum(path.stat().st_size for path in CASES.glob("*.hex"))
+    total = sum(path.stat().st_size for path in cases.glob("*.hex"))
     print(f"{'total':14} {total:6} bytes")
 
 
diff -ru a/model/lazurite_model.py b/model/lazurite_model.py
--- a/model/lazurite_model.py
+++ b/model/lazurite_model.py
@@ -15,13 +15,15 @@
 
 WEIGHT_RESET = (1024, 0, 1024, 0)
 
-ID_VALUE_BASE = 0x4C430100
+ID_VALUE_BASE = 0x4C430200
+SATCNT_LIMIT = 0xFFFF
 
 ADDR_ID = 0x000
 ADDR_CTRL = 0x004
 ADDR_STATUS = 0x008
 ADDR_TAGERR = 0x00C
 ADDR_CODE = 0x010
+ADDR_SATCNT = 0x014
 ADDR_WEIGHTS = 0x040
 
 
@@ -74,17 +76,28 @@
 # Combiner lane
 # -----------------------------------------------------------------------------
 
-def combine_sample(r1, r2, r3, coefficient):
+def combine_sums(r1, r2, r3, coefficient):
     c1r, c1i, c3r, c3i = coefficient
     i1, q1 = r1
     i2, q2 = r2
     i3, q3 = r3
     real = c1r * i1 - c1i * q1 + c3r * i3 - c3i * q3 + (i2 << 13)
     imag = c1r * q1 + c1i * i1 + c3r * q3 + c3i * i3 + (q2 << 13)
+    return real, imag
+
+
+def combine_sample(r1, r2, r3, coefficient):
+    real, imag = combine_sums(r1, r2, r3, coefficient)
     return (saturate(round_half_even(real, 13), 16),
             saturate(round_half_even(imag, 13), 16))
 
 
+def sample_saturated(r1, r2, r3, coefficient):
+    """True when the rounded I or Q sum lies outside the 16-bit range."""
+    rounded = [round_half_even(value, 13) for value in combine_sums(r1, r2, r3, coefficient)]
+    return any(value != saturate(value, 16) for value in rounded)
+
+
 def unpack_coefficient(word):
     return tuple(signed(word >> (16 * index), 16) for index in range(4))
 
@@ -248,6 +261,7 @@
         self.singular = 0
         self.updated = 0
         self.tag_errors = 0
+        self.saturated_samples = 0
         self.memory = {1: {}, 2: {}}
         self.coefficients = {}
         self.segment_sum = (0, 0)
@@ -270,6 +284,8 @@
             self.tag_errors = 0
         elif address == ADDR_CODE:
             self.code_register = value & 0xF
+        elif address == ADDR_SATCNT:
+            self.saturated_samples = 0
 
     def read(self, address):
         if address == ADDR_ID:
@@ -288,6 +304,8 @@
             return self.tag_errors
         if address == ADDR_CODE:
             return self.code_register
+        if address == ADDR_SATCNT:
+            return self.saturated_samples
         if ADDR_WEIGHTS <= address < ADDR_WEIGHTS + 8 * LINES:
             line = (address - ADDR_WEIGHTS) >> 3
             offset = 2 if address & 4 else 0
@@ -363,9 +381,14 @@
         pulse_two = unpack_beat(self.memory[2][(line, beat)])
         pulse_three = unpack_beat(word)
         coefficient = self.coefficients[(line, beat // SEGMENT_BEATS)]
-        results = [combine_sample(r1, r2, r3, coefficient)
-                   for r1, r2, r3 in zip(pulse_one, pulse_two, pulse_three)]
-        self.outputs.append((line, int(beat == BEATS - 1), pack_beat(results)))
+        results = []
+        saturated = 0
+        for index, (r1, r2, r3) in enumerate(zip(pulse_one, pulse_two, pulse_three)):
+            results.append(combine_sample(r1, r2, r3, coefficient))
+            if sample_saturated(r1, r2, r3, coefficient):
+                saturated |= 1 << index
+                self.saturated_samples = min(self.saturated_samples + 1, SATCNT_LIMIT)
+        self.outputs.append((line, int(beat == BEATS - 1), pack_beat(results), saturated))
 
     def calibrate(self, line, beat, word):
         r1 = unpack_beat(self.memory[1][(line, beat)])[0]
