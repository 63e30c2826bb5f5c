# ---------------------------------------------------------------------------
# channel.py
# Dual-polarization 16QAM stream with phase noise
# ---------------------------------------------------------------------------

import math

import numpy as np

from cpr_model import N, LANES

CLOCK_HZ = 1.175e9
LEVELS = np.array([-3, -1, 1, 3])


class Channel:
    """Random 16QAM symbols with laser phase noise, frequency offset, gain
    drift and white noise, quantized to 8 bits per component."""

    def __init__(self, linewidth_hz=100e3, offset_hz=100e6, snr_db=16.0,
                 gain=30.0, gain_drift=0.1, gain_period_s=10e-6,
                 ramp_blocks=0, ramp_start=0, start_phase=None, seed=1):
        self.rng = np.random.default_rng(seed)
        self.linewidth_hz = linewidth_hz
        self.offset_hz = offset_hz
        self.ramp_blocks = ramp_blocks
        self.ramp_start = ramp_start
        self.blocks = 0
        self.snr_db = snr_db
        self.gain = gain
        self.gain_drift = gain_drift
        self.gain_period_s = gain_period_s
        self.block_time = 1.0 / CLOCK_HZ
        self.time = 0.0
        self.phase = self.rng.uniform(-math.pi, math.pi) if start_phase is None else start_phase

    def true_gain(self):
        swing = math.sin(2.0 * math.pi * self.time / self.gain_period_s)
        return self.gain * (1.0 + self.gain_drift * swing)

    def block(self, rate_half=0):
        """Return the 32-bit symbol words of one block, the true phase of its
        first symbol in radians (not wrapped) and the true gain."""
        count = 2 * N if rate_half else LANES * N
        symbol_time = self.block_time / count
        step_var = 2.0 * math.pi * self.linewidth_hz * symbol_time
        steps = self.rng.normal(0.0, math.sqrt(step_var), count)
        offset = self.offset_hz
        if self.ramp_blocks:
            progress = (self.blocks - self.ramp_start) / self.ramp_blocks
            offset *= min(max(progress, 0.0), 1.0)
        steps += 2.0 * math.pi * offset * symbol_time
        phases = self.phase + np.concatenate(([0.0], np.cumsum(steps[:-1])))
        first_phase = self.phase
        gain = self.true_gain()

        symbols = LEVELS[self.rng.integers(0, 4, (count, 4))]
        noise_var = 10.0 * gain * gain / 10.0 ** (self.snr_db / 10.0)
        noise = self.rng.normal(0.0, math.sqrt(noise_var / 2.0), (count, 4))
        rotation = np.exp(1j * phases)
        words = np.zeros(LANES * N, dtype=np.int64)
        for pol in range(2):
            value = gain * (symbols[:, 2 * pol] + 1j * symbols[:, 2 * pol + 1]) * rotation
            real = np.clip(np.round(value.real + noise[:, 2 * pol]), -128, 127).astype(np.int64)
            imag = np.clip(np.round(value.imag + noise[:, 2 * pol + 1]), -128, 127).astype(np.int64)
            words[:count] |= (real & 0xFF) << (16 * pol)
            words[:count] |= (imag & 0xFF) << (16 * pol + 8)

        self.phase = phases[-1] + steps[-1]
        self.time += self.block_time
        self.blocks += 1
        return words, first_phase, gain
