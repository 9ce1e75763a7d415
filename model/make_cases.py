#!/usr/bin/env python3
"""Writes the testbench's case files (tests/cases/*.hex) from the reference model."""

import argparse
import itertools
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bench_script import (BLOCK_NS, CALL_RANDOM_TRAFFIC, CALL_RESET_SWEEP, HOST_PERIOD_NS,
                          READY_HIGH, READY_LOW, READY_RANDOM, RESET_BOTH, RESET_CORE, RESET_HOST,
                          SWEEP_HANDOFF, SWEEP_RATE, SWEEP_STATUS, VALID_ALWAYS, VALID_RANDOM,
                          Script)
from gps_model import (BIN_ADDRESSES, CODE_PHASES, LANES, MASK32, OP_ABORT, OP_START, OP_STATUS,
                       OP_WINDOW, STATE_CORRELATING, STATE_DUMPING, STATE_IDLE, STATE_REPORTING,
                       Config, Correlator, Expected, SearchPlan, Window, abort_words,
                       config_words, discarded_blocks, header, read_bins_words, run_search,
                       start_words, status_words, steered_block, sweep_cycles,
                       window_words)
from signal_source import Satellite, SignalSource, code_rate_word, doppler_word, true_bin

COMMAND = "make cases (python3 model/make_cases.py)"

# A rate switch settles within 4 cycles of each clock
SETTLE_NS = 4 * 12.219 + 4 * 30.547 + 1.0


class Run:
    """One bench run: the script, the model that predicts it, and the block the
    bench is at when each step runs, as far as the plan can tell."""

    def __init__(self, name, rate="high", watchdog_us=1000, pll_run=None):
        rate_sel = 1 if rate == "high" else 0
        pll_run = (rate == "high") if pll_run is None else pll_run
        self.name = name
        self.rate = rate
        self.script = Script(name, COMMAND, watchdog_us, rate_sel, 1 if pll_run else 0)
        self.model = Correlator(rate)
        self.tag = 0x30
        self.now = 0.0
        self.pending = None
        self.plan = None
        self.search_end = None

    def next_tag(self):
        self.tag = (self.tag + 0x17) & 0xFF
        return self.tag

    # Time

    def at(self, block, fraction=0.5, deadline=False):
        self.script.wait_block(block, fraction, deadline)
        self.now = max(self.now, block + fraction)

    def drain(self, until=None):
        """Wait for every expected result, by block until or within two blocks.

        While PEAKS are expected from a running search, only the command
        responses are waited for.
        """
        if until is None:
            self.script.drain(drain_time(2), responses_only=self.pending is not None)
            self.now += 0.5
        else:
            self.script.drain(drain_time(max(until - self.now, 0) + 4))
            self.now = max(self.now, until)

    def wait_result(self, until):
        self.script.wait_result(drain_time(max(until - self.now, 0) + 4))
        self.now = max(self.now, until)

    def wait_ns(self, ns):
        self.script.wait_ns(ns)
        self.now += ns / BLOCK_NS

    @property
    def block(self):
        return int(self.now)

    # Commands

    def command(self, words, wait=True):
        responses = self.model.command(words, self.block)
        self.script.send(words, wait)
        for packet in responses:
            self.script.expect(packet)
        return responses

    def status(self, wait=True, states=None, **options):
        tag = self.next_tag()
        expected = self.model.status(tag, **options)
        if states is not None:
            expected.states = states
        self.script.send(status_words(tag), wait)
        self.script.expect(expected)

    def configure(self, config, windows):
        self.command(config_words(self.next_tag(), config.coherent_blocks,
                                  config.noncoherent_count, config.mode,
                                  config.dump_gap_blocks, config.dump_shift))
        for index, window in sorted(windows.items()):
            self.command(window_words(self.next_tag(), index, window.prn, window.phase,
                                      window.doppler, window.code_rate, window.bins))

    def start(self, start, source):
        """START now; samples of the whole search come from source."""
        plan = SearchPlan(self.model.config, self.model.windows)
        last = plan.last_block(start)
        self.script.blocks(source, start, last - start + 1)
        responses = self.command(start_words(self.next_tag(), start))
        assert not responses, f"{self.name}: START at block {self.block} refused"
        self.plan = plan
        self.search_end = end_block(plan, start, self.rate)

        # The flags of a search that drops no block are known from its START on
        if not discarded_blocks(plan, start, self.rate):
            self.model.predict(self.model.search_result(self.script.block_data()))
        return plan

    def expect_peaks(self, discards=()):
        """The running search's PEAKS are expected from here on; the model ends
        the search at done()."""
        if self.model.prediction is not None and not discards:
            self.pending = self.model.prediction
        else:
            self.pending = self.model.search_result(self.script.block_data(), discards)
        for packet in self.pending.packets:
            self.script.expect(Expected(packet), search=True)
        self.bound_peaks()
        return self.pending

    def expect_prefix(self):
        """The running search's PEAKS are expected from here on, of which the
        bench takes any prefix in window order until end_prefix."""
        self.pending = self.model.search_result(self.script.block_data())
        for packet in self.pending.packets:
            self.script.expect(Expected(packet), search=True, prefix=True)
        self.bound_peaks()
        return self.pending

    def bound_peaks(self):
        """The running search's first PEAKS are held to their bound."""
        tag = self.model.search[2]
        last = self.plan.last_block(self.model.search[1])
        self.script.peaks_bound(tag, last, peaks_bound_cycles(self.plan, self.rate),
                                PEAKS_BOUND_HOST_CYCLES)

    def wait_first_peaks(self):
        """Waits for the first PEAKS of a prefix set, which puts the search in
        its reporting state."""
        self.script.wait_peaks(1, drain_time(max(self.search_end - self.now, 0) + 4))
        self.now = max(self.now, self.search_end)

    def report_ns(self):
        """Time that the running search takes to report, PEAKS transfer included."""
        cycles = report_cycles(self.plan)
        return cycles * core_period_ns(self.rate) + peaks_transfer_ns(self.plan)

    def done(self):
        self.model.complete(self.pending)
        self.pending = None

    def finish(self, discards=()):
        result = self.expect_peaks(discards)
        self.done()
        return result

    def read_bins(self, first, count, wait=True):
        self.command(read_bins_words(self.next_tag(), first, count), wait)

    def write(self, directory):
        self.script.write(os.path.join(directory, f"{self.name}.hex"))


# Cycles that control and pipelines add to the sweep and dump of an interval
DUMP_CONTROL_CYCLES = 18


def core_period_ns(rate):
    return 12.219 if rate == "high" else 30.547


def report_cycles(plan):
    """Reporting pass: one cycle per four bins and seven per window."""
    return math.ceil(plan.used_bins / 4) + 7 * len(plan.entries)


def peaks_transfer_ns(plan):
    return 3 * len(plan.entries) * HOST_PERIOD_NS


# Bound on the first PEAKS header that the bench checks, from the last sample
# of a search to the host_clk edge that finds the header: the last sweep, dump
# and first window's scan, plus the fixed pipeline and crossings. It is the
# bound of Interface (section Peaks) without its two fe_clk cycles, because
# the committed cases carry these figures.
PEAKS_BOUND_CORE_CYCLES = 40
PEAKS_BOUND_HOST_CYCLES = 7


def peaks_bound_cycles(plan, rate):
    if plan.config.mode == 0:
        cycles = 256 + BIN_ADDRESSES // 4 + BIN_ADDRESSES // 4
        if rate == "low":
            cycles += 2 * 256
    else:
        lane_bins = [0] * LANES
        for index, window, _ in plan.entries:
            lane_bins[index % LANES] += window.bins
        cycles = max(lane_bins) + plan.used_bins // 4 + plan.entries[0][1].bins // 4
    return cycles + PEAKS_BOUND_CORE_CYCLES


def end_block(plan, start, rate):
    """Block by which the search has surely sent its PEAKS.

    The last block is complete one block after it starts. Its sweep, the last
    dump and the reporting pass follow, then the PEAKS cross to the host. A
    coarse search at low rate can still have two sweeps queued. One block more
    covers the crossings.
    """
    config = plan.config
    cycles = 320 if rate == "high" else 128
    coarse = config.mode == 0
    sweep = 256 if coarse else 120
    dump = (BIN_ADDRESSES if coarse else plan.used_bins) // 4
    backlog = 2 * sweep if (coarse and rate == "low") else 0
    core_cycles = sweep + backlog + dump + DUMP_CONTROL_CYCLES + report_cycles(plan)
    after = 1 + core_cycles / cycles + peaks_transfer_ns(plan) / BLOCK_NS
    return plan.last_block(start) + math.ceil(after) + 1


def drain_time(blocks):
    return int(blocks * BLOCK_NS)


def fine_window(satellite, start, target_bin, bins):
    """A window with a satellite's true code phase at target_bin at the start block."""
    q0 = true_bin(satellite, start)
    phase = int(math.floor(q0)) - target_bin
    return Window(satellite.prn, phase % CODE_PHASES, doppler_word(satellite.doppler_hz),
                  code_rate_word(satellite.code_rate), bins)


def spread_windows(satellites, start, sizes):
    """One window for each size, on the satellites in turn, each with its signal at another bin."""
    return {index: fine_window(satellites[index % len(satellites)], start,
                               (4 * index + 3) % bins, bins)
            for index, bins in enumerate(sizes)}


def code_phase_for(start, half_chips, code_rate=0.0):
    """Code phase in samples that puts a signal at half_chips in a search from start."""
    return 64 * start - 8 * half_chips / (1.0 + code_rate)


def partial_of(dot):
    """Partial sum of a dot product with no Doppler rotation."""
    return (dot * 127 + 64) >> 7


def dots_reaching(total, count, free=6):
    """count dot products of one sign, full scale but for the last free ones,
    whose partial sums add up to total exactly."""
    full = 96 if total > 0 else -96
    choices = [dot for dot in range(-96, 97, 2) if dot * full >= 0]
    free = min(free, count)

    # Sums that the last blocks can reach, with the dots of each
    reach = {0: []}
    for _ in range(free):
        reach = {value + partial_of(dot): dots + [dot]
                 for value, dots in reach.items() for dot in choices}
    rest = total - partial_of(full) * (count - free)
    if rest not in reach:
        raise ValueError(f"no dot products give {total} in {count} blocks")
    return [full] * (count - free) + reach[rest]


class SteeredSource:
    """Samples that give one code phase chosen dot products in each block of a
    search; dots maps a block offset to its (I, Q) pair, (0, 0) where absent."""

    def __init__(self, prn, phase, start, dots):
        self.prn = prn
        self.phase = phase
        self.start = start
        self.dots = dots

    def block(self, number):
        i_dot, q_dot = self.dots.get(number - self.start, (0, 0))
        return steered_block(self.prn, self.phase, number - self.start, i_dot, q_dot)


# Sixteen 4-bin windows on one code phase, whose bin 3 it is. Lane k sweeps
# bins 256 k to 256 k + 7 and writes bank (j + k) mod 8 with its bin j, so the
# last write of every bank in every sweep is to a bin on that code phase.
CLIP_PRN = 13
CLIP_PHASE = 1203
CLIP_BIN = 3


def clip_windows():
    return {index: Window(CLIP_PRN, CLIP_PHASE - CLIP_BIN, 0, 0, 4) for index in range(16)}


def limit_dots(blocks, i_limit, q_limit, after):
    """Dots that bring I and Q to i_limit and q_limit exactly in blocks
    blocks, followed by the blocks of after."""
    pairs = list(zip(dots_reaching(i_limit, blocks), dots_reaching(q_limit, blocks)))
    return dict(enumerate(pairs + list(after)))


def chip_block(number, seed):
    """Samples of +-3 whose I and Q signs are random from chip to chip. At
    dump_shift 0 many coarse bins then pass 65535 within a few blocks, spread
    over the whole dump."""
    generator = np.random.default_rng([seed, number])
    signs = generator.choice([-1, 1], (2, 4))
    samples = np.arange(64)
    products = np.where(samples % 2 == 0, 3 * signs[0][samples // 16], 3 * signs[1][samples // 16])
    values = np.where((samples % 4 == 0) | (samples % 4 == 3), products, -products)
    return np.where(values < 0, 3, 1).astype(np.int64)


class ChipSource:
    def __init__(self, seed):
        self.seed = seed

    def block(self, number):
        return chip_block(number, self.seed)


def quiet_search(run):
    """A search on the clip windows that never clips, although its first write
    of each interval may land on sums left at the limits. Its STATUS reads both
    flags zero from the START on."""
    config = Config(coherent_blocks=1, noncoherent_count=2, mode=1, dump_gap_blocks=1,
                    dump_shift=2)
    run.configure(config, clip_windows())
    run.at(run.block + 1, 0.3, deadline=True)
    start = run.block + 6
    source = SteeredSource(CLIP_PRN, CLIP_PHASE, start, {offset: (96, -96) for offset in range(4)})
    run.start(start, source)
    run.status(armed=True)
    result = run.finish()
    assert not result.coherent_clip and not result.noncoherent_clip
    run.drain(run.search_end)
    run.status()
    run.read_bins(0, 8)
    run.drain()


# Sixteen 8-bin windows, window w with the clip code phase at its bin w mod 8.
# Lane k sweeps bins 256 k to 256 k + 15 and has that phase at sweep steps k
# and k + 8, so at every step of the sweep one lane writes a bin that clips.
def staggered_windows():
    return {index: Window(CLIP_PRN, CLIP_PHASE - index % LANES, 0, 0, 8) for index in range(16)}


# ABORT waits after the end of the block whose sweep it cuts, in ns. The lanes
# start that sweep a few cycles after the block ends and issue for 16 cycles,
# and the ABORT takes some host and core cycles to arrive, so the three waits
# cut the sweep early, midway and near its end. The saturation run takes the
# first two and the host_reset run the last.
SWEEP_ABORT_NS = (0, 60, 110)


def abort_in_sweep(run, wait_ns):
    """ABORT in the sweep of a block in which the clip phase clips at every
    step. A write that stays in flight past the ABORT belongs to the aborted
    search, so the next search reads bit 11 zero from its START on."""
    reach = 346
    clipping = 4
    run.script.note(f"{run.name}: ABORT {wait_ns} ns after a block whose sweep clips at every step")
    dots = limit_dots(reach, 32767, -32768, [(0, -96)] * clipping)
    config = Config(coherent_blocks=reach + clipping, noncoherent_count=1, mode=1,
                    dump_gap_blocks=2, dump_shift=16)
    run.configure(config, staggered_windows())
    run.at(run.block + 1, 0.3, deadline=True)
    start = run.block + 6
    plan = run.start(start, SteeredSource(CLIP_PRN, CLIP_PHASE, start, dots))
    assert sweep_cycles(plan)[0] == 16
    result = run.model.prediction
    assert result.coherent_clip_blocks == list(range(start + reach, start + reach + clipping))
    run.status(armed=True)

    # The first clipping block has been swept, and the second is cut
    run.at(start + reach + 1, 0.5, deadline=True)
    run.status(flags=(True, False))
    run.at(start + reach + 2, 0.0, deadline=True)
    run.wait_ns(wait_ns)
    run.command(abort_words(run.next_tag()), wait=False)
    run.model.flags = (True, False)


def quiet_restart(run):
    """A search on the same windows that never clips, started as soon as the
    stream allows: every write is the first of its one-block interval."""
    config = Config(coherent_blocks=1, noncoherent_count=2, mode=1, dump_gap_blocks=1,
                    dump_shift=2)
    run.command(config_words(run.next_tag(), config.coherent_blocks, config.noncoherent_count,
                             config.mode, config.dump_gap_blocks, config.dump_shift))
    start = run.block + 6
    source = SteeredSource(CLIP_PRN, CLIP_PHASE, start, {offset: (96, -96) for offset in range(4)})
    run.start(start, source)
    run.status(armed=True)
    result = run.finish()
    assert not result.coherent_clip and not result.noncoherent_clip
    run.drain(run.search_end)
    run.status()
    run.drain()


def clip_and_abort(run, abort_fraction, dump_shift):
    """A search of two intervals whose Q sums clip in the last block of the
    first one, in the last write of every bank, and whose first dump clips
    too; ABORT in the second interval, at abort_fraction of a block."""
    reach = 346
    clipping = 1
    dots = limit_dots(reach, 32767, -32768, [(0, -96)] * clipping)
    config = Config(coherent_blocks=reach + clipping, noncoherent_count=2, mode=1,
                    dump_gap_blocks=2, dump_shift=dump_shift)
    run.configure(config, clip_windows())
    run.at(run.block + 1, 0.3, deadline=True)
    start = run.block + 6
    later = reach + clipping + 2
    dots.update({later + offset: (96, 96) for offset in range(reach + clipping)})
    run.start(start, SteeredSource(CLIP_PRN, CLIP_PHASE, start, dots))
    run.status(armed=True)
    result = run.model.prediction
    assert result.coherent_clip_blocks[0] == start + reach
    assert result.noncoherent_clip
    run.at(start + reach + clipping + 3, abort_fraction)
    run.status(wait=False, states=[STATE_CORRELATING], flags=(True, True))
    run.command(abort_words(run.next_tag()))
    run.model.flags = (True, True)
    run.status()
    run.drain()


# Runs

def workload():
    run = Run("workload", "high", watchdog_us=400)
    start = 7
    satellite = Satellite(12, code_phase_for(start, 1227.4), doppler_hz=2250.0, amplitude=0.9)
    source = SignalSource([satellite], noise=1.0, seed=11)
    config = Config(coherent_blocks=8, noncoherent_count=2, mode=0, dump_gap_blocks=2,
                    dump_shift=5)
    entry = Window(12, 0, doppler_word(2250.0), code_rate_word(satellite.code_rate), 0)
    run.script.note("workload: coarse search at high rate, PRN 12")
    run.at(1)
    run.configure(config, {0: entry})
    run.start(start, source)
    result = run.finish()
    assert result.peak_bins[0] == (1227, 1228), result.peak_bins
    run.at(start, 0.0)
    run.script.figure_time("sustained_start_ns")
    run.drain(run.search_end)
    run.script.figure_time("sustained_end_ns")
    run.status()
    run.drain()
    run.script.figure_rate("high", 320)
    run.script.figure_lanes()
    run.script.note("workload: read back every noncoherent sum")
    run.read_bins(0, 2048)
    run.drain(run.now + 6)
    return run


def fine_low():
    run = Run("fine_low", "low", watchdog_us=900)
    start = 8
    satellites = [
        Satellite(3, code_phase_for(start, 411.0), doppler_hz=1200.0, amplitude=1.3,
                  code_rate=0.21 / 8),
        Satellite(17, code_phase_for(start, 1503.0), doppler_hz=-3100.0, amplitude=1.3,
                  code_rate=-0.13 / 8),
        Satellite(22, code_phase_for(start, 77.0), doppler_hz=400.0, amplitude=1.3),
        Satellite(30, code_phase_for(start, 1999.0), doppler_hz=-800.0, amplitude=1.3),
    ]
    source = SignalSource(satellites, noise=1.0, seed=23)

    # Lanes 0 and 6 carry 120 bins, the most a low-rate block allows
    sizes = [60, 4, 40, 60, 8, 28, 60, 12, 60, 60, 48, 56, 60, 36, 60, 20]
    windows = {}
    for index, bins in enumerate(sizes):
        if index in (5, 13):
            windows[index] = Window(9, (173 * index) % CODE_PHASES, doppler_word(-1500.0),
                                    code_rate_word(-1500.0 / 1575.42e6), bins)
        else:
            windows[index] = fine_window(satellites[index % 4], start,
                                         (bins * (index % 3 + 1)) // 4, bins)
    config = Config(coherent_blocks=4, noncoherent_count=3, mode=1, dump_gap_blocks=2,
                    dump_shift=3)
    run.script.note("fine_low: sixteen unequal windows at low rate")
    run.at(1)
    run.configure(config, windows)
    run.at(2, deadline=True)
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()
    run.script.figure_rate("low", 128)
    run.script.figure_lanes()
    run.read_bins(0, 256)
    run.read_bins(1792, 128)
    run.drain()

    # Sixteen windows of 60 bins, the whole of a low-rate block, over several
    # intervals with the default gap
    run.script.note("fine_low: sixteen windows of 60 bins, three intervals")
    start = run.block + 7
    satellites = [
        Satellite(1, code_phase_for(start, 1300.0), doppler_hz=-2200.0, amplitude=1.2),
        Satellite(11, code_phase_for(start, 240.0), doppler_hz=600.0, amplitude=1.2),
        Satellite(18, code_phase_for(start, 920.0), doppler_hz=3400.0, amplitude=1.2),
        Satellite(28, code_phase_for(start, 1650.0), doppler_hz=-150.0, amplitude=1.2),
    ]
    source = SignalSource(satellites, noise=1.0, seed=24)
    config = Config(coherent_blocks=2, noncoherent_count=3, mode=1, dump_gap_blocks=2,
                    dump_shift=3)
    run.configure(config, spread_windows(satellites, start, [60] * 16))
    run.at(run.block + 1, 0.3, deadline=True)
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()

    # START at the least lead, every window starting at chip 1021 or 1022,
    # so that each lane seeks the longest way for both of its windows
    run.script.note("fine_low: START 5 blocks ahead, start phases near chip 1022")
    ahead = run.block + 1
    run.at(ahead, 0.1)
    start = ahead + 2 + 5
    satellites = [
        Satellite(7, code_phase_for(start, 5.0), doppler_hz=1700.0, amplitude=1.5),
        Satellite(19, code_phase_for(start, 12.0), doppler_hz=-2600.0, amplitude=1.5),
        Satellite(23, code_phase_for(start, 17.0), doppler_hz=800.0, amplitude=1.5),
        Satellite(32, code_phase_for(start, 3.0), doppler_hz=-400.0, amplitude=1.5),
    ]
    source = SignalSource(satellites, noise=1.0, seed=25)
    sizes = [60, 40, 60, 24, 60, 60, 44, 60, 60, 52, 60, 60, 36, 60, 60, 48]
    windows = {}
    for index, bins in enumerate(sizes):
        satellite = satellites[index % 4]
        windows[index] = Window(satellite.prn, CODE_PHASES - 1 - index % 4,
                                doppler_word(satellite.doppler_hz),
                                code_rate_word(satellite.code_rate), bins)
    config = Config(coherent_blocks=3, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                    dump_shift=4)
    run.configure(config, windows)
    run.at(ahead + 2, 0.3, deadline=True)
    assert start - run.block == 5
    run.start(start, source)
    result = run.finish()
    offsets = {index: (true_bin(satellites[index % 4], start) - window.phase) % CODE_PHASES
               for index, window in windows.items()}
    found = [index for index, peaks in result.peak_bins.items()
             if min(abs(peak - offsets[index]) for peak in peaks) < 1.5]
    assert len(found) >= 12, result.peak_bins
    run.drain(run.search_end)
    run.status()
    run.drain()
    return run


def idle():
    run = Run("idle", "high", watchdog_us=400)
    run.at(1)
    run.status()
    run.drain()
    run.at(2, 0.0)
    run.script.figure_time("idle_start_ns")
    run.at(12, 0.0)
    run.script.figure_time("idle_end_ns")
    run.script.note("idle: ten idle blocks, then the block number and a search at a future block")
    run.at(12)
    run.status()
    start = 26
    satellites = [Satellite(5, code_phase_for(start, 800.0), doppler_hz=-1750.0, amplitude=0.8),
                  Satellite(29, code_phase_for(start, 12.0), doppler_hz=2600.0, amplitude=0.8)]
    source = SignalSource(satellites, noise=1.0, seed=31)
    windows = {0: fine_window(satellites[0], start, 10, 24),
               1: fine_window(satellites[1], start, 30, 40),
               9: fine_window(satellites[0], start, 2, 16)}
    config = Config(coherent_blocks=2, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                    dump_shift=0)
    run.configure(config, windows)
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()

    # Dumps back to back. With no gap, each one-block interval's dump runs
    # while the next block is swept, and 744 bins make the sweep of lane 0
    # (120 bins) and the dump (186 groups) fill all but a few cycles of a block.
    start = run.block + 7
    satellites = [Satellite(13, code_phase_for(start, 1020.0), doppler_hz=-2400.0, amplitude=1.1),
                  Satellite(24, code_phase_for(start, 260.0), doppler_hz=1500.0, amplitude=1.1)]
    source = SignalSource(satellites, noise=1.0, seed=32)
    sizes = [60, 44, 48, 40, 52, 44, 48, 40, 60, 44, 40, 48, 40, 44, 44, 48]
    assert sum(sizes) == 744 and sizes[0] + sizes[8] == 120
    windows = spread_windows(satellites, start, sizes)
    config = Config(coherent_blocks=1, noncoherent_count=4, mode=1, dump_gap_blocks=0,
                    dump_shift=1)
    run.script.note("idle: 744 bins at high rate, one-block intervals without a gap")
    run.configure(config, windows)
    run.at(run.block + 1, 0.3, deadline=True)
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.read_bins(0, 2048)
    run.drain(run.now + 6)
    return run


def rate_switch():
    run = Run("rate_switch", "high", watchdog_us=500)
    start = 7
    satellites = [Satellite(14, code_phase_for(start, 300.0), doppler_hz=900.0, amplitude=0.8),
                  Satellite(25, code_phase_for(start, 1700.0), doppler_hz=-2100.0, amplitude=0.8)]
    source = SignalSource(satellites, noise=1.0, seed=41)
    windows = {0: fine_window(satellites[0], start, 20, 60),
               1: fine_window(satellites[1], start, 5, 32),
               2: fine_window(satellites[0], start, 3, 8),
               11: fine_window(satellites[1], start, 40, 60)}
    config = Config(coherent_blocks=1, noncoherent_count=3, mode=1, dump_gap_blocks=6,
                    dump_shift=0)
    run.at(1)
    run.configure(config, windows)
    run.start(start, source)
    run.expect_peaks()

    # High to low in the gap after the first interval, STATUS words crossing
    run.at(10)
    run.script.note("rate_switch: high to low under traffic")
    run.status(wait=False, rate_known=False)
    run.status(wait=False, rate_known=False)
    run.script.rate(0, SETTLE_NS)
    run.model.rate = "low"
    run.status(wait=False, rate_known=False)
    run.wait_ns(150)
    run.script.pll(False)
    run.drain()
    run.script.check_rate_ack(0)
    run.status()
    run.drain()

    # Low to high in the gap after the second interval, PLL running first
    run.at(17)
    run.script.pll(True)
    run.wait_ns(2000)
    run.script.note("rate_switch: low to high under traffic")
    run.status(wait=False, rate_known=False)
    run.script.rate(1, SETTLE_NS)
    run.model.rate = "high"
    run.status(wait=False, rate_known=False)
    run.drain()
    run.script.check_rate_ack(1)
    run.status()
    run.drain(run.search_end)
    run.done()
    run.status()
    run.drain()

    # rst_n at each half pll_clk cycle of a switch, in both directions; the
    # rate bit of STATUS follows rate_sel
    run.script.note("rate_switch: rst_n swept over rate switches")
    steps = 16
    run.model.reset()
    expected = run.model.status(0)
    run.script.call(CALL_RESET_SWEEP, [steps, 6109, 0, RESET_CORE, expected.words[1],
                                       expected.masks[1] & ~0x200, SWEEP_RATE])
    run.script.epoch += steps
    run.now = 0.0
    return run


def core_reset():
    run = Run("core_reset", "high", watchdog_us=3400)
    start = 7
    satellites = [Satellite(8, code_phase_for(start, 1000.0), doppler_hz=3300.0, amplitude=0.8)]
    source = SignalSource(satellites, noise=1.0, seed=51)
    coarse = Config(coherent_blocks=1, noncoherent_count=4, mode=0, dump_gap_blocks=2,
                    dump_shift=2)
    run.at(1)
    run.configure(coarse, {0: Window(8, 0, doppler_word(3300.0), 0, 0)})
    run.start(start, source)

    # Reset in the first coarse dump, which lasts about 1.6 blocks, with a
    # STATUS response and a WINDOW command half across
    run.at(9)
    run.script.note("core_reset: rst_n during a dump, packets crossing both ways")
    run.script.ready(READY_LOW)
    run.status(states=[STATE_DUMPING])
    run.wait_ns(500)
    run.script.send(window_words(run.next_tag(), 3, 4, 100, 0, 0, 8), wait=False)
    run.script.reset(RESET_CORE, after_results=3, after_commands=2, phase_ps=4321)
    run.model.reset()
    run.now = 0.0
    run.script.ready(READY_HIGH)

    # First access in the first cycle of cmd_ready, then a whole search
    run.status()
    run.drain()
    start = 6
    source = SignalSource(satellites, noise=1.0, seed=52)
    windows = {0: fine_window(satellites[0], start, 18, 36),
               4: fine_window(satellites[0], start, 2, 8)}
    config = Config(coherent_blocks=1, noncoherent_count=4, mode=1, dump_gap_blocks=2,
                    dump_shift=0)
    run.at(1)
    run.configure(config, windows)
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()

    # rst_n alone at each half fe cycle of a block hand-off of an armed search
    run.script.note("core_reset: rst_n swept over a block hand-off")
    steps = 16
    run.model.reset()
    expected = run.model.status(0)
    run.script.call(CALL_RESET_SWEEP, [steps, 15273, 0, RESET_CORE,
                                       expected.words[1], expected.masks[1], SWEEP_HANDOFF])
    run.script.epoch += steps
    run.now = 0.0

    # A START with nothing loaded since the reset runs on the reset values:
    # one coarse interval of one block on PRN 1, whose sums the model gives
    run.script.note("core_reset: search on the reset configuration and window table")
    start = 7
    satellite = Satellite(1, code_phase_for(start, 700.0), doppler_hz=0.0, amplitude=1.0)
    source = SignalSource([satellite], noise=0.2, seed=53)
    run.at(1)
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()

    # Both flags set and held through ABORT and a host reset, then cleared by rst_n
    run.script.note("core_reset: both flags set, then host_rst_n and rst_n")
    clip_and_abort(run, 0.5, dump_shift=0)
    run.script.reset(RESET_HOST, phase_ps=6100)
    run.status()
    run.drain()
    run.script.reset(RESET_CORE, phase_ps=1700)
    run.model.reset()
    run.now = 0.0
    run.status()
    run.drain()
    return run


def host_reset():
    run = Run("host_reset", "high", watchdog_us=2500)
    config = Config(coherent_blocks=1, noncoherent_count=1, mode=1, dump_gap_blocks=2,
                    dump_shift=0)
    satellite = Satellite(19, 0.0, doppler_hz=-600.0, amplitude=0.8)
    source = SignalSource([satellite], noise=1.0, seed=61)
    run.at(1)
    run.configure(config, {})

    def arm(start, target):
        window = fine_window(satellite, start, target, 12)
        run.command(window_words(run.next_tag(), 0, window.prn, window.phase, window.doppler,
                                 window.code_rate, window.bins))
        run.start(start, source)

    start = 7
    arm(start, 4)
    for words_taken in range(3):
        # The PEAKS wait in the result stream while the next search starts
        run.script.ready(READY_LOW)
        run.finish()
        run.wait_result(run.search_end)
        run.wait_ns(1500)
        run.at(run.block + 1, 0.2, deadline=True)
        start = run.block + 6
        arm(start, 5 + words_taken)
        # The START must have executed before the host reset, or it is lost with the link
        run.wait_ns(1500)
        run.script.note(f"host_reset: host_rst_n after {words_taken} words of a PEAKS packet")
        run.script.reset(RESET_HOST, after_results=words_taken, phase_ps=1000 + 3000 * words_taken)
        run.status(armed=True)
        run.script.ready(READY_HIGH)
        run.drain()

    # Host reset in a STATUS response, the search going on
    run.at(start, 0.2)
    run.script.note("host_reset: host_rst_n after 3 words of a STATUS response")
    run.script.ready(READY_LOW)
    run.status()
    run.wait_ns(400)
    run.script.reset(RESET_HOST, after_results=3, phase_ps=7000)
    run.script.ready(READY_HIGH)
    run.status()
    run.finish()
    run.drain(run.search_end)

    # A read-out cut by a host reset, then read again
    run.script.note("host_reset: host_rst_n during BINS, then READ_BINS again")
    run.script.ready(READY_LOW)
    run.read_bins(0, 256)
    run.wait_ns(1000)
    run.script.reset(RESET_HOST, after_results=10, phase_ps=5000)
    run.script.ready(READY_HIGH)
    run.read_bins(0, 256)
    run.status()
    run.drain()

    # Host reset as the first PEAKS of sixteen windows arrives. The rest of
    # the set is dropped, the search ends, and its sums stay readable.
    run.script.note("host_reset: host_rst_n in the reporting state of sixteen windows")
    start = run.block + 7
    satellites = [Satellite(9, code_phase_for(start, 1800.0), doppler_hz=-1100.0, amplitude=1.0),
                  Satellite(20, code_phase_for(start, 550.0), doppler_hz=2700.0, amplitude=1.0)]
    source = SignalSource(satellites, noise=1.0, seed=62)
    sizes = [60, 32, 60, 60, 36, 60, 60, 60, 60, 60, 28, 60, 60, 60, 60, 48]
    config = Config(coherent_blocks=2, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                    dump_shift=2)
    run.configure(config, spread_windows(satellites, start, sizes))
    run.at(run.block + 1, 0.3, deadline=True)
    plan = run.start(start, source)
    run.expect_prefix()
    run.wait_first_peaks()
    run.script.reset(RESET_HOST, phase_ps=2500)
    run.script.end_prefix(len(plan.entries))
    run.status(states=[STATE_REPORTING, STATE_IDLE])
    run.done()
    run.drain()
    run.wait_ns(run.report_ns())
    run.status()
    run.read_bins(0, 2048)
    run.drain(run.now + 6)

    # Host reset in a WINDOW packet: after two of its five words, with the
    # decoder waiting for the third, and after four, with words still in the
    # FIFO. The partial command is dropped, so the table keeps window 3 and
    # the next search reports on it unchanged.
    kept = run.model.windows[3]
    moved = Window(kept.prn % 32 + 1, (kept.phase + 200) % CODE_PHASES, kept.doppler ^ 0x00800000,
                   kept.code_rate, 40)
    moved_words = window_words(run.next_tag(), 3, moved.prn, moved.phase, moved.doppler,
                               moved.code_rate, moved.bins)
    run.script.note("host_reset: host_rst_n after 2 words of a WINDOW packet")
    run.script.send(moved_words[:2])
    run.wait_ns(500)
    run.script.reset(RESET_HOST, phase_ps=3500)
    run.status()
    run.drain()
    run.script.note("host_reset: host_rst_n after 4 words of a WINDOW packet")
    moved_words[0] = header(OP_WINDOW, run.next_tag(), 4)
    run.script.send(moved_words, wait=False)
    run.script.reset(RESET_HOST, after_commands=4, phase_ps=500)
    run.status()
    run.drain()

    # The next search reports in full
    run.at(run.block + 1, 0.3, deadline=True)
    start = run.block + 6
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()

    # ABORT in a sweep whose writes keep clipping, so that the flags that it
    # leaves stand through the host resets below
    abort_in_sweep(run, SWEEP_ABORT_NS[2])
    run.status()
    run.drain()

    # host_rst_n alone at each host cycle of a STATUS exchange
    run.script.note("host_reset: host_rst_n swept over a command crossing")
    expected = run.model.status(0)
    run.script.call(CALL_RESET_SWEEP, [24, 19231, 1300, RESET_HOST,
                                       expected.words[1], expected.masks[1], SWEEP_STATUS])

    # The sweep's 24 steps take under a block each
    run.now += 24
    run.script.note("host_reset: a search that never clips after the ABORT")
    quiet_search(run)
    return run


def both_resets(seed):
    rate = "high" if seed == 1 else "low"
    run = Run(f"both_resets_{seed}", rate, watchdog_us=400)
    run.script.note(f"both_resets: random traffic at {rate} rate, then both resets")
    run.at(1)
    run.script.call(CALL_RANDOM_TRAFFIC, [20000])
    run.script.reset(RESET_BOTH, phase_ps=3000 + 5000 * seed)
    run.model.reset()
    run.now = 0.0
    run.script.ready(READY_HIGH)
    run.script.valid(VALID_ALWAYS)
    run.status()
    run.drain()

    # Reset at each host cycle of a STATUS exchange, the command's crossing and
    # the response's; seed 2 steps at another phase
    expected = run.model.status(0)
    steps = 32 if rate == "high" else 44
    run.script.note(f"both_resets: reset swept over {steps} cycles of a STATUS exchange")
    run.script.call(CALL_RESET_SWEEP, [steps, 19231, 700 * seed, RESET_BOTH,
                                       expected.words[1], expected.masks[1], SWEEP_STATUS])
    run.script.epoch += steps
    run.model.reset()
    run.now = 0.0

    # A short search after it all
    start = 7
    satellite = Satellite(2, code_phase_for(start, 640.0), doppler_hz=1000.0, amplitude=0.8)
    source = SignalSource([satellite], noise=1.0, seed=70 + seed)
    config = Config(coherent_blocks=1, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                    dump_shift=0)
    run.at(1)
    run.configure(config, {6: fine_window(satellite, start, 7, 20)})
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()
    return run


# START after ABORT: waits after the start of a block, in ns
RESTART_STEPS = 30
RESTART_FIRST_NS = 3648
RESTART_STEP_NS = 4


def errors():
    run = Run("errors", "high", watchdog_us=5000)
    run.at(1, 0.1)
    run.status()

    run.script.note("errors: unknown opcodes, payload dropped")
    run.command([header(0x07, run.next_tag(), 2), 0x05000000, 0x12345678])
    run.command([header(0x00, run.next_tag(), 0)])
    run.command([header(0xFF, run.next_tag(), 1), header(OP_STATUS, 0x44, 0)])
    run.status()

    run.script.note("errors: wrong lengths, payload dropped")
    run.command([header(0x01, run.next_tag(), 3), 0x00010001, 0x00000200,
                 header(OP_STATUS, 0x45, 0)])
    run.command([header(OP_STATUS, run.next_tag(), 1), header(OP_STATUS, 0x46, 0)])
    run.command([header(OP_ABORT, run.next_tag(), 2), header(OP_ABORT, 0x47, 0),
                 header(OP_STATUS, 0x48, 0)])
    run.command([header(OP_START, run.next_tag(), 0)])
    run.command([header(0x02, run.next_tag(), 5), 0x00010000, 0, 0, 8, 0])
    run.command([header(0x06, run.next_tag(), 2), 0x00040000, 0])
    run.status()

    run.script.note("errors: fields out of range")
    for fields in ((0, 1, 0, 2, 0, 0), (1, 0, 0, 2, 0, 0), (4096, 1, 0, 2, 0, 0),
                   (1, 1, 0, 2, 0, 1 << 17), (1, 1, 0, 2, 0, 1 << 5), (1, 1, 0, 2, 0, 1 << 31)):
        run.command(config_words(run.next_tag(), *fields))
    for fields in ((0, 0, 5, 0, 0, 8, 0), (0, 33, 5, 0, 0, 8, 0), (0, 1, 2046, 0, 0, 8, 0),
                   (0, 1, 2047, 0, 0, 8, 0), (0, 1, 5, 0, 0, 2, 0), (0, 1, 5, 0, 0, 64, 0),
                   (0, 1, 5, 0, 0, 62, 0), (0, 1, 5, 0, 0, 8, 1 << 31),
                   (0, 1, 5, 0, 0, 8, 1 << 12), (0, 1, 5, 0, 0, 8, 1 << 22)):
        run.command(window_words(run.next_tag(), *fields))
    run.command([header(0x02, run.next_tag(), 4), 0x00010005, 0, 0, 0x108])
    for first, count in ((2, 4), (0, 6), (0, 0), (2044, 8), (0, 4092)):
        run.read_bins(first, count)
    run.status()

    run.script.note("errors: fine START with no window on")
    run.at(2, 0.1)
    config = Config(coherent_blocks=1, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                    dump_shift=0)
    run.command(config_words(run.next_tag(), 1, 2, 1, 2, 0))
    run.command(start_words(run.next_tag(), 8))
    run.status()

    run.script.note("errors: START block not ahead by 5 to 2^31 - 1")
    start = 10
    satellite = Satellite(27, code_phase_for(start, 950.0), doppler_hz=-2300.0, amplitude=0.8)
    source = SignalSource([satellite], noise=1.0, seed=81)
    windows = {0: fine_window(satellite, start, 9, 20), 7: fine_window(satellite, start, 1, 4)}
    run.configure(config, windows)
    run.at(3, 0.1, deadline=True)
    for lead in (0, 1, 2, 3, 4, 2**31, 2**32 - 1):
        run.command(start_words(run.next_tag(), (3 + lead) % 2**32))

    run.script.note("errors: commands in the wrong state, under back-pressure")
    run.script.ready(READY_RANDOM, 40)
    run.script.valid(VALID_RANDOM, 60)
    run.at(4, 0.1, deadline=True)
    run.start(start, source)
    run.command(start_words(run.next_tag(), start + 1))
    run.status(armed=True)
    run.at(start, 0.3)
    run.command(config_words(run.next_tag(), 3, 1, 0, 1, 4))
    run.command(window_words(run.next_tag(), 0, 5, 0, 0, 0, 60))
    run.read_bins(0, 64)
    run.command(start_words(run.next_tag(), start + 9))
    run.status()
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()
    run.script.ready(READY_HIGH)
    run.script.valid(VALID_ALWAYS)

    run.script.note("errors: ABORT during a search, while armed and in idle")
    run.at(run.block + 1, 0.1, deadline=True)
    start = run.block + 6
    run.start(start, source)
    run.at(start + 1, 0.3)
    run.command(abort_words(run.next_tag()))
    run.status()
    run.drain()
    run.at(start + 2, 0.1, deadline=True)
    run.command(abort_words(run.next_tag()))
    run.status()
    start = run.block + 12
    run.start(start, source)
    run.command(abort_words(run.next_tag()))
    run.status()
    run.drain()

    # No PEAKS may come from the cancelled search
    run.at(start + 3, 0.1)
    run.script.note("errors: READ_BINS then START with res_ready low")
    start = run.block + 6
    satellite = Satellite(10, code_phase_for(start, 333.0), doppler_hz=700.0, amplitude=0.8)
    source = SignalSource([satellite], noise=1.0, seed=82)
    coarse = Config(coherent_blocks=1, noncoherent_count=2, mode=0, dump_gap_blocks=2,
                    dump_shift=2)
    run.configure(coarse, {0: Window(10, 0, doppler_word(700.0), 0, 0)})
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    start = run.block + 14
    satellite = Satellite(27, code_phase_for(start, 950.0), doppler_hz=-2300.0, amplitude=0.8)
    source = SignalSource([satellite], noise=1.0, seed=83)
    windows = {0: fine_window(satellite, start, 9, 20), 7: fine_window(satellite, start, 1, 4)}
    run.configure(config, windows)

    # STATUS keeps the mode of the last search until the next START
    run.status()
    run.drain()
    run.script.ready(READY_LOW)
    run.at(run.block + 1, 0.1, deadline=True)
    run.read_bins(0, 2048)
    run.start(start, source)
    run.finish()
    run.wait_ns(2 * BLOCK_NS)
    run.script.ready(READY_HIGH)
    run.drain(run.search_end)
    run.status()
    run.drain()

    # ABORT as soon as the first PEAKS of sixteen windows arrives, while the
    # rest are still being read back
    run.script.note("errors: ABORT in the reporting state of sixteen windows")
    start = run.block + 7
    satellites = [Satellite(4, code_phase_for(start, 1400.0), doppler_hz=2000.0, amplitude=1.0),
                  Satellite(15, code_phase_for(start, 90.0), doppler_hz=-900.0, amplitude=1.0),
                  Satellite(26, code_phase_for(start, 700.0), doppler_hz=300.0, amplitude=1.0)]
    source = SignalSource(satellites, noise=1.0, seed=84)
    sizes = [60, 60, 56, 60, 48, 60, 60, 52, 60, 44, 60, 60, 60, 40, 60, 60]
    config = Config(coherent_blocks=1, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                    dump_shift=1)
    run.configure(config, spread_windows(satellites, start, sizes))
    run.at(run.block + 1, 0.3, deadline=True)
    plan = run.start(start, source)
    run.expect_prefix()
    run.wait_first_peaks()
    run.command(abort_words(run.next_tag()))
    run.pending = None
    run.status()
    run.script.drain(drain_time(2), responses_only=True)
    run.wait_ns(run.report_ns())
    run.script.end_prefix(len(plan.entries))

    # The table stands, and the next search reports in full
    run.at(run.block + 1, 0.3, deadline=True)
    start = run.block + 6
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.read_bins(0, 256)
    run.drain()

    # ABORT and START back to back, the START landing anywhere in about ten
    # core cycles around the hand-off of the aborted search's third block. A
    # block offered in the START's own cycle must be judged against the new
    # search's numbers, so it is dropped as before the start block.
    run.script.note("errors: ABORT and START back to back across a block hand-off")
    config = Config(coherent_blocks=4, noncoherent_count=2, mode=1, dump_gap_blocks=0,
                    dump_shift=2)
    run.configure(config, {index: Window() for index in range(1, 16)})
    for step in range(RESTART_STEPS):
        wait_ns = RESTART_FIRST_NS + RESTART_STEP_NS * step
        run.script.note(f"errors: ABORT {wait_ns} ns into the third block")
        run.at(run.block + 1, 0.1, deadline=True)
        first = run.block + 6
        second = first + 11
        satellite = Satellite(20 + step % 8, code_phase_for(second, 200.0 + 61.0 * step),
                              doppler_hz=-1900.0 + 130.0 * step, amplitude=1.2)
        source = SignalSource([satellite], noise=1.0, seed=200 + step)
        run.configure(config, {0: fine_window(satellite, second, 5 + step % 13, 24)})
        run.start(first, source)
        run.at(first + 2, 0.0)
        run.wait_ns(wait_ns)
        run.command(abort_words(run.next_tag()), wait=False)
        run.start(second, source)
        run.finish()
        run.drain(run.search_end)
        run.status()
        run.read_bins(0, 24)
        run.drain()
    return run


def saturation():
    run = Run("saturation", "high", watchdog_us=6500)
    run.script.note("saturation: noncoherent sums past 16 bits, banks from random contents")
    run.at(1)

    # Only the strong bin passes 65535, in the second interval
    start = 7
    satellite = Satellite(31, code_phase_for(start, 1500.0), doppler_hz=1800.0, amplitude=3.0)
    source = SignalSource([satellite], noise=0.4, seed=91)
    config = Config(coherent_blocks=8, noncoherent_count=3, mode=0, dump_gap_blocks=2,
                    dump_shift=4)
    run.configure(config, {0: Window(31, 0, doppler_word(1800.0), 0, 0)})
    run.start(start, source)
    result = run.finish()
    assert result.peak_bins[0][0] == 1500 and result.noncoherent[1500] == 65535
    assert result.noncoherent[result.peak_bins[0][1]] < 65535
    run.drain(run.search_end)
    run.status()
    run.read_bins(2032, 16)
    run.read_bins(1488, 24)
    run.read_bins(0, 64)
    run.drain()

    # Every interval's power saturates as well, and saturated bins tie
    start = run.block + 7
    satellite = Satellite(31, code_phase_for(start, 700.0), doppler_hz=1800.0, amplitude=3.0)
    source = SignalSource([satellite], noise=0.4, seed=92)
    run.configure(Config(coherent_blocks=3, noncoherent_count=3, mode=0, dump_gap_blocks=2,
                         dump_shift=0), {})
    run.start(start, source)
    result = run.finish()
    first, second = result.peak_bins[0]
    assert result.noncoherent[first] == 65535 and result.noncoherent[second] == 65535
    run.drain(run.search_end)
    run.status()
    run.read_bins(2032, 16)
    run.read_bins(688, 24)
    run.drain()

    # The code 0.2 chip after bin 0 and 0.2 chip before it. The peaks are two
    # distinct adjacent bins, the second across the end of the code period in
    # the second search, and the bins after 2045 stay out of the window.
    run.script.note("saturation: coarse searches with the code 0.2 chip from the wrap")
    for half_chips, seed, peaks in ((0.4, 93, (0, 1)), (2045.6, 94, (0, 2045))):
        start = run.block + 7
        satellite = Satellite(14, code_phase_for(start, half_chips), doppler_hz=-900.0,
                              code_rate=0.0, amplitude=1.0)
        source = SignalSource([satellite], noise=1.0, seed=seed)
        run.configure(Config(coherent_blocks=4, noncoherent_count=2, mode=0, dump_gap_blocks=2,
                             dump_shift=4), {0: Window(14, 0, doppler_word(-900.0), 0, 0)})
        run.start(start, source)
        result = run.finish()
        assert result.peak_bins[0] == peaks, result.peak_bins
        assert result.noncoherent[peaks[1]] < result.noncoherent[0] < 65535
        run.drain(run.search_end)
        run.read_bins(2040, 8)
        run.read_bins(0, 8)
        run.drain()

    last_coherent_write(run)
    last_dump_group(run)
    dump_abort(run)
    for wait_ns in SWEEP_ABORT_NS[:2]:
        abort_in_sweep(run, wait_ns)
        quiet_restart(run)
    return run


def last_coherent_write(run):
    """A search whose last block alone clips, its sums at the limits exactly
    one block before, then a search that never clips on the same bins."""
    run.script.note("saturation: coherent sums clipped by the last write of the search only")
    blocks = 347
    i_dots = dots_reaching(32767, blocks - 1) + [96]
    q_dots = dots_reaching(-32768, blocks - 1) + [0]
    config = Config(coherent_blocks=blocks, noncoherent_count=1, mode=1, dump_gap_blocks=2,
                    dump_shift=16)
    run.configure(config, clip_windows())
    run.at(run.block + 1, 0.3, deadline=True)
    start = run.block + 6
    source = SteeredSource(CLIP_PRN, CLIP_PHASE, start, dict(enumerate(zip(i_dots, q_dots))))
    run.start(start, source)
    run.status(armed=True)
    result = run.expect_peaks()
    assert result.coherent_clip_blocks == [start + blocks - 1], result.coherent_clip_blocks
    assert not result.noncoherent_clip
    assert result.noncoherent[CLIP_BIN] == (32767 ** 2 + 32768 ** 2) >> 16

    # While the last block comes in, the sums stand at 32767 and -32768, which is no clip
    run.at(start + blocks - 1, 0.3, deadline=True)
    run.status(flags=(False, False))
    run.done()
    run.drain(run.search_end)
    run.status()
    run.read_bins(0, 8)
    run.read_bins(1792, 8)
    run.drain()

    run.script.note("saturation: one-block intervals over the clipped bins")
    quiet_search(run)


def last_dump_group(run):
    """Noncoherent sums at 65535 exactly, then a clip in the last group of
    four of the last dump only, in window 15 after the 60 bins of window 0."""
    windows = {index: Window() for index in range(16)}
    windows[0] = Window(CLIP_PRN, (CLIP_PHASE + 700) % CODE_PHASES, 0, 0, 60)
    windows[15] = Window(CLIP_PRN, CLIP_PHASE - CLIP_BIN, 0, 0, 4)
    last = 256 * 7 + CLIP_BIN

    # N + P = 65535 from P = 97^2 + 142^2 and 129^2 + 139^2 is no clip
    run.script.note("saturation: noncoherent sum at 65535 exactly")
    run.configure(Config(coherent_blocks=2, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                         dump_shift=0), windows)
    run.at(run.block + 1, 0.3, deadline=True)
    start = run.block + 6
    dots = limit_dots(2, 97, 142, [])
    dots.update({4 + offset: pair for offset, pair in limit_dots(2, 129, 139, []).items()})
    run.start(start, SteeredSource(CLIP_PRN, CLIP_PHASE, start, dots))
    result = run.finish()
    assert result.noncoherent[last] == 65535 and not result.noncoherent_clip
    run.drain(run.search_end)
    run.status()
    run.read_bins(1792, 4)
    run.drain()

    # P = (459^2 + 560^2) >> 3 = 65535 is no clip, and the next dump carries
    run.script.note("saturation: power at 65535 exactly, then a clip in the last dump group")
    run.configure(Config(coherent_blocks=6, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                         dump_shift=3), windows)
    run.at(run.block + 1, 0.3, deadline=True)
    start = run.block + 6
    dots = limit_dots(6, 459, 560, [])
    dots.update({8 + offset: pair for offset, pair in limit_dots(6, 20, 0, []).items()})
    run.start(start, SteeredSource(CLIP_PRN, CLIP_PHASE, start, dots))
    result = run.expect_peaks()
    assert result.dump_clip_bins == {1: [last]}, result.dump_clip_bins
    assert not result.coherent_clip
    run.at(start + 10, 0.3, deadline=True)
    run.status(flags=(False, False))
    run.done()
    run.drain(run.search_end)
    run.status()
    run.read_bins(1792, 4)
    run.drain()
    quiet_search(run)


# ABORT in the second dump of a coarse search, in which about half of the
# groups of four clip and no six groups in a row go without. The waits count
# from the end of the last block, whose sweep takes 3.1 us and its dump 6.3.
DUMP_ABORT_NS = (3300, 4400, 5500, 6600, 7700)


def dump_abort(run):
    for step, wait_ns in enumerate(DUMP_ABORT_NS):
        run.script.note(f"saturation: ABORT {wait_ns} ns into a dump that keeps clipping")
        run.configure(Config(coherent_blocks=6, noncoherent_count=2, mode=0, dump_gap_blocks=2,
                             dump_shift=0), {0: Window(CLIP_PRN, 0, 0, 0, 0)})
        run.at(run.block + 1, 0.3, deadline=True)
        start = run.block + 6
        run.start(start, ChipSource(120 + step))
        result = run.model.prediction
        assert not result.coherent_clip and result.noncoherent_clip_intervals == [0, 1]
        run.status(armed=True)
        run.at(start + 14, 0.0)
        run.wait_ns(wait_ns)

        # The STATUS just ahead of the ABORT shows that it came in the dump
        run.status(wait=False, states=[STATE_DUMPING], flags=(False, True))
        run.command(abort_words(run.next_tag()))
        run.model.flags = (False, True)
        run.status()
        run.drain()
        quiet_search(run)


def coarse_low_discards(plan, start, design, latency, overhead, free_latency, dump_extra,
                        held=False):
    """Interval blocks that a plausible low-rate implementation drops.

    Block b fills from cycle 128 b to 128 (b + 1). The front needs a free
    buffer at the start of the block (design "start") or at its end (design
    "end"), the core takes a complete block latency cycles after it is
    complete and frees its buffer free_latency cycles later, and a coarse
    sweep takes 256 + overhead cycles. With held, a block of the search that
    arrives during a sweep keeps its buffer until the sweep ends, even when
    it is then dropped.
    """
    cycles = 128
    config = plan.config
    members = set(plan.all_interval_blocks(start))
    last_of_interval = {plan.interval_blocks(start, interval)[-1]
                        for interval in range(config.noncoherent_count)}
    buffer_free = [0, 0]
    core_free = 0
    sweep_end = 0
    dump_end = 0
    discards = set()
    for block in range(start - 2, plan.last_block(start) + 1):
        need = cycles * block if design == "start" else cycles * (block + 1)
        ready = cycles * (block + 1) + latency
        free = [index for index in range(2) if buffer_free[index] <= need]
        if not free:
            if block in members:
                discards.add(block)
            continue
        buffer = free[0]
        if block not in members or ready < dump_end:
            if block in members:
                discards.add(block)
            decided = max(ready, sweep_end) if held and block >= start else ready
            buffer_free[buffer] = decided + free_latency
            continue
        take = max(ready, core_free)
        buffer_free[buffer] = take + free_latency
        core_free = take + 256 + overhead
        sweep_end = core_free
        if block in last_of_interval:
            dump_end = core_free + 512 + dump_extra
            core_free = dump_end
    return frozenset(discards)


def expect_any_discards(run, plan, start):
    """Expects the running coarse search's PEAKS under every discard set that
    a plausible implementation gives, and ends the search; returns the sets."""
    outcomes = {}
    for design, latency, overhead, free_latency, dump_extra, held in itertools.product(
            ("start", "end"), (2, 4, 7, 10), range(0, 64, 3), (1, 3, 5), (0, 60), (False, True)):
        discards = coarse_low_discards(plan, start, design, latency, overhead, free_latency,
                                       dump_extra, held)
        outcomes.setdefault(discards, []).append((design, latency, overhead))
    alternatives = []
    flags = set()
    blocks = run.script.block_data()
    tag = run.model.search[2]
    for discards in sorted(outcomes, key=lambda item: (len(item), sorted(item))):
        if not discards:
            continue
        result = run_search(plan, start, blocks, discards, tag=tag)
        flags.add(result.flags)
        words = [word for packet in result.packets for word in packet]
        alternatives.append((result.discarded, result.correlated, words))
        run.script.note(f"{run.name}: discard set {len(alternatives) - 1} is blocks "
                        + " ".join(f"S+{block - start}" for block in sorted(discards)))

    result = run.model.search_result(blocks, sorted(outcomes)[0])
    run.script.expect(Expected(result.packets[0], [MASK32, 0, 0]), search=True, capture=True)
    run.bound_peaks()
    run.model.complete(result)
    run.model.counters_known = False
    run.model.known[:] = False

    # A flag is known where every discard set gives it
    run.model.flags = tuple(bits[0] if len(set(bits)) == 1 else None for bits in zip(*flags))
    run.drain(run.search_end)
    run.status(overrun_known=False)
    run.drain()
    config = plan.config
    run.script.expect_counters(1, len(plan.all_interval_blocks(start)),
                               config.noncoherent_count, plan.used_bins)
    run.script.match_alternatives(alternatives)
    return [discards for discards in outcomes if discards]


def coarse_low():
    run = Run("coarse_low", "low", watchdog_us=900)
    start = 7
    satellite = Satellite(6, code_phase_for(start, 1111.4), doppler_hz=-2700.0, amplitude=0.9)
    source = SignalSource([satellite], noise=1.0, seed=101)
    config = Config(coherent_blocks=6, noncoherent_count=2, mode=0, dump_gap_blocks=12,
                    dump_shift=3)
    run.script.note("coarse_low: coarse search at low rate, sweeps longer than a block")
    run.at(1)
    run.configure(config, {0: Window(6, 0, doppler_word(-2700.0), 0, 0)})
    run.at(2, 0.3, deadline=True)
    run.command(start_words(run.next_tag(), start - 1))
    plan = run.start(start, source)

    # Every discard set that a plausible implementation gives, with its PEAKS
    expect_any_discards(run, plan, start)

    # No gap: the blocks that arrive during a sweep or a dump are discarded,
    # and an interval that loses all of its blocks goes without a dump. The
    # final interval is one of them, so the search reports after the dump of
    # an earlier one.
    run.script.note("coarse_low: no dump gap, whole intervals discarded")
    start = run.block + 8
    satellite = Satellite(23, code_phase_for(start, 604.6), doppler_hz=1500.0, amplitude=0.9)
    source = SignalSource([satellite], noise=1.0, seed=102)
    config = Config(coherent_blocks=2, noncoherent_count=8, mode=0, dump_gap_blocks=0,
                    dump_shift=3)
    run.configure(config, {0: Window(23, 0, doppler_word(1500.0), 0, 0)})
    run.at(run.block + 1, 0.3, deadline=True)
    plan = run.start(start, source)
    outcomes = expect_any_discards(run, plan, start)
    final = set(plan.interval_blocks(start, config.noncoherent_count - 1))
    skipped = [[interval for interval in range(config.noncoherent_count)
                if set(plan.interval_blocks(start, interval)) <= discards]
               for discards in outcomes]
    assert all(final <= discards for discards in outcomes)
    assert all(len(intervals) >= 4 for intervals in skipped), skipped
    return run


# Doppler words of the table sweep, window 0 first. They were drawn so that
# over 64 blocks each lane's two windows visit at least 108 of the 256 rotation
# table entries, and the sixteen windows all of them.
SWEEP_DOPPLER_WORDS = (
    0x1C1999FF, 0xB44461FB, 0xE6F3A95A, 0xBA40D604, 0xEBA97E27, 0xE464BB3E, 0xD1D6550A, 0xC844C333,
    0xD7F9B2D8, 0x900ED69C, 0x72A9D0C9, 0xD146D63E, 0x26BE61DC, 0x28800C1C, 0xED59DADA, 0x8D4D20F1,
)


def table_entries(doppler, offsets):
    """Rotation table entries that a window visits at the given block offsets."""
    return {((offset * doppler) % 2**32) >> 24 for offset in offsets}


def code_doppler():
    run = Run("code_doppler", "high", watchdog_us=900)

    # Coarse bins wrap past 2045 while the code shift runs down and then up,
    # the second search with its signal in the last bins of the window
    config = Config(coherent_blocks=3, noncoherent_count=3, mode=0, dump_gap_blocks=2,
                    dump_shift=3)
    for rate, half_chips in ((-0.4, 1.3), (0.45, 2040.7)):
        start = run.block + 7
        satellite = Satellite(16, code_phase_for(start, half_chips, rate / 8), doppler_hz=-1300.0,
                              amplitude=1.2, code_rate=rate / 8)
        source = SignalSource([satellite], noise=1.0, seed=111)
        run.script.note(f"code_doppler: coarse window, {rate} half chips a block")
        run.at(run.block + 1)
        run.configure(config, {0: Window(16, 0, doppler_word(-1300.0), code_rate_word(rate / 8),
                                         0)})
        run.start(start, source)
        result = run.finish()
        assert all(abs(peak - int(half_chips)) <= 2 for peak in result.peak_bins[0]), \
            result.peak_bins
        run.drain(run.search_end)
        run.status()
        run.read_bins(0, 16)
        run.read_bins(2016, 32)
        run.drain()

    # Fine windows whose bins wrap from 2045 to 0
    start = run.block + 7
    satellites = [Satellite(21, code_phase_for(start, 2040.0), doppler_hz=2900.0, amplitude=1.2,
                            code_rate=0.3 / 8),
                  Satellite(11, code_phase_for(start, 3.0), doppler_hz=-450.0, amplitude=1.2,
                            code_rate=-0.7 / 8)]
    source = SignalSource(satellites, noise=1.0, seed=112)
    windows = {0: fine_window(satellites[0], start, 10, 28),
               1: fine_window(satellites[1], start, 20, 32),
               15: fine_window(satellites[1], start, 2, 8)}
    run.script.note("code_doppler: fine windows across the code period's end")
    run.configure(Config(coherent_blocks=2, noncoherent_count=4, mode=1, dump_gap_blocks=1,
                         dump_shift=2), windows)
    run.start(start, source)
    run.finish()
    run.drain(run.search_end)
    run.status()
    run.drain()

    # Table sweep: sixteen windows on one strong signal with no Doppler, each
    # rotated by a Doppler word that moves the table index its own way. The
    # dot products are large enough that a table entry one step off changes
    # the sums almost every time.
    start = run.block + 7
    satellite = Satellite(7, code_phase_for(start, 1500.4), amplitude=2.0, carrier_phase=0.125)
    source = SignalSource([satellite], noise=0.5, seed=113)
    config = Config(coherent_blocks=64, noncoherent_count=1, mode=1, dump_gap_blocks=2,
                    dump_shift=3)
    windows = {}
    for index, doppler in enumerate(SWEEP_DOPPLER_WORDS):
        window = fine_window(satellite, start, 3, 8)
        window.doppler = doppler
        windows[index] = window
    offsets = range(config.coherent_blocks)
    lanes = [table_entries(SWEEP_DOPPLER_WORDS[lane], offsets)
             | table_entries(SWEEP_DOPPLER_WORDS[lane + 8], offsets) for lane in range(8)]
    assert min(len(entries) for entries in lanes) >= 108 and len(set().union(*lanes)) == 256
    run.script.note("code_doppler: every rotation table entry on a strong signal")
    run.configure(config, windows)
    run.start(start, source)
    result = run.finish()
    assert max(packet[2] >> 16 for packet in result.packets) < 65535
    run.drain(run.search_end)
    run.status()
    for lane in range(8):
        run.read_bins(256 * lane, 16)
    run.drain()
    return run


RUNS = {
    "workload": workload,
    "fine_low": fine_low,
    "idle": idle,
    "rate_switch": rate_switch,
    "core_reset": core_reset,
    "host_reset": host_reset,
    "both_resets_1": lambda: both_resets(1),
    "both_resets_2": lambda: both_resets(2),
    "errors": errors,
    "saturation": saturation,
    "coarse_low": coarse_low,
    "code_doppler": code_doppler,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=os.path.normpath(default_out),
                        help="folder for the case files")
    parser.add_argument("runs", nargs="*", help="runs to write, default all")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, builder in RUNS.items():
        if args.runs and name not in args.runs:
            continue
        run = builder()
        run.write(args.out)
        print(f"{name}: {len(run.script.words)} words")


if __name__ == "__main__":
    main()
