"""Bit-exact reference model of the gps_correlator block."""

import math

import numpy as np

LANES = 8
BANKS = 8
WINDOWS = 16
SEGMENT_BINS = 256
COARSE_BINS = 2046
BIN_ADDRESSES = 2048
CODE_CHIPS = 1023
CODE_PHASES = 2046
START_LEAD_MAX = 2**31 - 1
CYCLES_PER_BLOCK = {"high": 320, "low": 128}

OP_CONFIG = 0x01
OP_WINDOW = 0x02
OP_START = 0x03
OP_ABORT = 0x04
OP_STATUS = 0x05
OP_READ_BINS = 0x06
COMMAND_LENGTHS = {
    OP_CONFIG: 2,
    OP_WINDOW: 4,
    OP_START: 1,
    OP_ABORT: 0,
    OP_STATUS: 0,
    OP_READ_BINS: 1,
}

RES_PEAKS = 0x81
RES_STATUS = 0x85
RES_BINS = 0x86
RES_ERROR = 0x8F

ERR_OPCODE = 1
ERR_LENGTH = 2
ERR_STATE = 3
ERR_START_BLOCK = 4
ERR_PARAMETER = 5

STATE_IDLE = 0
STATE_ARMED = 1
STATE_CORRELATING = 2
STATE_DUMPING = 3
STATE_REPORTING = 4

MASK32 = 0xFFFFFFFF

# G2 output stages for PRN 1 to 32 (IS-GPS-200, table 3-Ia)
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


def gold_code(prn):
    """Chips 0 to 1022 of a PRN as 0/1 values."""
    first, second = G2_TAPS[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(CODE_CHIPS):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return np.array(chips, dtype=np.int64)


_REPLICAS = {}


def replica(prn):
    """Chips of a PRN as +1 (chip 0) and -1 (chip 1)."""
    if prn not in _REPLICAS:
        _REPLICAS[prn] = 1 - 2 * gold_code(prn)
    return _REPLICAS[prn]


def _round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS_TABLE = np.array([_round_away(127 * math.cos(2 * math.pi * a / 256)) for a in range(256)],
                     dtype=np.int64)
SIN_TABLE = np.array([_round_away(127 * math.sin(2 * math.pi * a / 256)) for a in range(256)],
                     dtype=np.int64)


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def sample_values(codes):
    """2-bit sign/magnitude codes to +-1, +-3."""
    codes = np.asarray(codes, dtype=np.int64)
    magnitude = np.where(codes & 1, 3, 1)
    return np.where(codes & 2, -magnitude, magnitude)


def mix(values):
    """fs/4 mix of one 64-sample block; the pattern repeats every 4 samples."""
    values = np.asarray(values, dtype=np.int64)
    position = np.arange(len(values)) % 4
    in_phase = np.select([position == 0, position == 2], [values, -values], 0)
    quadrature = np.select([position == 1, position == 3], [-values, values], 0)
    return in_phase, quadrature


def rotation(offset, doppler):
    theta = (offset * to_signed32(doppler)) % (1 << 32)
    index = theta >> 24
    return int(COS_TABLE[index]), int(SIN_TABLE[index])


def code_shift(offset, code_rate):
    return (offset * to_signed32(code_rate)) >> 32


def steered_block(prn, phase, offset, i_dot, q_dot):
    """Sample codes of block offset of a search that give the bin at code phase
    phase the dot products i_dot and q_dot (even, -96 to 96)."""
    assert i_dot % 2 == 0 and q_dot % 2 == 0 and max(abs(i_dot), abs(q_dot)) <= 96
    samples = np.arange(64, dtype=np.int64)
    chips = ((64 * offset + samples + 8 * phase) // 16) % CODE_CHIPS
    reference = replica(prn)[chips]

    # Each of the 32 I and 32 Q terms r * I or r * Q is 3, 1, -1 or -3
    def terms(total):
        values = [3] * 32
        deficit = 96 - total
        for index in range(32):
            step = min(6, deficit)
            values[index] -= step
            deficit -= step
        return values

    products = np.zeros(64, dtype=np.int64)
    products[samples % 2 == 0] = terms(i_dot)
    products[samples % 2 == 1] = terms(q_dot)
    mixed = products * reference
    # Undo the fs/4 mix: I = x, -x and Q = -x, x at positions 0, 2 and 1, 3
    values = np.where((samples % 4 == 0) | (samples % 4 == 3), mixed, -mixed)
    return (np.where(values < 0, 2, 0) | np.where(np.abs(values) == 3, 1, 0)).astype(np.int64)


def partial_sums(prn, phase, code_rate, doppler, bins, offset, in_phase, quadrature):
    """Rotated partial sums of one window's bins for one block of a search."""
    phases = (phase + np.arange(bins, dtype=np.int64) + code_shift(offset, code_rate)) % CODE_PHASES
    samples = np.arange(64, dtype=np.int64)
    chips = ((64 * offset + samples[None, :] + 8 * phases[:, None]) // 16) % CODE_CHIPS
    reference = replica(prn)[chips]
    i_dot = reference @ in_phase
    q_dot = reference @ quadrature
    cos_value, sin_value = rotation(offset, doppler)
    i_part = (i_dot * cos_value + q_dot * sin_value + 64) >> 7
    q_part = (q_dot * cos_value - i_dot * sin_value + 64) >> 7
    return i_part, q_part


def saturate16(values):
    return np.clip(values, -32768, 32767)


def clips16(values):
    """True where a sum left the 16-bit signed range; reaching a limit is no clip."""
    return (values > 32767) | (values < -32768)


def dump_power(coherent_i, coherent_q, dump_shift):
    power = (coherent_i * coherent_i + coherent_q * coherent_q) >> dump_shift
    return np.minimum(power, 65535)


def power_clips(coherent_i, coherent_q, dump_shift):
    return ((coherent_i * coherent_i + coherent_q * coherent_q) >> dump_shift) > 65535


def two_peaks(sums):
    """First and second peak of a window: larger sum first, lower bin on a tie."""
    order = sorted(range(len(sums)), key=lambda j: (-int(sums[j]), j))
    return order[0], order[1]


class Window:
    def __init__(self, prn=1, phase=0, doppler=0, code_rate=0, bins=0):
        self.prn = prn
        self.phase = phase
        self.doppler = doppler & MASK32
        self.code_rate = code_rate & MASK32
        self.bins = bins

    def copy(self):
        return Window(self.prn, self.phase, self.doppler, self.code_rate, self.bins)


class Config:
    def __init__(self, coherent_blocks=1, noncoherent_count=1, mode=0, dump_gap_blocks=2,
                 dump_shift=0):
        self.coherent_blocks = coherent_blocks
        self.noncoherent_count = noncoherent_count
        self.mode = mode
        self.dump_gap_blocks = dump_gap_blocks
        self.dump_shift = dump_shift

    def copy(self):
        return Config(self.coherent_blocks, self.noncoherent_count, self.mode,
                      self.dump_gap_blocks, self.dump_shift)


def window_slots(lanes):
    return -(-WINDOWS // lanes)


def start_lead_blocks(lanes):
    """Least START lead: 256 seek cycles a slot, counted in low-rate blocks."""
    return window_slots(lanes) * 256 // CYCLES_PER_BLOCK["low"] + 1


def bank_of(address):
    return (address + address // SEGMENT_BINS) % BANKS


class SearchPlan:
    """Windows of a search as the allocator lays them out.

    lane_runs holds the first bin and the bin count that each lane sweeps in
    a block, and slot_of the lane and slot of each fine window.
    """

    def __init__(self, config, windows, lanes=LANES):
        self.config = config.copy()
        self.lanes = lanes
        self.slots = window_slots(lanes)
        self.entries = []
        self.slot_of = {}
        if config.mode == 0:
            entry = windows[0]
            self.entries.append((0, Window(entry.prn, 0, entry.doppler, entry.code_rate,
                                           COARSE_BINS), 0))
            share = -(-COARSE_BINS // lanes)
            self.lane_runs = [(lane * share, min(share, COARSE_BINS - lane * share))
                              for lane in range(lanes)]
        else:
            fill = [0] * lanes
            for index in range(WINDOWS):
                window = windows[index]
                if window.bins == 0:
                    continue
                lane = index % lanes
                base = SEGMENT_BINS * lane + fill[lane]
                fill[lane] += window.bins
                self.entries.append((index, window.copy(), base))
                self.slot_of[index] = (lane, index // lanes)
            self.lane_runs = [(SEGMENT_BINS * lane, fill[lane]) for lane in range(lanes)]
        self.used_bins = sum(window.bins for _, window, _ in self.entries)

    def interval_blocks(self, start, interval):
        config = self.config
        first = start + interval * (config.coherent_blocks + config.dump_gap_blocks)
        return range(first, first + config.coherent_blocks)

    def last_block(self, start):
        return self.interval_blocks(start, self.config.noncoherent_count - 1)[-1]

    def all_interval_blocks(self, start):
        blocks = []
        for interval in range(self.config.noncoherent_count):
            blocks.extend(self.interval_blocks(start, interval))
        return blocks


def sweep_cycles(plan):
    """Cycles of one block's sweep and the lane waits in it.

    Each lane issues the bins of its run in order, one a cycle. Two lanes on
    one bank in a cycle conflict, and the higher lane index waits.
    """
    issued = [0] * plan.lanes
    cycles = 0
    waited = 0
    while any(issued[lane] < count for lane, (_, count) in enumerate(plan.lane_runs)):
        taken = set()
        for lane, (first, count) in enumerate(plan.lane_runs):
            if issued[lane] == count:
                continue
            bank = bank_of(first + issued[lane])
            if bank in taken:
                waited += 1
            else:
                taken.add(bank)
                issued[lane] += 1
        cycles += 1
    return cycles, waited


def discarded_blocks(plan, start, rate, latency=2, free_latency=1):
    """Interval blocks that a search drops at a rate.

    Block b fills during core cycles C b to C (b + 1), with C the cycles of a
    block, and is captured only if one of the two sample buffers is free at
    its first sample. The core takes a complete block latency cycles after
    it is complete, or once its sweep before has ended, and frees the buffer
    free_latency cycles after taking it. A block that completes during a
    dump, or outside the intervals, is dropped at once. The dump after the
    last block of an interval reads four bins a cycle.
    """
    block_cycles = CYCLES_PER_BLOCK[rate]
    sweep, _ = sweep_cycles(plan)
    dump = (BIN_ADDRESSES if plan.config.mode == 0 else plan.used_bins) // 4
    members = set(plan.all_interval_blocks(start))
    last_of_interval = {plan.interval_blocks(start, interval)[-1]
                        for interval in range(plan.config.noncoherent_count)}
    buffer_free = [0, 0]
    core_free = 0
    dump_end = 0
    discards = set()
    for block in range(start - 2, plan.last_block(start) + 1):
        ready = block_cycles * (block + 1) + latency
        free = [index for index in range(2) if buffer_free[index] <= block_cycles * block]
        if not free:
            if block in members:
                discards.add(block)
            continue
        if block not in members or ready < dump_end:
            if block in members:
                discards.add(block)
            buffer_free[free[0]] = ready + free_latency
            continue
        take = max(ready, core_free)
        buffer_free[free[0]] = take + free_latency
        core_free = take + sweep
        if block in last_of_interval:
            dump_end = core_free + dump
            core_free = dump_end
    return discards


class SearchResult:
    def __init__(self):
        self.noncoherent = np.zeros(BIN_ADDRESSES, dtype=np.int64)
        self.written = np.zeros(BIN_ADDRESSES, dtype=bool)
        self.issued = 0
        self.waited = 0
        self.discarded = 0
        self.correlated = 0
        self.intervals = 0
        self.overrun = False
        self.coherent_clip_blocks = []
        self.noncoherent_clip_intervals = []
        self.dump_clip_bins = {}
        self.packets = []
        self.peak_bins = {}
        self.coherent_i = None
        self.coherent_q = None

    @property
    def coherent_clip(self):
        """STATUS bit 11: some read-modify-write of a used bin clipped I or Q."""
        return bool(self.coherent_clip_blocks)

    @property
    def noncoherent_clip(self):
        """STATUS bit 12: some dump clipped a used bin's P or N."""
        return bool(self.noncoherent_clip_intervals)

    @property
    def flags(self):
        return (self.coherent_clip, self.noncoherent_clip)


def run_search(plan, start, blocks, discards=(), previous=None, tag=0):
    """Correlate, dump and report a whole search.

    blocks maps a block number to its 64 sample codes; discards is the set of
    interval block numbers that the hardware dropped.
    """
    config = plan.config
    discards = set(discards)
    result = SearchResult()
    if previous is not None:
        result.noncoherent[:] = previous
    for interval in range(config.noncoherent_count):
        coherent_i = np.zeros(BIN_ADDRESSES, dtype=np.int64)
        coherent_q = np.zeros(BIN_ADDRESSES, dtype=np.int64)
        first = True
        for block in plan.interval_blocks(start, interval):
            if block in discards:
                result.discarded += 1
                continue
            result.correlated += 1
            in_phase, quadrature = mix(sample_values(blocks[block]))
            offset = block - start
            clipped = False
            for _, window, base in plan.entries:
                i_part, q_part = partial_sums(window.prn, window.phase, window.code_rate,
                                              window.doppler, window.bins, offset,
                                              in_phase, quadrature)
                span = slice(base, base + window.bins)
                if first:
                    coherent_i[span] = i_part
                    coherent_q[span] = q_part
                else:
                    sum_i = coherent_i[span] + i_part
                    sum_q = coherent_q[span] + q_part
                    clipped |= bool(clips16(sum_i).any() or clips16(sum_q).any())
                    coherent_i[span] = saturate16(sum_i)
                    coherent_q[span] = saturate16(sum_q)
            if clipped:
                result.coherent_clip_blocks.append(block)
            first = False
        result.coherent_i = coherent_i
        result.coherent_q = coherent_q
        power = dump_power(coherent_i, coherent_q, config.dump_shift)
        clipped = power_clips(coherent_i, coherent_q, config.dump_shift)
        used = np.zeros(BIN_ADDRESSES, dtype=bool)
        for _, window, base in plan.entries:
            span = slice(base, base + window.bins)
            used[span] = True
            if interval == 0:
                result.noncoherent[span] = power[span]
            else:
                total = result.noncoherent[span] + power[span]
                clipped[span] |= total > 65535
                result.noncoherent[span] = np.minimum(total, 65535)
            result.written[span] = True
        clipped &= used
        if clipped.any():
            result.noncoherent_clip_intervals.append(interval)
            result.dump_clip_bins[interval] = [int(address) for address in np.flatnonzero(clipped)]
        result.intervals += 1
    if config.mode == 0:
        # The coarse dump covers the whole last group, and reads 2046 and 2047 as zero
        result.noncoherent[COARSE_BINS:] = 0
        result.written[COARSE_BINS:] = True
    result.issued = result.correlated * plan.used_bins
    result.overrun = result.discarded > 0
    for index, window, base in plan.entries:
        sums = result.noncoherent[base:base + window.bins]
        first_bin, second_bin = two_peaks(sums)
        result.peak_bins[index] = (first_bin, second_bin)
        word0 = (index << 24) | (first_bin << 12) | second_bin
        word1 = (int(sums[first_bin]) << 16) | int(sums[second_bin])
        result.packets.append([header(RES_PEAKS, tag, 2), word0, word1])
    return result


def header(kind, tag, length):
    return ((kind & 0xFF) << 24) | ((tag & 0xFF) << 16) | (length & 0xFFFF)


def error_packet(opcode, tag, code):
    return [header(RES_ERROR, tag, 1), ((opcode & 0xFF) << 24) | code]


# Command words

def config_words(tag, coherent_blocks, noncoherent_count, mode, dump_gap_blocks, dump_shift,
                 reserved=0):
    return [header(OP_CONFIG, tag, 2),
            ((coherent_blocks & 0xFFFF) << 16) | (noncoherent_count & 0xFFFF),
            ((mode & 1) << 16) | ((dump_gap_blocks & 0xFF) << 8) | (dump_shift & 0x1F) | reserved]


def window_words(tag, index, prn, phase, doppler, code_rate, bins, reserved=0):
    return [header(OP_WINDOW, tag, 4),
            ((index & 0xF) << 24) | ((prn & 0x3F) << 16) | (phase & 0x7FF) | reserved,
            doppler & MASK32, code_rate & MASK32, bins & 0xFF]


def start_words(tag, start):
    return [header(OP_START, tag, 1), start & MASK32]


def read_bins_words(tag, first, count):
    return [header(OP_READ_BINS, tag, 1), ((count & 0xFFF) << 16) | (first & 0x7FF)]


def status_words(tag):
    return [header(OP_STATUS, tag, 0)]


def abort_words(tag):
    return [header(OP_ABORT, tag, 0)]


class Expected:
    """A result packet with the bits that the bench compares."""

    def __init__(self, words, masks=None, live_block=False, states=None):
        self.words = [w & MASK32 for w in words]
        self.masks = list(masks) if masks is not None else [MASK32] * len(words)
        self.live_block = live_block
        self.states = states

    @property
    def kind(self):
        return self.words[0] >> 24


class Correlator:
    """Command-level state of the block as the host sees it.

    The model does not keep time: the caller says when a search is running,
    with begin_search and finish_search, and gives the block number at which a
    START executes.
    """

    def __init__(self, rate="high", lanes=LANES):
        self.rate = rate
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.config = Config()
        self.windows = [Window() for _ in range(WINDOWS)]
        self.noncoherent = np.zeros(BIN_ADDRESSES, dtype=np.int64)
        self.known = np.zeros(BIN_ADDRESSES, dtype=bool)
        self.last = None
        self.counters_known = False
        self.last_mode = 0
        self.search = None
        self.flags = (False, False)
        self.prediction = None

    @property
    def busy(self):
        return self.search is not None

    def command(self, words, block=0):
        """Execute one command packet; returns the response packets as Expected."""
        opcode = words[0] >> 24
        tag = (words[0] >> 16) & 0xFF
        length = words[0] & 0xFFFF
        payload = words[1:]
        assert len(payload) == length
        if opcode not in COMMAND_LENGTHS:
            return [Expected(error_packet(opcode, tag, ERR_OPCODE))]
        if length != COMMAND_LENGTHS[opcode]:
            return [Expected(error_packet(opcode, tag, ERR_LENGTH))]
        if opcode == OP_STATUS:
            return [self.status(tag)]
        if opcode == OP_ABORT:
            if self.search is not None:
                self.abort()
            return []
        if self.busy:
            return [Expected(error_packet(opcode, tag, ERR_STATE))]
        if opcode == OP_CONFIG:
            return self._config(tag, payload)
        if opcode == OP_WINDOW:
            return self._window(tag, payload)
        if opcode == OP_START:
            return self._start(tag, payload[0], block)
        return self._read_bins(tag, payload[0])

    def _config(self, tag, payload):
        coherent_blocks = payload[0] >> 16
        noncoherent_count = payload[0] & 0xFFFF
        reserved = payload[1] & ~((1 << 16) | (0xFF << 8) | 0x1F) & MASK32
        if coherent_blocks == 0 or coherent_blocks > 4095 or noncoherent_count == 0 or reserved:
            return [Expected(error_packet(OP_CONFIG, tag, ERR_PARAMETER))]
        self.config = Config(coherent_blocks, noncoherent_count, (payload[1] >> 16) & 1,
                             (payload[1] >> 8) & 0xFF, payload[1] & 0x1F)
        return []

    def _window(self, tag, payload):
        index = (payload[0] >> 24) & 0xF
        prn = (payload[0] >> 16) & 0x3F
        phase = payload[0] & 0x7FF
        bins = payload[3] & 0xFF
        reserved0 = payload[0] & ~((0xF << 24) | (0x3F << 16) | 0x7FF) & MASK32
        reserved3 = payload[3] & ~0xFF & MASK32
        bad_bins = bins != 0 and (bins % 4 != 0 or bins < 4 or bins > 60)
        if reserved0 or reserved3 or not 1 <= prn <= 32 or phase >= CODE_PHASES or bad_bins:
            return [Expected(error_packet(OP_WINDOW, tag, ERR_PARAMETER))]
        self.windows[index] = Window(prn, phase, payload[1], payload[2], bins)
        return []

    def _start(self, tag, start, block):
        lead = (start - block) % (1 << 32)
        if not start_lead_blocks(self.lanes) <= lead <= START_LEAD_MAX:
            return [Expected(error_packet(OP_START, tag, ERR_START_BLOCK))]
        if self.config.mode == 1 and all(window.bins == 0 for window in self.windows):
            return [Expected(error_packet(OP_START, tag, ERR_PARAMETER))]
        self.search = (SearchPlan(self.config, self.windows, self.lanes), start, tag)
        self.last_mode = self.config.mode
        self.counters_known = False
        self.prediction = None
        return []

    def _read_bins(self, tag, word):
        first = word & 0x7FF
        count = (word >> 16) & 0xFFF
        if first % 4 or count % 4 or count < 4 or count > BIN_ADDRESSES or first + count > BIN_ADDRESSES:
            return [Expected(error_packet(OP_READ_BINS, tag, ERR_PARAMETER))]
        words = [header(RES_BINS, tag, count // 2)]
        masks = [MASK32]
        for pair in range(first, first + count, 2):
            words.append(int(self.noncoherent[pair]) | (int(self.noncoherent[pair + 1]) << 16))
            masks.append((0xFFFF if self.known[pair] else 0)
                         | (0xFFFF0000 if self.known[pair + 1] else 0))
        return [Expected(words, masks)]

    def predict(self, result):
        """Results that the running search will end with, as far as its flags go."""
        self.prediction = result

    def running_flags(self):
        """Flags of the running search: a bit that the whole search never sets reads 0."""
        if self.prediction is None:
            return (None, None)
        return tuple(False if not flag else None for flag in self.prediction.flags)

    def status(self, tag, overrun_known=True, rate_known=True, armed=False, flags=None):
        """STATUS as far as it is known; the bench checks the block number live.

        armed says that the running search has surely not reached its start
        block, so its counters and flags still read zero. flags gives bits 11
        and 12 where the caller knows better than the model (None for a bit
        that can read either way).
        """
        mask0 = 0xFF000000 | 0x00FF0000 | 0xE000 | 0x1000 | 0x800 | 0x400 | 0x200 | 0x100 | 0xF0 | 0xF
        rate_ack = 1 if self.rate == "high" else 0
        counters = self.last if self.counters_known else None
        if self.busy and armed:
            mode = self.search[0].config.mode
            states = [STATE_ARMED]
            counters = SearchResult()
        elif self.busy:
            mode = self.search[0].config.mode
            states = [STATE_ARMED, STATE_CORRELATING, STATE_DUMPING, STATE_REPORTING]
            mask0 &= ~(0xF | 0x100)
            counters = None
        else:
            mode = self.last_mode
            states = [STATE_IDLE]
        if flags is None:
            if self.busy and armed:
                flags = (False, False)
            elif self.busy:
                flags = self.running_flags()
            else:
                flags = self.flags
        for bit, flag in zip((0x800, 0x1000), flags):
            if flag is None:
                mask0 &= ~bit
        overrun = counters.overrun if counters is not None else False
        if counters is None or not overrun_known:
            mask0 &= ~0x100
        if not rate_known:
            mask0 &= ~0x200
        word0 = (BANKS << 24) | (self.lanes << 16) | (int(bool(flags[1])) << 12)
        word0 |= (int(bool(flags[0])) << 11) | (mode << 10) | (rate_ack << 9) | (int(overrun) << 8)
        if self.busy and armed:
            word0 |= STATE_ARMED
        words = [header(RES_STATUS, tag, 6), word0, 0]
        masks = [MASK32, mask0, 0]
        if counters is not None:
            words += [counters.issued, counters.waited,
                      (counters.correlated << 16) | counters.discarded, counters.intervals]
            masks += [MASK32, MASK32, MASK32, 0xFFFF]
        else:
            words += [0, 0, 0, 0]
            masks += [0, 0, 0, 0]
        return Expected(words, masks, live_block=True, states=states)

    def search_result(self, blocks, discards=()):
        """Results of the running search, without ending it."""
        plan, start, tag = self.search
        return run_search(plan, start, blocks, discards, previous=self.noncoherent, tag=tag)

    def complete(self, result):
        """The running search ends with the given results."""
        self.noncoherent = result.noncoherent.copy()
        self.known = self.known | result.written
        self.last = result
        self.counters_known = True
        self.flags = result.flags
        self.prediction = None
        self.search = None

    def finish_search(self, blocks, discards=()):
        result = self.search_result(blocks, discards)
        self.complete(result)
        return result

    def abort(self, flags=None):
        """ABORT of a running search: banks and counters become undefined.

        Writes in flight may still set a flag, so a flag is known only where
        the whole search could never set it, or where flags says so.
        """
        self.flags = self.running_flags() if flags is None else flags
        self.prediction = None
        self.search = None
        self.known[:] = False
        self.counters_known = False
