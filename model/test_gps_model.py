"""Unit tests of the reference model."""

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gps_model import (COARSE_BINS, COS_TABLE, ERR_LENGTH, ERR_OPCODE, ERR_PARAMETER,
                       ERR_START_BLOCK, ERR_STATE, OP_STATUS, RES_BINS, RES_ERROR, SIN_TABLE,
                       Config, Correlator, SearchPlan, Window, code_shift, config_words,
                       discarded_blocks, gold_code, header, mix, partial_sums, read_bins_words,
                       rotation, run_search, sample_values, start_lead_blocks, start_words,
                       status_words, steered_block, sweep_cycles, two_peaks, window_slots,
                       window_words)
from make_cases import CLIP_PHASE, SteeredSource, limit_dots, staggered_windows
from signal_source import Satellite, SignalSource, code_rate_word, doppler_word


def first_chips_octal(prn):
    chips = gold_code(prn)[:10]
    return format(int("".join(str(chip) for chip in chips), 2), "o")


def windows_with(entries):
    windows = [Window() for _ in range(16)]
    for index, window in entries.items():
        windows[index] = window
    return windows


# Replica

def test_prn1_first_chips_are_1440_octal():
    assert first_chips_octal(1) == "1440"


@pytest.mark.parametrize("prn, octal", [(2, "1620"), (5, "1133"), (10, "1504"), (17, "1156"),
                                        (23, "1063"), (29, "1127"), (32, "1712")])
def test_first_chips_of_other_prns(prn, octal):
    assert first_chips_octal(prn) == octal


def test_gold_codes_have_three_valued_cross_correlation():
    codes = [1 - 2 * gold_code(prn) for prn in range(1, 33)]
    for code in codes:
        assert code.sum() == -1
    for shift in (0, 1, 77, 500):
        values = {int(np.dot(codes[0], np.roll(codes[7], shift))),
                  int(np.dot(codes[3], np.roll(codes[20], shift)))}
        assert values <= {-65, -1, 63}


# Mixing, rotation and rounding

def test_mixing_follows_the_fs_over_4_table():
    in_phase, quadrature = mix(np.array([3, 1, -3, -1] * 16))
    assert list(in_phase[:4]) == [3, 0, 3, 0]
    assert list(quadrature[:4]) == [0, -1, 0, -1]


def test_rotation_table_corners():
    assert (COS_TABLE[0], SIN_TABLE[0]) == (127, 0)
    assert (COS_TABLE[64], SIN_TABLE[64]) == (0, 127)
    assert (COS_TABLE[128], SIN_TABLE[128]) == (-127, 0)
    assert (COS_TABLE[32], SIN_TABLE[32]) == (90, 90)
    assert (COS_TABLE[160], SIN_TABLE[160]) == (-90, -90)


def test_partial_sums_round_ties_upward():
    # A sample pattern whose I dot product is exactly -64 on every replica chip
    in_phase = np.zeros(64, dtype=np.int64)
    quadrature = np.zeros(64, dtype=np.int64)
    in_phase[0] = -64
    i_part, q_part = partial_sums(1, 0, 0, 0, 1, 0, in_phase * 1, quadrature)
    replica_sign = 1 - 2 * gold_code(1)[0]
    expected = (-64 * replica_sign * 127 + 64) >> 7
    assert i_part[0] == expected
    assert q_part[0] == 0
    assert (-64 * 127 + 64) >> 7 == -63
    for value, rounded in ((64, 1), (-64, 0), (-192, -1), (192, 2)):
        assert (value + 64) >> 7 == rounded


def test_rotation_index_and_code_shift_per_block():
    doppler = 0x0123_4567
    for offset in (1, 5, 40, 300):
        expected = ((offset * doppler) % 2**32) >> 24
        assert rotation(offset, doppler) == (COS_TABLE[expected], SIN_TABLE[expected])
    negative = (-0x0200_0000) & 0xFFFFFFFF
    assert rotation(1, negative) == (COS_TABLE[254], SIN_TABLE[254])

    # The code shift is a floor, so a small negative rate moves a bin at once
    third = 2**32 // 3 + 1
    assert [code_shift(offset, third) for offset in (0, 1, 2, 3, 4)] == [0, 0, 0, 1, 1]
    down = (-third) & 0xFFFFFFFF
    assert [code_shift(offset, down) for offset in (0, 1, 2, 3, 4)] == [0, -1, -1, -2, -2]
    assert code_shift(1, 0xFFFFFFFF) == -1


# Searches

def test_coarse_search_reports_the_true_bin_and_its_neighbour():
    # The code sits 0.2 chip past bin 611, so bins 611 and 612 both see it
    start = 4
    satellite = Satellite(12, 64 * start - 8 * 611.4, doppler_hz=1500.0, amplitude=0.8)
    source = SignalSource([satellite], noise=1.0, seed=5)
    config = Config(coherent_blocks=16, noncoherent_count=2, mode=0, dump_gap_blocks=2,
                    dump_shift=6)
    # Window 0's code phase and bin count do not apply in coarse time
    entry = Window(12, 100, doppler_word(1500.0), 0, 8)
    plan = SearchPlan(config, windows_with({0: entry}))
    result = run_search(plan, start, source.blocks(start, 40))
    assert result.peak_bins[0] == (611, 612)
    assert result.issued == 32 * COARSE_BINS


def test_bin_on_the_code_phase_correlates_every_sample():
    # In phase the signal fills the I samples, a quarter cycle later the Q samples
    start = 6
    for carrier_phase in (0.0, -0.25):
        satellite = Satellite(20, 64 * start - 8 * 1001, amplitude=3.0,
                              carrier_phase=carrier_phase)
        source = SignalSource([satellite], noise=0.0, seed=1)
        in_phase, quadrature = mix(sample_values(source.block(start + 2)))
        i_part, q_part = partial_sums(20, 999, 0, 0, 4, 2, in_phase, quadrature)
        part = i_part if carrier_phase == 0.0 else -q_part
        assert part[2] == (96 * 127 + 64) >> 7
        assert max(abs(part[1]), abs(part[3])) < part[2]


def test_fine_windows_pack_by_lane():
    windows = {0: Window(1, 0, 0, 0, 20), 8: Window(1, 0, 0, 0, 16), 3: Window(1, 0, 0, 0, 4),
               11: Window(1, 0, 0, 0, 60)}
    plan = SearchPlan(Config(mode=1), windows_with(windows))
    bases = {index: base for index, _, base in plan.entries}
    assert bases == {0: 0, 3: 768, 8: 20, 11: 772}
    assert plan.used_bins == 100


def test_long_search_with_code_doppler_keeps_the_peak_on_its_bin():
    # An exaggerated code Doppler moves the code by 2.4 half chips over the search
    start = 0
    code_rate = 1.5e-4
    satellite = Satellite(7, 64 * start - 8 * 300.0, doppler_hz=0.0, amplitude=0.8,
                          code_rate=code_rate)
    source = SignalSource([satellite], noise=1.0, seed=9)
    config = Config(coherent_blocks=10, noncoherent_count=200, mode=1, dump_gap_blocks=0,
                    dump_shift=10)
    blocks = source.blocks(start, 2000)
    tracked = SearchPlan(config, windows_with(
        {0: Window(7, 296, 0, code_rate_word(code_rate), 8)}))
    fixed = SearchPlan(config, windows_with({0: Window(7, 296, 0, 0, 8)}))
    tracked_result = run_search(tracked, start, blocks)
    fixed_result = run_search(fixed, start, blocks)
    assert tracked_result.peak_bins[0][0] == 4
    assert fixed_result.peak_bins[0][0] != 4
    assert tracked_result.noncoherent[4] > 1.2 * fixed_result.noncoherent.max()


def test_coherent_sums_saturate_both_ways():
    for carrier_phase, limit in ((0.0, 32767), (0.5, -32768)):
        satellite = Satellite(3, 0.0, amplitude=3.0, carrier_phase=carrier_phase)
        source = SignalSource([satellite], noise=0.0, seed=1)
        config = Config(coherent_blocks=360, noncoherent_count=1, mode=1, dump_shift=15)
        plan = SearchPlan(config, windows_with({0: Window(3, 0, 0, 0, 4)}))
        result = run_search(plan, 0, source.blocks(0, 360))
        assert result.coherent_i[0] == limit
        power = (result.coherent_i[0] ** 2 + result.coherent_q[0] ** 2) >> 15
        assert result.noncoherent[0] == min(power, 65535)


def test_noncoherent_sums_saturate_and_ties_keep_the_lower_bin():
    start = 3
    satellite = Satellite(31, 64 * start - 8 * 900.0, amplitude=3.0)
    source = SignalSource([satellite], noise=0.4, seed=2)
    config = Config(coherent_blocks=3, noncoherent_count=3, mode=0, dump_gap_blocks=2)
    plan = SearchPlan(config, windows_with({0: Window(31, 0, 0, 0, 0)}))
    result = run_search(plan, start, source.blocks(start, 20))
    saturated = np.flatnonzero(result.noncoherent == 65535)
    assert len(saturated) >= 2
    assert result.peak_bins[0] == (saturated[0], saturated[1])
    assert result.packets[0][2] == 0xFFFFFFFF


def test_peak_ties_rank_the_lower_bin_first():
    assert two_peaks([5, 7, 7, 3]) == (1, 2)
    assert two_peaks([4, 4, 4, 4]) == (0, 1)
    assert two_peaks([1, 2, 9, 9, 2]) == (2, 3)
    assert two_peaks([9, 1, 1, 8]) == (0, 3)


def test_bins_2046_and_2047_read_zero_after_a_coarse_search():
    start = 2
    source = SignalSource([Satellite(4, 0.0)], noise=1.0, seed=3)
    previous = np.random.default_rng(4).integers(0, 65536, 2048)
    config = Config(mode=0)
    plan = SearchPlan(config, windows_with({}))
    result = run_search(plan, start, source.blocks(start, 1), previous=previous)
    assert result.noncoherent[2046] == 0 and result.noncoherent[2047] == 0
    assert max(result.peak_bins[0]) < COARSE_BINS


def test_intervals_follow_block_numbers_and_discards():
    start = 10
    source = SignalSource([Satellite(9, 64 * start - 8 * 20.0, amplitude=0.9)], noise=1.0,
                          seed=6)
    config = Config(coherent_blocks=3, noncoherent_count=2, mode=1, dump_gap_blocks=4)
    plan = SearchPlan(config, windows_with({2: Window(9, 10, 0, 0, 24)}))
    assert list(plan.interval_blocks(start, 1)) == [17, 18, 19]
    blocks = source.blocks(start, 12)
    full = run_search(plan, start, blocks)
    assert (full.correlated, full.discarded, full.issued) == (6, 0, 6 * 24)

    # Gap blocks are never correlated
    changed = dict(blocks)
    for block in (13, 14, 15, 16):
        changed[block] = (changed[block] + 1) % 4
    assert np.array_equal(run_search(plan, start, changed).noncoherent, full.noncoherent)

    # A whole interval discarded adds nothing
    partial = run_search(plan, start, blocks, discards={17, 18, 19})
    first_only = run_search(SearchPlan(Config(3, 1, 1, 4), plan_windows(plan)), start, blocks)
    assert (partial.correlated, partial.discarded, partial.issued) == (3, 3, 3 * 24)
    assert np.array_equal(partial.noncoherent, first_only.noncoherent)
    assert partial.overrun


def plan_windows(plan):
    return windows_with({index: window for index, window, _ in plan.entries})


# Lane counts below 8

@pytest.mark.parametrize("lanes, slots, lead", [(8, 2, 5), (7, 3, 7), (6, 3, 7)])
def test_slots_and_start_lead_follow_the_lane_count(lanes, slots, lead):
    assert window_slots(lanes) == slots
    assert start_lead_blocks(lanes) == lead


@pytest.mark.parametrize("lanes", [6, 7])
def test_every_window_has_a_slot_below_eight_lanes(lanes):
    plan = SearchPlan(Config(mode=1), [Window(1, 0, 0, 0, 60) for _ in range(16)], lanes)
    assert len(plan.entries) == 16
    assert plan.slot_of == {index: (index % lanes, index // lanes) for index in range(16)}
    assert max(slot for _, slot in plan.slot_of.values()) == plan.slots - 1

    # Each lane's windows lie one after another from the start of its segment
    for lane, (first, count) in enumerate(plan.lane_runs):
        bases = sorted(base for index, _, base in plan.entries if index % lanes == lane)
        assert first == 256 * lane and bases == list(range(first, first + count, 60))
        assert count == 60 * len(bases) <= 256


@pytest.mark.parametrize("lanes, longest, fits", [(8, 256, True), (7, 293, True), (6, 341, False)])
def test_coarse_sweep_by_lane_count(lanes, longest, fits):
    plan = SearchPlan(Config(mode=0), [Window() for _ in range(16)], lanes)
    bins = [first + bin for first, count in plan.lane_runs for bin in range(count)]
    assert bins == list(range(COARSE_BINS))
    assert max(count for _, count in plan.lane_runs) == longest
    cycles, waited = sweep_cycles(plan)
    assert (cycles <= 320) == fits
    assert (waited == 0) == (lanes == 8)
    assert cycles == longest + waited if lanes == 8 else cycles > longest


def test_full_fine_sweep_by_lane_count():
    windows = [Window(1, 0, 0, 0, 60) for _ in range(16)]
    sweeps = {lanes: sweep_cycles(SearchPlan(Config(mode=1), windows, lanes))
              for lanes in (6, 7, 8)}
    assert sweeps == {6: (180, 0), 7: (180, 0), 8: (120, 0)}


# Discards stated for each lane count, on searches of 32-block intervals
@pytest.mark.parametrize("mode, rate, discarding", [
    (0, "high", {6}),
    (0, "low", {6, 7, 8}),
    (1, "high", set()),
    (1, "low", {6, 7}),
])
def test_searches_that_discard_below_eight_lanes(mode, rate, discarding):
    config = Config(coherent_blocks=32, noncoherent_count=2, mode=mode, dump_gap_blocks=2)
    windows = [Window(1, 0, 0, 0, 60) for _ in range(16)]
    for lanes in (6, 7, 8):
        plan = SearchPlan(config, windows, lanes)
        assert bool(discarded_blocks(plan, 10, rate)) == (lanes in discarding), lanes


def test_coarse_search_at_low_rate_correlates_three_blocks_then_one_in_two():
    config = Config(coherent_blocks=32, noncoherent_count=1, mode=0)
    plan = SearchPlan(config, [Window() for _ in range(16)])
    discards = discarded_blocks(plan, 10, "low")
    kept = [block for block in range(10, 42) if block not in discards]
    assert kept[:4] == [10, 11, 12, 14]
    assert all(later - earlier == 2 for earlier, later in zip(kept[2:], kept[3:]))


def test_six_lane_coarse_search_at_high_rate_shows_its_discards():
    start = 10
    source = SignalSource([Satellite(12, 64 * start - 8 * 900.4, amplitude=0.8)], noise=1.0,
                          seed=12)
    config = Config(coherent_blocks=32, noncoherent_count=1, mode=0, dump_shift=8)
    plan = SearchPlan(config, [Window(12, 0, 0, 0, 0) for _ in range(16)], 6)
    discards = discarded_blocks(plan, start, "high")
    result = run_search(plan, start, source.blocks(start, 32), discards)
    assert result.discarded == len(discards) > 0 and result.overrun
    assert result.issued == (32 - len(discards)) * COARSE_BINS
    assert result.peak_bins[0] == (900, 901)


def test_peaks_do_not_depend_on_the_lane_count():
    start = 8
    satellites = [Satellite(5, 64 * start - 8 * 310.3, doppler_hz=700.0, amplitude=1.0),
                  Satellite(17, 64 * start - 8 * 1502.6, doppler_hz=-1900.0, amplitude=1.0)]
    source = SignalSource(satellites, noise=1.0, seed=14)
    windows = windows_with({index: Window(satellites[index % 2].prn,
                                          (300 if index % 2 == 0 else 1490) + index,
                                          doppler_word(satellites[index % 2].doppler_hz), 0,
                                          12 + 4 * (index % 3))
                            for index in range(16)})
    config = Config(coherent_blocks=2, noncoherent_count=2, mode=1, dump_shift=2)
    results = {}
    for lanes in (6, 7, 8):
        plan = SearchPlan(config, windows, lanes)
        assert not discarded_blocks(plan, start, "high")
        results[lanes] = (run_search(plan, start, source.blocks(start, 6)), plan)
    packets = {lanes: result.packets for lanes, (result, _) in results.items()}
    assert packets[6] == packets[7] == packets[8]

    # Window 7 follows window 1 (16 bins) in lane 1 at 6 lanes, window 0
    # (12 bins) in lane 0 at 7, and starts lane 7 at 8
    bases = {lanes: dict((index, base) for index, _, base in plan.entries)
             for lanes, (_, plan) in results.items()}
    assert (bases[6][7], bases[7][7], bases[8][7]) == (256 + 16, 12, 7 * 256)


def test_status_and_start_lead_at_six_lanes():
    model = Correlator(lanes=6)
    assert (model.command(status_words(1))[0].words[1] >> 16) & 0xFF == 6
    model.command(config_words(2, 1, 1, 1, 2, 0))
    model.command(window_words(3, 13, 7, 10, 0, 0, 8))
    packets = model.command(start_words(4, 106), block=100)
    assert packets[0].words[1] & 0xFF == ERR_START_BLOCK
    assert model.command(start_words(5, 107), block=100) == []
    assert model.search[0].slot_of == {13: (1, 2)}


# Commands

def test_command_errors():
    model = Correlator()
    tag = 0x5A

    def error_of(words, block=0):
        packets = model.command(words, block)
        assert len(packets) == 1 and packets[0].kind == RES_ERROR
        return packets[0].words[1] & 0xFF

    assert error_of([header(0x09, tag, 1), 0]) == ERR_OPCODE
    assert error_of([header(0x01, tag, 1), 0]) == ERR_LENGTH
    assert error_of(config_words(tag, 0, 1, 0, 2, 0)) == ERR_PARAMETER
    assert error_of(config_words(tag, 1, 1, 0, 2, 0, reserved=1 << 20)) == ERR_PARAMETER
    assert error_of(window_words(tag, 0, 33, 0, 0, 0, 8)) == ERR_PARAMETER
    assert error_of(window_words(tag, 0, 1, 2046, 0, 0, 8)) == ERR_PARAMETER
    assert error_of(window_words(tag, 0, 1, 0, 0, 0, 6)) == ERR_PARAMETER
    assert error_of(read_bins_words(tag, 2044, 8)) == ERR_PARAMETER
    assert error_of(start_words(tag, 104), block=100) == ERR_START_BLOCK
    assert error_of(start_words(tag, 100 + 2**31), block=100) == ERR_START_BLOCK
    assert model.command(config_words(tag, 1, 1, 1, 2, 0)) == []
    assert error_of(start_words(tag, 105), block=100) == ERR_PARAMETER
    assert model.command(window_words(tag, 4, 7, 10, 0, 0, 8)) == []
    assert model.command(start_words(tag, 105), block=100) == []
    assert error_of(config_words(tag, 1, 1, 0, 2, 0)) == ERR_STATE
    assert error_of(read_bins_words(tag, 0, 4)) == ERR_STATE
    assert model.command([header(OP_STATUS, tag, 0)])[0].words[0] >> 24 == 0x85


def test_status_and_bins_of_a_finished_search():
    model = Correlator()
    model.command(config_words(1, 2, 2, 1, 1, 0))
    model.command(window_words(2, 9, 7, 100, 0, 0, 12))
    model.command(start_words(3, 20), block=10)
    source = SignalSource([Satellite(7, 0.0)], noise=1.0, seed=8)
    result = model.finish_search(source.blocks(20, 5), discards={24})
    assert (result.issued, result.discarded, result.correlated, result.intervals) == (36, 1, 3, 2)
    status = model.status(0x77)
    assert status.words[3] == 36 and status.words[5] == (3 << 16) | 1 and status.words[6] == 2
    assert status.words[1] & 0x100
    bins = model.command(read_bins_words(4, 256, 12))[0]
    assert bins.words[0] == header(RES_BINS, 4, 6)
    base = 256 + 0
    assert bins.words[1] == int(result.noncoherent[base]) | int(result.noncoherent[base + 1]) << 16
    assert all(mask == 0xFFFFFFFF for mask in bins.masks)
    assert model.command(read_bins_words(4, 512, 4))[0].masks[1] == 0


# Saturation flags

def steered_search(config, windows, dots, start=10, discards=()):
    """A search whose blocks give code phase 1203 of PRN 13 the dots of each block offset."""
    source = SteeredSource(13, 1203, start, dots)
    plan = SearchPlan(config, windows_with(windows))
    blocks = {start + offset: source.block(start + offset)
              for offset in range(plan.last_block(start) - start + 1)}
    return run_search(plan, start, blocks, discards)


# Bin 3 of the window sits on the steered code phase
FLAG_WINDOW = {0: Window(13, 1200, 0, 0, 4)}


def test_coherent_sums_at_the_limits_are_no_clip():
    reached = limit_dots(346, 32767, -32768, [])
    config = Config(coherent_blocks=346, noncoherent_count=1, mode=1, dump_shift=16)
    result = steered_search(config, FLAG_WINDOW, reached)
    assert (result.coherent_i[3], result.coherent_q[3]) == (32767, -32768)
    assert result.flags == (False, False)

    # One block more that adds 1 to I, or takes 2 from Q, clips
    config = Config(coherent_blocks=347, noncoherent_count=1, mode=1, dump_shift=16)
    for pair in ((2, 0), (0, -2)):
        result = steered_search(config, FLAG_WINDOW, limit_dots(346, 32767, -32768, [pair]))
        assert result.coherent_clip_blocks == [10 + 346]
        assert not result.noncoherent_clip
    result = steered_search(config, FLAG_WINDOW, limit_dots(346, 32767, -32768, [(0, 0)]))
    assert result.flags == (False, False)


def test_the_first_block_of_an_interval_never_sets_bit_11():
    # The second interval's first block writes over 32767 and -32768
    dots = limit_dots(346, 32767, -32768, [(0, 0), (0, 0), (96, -96)])
    config = Config(coherent_blocks=346, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                    dump_shift=16)
    result = steered_search(config, FLAG_WINDOW, dots)
    assert (result.coherent_i[3], result.coherent_q[3]) == (95, -95)
    assert result.flags == (False, False)


def test_power_at_65535_is_no_clip():
    config = Config(coherent_blocks=6, noncoherent_count=1, mode=1, dump_shift=3)
    result = steered_search(config, FLAG_WINDOW, limit_dots(6, 459, 560, []))
    assert result.noncoherent[3] == 65535 and result.flags == (False, False)
    result = steered_search(config, FLAG_WINDOW, limit_dots(6, 459, 562, []))
    assert result.noncoherent[3] == 65535 and result.flags == (False, True)
    assert result.dump_clip_bins == {0: [3]}


def test_noncoherent_sum_at_65535_is_no_clip():
    # P = 97^2 + 142^2 = 29573, then 129^2 + 139^2 = 35962
    config = Config(coherent_blocks=2, noncoherent_count=2, mode=1, dump_gap_blocks=2,
                    dump_shift=0)
    for second, flags in (((129, 139), (False, False)), ((129, 140), (False, True))):
        dots = limit_dots(2, 97, 142, [(0, 0), (0, 0)])
        dots.update({4 + offset: pair for offset, pair in limit_dots(2, *second, []).items()})
        result = steered_search(config, FLAG_WINDOW, dots)
        assert result.noncoherent[3] == 65535 and result.flags == flags
        assert result.noncoherent_clip_intervals == ([1] if flags[1] else [])


def test_intervals_without_a_correlated_block_never_set_bit_12():
    # N stands at 65535 when the last interval is discarded whole
    config = Config(coherent_blocks=2, noncoherent_count=3, mode=1, dump_gap_blocks=2,
                    dump_shift=0)
    dots = limit_dots(2, 97, 142, [(0, 0), (0, 0)])
    dots.update({4 + offset: pair for offset, pair in limit_dots(2, 129, 139, []).items()})
    dots.update({8: (96, 96), 9: (96, 96)})
    result = steered_search(config, FLAG_WINDOW, dots, discards={18, 19})
    assert result.noncoherent[3] == 65535 and result.flags == (False, False)
    assert result.discarded == 2


def test_bins_2046_and_2047_never_set_bit_12():
    start = 2
    source = SignalSource([Satellite(4, 0.0)], noise=1.0, seed=3)
    previous = np.full(2048, 65535)
    plan = SearchPlan(Config(coherent_blocks=1, noncoherent_count=2, mode=0, dump_shift=0),
                      windows_with({}))
    result = run_search(plan, start, source.blocks(start, 4), previous=previous)
    assert result.noncoherent[2046] == 0 and result.noncoherent[2047] == 0
    assert result.flags == (False, False)


def test_status_flags_follow_start_abort_and_resets():
    model = Correlator()

    def flags(**options):
        status = model.status(1, **options)
        known = [bool(status.masks[1] & bit) for bit in (0x800, 0x1000)]
        values = [bool(status.words[1] & bit) for bit in (0x800, 0x1000)]
        return tuple(value if bit_known else None for value, bit_known in zip(values, known))

    assert flags() == (False, False)
    model.command(config_words(1, 6, 1, 1, 2, 3))
    model.command(window_words(2, 0, 13, 1200, 0, 0, 4))
    model.command(start_words(3, 20), block=10)
    assert flags(armed=True) == (False, False)
    assert flags() == (None, None)
    source = SteeredSource(13, 1203, 20, limit_dots(6, 459, 562, []))
    result = model.search_result(source_blocks(source, 20, 6))
    model.predict(result)
    assert flags() == (False, None)
    model.complete(result)
    assert flags() == (False, True)

    # START clears, ABORT keeps what the search could set, a core reset clears
    model.command(start_words(4, 30), block=20)
    assert flags(armed=True) == (False, False)
    model.predict(result)
    model.command([header(0x04, 5, 0)])
    assert flags() == (False, None)
    model.flags = (True, True)
    assert flags() == (True, True)
    model.reset()
    assert flags() == (False, False)


def source_blocks(source, start, count):
    return {number: source.block(number) for number in range(start, start + count)}


def test_steered_blocks_give_their_dot_products():
    samples = np.arange(64)
    for offset, i_dot, q_dot in ((0, 96, -96), (5, 0, 2), (77, -88, 60)):
        in_phase, quadrature = mix(sample_values(steered_block(13, 1203, offset, i_dot, q_dot)))
        chips = ((64 * offset + samples + 8 * 1203) // 16) % 1023
        reference = 1 - 2 * gold_code(13)[chips]
        assert (reference @ in_phase, reference @ quadrature) == (i_dot, q_dot)


def test_staggered_windows_put_the_clip_phase_at_every_sweep_step():
    plan = SearchPlan(Config(mode=1), staggered_windows())
    phases = {}
    for _, window, base in plan.entries:
        for bin in range(window.bins):
            phases[base + bin] = window.phase + bin
    assert sweep_cycles(plan)[0] == 16
    for step in range(16):
        lanes = [lane for lane, (first, count) in enumerate(plan.lane_runs)
                 if step < count and phases[first + step] == CLIP_PHASE]
        assert len(lanes) == 1, (step, lanes)
