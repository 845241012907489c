"""QPSK test bursts and burst intake"""

from dataclasses import dataclass, field

import numpy as np

from model.bpe_model import (
    MAX_BEATS, MIN_BEATS, PREAMBLE_SYMBOLS, SUBBLOCK, pack_llr_beat, preamble_points,
    symbols_to_beats,
)

NOMINAL_AMPLITUDE = 90
FIRST = 1 << 16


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



def symbol_stream(beats, tag, carrier=0):
    """(data, tuser, last) beats of one burst, with FIRST on its first beat."""
    user = (carrier & 0xFF) << 8 | (tag & 0xFF)
    count = len(beats)
    return [(word, user | (FIRST if b == 0 else 0), b == count - 1)
            for b, word in enumerate(beats)]


@dataclass
class AcceptedBurst:
    tag: int
    carrier: int
    beats: list
    overrun: bool


@dataclass
class Intake:
    bursts: list = field(default_factory=list)
    runts: int = 0
    overruns: int = 0
    fragments: int = 0


def accept_bursts(stream):
    """Bursts that the writer accepts from the symbol beats it takes after a reset.

    stream holds (data, tuser, last) beats. Outside a burst only a beat with
    FIRST opens one, and any other beat is dropped. A run of dropped beats,
    ended by TLAST or by a beat with FIRST, is one fragment. FIRST is not read
    inside a burst. A burst closes on its TLAST beat. Fewer than 4 beats is a
    runt, and beyond 256 beats the rest are dropped and the burst is flagged.
    A burst still open at the end of the stream is not accepted.
    """
    intake = Intake()
    burst = None
    dropping = False
    for data, user, last in stream:
        if not 0 <= user < 1 << 17:
            raise ValueError(f"symbol TUSER {user:#x} does not fit in 17 bits")

        # drop beats outside a burst that lack FIRST
        if burst is None and not user & FIRST:
            if not dropping:
                intake.fragments += 1
            dropping = not last
            continue

        # open a burst
        if burst is None:
            burst = AcceptedBurst(tag=user & 0xFF, carrier=user >> 8 & 0xFF, beats=[],
                                  overrun=False)
            dropping = False

        # keep up to 256 beats
        if len(burst.beats) < MAX_BEATS:
            burst.beats.append(data)
        else:
            burst.overrun = True
        if not last:
            continue

        # close it
        if len(burst.beats) < MIN_BEATS:
            intake.runts += 1
        else:
            intake.bursts.append(burst)
            intake.overruns += burst.overrun
        burst = None
    return intake
