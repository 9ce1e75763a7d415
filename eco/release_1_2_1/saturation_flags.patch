diff --git a/model/gps_model.py b/model/gps_model.py
index 0f1048a..5f033b0 100644
--- a/model/gps_model.py
+++ b/model/gps_model.py
@@ -124,6 +124,33 @@ def code_shift(offset, code_rate):
     return (offset * to_signed32(code_rate)) >> 32
 
 
+def steered_block(prn, phase, offset, i_dot, q_dot):
+    """Sample codes of block offset of a search that give the bin at code phase
+    phase the dot products i_dot and q_dot (even, -96 to 96)."""
+    assert i_dot % 2 == 0 and q_dot % 2 == 0 and max(abs(i_dot), abs(q_dot)) <= 96
+    samples = np.arange(64, dtype=np.int64)
+    chips = ((64 * offset + samples + 8 * phase) // 16) % CODE_CHIPS
+    reference = replica(prn)[chips]
+
+    # Each of the 32 I and 32 Q terms r * I or r * Q is 3, 1, -1 or -3
+    def terms(total):
+        values = [3] * 32
+        deficit = 96 - total
+        for index in range(32):
+            step = min(6, deficit)
+            values[index] -= step
+            deficit -= step
+        return values
+
+    products = np.zeros(64, dtype=np.int64)
+    products[samples % 2 == 0] = terms(i_dot)
+    products[samples % 2 == 1] = terms(q_dot)
+    mixed = products * reference
+    # Undo the fs/4 mix: I = x, -x and Q = -x, x at positions 0, 2 and 1, 3
+    values = np.where((samples % 4 == 0) | (samples % 4 == 3), mixed, -mixed)
+    return (np.where(values < 0, 2, 0) | np.where(np.abs(values) == 3, 1, 0)).astype(np.int64)
+
+
 def partial_sums(prn, phase, code_rate, doppler, bins, offset, in_phase, quadrature):
     """Rotated partial sums of one window's bins for one block of a search."""
     phases = (phase + np.arange(bins, dtype=np.int64) + code_shift(offset, code_rate)) % CODE_PHASES
@@ -142,11 +169,20 @@ def saturate16(values):
     return np.clip(values, -32768, 32767)
 
 
+def clips16(values):
+    """True where a sum left the 16-bit signed range; reaching a limit is no clip."""
+    return (values > 32767) | (values < -32768)
+
+
 def dump_power(coherent_i, coherent_q, dump_shift):
     power = (coherent_i * coherent_i + coherent_q * coherent_q) >> dump_shift
     return np.minimum(power, 65535)
 
 
+def power_clips(coherent_i, coherent_q, dump_shift):
+    return ((coherent_i * coherent_i + coherent_q * coherent_q) >> dump_shift) > 65535
+
+
 def two_peaks(sums):
     """First and second peak of a window: larger sum first, lower bin on a tie."""
     order = sorted(range(len(sums)), key=lambda j: (-int(sums[j]), j))
@@ -317,11 +353,28 @@ class SearchResult:
         self.correlated = 0
         self.intervals = 0
         self.overrun = False
+        self.coherent_clip_blocks = []
+        self.noncoherent_clip_intervals = []
+        self.dump_clip_bins = {}
         self.packets = []
         self.peak_bins = {}
         self.coherent_i = None
         self.coherent_q = None
 
+    @property
+    def coherent_clip(self):
+        """STATUS bit 11: some read-modify-write of a used bin clipped I or Q."""
+        return bool(self.coherent_clip_blocks)
+
+    @property
+    def noncoherent_clip(self):
+        """STATUS bit 12: some dump clipped a used bin's P or N."""
+        return bool(self.noncoherent_clip_intervals)
+
+    @property
+    def flags(self):
+        return (self.coherent_clip, self.noncoherent_clip)
+
 
 def run_search(plan, start, blocks, discards=(), previous=None, tag=0):
     """Correlate, dump and report a whole search.
@@ -345,6 +398,7 @@ def run_search(plan, start, blocks, discards=(), previous=None, tag=0):
             result.correlated += 1
             in_phase, quadrature = mix(sample_values(blocks[block]))
             offset = block - start
+            clipped = False
             for _, window, base in plan.entries:
                 i_part, q_part = partial_sums(window.prn, window.phase, window.code_rate,
                                               window.doppler, window.bins, offset,
@@ -354,20 +408,33 @@ def run_search(plan, start, blocks, discards=(), previous=None, tag=0):
                     coherent_i[span] = i_part
                     coherent_q[span] = q_part
                 else:
-                    coherent_i[span] = saturate16(coherent_i[span] + i_part)
-                    coherent_q[span] = saturate16(coherent_q[span] + q_part)
+                    sum_i = coherent_i[span] + i_part
+                    sum_q = coherent_q[span] + q_part
+                    clipped |= bool(clips16(sum_i).any() or clips16(sum_q).any())
+                    coherent_i[span] = saturate16(sum_i)
+                    coherent_q[span] = saturate16(sum_q)
+            if clipped:
+                result.coherent_clip_blocks.append(block)
             first = False
         result.coherent_i = coherent_i
         result.coherent_q = coherent_q
         power = dump_power(coherent_i, coherent_q, config.dump_shift)
+        clipped = power_clips(coherent_i, coherent_q, config.dump_shift)
+        used = np.zeros(BIN_ADDRESSES, dtype=bool)
         for _, window, base in plan.entries:
             span = slice(base, base + window.bins)
+            used[span] = True
             if interval == 0:
                 result.noncoherent[span] = power[span]
             else:
-                result.noncoherent[span] = np.minimum(result.noncoherent[span] + power[span],
-                                                      65535)
+                total = result.noncoherent[span] + power[span]
+                clipped[span] |= total > 65535
+                result.noncoherent[span] = np.minimum(total, 65535)
             result.written[span] = True
+        clipped &= used
+        if clipped.any():
+            result.noncoherent_clip_intervals.append(interval)
+            result.dump_clip_bins[interval] = [int(address) for address in np.flatnonzero(clipped)]
         result.intervals += 1
     if config.mode == 0:
         # The coarse dump covers the whole last group, and reads 2046 and 2047 as zero
@@ -460,6 +527,8 @@ class Correlator:
         self.counters_known = False
         self.last_mode = 0
         self.search = None
+        self.flags = (False, False)
+        self.prediction = None
 
     @property
     def busy(self):
@@ -524,6 +593,7 @@ class Correlator:
         self.search = (SearchPlan(self.config, self.windows, self.lanes), start, tag)
         self.last_mode = self.config.mode
         self.counters_known = False
+        self.prediction = None
         return []
 
     def _read_bins(self, tag, word):
@@ -539,13 +609,25 @@ class Correlator:
                          | (0xFFFF0000 if self.known[pair + 1] else 0))
         return [Expected(words, masks)]
 
-    def status(self, tag, overrun_known=True, rate_known=True, armed=False):
+    def predict(self, result):
+        """Results that the running search will end with, as far as its flags go."""
+        self.prediction = result
+
+    def running_flags(self):
+        """Flags of the running search: a bit that the whole search never sets reads 0."""
+        if self.prediction is None:
+            return (None, None)
+        return tuple(False if not flag else None for flag in self.prediction.flags)
+
+    def status(self, tag, overrun_known=True, rate_known=True, armed=False, flags=None):
         """STATUS as far as it is known; the bench checks the block number live.
 
         armed says that the running search has surely not reached its start
-        block, so its counters still read zero.
+        block, so its counters and flags still read zero. flags gives bits 11
+        and 12 where the caller knows better than the model (None for a bit
+        that can read either way).
         """
-        mask0 = 0xFF000000 | 0x00FF0000 | 0x400 | 0x200 | 0x100 | 0xF
+        mask0 = 0xFF000000 | 0x00FF0000 | 0xE000 | 0x1000 | 0x800 | 0x400 | 0x200 | 0x100 | 0xF0 | 0xF
         rate_ack = 1 if self.rate == "high" else 0
         counters = self.last if self.counters_known else None
         if self.busy and armed:
@@ -560,12 +642,23 @@ class Correlator:
         else:
             mode = self.last_mode
             states = [STATE_IDLE]
+        if flags is None:
+            if self.busy and armed:
+                flags = (False, False)
+            elif self.busy:
+                flags = self.running_flags()
+            else:
+                flags = self.flags
+        for bit, flag in zip((0x800, 0x1000), flags):
+            if flag is None:
+                mask0 &= ~bit
         overrun = counters.overrun if counters is not None else False
         if counters is None or not overrun_known:
             mask0 &= ~0x100
         if not rate_known:
             mask0 &= ~0x200
-        word0 = (BANKS << 24) | (self.lanes << 16) | (mode << 10) | (rate_ack << 9) | (int(overrun) << 8)
+        word0 = (BANKS << 24) | (self.lanes << 16) | (int(bool(flags[1])) << 12)
+        word0 |= (int(bool(flags[0])) << 11) | (mode << 10) | (rate_ack << 9) | (int(overrun) << 8)
         if self.busy and armed:
             word0 |= STATE_ARMED
         words = [header(RES_STATUS, tag, 6), word0, 0]
@@ -590,6 +683,8 @@ class Correlator:
         self.known = self.known | result.written
         self.last = result
         self.counters_known = True
+        self.flags = result.flags
+        self.prediction = None
         self.search = None
 
     def finish_search(self, blocks, discards=()):
@@ -597,8 +692,14 @@ class Correlator:
         self.complete(result)
         return result
 
-    def abort(self):
-        """ABORT of a running search: banks and counters become undefined."""
+    def abort(self, flags=None):
+        """ABORT of a running search: banks and counters become undefined.
+
+        Writes in flight may still set a flag, so a flag is known only where
+        the whole search could never set it, or where flags says so.
+        """
+        self.flags = self.running_flags() if flags is None else flags
+        self.prediction = None
         self.search = None
         self.known[:] = False
         self.counters_known = False
diff --git a/model/make_cases.py b/model/make_cases.py
index 565d49a..d49b201 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -7,6 +7,8 @@ import math
 import os
 import sys
 
+import numpy as np
+
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from bench_script import (BLOCK_NS, CALL_RANDOM_TRAFFIC, CALL_RESET_SWEEP, HOST_PERIOD_NS,
@@ -14,9 +16,11 @@ from bench_script import (BLOCK_NS, CALL_RANDOM_TRAFFIC, CALL_RESET_SWEEP, HOST_
                           SWEEP_HANDOFF, SWEEP_RATE, SWEEP_STATUS, VALID_ALWAYS, VALID_RANDOM,
                           Script)
 from gps_model import (BIN_ADDRESSES, CODE_PHASES, LANES, MASK32, OP_ABORT, OP_START, OP_STATUS,
-                       OP_WINDOW, STATE_DUMPING, STATE_IDLE, STATE_REPORTING, Config, Correlator,
-                       Expected, SearchPlan, Window, abort_words, config_words, header,
-                       read_bins_words, run_search, start_words, status_words, window_words)
+                       OP_WINDOW, STATE_CORRELATING, STATE_DUMPING, STATE_IDLE, STATE_REPORTING,
+                       Config, Correlator, Expected, SearchPlan, Window, abort_words,
+                       config_words, discarded_blocks, header, read_bins_words, run_search,
+                       start_words, status_words, steered_block, sweep_cycles,
+                       window_words)
 from signal_source import Satellite, SignalSource, code_rate_word, doppler_word, true_bin
 
 COMMAND = "make cases (python3 model/make_cases.py)"
@@ -111,12 +115,19 @@ class Run:
         assert not responses, f"{self.name}: START at block {self.block} refused"
         self.plan = plan
         self.search_end = end_block(plan, start, self.rate)
+
+        # The flags of a search that drops no block are known from its START on
+        if not discarded_blocks(plan, start, self.rate):
+            self.model.predict(self.model.search_result(self.script.block_data()))
         return plan
 
     def expect_peaks(self, discards=()):
         """The running search's PEAKS are expected from here on; the model ends
         the search at done()."""
-        self.pending = self.model.search_result(self.script.block_data(), discards)
+        if self.model.prediction is not None and not discards:
+            self.pending = self.model.prediction
+        else:
+            self.pending = self.model.search_result(self.script.block_data(), discards)
         for packet in self.pending.packets:
             self.script.expect(Expected(packet), search=True)
         self.bound_peaks()
@@ -245,6 +256,191 @@ def code_phase_for(start, half_chips, code_rate=0.0):
     return 64 * start - 8 * half_chips / (1.0 + code_rate)
 
 
+def partial_of(dot):
+    """Partial sum of a dot product with no Doppler rotation."""
+    return (dot * 127 + 64) >> 7
+
+
+def dots_reaching(total, count, free=6):
+    """count dot products of one sign, full scale but for the last free ones,
+    whose partial sums add up to total exactly."""
+    full = 96 if total > 0 else -96
+    choices = [dot for dot in range(-96, 97, 2) if dot * full >= 0]
+    free = min(free, count)
+
+    # Sums that the last blocks can reach, with the dots of each
+    reach = {0: []}
+    for _ in range(free):
+        reach = {value + partial_of(dot): dots + [dot]
+                 for value, dots in reach.items() for dot in choices}
+    rest = total - partial_of(full) * (count - free)
+    if rest not in reach:
+        raise ValueError(f"no dot products give {total} in {count} blocks")
+    return [full] * (count - free) + reach[rest]
+
+
+class SteeredSource:
+    """Samples that give one code phase chosen dot products in each block of a
+    search; dots maps a block offset to its (I, Q) pair, (0, 0) where absent."""
+
+    def __init__(self, prn, phase, start, dots):
+        self.prn = prn
+        self.phase = phase
+        self.start = start
+        self.dots = dots
+
+    def block(self, number):
+        i_dot, q_dot = self.dots.get(number - self.start, (0, 0))
+        return steered_block(self.prn, self.phase, number - self.start, i_dot, q_dot)
+
+
+# Sixteen 4-bin windows on one code phase, whose bin 3 it is. Lane k sweeps
+# bins 256 k to 256 k + 7 and writes bank (j + k) mod 8 with its bin j, so the
+# last write of every bank in every sweep is to a bin on that code phase.
+CLIP_PRN = 13
+CLIP_PHASE = 1203
+CLIP_BIN = 3
+
+
+def clip_windows():
+    return {index: Window(CLIP_PRN, CLIP_PHASE - CLIP_BIN, 0, 0, 4) for index in range(16)}
+
+
+def limit_dots(blocks, i_limit, q_limit, after):
+    """Dots that bring I and Q to i_limit and q_limit exactly in blocks
+    blocks, followed by the blocks of after."""
+    pairs = list(zip(dots_reaching(i_limit, blocks), dots_reaching(q_limit, blocks)))
+    return dict(enumerate(pairs + list(after)))
+
+
+def chip_block(number, seed):
+    """Samples of +-3 whose I and Q signs are random from chip to chip. At
+    dump_shift 0 many coarse bins then pass 65535 within a few blocks, spread
+    over the whole dump."""
+    generator = np.random.default_rng([seed, number])
+    signs = generator.choice([-1, 1], (2, 4))
+    samples = np.arange(64)
+    products = np.where(samples % 2 == 0, 3 * signs[0][samples // 16], 3 * signs[1][samples // 16])
+    values = np.where((samples % 4 == 0) | (samples % 4 == 3), products, -products)
+    return np.where(values < 0, 3, 1).astype(np.int64)
+
+
+class ChipSource:
+    def __init__(self, seed):
+        self.seed = seed
+
+    def block(self, number):
+        return chip_block(number, self.seed)
+
+
+def quiet_search(run):
+    """A search on the clip windows that never clips, although its first write
+    of each interval may land on sums left at the limits. Its STATUS reads both
+    flags zero from the START on."""
+    config = Config(coherent_blocks=1, noncoherent_count=2, mode=1, dump_gap_blocks=1,
+                    dump_shift=2)
+    run.configure(config, clip_windows())
+    run.at(run.block + 1, 0.3, deadline=True)
+    start = run.block + 6
+    source = SteeredSource(CLIP_PRN, CLIP_PHASE, start, {offset: (96, -96) for offset in range(4)})
+    run.start(start, source)
+    run.status(armed=True)
+    result = run.finish()
+    assert not result.coherent_clip and not result.noncoherent_clip
+    run.drain(run.search_end)
+    run.status()
+    run.read_bins(0, 8)
+    run.drain()
+
+
+# Sixteen 8-bin windows, window w with the clip code phase at its bin w mod 8.
+# Lane k sweeps bins 256 k to 256 k + 15 and has that phase at sweep steps k
+# and k + 8, so at every step of the sweep one lane writes a bin that clips.
+def staggered_windows():
+    return {index: Window(CLIP_PRN, CLIP_PHASE - index % LANES, 0, 0, 8) for index in range(16)}
+
+
+# ABORT waits after the end of the block whose sweep it cuts, in ns. The lanes
+# start that sweep a few cycles after the block ends and issue for 16 cycles,
+# and the ABORT takes some host and core cycles to arrive, so the three waits
+# cut the sweep early, midway and near its end. The saturation run takes the
+# first two and the host_reset run the last.
+SWEEP_ABORT_NS = (0, 60, 110)
+
+
+def abort_in_sweep(run, wait_ns):
+    """ABORT in the sweep of a block in which the clip phase clips at every
+    step. A write that stays in flight past the ABORT belongs to the aborted
+    search, so the next search reads bit 11 zero from its START on."""
+    reach = 346
+    clipping = 4
+    run.script.note(f"{run.name}: ABORT {wait_ns} ns after a block whose sweep clips at every step")
+    dots = limit_dots(reach, 32767, -32768, [(0, -96)] * clipping)
+    config = Config(coherent_blocks=reach + clipping, noncoherent_count=1, mode=1,
+                    dump_gap_blocks=2, dump_shift=16)
+    run.configure(config, staggered_windows())
+    run.at(run.block + 1, 0.3, deadline=True)
+    start = run.block + 6
+    plan = run.start(start, SteeredSource(CLIP_PRN, CLIP_PHASE, start, dots))
+    assert sweep_cycles(plan)[0] == 16
+    result = run.model.prediction
+    assert result.coherent_clip_blocks == list(range(start + reach, start + reach + clipping))
+    run.status(armed=True)
+
+    # The first clipping block has been swept, and the second is cut
+    run.at(start + reach + 1, 0.5, deadline=True)
+    run.status(flags=(True, False))
+    run.at(start + reach + 2, 0.0, deadline=True)
+    run.wait_ns(wait_ns)
+    run.command(abort_words(run.next_tag()), wait=False)
+    run.model.flags = (True, False)
+
+
+def quiet_restart(run):
+    """A search on the same windows that never clips, started as soon as the
+    stream allows: every write is the first of its one-block interval."""
+    config = Config(coherent_blocks=1, noncoherent_count=2, mode=1, dump_gap_blocks=1,
+                    dump_shift=2)
+    run.command(config_words(run.next_tag(), config.coherent_blocks, config.noncoherent_count,
+                             config.mode, config.dump_gap_blocks, config.dump_shift))
+    start = run.block + 6
+    source = SteeredSource(CLIP_PRN, CLIP_PHASE, start, {offset: (96, -96) for offset in range(4)})
+    run.start(start, source)
+    run.status(armed=True)
+    result = run.finish()
+    assert not result.coherent_clip and not result.noncoherent_clip
+    run.drain(run.search_end)
+    run.status()
+    run.drain()
+
+
+def clip_and_abort(run, abort_fraction, dump_shift):
+    """A search of two intervals whose Q sums clip in the last block of the
+    first one, in the last write of every bank, and whose first dump clips
+    too; ABORT in the second interval, at abort_fraction of a block."""
+    reach = 346
+    clipping = 1
+    dots = limit_dots(reach, 32767, -32768, [(0, -96)] * clipping)
+    config = Config(coherent_blocks=reach + clipping, noncoherent_count=2, mode=1,
+                    dump_gap_blocks=2, dump_shift=dump_shift)
+    run.configure(config, clip_windows())
+    run.at(run.block + 1, 0.3, deadline=True)
+    start = run.block + 6
+    later = reach + clipping + 2
+    dots.update({later + offset: (96, 96) for offset in range(reach + clipping)})
+    run.start(start, SteeredSource(CLIP_PRN, CLIP_PHASE, start, dots))
+    run.status(armed=True)
+    result = run.model.prediction
+    assert result.coherent_clip_blocks[0] == start + reach
+    assert result.noncoherent_clip
+    run.at(start + reach + clipping + 3, abort_fraction)
+    run.status(wait=False, states=[STATE_CORRELATING], flags=(True, True))
+    run.command(abort_words(run.next_tag()))
+    run.model.flags = (True, True)
+    run.status()
+    run.drain()
+
+
 # Runs
 
 def workload():
@@ -489,7 +685,7 @@ def rate_switch():
 
 
 def core_reset():
-    run = Run("core_reset", "high", watchdog_us=400)
+    run = Run("core_reset", "high", watchdog_us=3400)
     start = 7
     satellites = [Satellite(8, code_phase_for(start, 1000.0), doppler_hz=3300.0, amplitude=0.8)]
     source = SignalSource(satellites, noise=1.0, seed=51)
@@ -551,11 +747,23 @@ def core_reset():
     run.drain(run.search_end)
     run.status()
     run.drain()
+
+    # Both flags set and held through ABORT and a host reset, then cleared by rst_n
+    run.script.note("core_reset: both flags set, then host_rst_n and rst_n")
+    clip_and_abort(run, 0.5, dump_shift=0)
+    run.script.reset(RESET_HOST, phase_ps=6100)
+    run.status()
+    run.drain()
+    run.script.reset(RESET_CORE, phase_ps=1700)
+    run.model.reset()
+    run.now = 0.0
+    run.status()
+    run.drain()
     return run
 
 
 def host_reset():
-    run = Run("host_reset", "high", watchdog_us=600)
+    run = Run("host_reset", "high", watchdog_us=2500)
     config = Config(coherent_blocks=1, noncoherent_count=1, mode=1, dump_gap_blocks=2,
                     dump_shift=0)
     satellite = Satellite(19, 0.0, doppler_hz=-600.0, amplitude=0.8)
@@ -667,11 +875,22 @@ def host_reset():
     run.status()
     run.drain()
 
+    # ABORT in a sweep whose writes keep clipping, so that the flags that it
+    # leaves stand through the host resets below
+    abort_in_sweep(run, SWEEP_ABORT_NS[2])
+    run.status()
+    run.drain()
+
     # host_rst_n alone at each host cycle of a STATUS exchange
     run.script.note("host_reset: host_rst_n swept over a command crossing")
     expected = run.model.status(0)
     run.script.call(CALL_RESET_SWEEP, [24, 19231, 1300, RESET_HOST,
                                        expected.words[1], expected.masks[1], SWEEP_STATUS])
+
+    # The sweep's 24 steps take under a block each
+    run.now += 24
+    run.script.note("host_reset: a search that never clips after the ABORT")
+    quiet_search(run)
     return run
 
 
@@ -910,7 +1129,7 @@ def errors():
 
 
 def saturation():
-    run = Run("saturation", "high", watchdog_us=600)
+    run = Run("saturation", "high", watchdog_us=6500)
     run.script.note("saturation: noncoherent sums past 16 bits, banks from random contents")
     run.at(1)
 
@@ -967,9 +1186,125 @@ def saturation():
         run.read_bins(2040, 8)
         run.read_bins(0, 8)
         run.drain()
+
+    last_coherent_write(run)
+    last_dump_group(run)
+    dump_abort(run)
+    for wait_ns in SWEEP_ABORT_NS[:2]:
+        abort_in_sweep(run, wait_ns)
+        quiet_restart(run)
     return run
 
 
+def last_coherent_write(run):
+    """A search whose last block alone clips, its sums at the limits exactly
+    one block before, then a search that never clips on the same bins."""
+    run.script.note("saturation: coherent sums clipped by the last write of the search only")
+    blocks = 347
+    i_dots = dots_reaching(32767, blocks - 1) + [96]
+    q_dots = dots_reaching(-32768, blocks - 1) + [0]
+    config = Config(coherent_blocks=blocks, noncoherent_count=1, mode=1, dump_gap_blocks=2,
+                    dump_shift=16)
+    run.configure(config, clip_windows())
+    run.at(run.block + 1, 0.3, deadline=True)
+    start = run.block + 6
+    source = SteeredSource(CLIP_PRN, CLIP_PHASE, start, dict(enumerate(zip(i_dots, q_dots))))
+    run.start(start, source)
+    run.status(armed=True)
+    result = run.expect_peaks()
+    assert result.coherent_clip_blocks == [start + blocks - 1], result.coherent_clip_blocks
+    assert not result.noncoherent_clip
+    assert result.noncoherent[CLIP_BIN] == (32767 ** 2 + 32768 ** 2) >> 16
+
+    # While the last block comes in, the sums stand at 32767 and -32768, which is no clip
+    run.at(start + blocks - 1, 0.3, deadline=True)
+    run.status(flags=(False, False))
+    run.done()
+    run.drain(run.search_end)
+    run.status()
+    run.read_bins(0, 8)
+    run.read_bins(1792, 8)
+    run.drain()
+
+    run.script.note("saturation: one-block intervals over the clipped bins")
+    quiet_search(run)
+
+
+def last_dump_group(run):
+    """Noncoherent sums at 65535 exactly, then a clip in the last group of
+    four of the last dump only, in window 15 after the 60 bins of window 0."""
+    windows = {index: Window() for index in range(16)}
+    windows[0] = Window(CLIP_PRN, (CLIP_PHASE + 700) % CODE_PHASES, 0, 0, 60)
+    windows[15] = Window(CLIP_PRN, CLIP_PHASE - CLIP_BIN, 0, 0, 4)
+    last = 256 * 7 + CLIP_BIN
+
+    # N + P = 65535 from P = 97^2 + 142^2 and 129^2 + 139^2 is no clip
+    run.script.note("saturation: noncoherent sum at 65535 exactly")
+    run.configure(Config(coherent_blocks=2, noncoherent_count=2, mode=1, dump_gap_blocks=2,
+                         dump_shift=0), windows)
+    run.at(run.block + 1, 0.3, deadline=True)
+    start = run.block + 6
+    dots = limit_dots(2, 97, 142, [])
+    dots.update({4 + offset: pair for offset, pair in limit_dots(2, 129, 139, []).items()})
+    run.start(start, SteeredSource(CLIP_PRN, CLIP_PHASE, start, dots))
+    result = run.finish()
+    assert result.noncoherent[last] == 65535 and not result.noncoherent_clip
+    run.drain(run.search_end)
+    run.status()
+    run.read_bins(1792, 4)
+    run.drain()
+
+    # P = (459^2 + 560^2) >> 3 = 65535 is no clip, and the next dump carries
+    run.script.note("saturation: power at 65535 exactly, then a clip in the last dump group")
+    run.configure(Config(coherent_blocks=6, noncoherent_count=2, mode=1, dump_gap_blocks=2,
+                         dump_shift=3), windows)
+    run.at(run.block + 1, 0.3, deadline=True)
+    start = run.block + 6
+    dots = limit_dots(6, 459, 560, [])
+    dots.update({8 + offset: pair for offset, pair in limit_dots(6, 20, 0, []).items()})
+    run.start(start, SteeredSource(CLIP_PRN, CLIP_PHASE, start, dots))
+    result = run.expect_peaks()
+    assert result.dump_clip_bins == {1: [last]}, result.dump_clip_bins
+    assert not result.coherent_clip
+    run.at(start + 10, 0.3, deadline=True)
+    run.status(flags=(False, False))
+    run.done()
+    run.drain(run.search_end)
+    run.status()
+    run.read_bins(1792, 4)
+    run.drain()
+    quiet_search(run)
+
+
+# ABORT in the second dump of a coarse search, in which about half of the
+# groups of four clip and no six groups in a row go without. The waits count
+# from the end of the last block, whose sweep takes 3.1 us and its dump 6.3.
+DUMP_ABORT_NS = (3300, 4400, 5500, 6600, 7700)
+
+
+def dump_abort(run):
+    for step, wait_ns in enumerate(DUMP_ABORT_NS):
+        run.script.note(f"saturation: ABORT {wait_ns} ns into a dump that keeps clipping")
+        run.configure(Config(coherent_blocks=6, noncoherent_count=2, mode=0, dump_gap_blocks=2,
+                             dump_shift=0), {0: Window(CLIP_PRN, 0, 0, 0, 0)})
+        run.at(run.block + 1, 0.3, deadline=True)
+        start = run.block + 6
+        run.start(start, ChipSource(120 + step))
+        result = run.model.prediction
+        assert not result.coherent_clip and result.noncoherent_clip_intervals == [0, 1]
+        run.status(armed=True)
+        run.at(start + 14, 0.0)
+        run.wait_ns(wait_ns)
+
+        # The STATUS just ahead of the ABORT shows that it came in the dump
+        run.status(wait=False, states=[STATE_DUMPING], flags=(False, True))
+        run.command(abort_words(run.next_tag()))
+        run.model.flags = (False, True)
+        run.status()
+        run.drain()
+        quiet_search(run)
+
+
 def coarse_low_discards(plan, start, design, latency, overhead, free_latency, dump_extra,
                         held=False):
     """Interval blocks that a plausible low-rate implementation drops.
@@ -1027,12 +1362,14 @@ def expect_any_discards(run, plan, start):
                                        dump_extra, held)
         outcomes.setdefault(discards, []).append((design, latency, overhead))
     alternatives = []
+    flags = set()
     blocks = run.script.block_data()
     tag = run.model.search[2]
     for discards in sorted(outcomes, key=lambda item: (len(item), sorted(item))):
         if not discards:
             continue
         result = run_search(plan, start, blocks, discards, tag=tag)
+        flags.add(result.flags)
         words = [word for packet in result.packets for word in packet]
         alternatives.append((result.discarded, result.correlated, words))
         run.script.note(f"{run.name}: discard set {len(alternatives) - 1} is blocks "
@@ -1044,6 +1381,9 @@ def expect_any_discards(run, plan, start):
     run.model.complete(result)
     run.model.counters_known = False
     run.model.known[:] = False
+
+    # A flag is known where every discard set gives it
+    run.model.flags = tuple(bits[0] if len(set(bits)) == 1 else None for bits in zip(*flags))
     run.drain(run.search_end)
     run.status(overrun_known=False)
     run.drain()
diff --git a/model/test_gps_model.py b/model/test_gps_model.py
index f545a33..61fc97d 100644
--- a/model/test_gps_model.py
+++ b/model/test_gps_model.py
@@ -13,7 +13,9 @@ from gps_model import (COARSE_BINS, COS_TABLE, ERR_LENGTH, ERR_OPCODE, ERR_PARAM
                        Config, Correlator, SearchPlan, Window, code_shift, config_words,
                        discarded_blocks, gold_code, header, mix, partial_sums, read_bins_words,
                        rotation, run_search, sample_values, start_lead_blocks, start_words,
-                       status_words, sweep_cycles, two_peaks, window_slots, window_words)
+                       status_words, steered_block, sweep_cycles, two_peaks, window_slots,
+                       window_words)
+from make_cases import CLIP_PHASE, SteeredSource, limit_dots, staggered_windows
 from signal_source import Satellite, SignalSource, code_rate_word, doppler_word
 
 
@@ -392,3 +394,149 @@ def test_status_and_bins_of_a_finished_search():
     assert bins.words[1] == int(result.noncoherent[base]) | int(result.noncoherent[base + 1]) << 16
     assert all(mask == 0xFFFFFFFF for mask in bins.masks)
     assert model.command(read_bins_words(4, 512, 4))[0].masks[1] == 0
+
+
+# Saturation flags
+
+def steered_search(config, windows, dots, start=10, discards=()):
+    """A search whose blocks give code phase 1203 of PRN 13 the dots of each block offset."""
+    source = SteeredSource(13, 1203, start, dots)
+    plan = SearchPlan(config, windows_with(windows))
+    blocks = {start + offset: source.block(start + offset)
+              for offset in range(plan.last_block(start) - start + 1)}
+    return run_search(plan, start, blocks, discards)
+
+
+# Bin 3 of the window sits on the steered code phase
+FLAG_WINDOW = {0: Window(13, 1200, 0, 0, 4)}
+
+
+def test_coherent_sums_at_the_limits_are_no_clip():
+    reached = limit_dots(346, 32767, -32768, [])
+    config = Config(coherent_blocks=346, noncoherent_count=1, mode=1, dump_shift=16)
+    result = steered_search(config, FLAG_WINDOW, reached)
+    assert (result.coherent_i[3], result.coherent_q[3]) == (32767, -32768)
+    assert result.flags == (False, False)
+
+    # One block more that adds 1 to I, or takes 2 from Q, clips
+    config = Config(coherent_blocks=347, noncoherent_count=1, mode=1, dump_shift=16)
+    for pair in ((2, 0), (0, -2)):
+        result = steered_search(config, FLAG_WINDOW, limit_dots(346, 32767, -32768, [pair]))
+        assert result.coherent_clip_blocks == [10 + 346]
+        assert not result.noncoherent_clip
+    result = steered_search(config, FLAG_WINDOW, limit_dots(346, 32767, -32768, [(0, 0)]))
+    assert result.flags == (False, False)
+
+
+def test_the_first_block_of_an_interval_never_sets_bit_11():
+    # The second interval's first block writes over 32767 and -32768
+    dots = limit_dots(346, 32767, -32768, [(0, 0), (0, 0), (96, -96)])
+    config = Config(coherent_blocks=346, noncoherent_count=2, mode=1, dump_gap_blocks=2,
+                    dump_shift=16)
+    result = steered_search(config, FLAG_WINDOW, dots)
+    assert (result.coherent_i[3], result.coherent_q[3]) == (95, -95)
+    assert result.flags == (False, False)
+
+
+def test_power_at_65535_is_no_clip():
+    config = Config(coherent_blocks=6, noncoherent_count=1, mode=1, dump_shift=3)
+    result = steered_search(config, FLAG_WINDOW, limit_dots(6, 459, 560, []))
+    assert result.noncoherent[3] == 65535 and result.flags == (False, False)
+    result = steered_search(config, FLAG_WINDOW, limit_dots(6, 459, 562, []))
+    assert result.noncoherent[3] == 65535 and result.flags == (False, True)
+    assert result.dump_clip_bins == {0: [3]}
+
+
+def test_noncoherent_sum_at_65535_is_no_clip():
+    # P = 97^2 + 142^2 = 29573, then 129^2 + 139^2 = 35962
+    config = Config(coherent_blocks=2, noncoherent_count=2, mode=1, dump_gap_blocks=2,
+                    dump_shift=0)
+    for second, flags in (((129, 139), (False, False)), ((129, 140), (False, True))):
+        dots = limit_dots(2, 97, 142, [(0, 0), (0, 0)])
+        dots.update({4 + offset: pair for offset, pair in limit_dots(2, *second, []).items()})
+        result = steered_search(config, FLAG_WINDOW, dots)
+        assert result.noncoherent[3] == 65535 and result.flags == flags
+        assert result.noncoherent_clip_intervals == ([1] if flags[1] else [])
+
+
+def test_intervals_without_a_correlated_block_never_set_bit_12():
+    # N stands at 65535 when the last interval is discarded whole
+    config = Config(coherent_blocks=2, noncoherent_count=3, mode=1, dump_gap_blocks=2,
+                    dump_shift=0)
+    dots = limit_dots(2, 97, 142, [(0, 0), (0, 0)])
+    dots.update({4 + offset: pair for offset, pair in limit_dots(2, 129, 139, []).items()})
+    dots.update({8: (96, 96), 9: (96, 96)})
+    result = steered_search(config, FLAG_WINDOW, dots, discards={18, 19})
+    assert result.noncoherent[3] == 65535 and result.flags == (False, False)
+    assert result.discarded == 2
+
+
+def test_bins_2046_and_2047_never_set_bit_12():
+    start = 2
+    source = SignalSource([Satellite(4, 0.0)], noise=1.0, seed=3)
+    previous = np.full(2048, 65535)
+    plan = SearchPlan(Config(coherent_blocks=1, noncoherent_count=2, mode=0, dump_shift=0),
+                      windows_with({}))
+    result = run_search(plan, start, source.blocks(start, 4), previous=previous)
+    assert result.noncoherent[2046] == 0 and result.noncoherent[2047] == 0
+    assert result.flags == (False, False)
+
+
+def test_status_flags_follow_start_abort_and_resets():
+    model = Correlator()
+
+    def flags(**options):
+        status = model.status(1, **options)
+        known = [bool(status.masks[1] & bit) for bit in (0x800, 0x1000)]
+        values = [bool(status.words[1] & bit) for bit in (0x800, 0x1000)]
+        return tuple(value if bit_known else None for value, bit_known in zip(values, known))
+
+    assert flags() == (False, False)
+    model.command(config_words(1, 6, 1, 1, 2, 3))
+    model.command(window_words(2, 0, 13, 1200, 0, 0, 4))
+    model.command(start_words(3, 20), block=10)
+    assert flags(armed=True) == (False, False)
+    assert flags() == (None, None)
+    source = SteeredSource(13, 1203, 20, limit_dots(6, 459, 562, []))
+    result = model.search_result(source_blocks(source, 20, 6))
+    model.predict(result)
+    assert flags() == (False, None)
+    model.complete(result)
+    assert flags() == (False, True)
+
+    # START clears, ABORT keeps what the search could set, a core reset clears
+    model.command(start_words(4, 30), block=20)
+    assert flags(armed=True) == (False, False)
+    model.predict(result)
+    model.command([header(0x04, 5, 0)])
+    assert flags() == (False, None)
+    model.flags = (True, True)
+    assert flags() == (True, True)
+    model.reset()
+    assert flags() == (False, False)
+
+
+def source_blocks(source, start, count):
+    return {number: source.block(number) for number in range(start, start + count)}
+
+
+def test_steered_blocks_give_their_dot_products():
+    samples = np.arange(64)
+    for offset, i_dot, q_dot in ((0, 96, -96), (5, 0, 2), (77, -88, 60)):
+        in_phase, quadrature = mix(sample_values(steered_block(13, 1203, offset, i_dot, q_dot)))
+        chips = ((64 * offset + samples + 8 * 1203) // 16) % 1023
+        reference = 1 - 2 * gold_code(13)[chips]
+        assert (reference @ in_phase, reference @ quadrature) == (i_dot, q_dot)
+
+
+def test_staggered_windows_put_the_clip_phase_at_every_sweep_step():
+    plan = SearchPlan(Config(mode=1), staggered_windows())
+    phases = {}
+    for _, window, base in plan.entries:
+        for bin in range(window.bins):
+            phases[base + bin] = window.phase + bin
+    assert sweep_cycles(plan)[0] == 16
+    for step in range(16):
+        lanes = [lane for lane, (first, count) in enumerate(plan.lane_runs)
+                 if step < count and phases[first + step] == CLIP_PHASE]
+        assert len(lanes) == 1, (step, lanes)
diff --git a/rtl/bank_accumulator.sv b/rtl/bank_accumulator.sv
index 63936b3..26f956a 100644
--- a/rtl/bank_accumulator.sv
+++ b/rtl/bank_accumulator.sv
@@ -18,7 +18,8 @@ module bank_accumulator
   input  logic                        dump_read,
   input  logic [7:0]                  dump_address,
   output logic [31:0]                 read_data,
-  output logic                        busy
+  output logic                        busy,
+  output logic                        clip
 );
 
   function automatic logic [15:0] saturating_add(logic signed [15:0] total, logic signed [PART_BITS-1:0] part);
@@ -33,6 +34,12 @@ module bank_accumulator
     return sum[15:0];
   endfunction
 
+  function automatic logic sum_clips(logic signed [15:0] total, logic signed [PART_BITS-1:0] part);
+    logic signed [16:0] sum;
+    sum = 17'(total) + 17'(part);
+    return (sum > 17'sd32767) || (sum < -17'sd32768);
+  endfunction
+
   logic        read_enable;
   logic [7:0]  read_address;
   logic [31:0] sram_read_data;
@@ -97,4 +104,17 @@ module bank_accumulator
 
   assign busy = read_valid | write_valid;
 
+  // Clip pulse, high in the cycle after a clipping add
+  logic write_clips;
+
+  assign write_clips = sum_clips(read_data[31:16], write_q) | sum_clips(read_data[15:0], write_i);
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= write_valid & ~write_first & write_clips;
+    end
+  end
+
 endmodule
diff --git a/rtl/correlator_core.sv b/rtl/correlator_core.sv
index 2e43081..2087f69 100644
--- a/rtl/correlator_core.sv
+++ b/rtl/correlator_core.sv
@@ -33,6 +33,8 @@ module correlator_core
   input  logic        abort_request,
   output logic [2:0]  search_state,
   output logic        status_overrun,
+  output logic        status_coherent_saturation,
+  output logic        status_noncoherent_saturation,
   output logic        status_fine_mode,
   output logic [31:0] status_issued,
   output logic [31:0] status_waited,
@@ -479,6 +481,31 @@ module correlator_core
     end
   end
 
+  // Saturation flags. A clip pulse may still arrive after an ABORT, and it
+  // belongs to the aborted search, so the flags are set outside a search too.
+  logic [BANKS-1:0] bank_clip;
+  logic             coherent_clip;
+  logic             dump_clip;
+
+  assign coherent_clip = bank_clip != '0;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      status_coherent_saturation <= 1'b0;
+      status_noncoherent_saturation <= 1'b0;
+    end else if (start_request) begin
+      status_coherent_saturation <= 1'b0;
+      status_noncoherent_saturation <= 1'b0;
+    end else begin
+      if (coherent_clip) begin
+        status_coherent_saturation <= 1'b1;
+      end
+      if (dump_clip) begin
+        status_noncoherent_saturation <= 1'b1;
+      end
+    end
+  end
+
   // Root clock gates
   logic bank_clock;
   logic dump_clock;
@@ -499,8 +526,25 @@ module correlator_core
     end
   end
 
+  // A lane result that leaves in the cycle the ABORT reaches the lanes passes
+  // the crossbar after its abort cycle and is written after wake_history has
+  // run out. The bank gate stays open while the coherent path is busy and for
+  // the clip pulse after the last write. The term is registered, since the
+  // busy flags come from every lane and bank and the gate's enable settles
+  // before the clock tree: the path is busy from within the search on, so the
+  // term is already high when the other terms fall, and holds one edge more.
+  logic coherent_hold;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      coherent_hold <= 1'b0;
+    end else begin
+      coherent_hold <= coherent_busy | coherent_clip;
+    end
+  end
+
   assign sweep_enable = searching | start_request | abort_request | (wake_history != '0);
-  assign bank_enable = sweep_enable | (state == STATE_REPORTING) | readout_request | readout_busy;
+  assign bank_enable = sweep_enable | (state == STATE_REPORTING) | readout_request | readout_busy | coherent_hold;
   assign dump_enable = dump_pending | dump_busy | peak_start | peak_busy | abort_request | (wake_history != '0);
 
   clock_gate u_sweep_gate (
@@ -705,7 +749,8 @@ module correlator_core
       .dump_read(dump_bank_read[bank]),
       .dump_address(dump_bank_address),
       .read_data(bank_read_data[bank]),
-      .busy(bank_busy[bank])
+      .busy(bank_busy[bank]),
+      .clip(bank_clip[bank])
     );
   end
 
@@ -742,7 +787,8 @@ module correlator_core
     .sum_read_data(sum_read_data),
     .sum_write(dump_sum_write),
     .sum_write_address(dump_sum_write_address),
-    .sum_write_data(dump_sum_write_data)
+    .sum_write_data(dump_sum_write_data),
+    .clip(dump_clip)
   );
 
   peak_unit u_peak_unit (
@@ -767,6 +813,20 @@ module correlator_core
     .peak_second_sum(peak_second_sum)
   );
 
+  // A write in the coherent path and a clip pulse each need an edge of their
+  // gated clock, or a pulse held behind a closed gate sets the next search's
+  // flag. Lint takes the disable condition for a synchronous use of the reset.
+  // verilator lint_off SYNCASYNCNET
+  assert property (@(posedge clock) disable iff (!reset_n) (crossbar_busy || (bank_busy != '0)) |-> (bank_enable || scan_enable));
+  assert property (@(posedge clock) disable iff (!reset_n) coherent_clip |-> (bank_enable || scan_enable));
+  assert property (@(posedge clock) disable iff (!reset_n) dump_clip |-> (dump_enable || scan_enable));
+  assert property (@(posedge clock) disable iff (!reset_n) start_request |=> (!status_coherent_saturation && !status_noncoherent_saturation));
+
+  // The last search's writes and dump words have landed by the next START,
+  // which the decoder executes at least seven cycles after an ABORT
+  assert property (@(posedge clock) disable iff (!reset_n) start_request |-> !(coherent_busy || dump_busy));
+  // verilator lint_on SYNCASYNCNET
+
   // Bin read-out: request registered, bank read, data registered
   logic       readout_stage1;
   logic       readout_stage2;
diff --git a/rtl/dump_unit.sv b/rtl/dump_unit.sv
index da3ef5c..e34b449 100644
--- a/rtl/dump_unit.sv
+++ b/rtl/dump_unit.sv
@@ -33,7 +33,10 @@ module dump_unit
   input  logic [31:0] sum_read_data [2],
   output logic        sum_write,
   output logic [8:0]  sum_write_address,
-  output logic [31:0] sum_write_data [2]
+  output logic [31:0] sum_write_data [2],
+
+  // Clip pulse, beside sum_write
+  output logic        clip
 );
 
   function automatic logic [2:0] bank_of(logic [10:0] bin);
@@ -46,6 +49,14 @@ module dump_unit
     return sum[16] ? 16'hFFFF : sum[15:0];
   endfunction
 
+  function automatic logic sum_carries(logic [15:0] total, logic [15:0] power);
+    /* verilator lint_off UNUSEDSIGNAL */
+    logic [16:0] sum;
+    /* verilator lint_on UNUSEDSIGNAL */
+    sum = 17'(total) + 17'(power);
+    return sum[16];
+  endfunction
+
   // Group sequencer
   logic                       sequence_active;
   logic [10:0]                sequence_bin;
@@ -244,6 +255,24 @@ module dump_unit
     stage5_power <= power;
   end
 
+  logic power_clip;
+  logic stage5_power_clip;
+
+  always_comb begin
+    power_clip = 1'b0;
+    for (int offset = 0; offset < 4; offset++) begin
+      /* verilator lint_off UNUSEDSIGNAL */
+      logic [31:0] shifted;
+      /* verilator lint_on UNUSEDSIGNAL */
+      shifted = stage4_power_sum[offset] >> sequence_shift;
+      power_clip = power_clip | (shifted[31:16] != '0);
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    stage5_power_clip <= power_clip;
+  end
+
   // Stage 5: noncoherent read data registered beside the banks; write or add
   assign sum_read = stage3_valid;
   assign sum_read_address = stage3_bin;
@@ -258,4 +287,19 @@ module dump_unit
     end
   end
 
+  // Clip of a power or of a noncoherent sum in the group
+  logic sum_carry;
+
+  assign sum_carry = sum_carries(sum_read_data[0][15:0], stage5_power[0]) | sum_carries(sum_read_data[0][31:16], stage5_power[1]) | sum_carries(sum_read_data[1][15:0], stage5_power[2]) | sum_carries(sum_read_data[1][31:16], stage5_power[3]);
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      clip <= 1'b0;
+    end else if (search_abort) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= stage5_valid & (stage5_power_clip | (~sequence_first_interval & sum_carry));
+    end
+  end
+
 endmodule
diff --git a/rtl/gps_correlator.sv b/rtl/gps_correlator.sv
index 3eeaa62..212839b 100644
--- a/rtl/gps_correlator.sv
+++ b/rtl/gps_correlator.sv
@@ -230,6 +230,8 @@ module gps_correlator
   logic        abort_request;
   logic [2:0]  search_state;
   logic        status_overrun;
+  logic        status_coherent_saturation;
+  logic        status_noncoherent_saturation;
   logic        status_fine_mode;
   logic [31:0] status_issued;
   logic [31:0] status_waited;
@@ -315,6 +317,8 @@ module gps_correlator
     .rate_ack(rate_ack_in_core),
     .current_block(current_block),
     .status_overrun(status_overrun),
+    .status_coherent_saturation(status_coherent_saturation),
+    .status_noncoherent_saturation(status_noncoherent_saturation),
     .status_fine_mode(status_fine_mode),
     .status_issued(status_issued),
     .status_waited(status_waited),
@@ -362,6 +366,8 @@ module gps_correlator
     .abort_request(abort_request),
     .search_state(search_state),
     .status_overrun(status_overrun),
+    .status_coherent_saturation(status_coherent_saturation),
+    .status_noncoherent_saturation(status_noncoherent_saturation),
     .status_fine_mode(status_fine_mode),
     .status_issued(status_issued),
     .status_waited(status_waited),
diff --git a/rtl/result_formatter.sv b/rtl/result_formatter.sv
index 08a0f70..46526f8 100644
--- a/rtl/result_formatter.sv
+++ b/rtl/result_formatter.sv
@@ -27,6 +27,8 @@ module result_formatter
   input  logic        rate_ack,
   input  logic [31:0] current_block,
   input  logic        status_overrun,
+  input  logic        status_coherent_saturation,
+  input  logic        status_noncoherent_saturation,
   input  logic        status_fine_mode,
   input  logic [31:0] status_issued,
   input  logic [31:0] status_waited,
@@ -116,8 +118,8 @@ module result_formatter
       case (response_kind)
         KIND_STATUS: begin
           packet[0] = {RES_STATUS, response_tag, 16'd6};
-          packet[1] = {8'(BANKS), 8'(LANES), 5'd0, status_fine_mode, rate_ack, status_overrun,
-                       5'd0, search_state};
+          packet[1] = {8'(BANKS), 8'(LANES), 3'd0, status_noncoherent_saturation, status_coherent_saturation,
+                       status_fine_mode, rate_ack, status_overrun, 5'd0, search_state};
           packet[2] = current_block;
           packet[3] = status_issued;
           packet[4] = status_waited;
diff --git a/tb/gps_correlator_tb.sv b/tb/gps_correlator_tb.sv
index 18c712b..9208366 100644
--- a/tb/gps_correlator_tb.sv
+++ b/tb/gps_correlator_tb.sv
@@ -1375,6 +1375,7 @@ module gps_correlator_tb;
 
   initial begin
     string path;
+    string cases_folder;
     int file;
     int watchdog_us;
     rst_n = 1'b1;
@@ -1419,13 +1420,17 @@ module gps_correlator_tb;
       random_state = 1;
     end
 
+    // A patched copy of the sources keeps its cases in a folder of its own
+    if (!$value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = "tests/cases";
+    end
     file = 0;
     if (seed != 0) begin
-      path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
+      path = $sformatf("%s/%s_%0d.hex", cases_folder, test_name, seed);
       file = $fopen(path, "r");
     end
     if (file == 0) begin
-      path = $sformatf("tests/cases/%s.hex", test_name);
+      path = $sformatf("%s/%s.hex", cases_folder, test_name);
       file = $fopen(path, "r");
     end
     if (file == 0) begin
