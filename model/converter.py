import math

import numpy as np

SAMPLE_RATE = 4.25e9
SAMPLE_PERIOD = 1.0 / SAMPLE_RATE
FULL_SCALE = 2047

# CHIRP
# Linear sweep up and down between CHIRP_LOW and CHIRP_HIGH (fractions of the
# sample rate), one sweep every CHIRP_PERIOD samples.  A period of 1,024
# samples (256 clocks) puts whole sweeps into every epoch.
CHIRP_LOW = 0.02
CHIRP_HIGH = 0.10
CHIRP_PERIOD = 1024
CHIRP_AMPLITUDE = 1024.0


class Chirp:
    def __init__(self, amplitude=CHIRP_AMPLITUDE, low=CHIRP_LOW, high=CHIRP_HIGH,
                 period=CHIRP_PERIOD, phase=0.0):
        self.amplitude = amplitude
        self.low = low
        self.high = high
        self.period = period
        self.phase = phase
        self.half = period / 2.0
        self.cycle_phase = math.fmod(2 * math.pi * period * (low + high) / 2.0, 2 * math.pi)

    def value(self, t):
        """Chirp at times t, in sample periods."""
        t = np.asarray(t, dtype=np.float64)
        cycles = np.floor(t / self.period)
        u = t - cycles * self.period
        span = self.high - self.low
        rising = 2 * math.pi * (self.low * u + span * u * u / self.period)
        v = u - self.half
        top = 2 * math.pi * self.period * (self.low + self.high) / 4.0
        falling = top + 2 * math.pi * (self.high * v - span * v * v / self.period)
        phase = np.where(u < self.half, rising, falling)
        phase = phase + np.mod(cycles * self.cycle_phase, 2 * math.pi) + self.phase
        return self.amplitude * np.sin(phase)


class Converter:
    """Four sub-ADCs; sub-ADC k takes samples n = 4m + k."""

    def __init__(self, skew_ps=(0, 0, 0, 0), jitter_fs=(0, 0, 0, 0), chirp=None, seed=1):
        self.skew = np.array(skew_ps, dtype=np.float64) * 1e-12 / SAMPLE_PERIOD
        self.jitter = np.array(jitter_fs, dtype=np.float64) * 1e-15 / SAMPLE_PERIOD
        self.chirp = chirp or Chirp()
        self.rng = np.random.default_rng(seed)
        self.next_sample = 0

    def words(self, count):
        """The next count clocks, as an array of shape (count, 4) of 12-bit codes."""
        n = self.next_sample + np.arange(4 * count)
        k = n % 4
        t = n + self.skew[k] + self.jitter[k] * self.rng.standard_normal(n.size)
        codes = np.clip(np.round(self.chirp.value(t)), -FULL_SCALE - 1, FULL_SCALE)
        self.next_sample += 4 * count
        return codes.astype(np.int64).reshape(count, 4)

