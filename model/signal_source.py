"""Synthetic front-end samples: GPS L1 C/A signals at the IF, noise and 2-bit quantization."""

import numpy as np

from gps_model import CODE_CHIPS, replica

SAMPLE_RATE = 16.368e6
L1_HZ = 1575.42e6
SAMPLES_PER_CHIP = 16
SAMPLES_PER_BLOCK = 64


class Satellite:
    """One signal.

    code_phase is the sample (possibly fractional) at which chip 0 of the code
    starts; true_bin gives the bin that sees it. code_rate is the relative
    code-rate offset, which by default follows the carrier Doppler as on the
    real link.
    """

    def __init__(self, prn, code_phase, doppler_hz=0.0, code_rate=None, amplitude=1.0,
                 carrier_phase=0.0):
        self.prn = prn
        self.code_phase = code_phase
        self.doppler_hz = doppler_hz
        self.code_rate = doppler_hz / L1_HZ if code_rate is None else code_rate
        self.amplitude = amplitude
        self.carrier_phase = carrier_phase

    def waveform(self, samples):
        chip_position = (samples - self.code_phase) * (1.0 + self.code_rate) / SAMPLES_PER_CHIP
        chips = np.floor(chip_position).astype(np.int64) % CODE_CHIPS
        code = replica(self.prn)[chips]
        cycles = (0.25 + self.doppler_hz / SAMPLE_RATE) * samples + self.carrier_phase
        return self.amplitude * code * np.cos(2 * np.pi * cycles)


class SignalSource:
    """Deterministic sample stream; any block can be made on its own."""

    def __init__(self, satellites, noise=1.0, threshold=None, seed=1):
        self.satellites = list(satellites)
        self.noise = noise
        power = noise * noise + sum(sat.amplitude ** 2 / 2 for sat in self.satellites)
        self.threshold = np.sqrt(power) if threshold is None else threshold
        self.seed = seed

    def analog(self, block):
        samples = np.arange(block * SAMPLES_PER_BLOCK, (block + 1) * SAMPLES_PER_BLOCK,
                            dtype=np.float64)
        value = np.zeros(SAMPLES_PER_BLOCK)
        for sat in self.satellites:
            value += sat.waveform(samples)
        if self.noise > 0:
            generator = np.random.default_rng([self.seed, block])
            value += self.noise * generator.standard_normal(SAMPLES_PER_BLOCK)
        return value

    def block(self, block):
        """Sample codes of one block: bit 1 sign (1 negative), bit 0 magnitude (1 = 3)."""
        value = self.analog(block)
        sign = (value < 0).astype(np.int64)
        magnitude = (np.abs(value) >= self.threshold).astype(np.int64)
        return (sign << 1) | magnitude

    def blocks(self, first, count):
        return {number: self.block(number) for number in range(first, first + count)}


def true_bin(satellite, start):
    """Code phase in half chips at which a search started at block start sees the code."""
    return ((64 * start - satellite.code_phase) * (1.0 + satellite.code_rate) / 8.0) % 2046


def doppler_word(doppler_hz):
    """Carrier Doppler in 2^-32 cycles per block, as a 32-bit word."""
    return int(round(doppler_hz * SAMPLES_PER_BLOCK / SAMPLE_RATE * 2**32)) & 0xFFFFFFFF


def code_rate_word(code_rate):
    """Relative code-rate offset in 2^-32 half chips per block, as a 32-bit word."""
    half_chips_per_block = code_rate * SAMPLES_PER_BLOCK / (SAMPLES_PER_CHIP / 2)
    return int(round(half_chips_per_block * 2**32)) & 0xFFFFFFFF
