"""Writer of the testbench's case files.

A case file is a list of 32-bit words for $readmemh. Every operation is a
header word (operation 31:24, argument 23:16, payload length 15:0) followed
by its payload. The bench executes the operations in order while its own
processes drive samples and take result packets.
"""


from gps_model import MASK32

OP_END = 0x00
OP_BLOCKS = 0x01
OP_WAIT_SAMPLE = 0x02
OP_WAIT_NS = 0x03
OP_SEND = 0x04
OP_EXPECT = 0x05
OP_DRAIN = 0x06
OP_READY = 0x07
OP_VALID = 0x08
OP_RESET = 0x09
OP_RATE = 0x0A
OP_PLL = 0x0B
OP_FIGURE_TIME = 0x0C
OP_FIGURE_RATE = 0x0D
OP_FIGURE_LANES = 0x0E
OP_MATCH_ALTERNATIVE = 0x0F
OP_CALL = 0x10
OP_NOTE = 0x11
OP_WAIT_RESULT = 0x12
OP_CHECK_RATE_ACK = 0x13
OP_EXPECT_COUNTERS = 0x14
OP_WAIT_PEAKS = 0x15
OP_END_PREFIX = 0x16
OP_PEAKS_BOUND = 0x17
OP_BEGIN = 0xA0

FORMAT_VERSION = 1

RESET_CORE = 1
RESET_HOST = 2
RESET_BOTH = 3

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2

VALID_ALWAYS = 1
VALID_RANDOM = 2

EXPECT_SEARCH = 1
EXPECT_LIVE_BLOCK = 2
EXPECT_CAPTURE = 4
EXPECT_PREFIX = 8

CALL_RANDOM_TRAFFIC = 1
CALL_RESET_SWEEP = 2

SWEEP_STATUS = 0
SWEEP_HANDOFF = 1
SWEEP_RATE = 2

FIGURES = {
    "sustained_start_ns": 0,
    "sustained_end_ns": 1,
    "idle_start_ns": 2,
    "idle_end_ns": 3,
}

NONE = MASK32

FE_PERIOD_NS = 30.547
HOST_PERIOD_NS = 19.231
SAMPLE_NS = 2 * FE_PERIOD_NS
BLOCK_NS = 64 * SAMPLE_NS


def pack_text(text):
    data = text.encode("ascii")
    data += b"\0" * (-len(data) % 4)
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def pack_block(codes):
    """64 sample codes as 4 words; sample 16 j + i sits at bits 2 i + 1 : 2 i of word j."""
    words = []
    for j in range(4):
        word = 0
        for i in range(16):
            word |= (int(codes[16 * j + i]) & 3) << (2 * i)
        words.append(word)
    return words


class Script:
    def __init__(self, name, command, watchdog_us, rate_sel=1, pll_run=1):
        self.name = name
        self.command = command
        self.words = []
        self.epoch = 0
        self.samples = {}
        self._op(OP_BEGIN, 0, [FORMAT_VERSION, watchdog_us, rate_sel, pll_run])

    def _op(self, op, arg, payload):
        payload = [int(w) & MASK32 for w in payload]
        assert len(payload) < 0x10000
        self.words.append((op << 24) | ((arg & 0xFF) << 16) | len(payload))
        self.words.extend(payload)

    # Samples

    def blocks(self, source, first, count):
        data = [self.epoch, first, count]
        for number in range(first, first + count):
            codes = source.block(number)
            self.samples[(self.epoch, number)] = codes
            data.extend(pack_block(codes))
        self._op(OP_BLOCKS, 0, data)
        return {number: self.samples[(self.epoch, number)]
                for number in range(first, first + count)}

    def block_data(self):
        return {number: codes for (epoch, number), codes in self.samples.items()
                if epoch == self.epoch}

    # Time

    def wait_block(self, block, fraction=0.5, deadline=False):
        self._op(OP_WAIT_SAMPLE, 1 if deadline else 0, [int(64 * block + 64 * fraction)])

    def wait_ns(self, ns):
        self._op(OP_WAIT_NS, 0, [int(ns)])

    def drain(self, timeout_ns, responses_only=False):
        self._op(OP_DRAIN, 1 if responses_only else 0, [int(timeout_ns)])

    def wait_result(self, timeout_ns):
        self._op(OP_WAIT_RESULT, 0, [int(timeout_ns)])

    def wait_peaks(self, count, timeout_ns):
        """Waits until count PEAKS packets of a prefix set have begun to arrive."""
        self._op(OP_WAIT_PEAKS, 0, [count, int(timeout_ns)])

    def end_prefix(self, total, require_short=True):
        """Ends a prefix set, after which its PEAKS not yet received are errors.

        With require_short, the whole set having arrived is an error, because
        the event meant to cut the set came too late to test anything.
        """
        self._op(OP_END_PREFIX, 0, [total, 1 if require_short else 0])

    def peaks_bound(self, tag, last_block, core_cycles, host_cycles):
        """The first PEAKS header of the search with this tag is offered within
        core_cycles and host_cycles of the last sample of last_block."""
        self._op(OP_PEAKS_BOUND, 0, [tag, last_block, core_cycles, host_cycles])

    # Streams

    def send(self, words, wait=True):
        self._op(OP_SEND, 1 if wait else 0, words)

    def expect(self, expected, search=False, capture=False, prefix=False):
        flags = 0
        if search:
            flags |= EXPECT_SEARCH
        if prefix:
            flags |= EXPECT_PREFIX
        if expected.live_block:
            flags |= EXPECT_LIVE_BLOCK
        if capture:
            flags |= EXPECT_CAPTURE
        state_mask = 0xFFFF
        if expected.states is not None:
            state_mask = sum(1 << state for state in expected.states)
        payload = [state_mask, len(expected.words)] + expected.words + expected.masks
        self._op(OP_EXPECT, flags, payload)

    def expect_all(self, packets, search=False):
        for packet in packets:
            self.expect(packet, search=search)

    def ready(self, mode, percent=50):
        self._op(OP_READY, mode, [percent])

    def valid(self, mode, percent=100):
        self._op(OP_VALID, mode, [percent])

    # Resets, clocks and figures

    def reset(self, which, hold_ns=200, after_results=None, after_commands=None, phase_ps=0):
        self._op(OP_RESET, which, [int(hold_ns * 1000),
                                   NONE if after_results is None else after_results,
                                   NONE if after_commands is None else after_commands,
                                   phase_ps])
        if which & RESET_CORE:
            self.epoch += 1

    def rate(self, value, timeout_ns=0):
        self._op(OP_RATE, value, [int(timeout_ns * 1000)])

    def check_rate_ack(self, value):
        self._op(OP_CHECK_RATE_ACK, value, [])

    def pll(self, run):
        self._op(OP_PLL, 1 if run else 0, [])

    def figure_time(self, name):
        self._op(OP_FIGURE_TIME, FIGURES[name], [])

    def figure_rate(self, rate, cycles_per_block):
        self._op(OP_FIGURE_RATE, 0 if rate == "high" else 1, [cycles_per_block])

    def figure_lanes(self):
        self._op(OP_FIGURE_LANES, 0, [])

    def match_alternatives(self, alternatives):
        """alternatives: (discarded, correlated, PEAKS words) for each possible discard set."""
        payload = [len(alternatives)]
        for discarded, correlated, words in alternatives:
            payload += [discarded, correlated, len(words)] + list(words)
        self._op(OP_MATCH_ALTERNATIVE, 0, payload)

    def expect_counters(self, minimum_discarded, blocks, intervals, used_bins):
        """Checks the last STATUS where discards depend on timing.

        Discarded plus correlated must be the interval blocks, at least
        minimum_discarded are discarded, nothing waits and the issued count is
        the correlated blocks times the used bins.
        """
        self._op(OP_EXPECT_COUNTERS, 0, [minimum_discarded, blocks, intervals, used_bins])

    def call(self, procedure, args):
        self._op(OP_CALL, procedure, args)

    def note(self, text):
        self._op(OP_NOTE, 0, pack_text(text))

    def write(self, path):
        self._op(OP_END, 0, [])
        with open(path, "w") as handle:
            handle.write(f"// {self.command}\n")
            for word in self.words:
                handle.write(f"{word:08x}\n")
