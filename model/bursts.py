"""QPSK test bursts"""

from dataclasses import dataclass

import numpy as np

from model.bpe_model import (
    PREAMBLE_SYMBOLS, SUBBLOCK, pack_llr_beat, preamble_points, symbols_to_beats,
)

NOMINAL_AMPLITUDE = 90


@dataclass
class Burst:
    beats: list
    symbols: list
    points: list
    phase: float
    drift: float
    seed: int

    def phase_word(self, position):
        """True phase at a symbol position as a 16-bit fraction of a turn."""
        turns = (self.phase + self.drift * position) / (2 * np.pi)
        return round(turns * 65536) % 65536

    def subblock_phases(self):
        count = -(-len(self.symbols) // SUBBLOCK)
        return [self.phase_word(SUBBLOCK * m + 7.5) for m in range(count)]


def make_burst(beats=256, amplitude=NOMINAL_AMPLITUDE, phase=0.0, drift=0.0,
               noise=0.0, seed=0, full_scale=False):
    """Burst of QPSK symbols turned by phase + drift * n (radians).

    noise is the standard deviation of each component in LSB. With full_scale
    the data symbols are uniform over -128 to 127 in I and Q, and only the
    preamble is QPSK.
    """
    if beats < 1:
        raise ValueError("a burst needs at least one beat")
    rng = np.random.default_rng(seed)
    count = 4 * beats

    # choose the points
    points = np.array(preamble_points()[:count] + [(0, 0)] * max(0, count - PREAMBLE_SYMBOLS))
    data = count - PREAMBLE_SYMBOLS
    if data > 0:
        points[PREAMBLE_SYMBOLS:] = rng.choice([-1, 1], size=(data, 2))

    # turn, add noise and quantize
    n = np.arange(count)
    rotation = np.exp(1j * (phase + drift * n))
    received = amplitude * (points[:, 0] + 1j * points[:, 1]) * rotation
    if noise > 0:
        received = received + noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    components = np.clip(np.round(np.stack([received.real, received.imag], axis=1)), -128, 127)
    symbols = [(int(i), int(q)) for i, q in components.astype(int)]

    # replace the data in full-scale mode
    if full_scale and data > 0:
        values = rng.integers(-128, 128, size=(data, 2))
        symbols[PREAMBLE_SYMBOLS:] = [(int(i), int(q)) for i, q in values]
        points[PREAMBLE_SYMBOLS:] = 0

    return Burst(
        beats=symbols_to_beats(symbols),
        symbols=symbols,
        points=[(int(u), int(v)) for u, v in points],
        phase=float(phase),
        drift=float(drift),
        seed=seed,
    )


def random_decoder(seed):
    """Decoder stand-in that answers every LLR beat with uniform APP LLRs."""
    rng = np.random.default_rng(seed)

    def decode(llr_beats):
        values = rng.integers(-32, 32, size=(len(llr_beats), 8))
        return [pack_llr_beat([int(v) for v in row]) for row in values]

    return decode

