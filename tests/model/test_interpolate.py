"""Windows, interpolation and short bursts"""

import math

import pytest

from model.bpe_model import (
    fourth_power, interpolate, run_burst, subblock_count, subblock_sums,
    trajectory_fourth, unpack_llr_beat, windows, wrap16,
)
from model.bursts import make_burst


class PhaseWindow:
    """Phase memory view that fails on any read outside the slot's M words."""

    def __init__(self, phases, M):
        self.phases = phases
        self.M = M
        self.reads = set()

    def __getitem__(self, index):
        if not 0 <= index < self.M:
            raise IndexError(f"phase {index} read outside 0 to {self.M - 1}")
        self.reads.add(index)
        return self.phases[index]


def test_windows_clip_at_edges():
    sums = [(1, -1), (10, -10), (100, -100), (1000, -1000), (10000, -10000)]
    assert [x for x, _ in windows(sums, 0)] == [1, 10, 100, 1000, 10000]
    assert [x for x, _ in windows(sums, 1)] == [11, 111, 1110, 11100, 11000]
    assert [x for x, _ in windows(sums, 2)] == [111, 1111, 11111, 11110, 11100]
    assert [y for _, y in windows(sums, 2)] == [-111, -1111, -11111, -11110, -11100]
    assert windows(sums, 7) == [(11111, -11111)] * 5
    assert windows(sums[:1], 3) == [(1, -1)]


def test_interpolation_points():
    phases = [0, 0x1000, 0x3000]
    assert [interpolate(phases, n, 3) for n in range(8)] == [0] * 8
    assert interpolate(phases, 8, 3) == 0x80
    assert interpolate(phases, 15, 3) == 0x780
    assert interpolate(phases, 16, 3) == 0x880
    assert interpolate(phases, 23, 3) == 0xF80
    assert interpolate(phases, 24, 3) == 0x1000 + 0x100
    assert [interpolate(phases, n, 3) for n in range(40, 48)] == [0x3000] * 8


def test_interpolation_wraps_and_floors():
    assert interpolate([0xFF00, 0x0100], 15, 2) == 0xFFF0
    assert interpolate([0x0100, 0xFF00], 8, 2) == 0x00F0
    assert interpolate([0, 1], 8, 2) == 0
    assert interpolate([0, 0xFFFF], 8, 2) == 0xFFFF
    assert interpolate([0, 0x8000], 16, 2) == 0xBC00


def test_dr6_full_burst_stays_in_slot():
    memory = [0x8000] * 256
    own = [(0x0400 * m) % 65536 for m in range(64)]
    memory[64:128] = own
    view = PhaseWindow(own + [0xC000, 0xC000], 64)
    phases = [interpolate(view, n, 64) for n in range(1024)]
    assert view.reads == set(range(64))
    assert phases[1023] == own[63]
    assert phases[1016:1024] == [own[63]] * 8
    assert phases[:8] == [own[0]] * 8
    assert phases[1015] == (own[62] + ((0x0400 * 31) >> 5)) % 65536


def test_every_length_stays_in_slot():
    for beats in range(4, 257):
        M = subblock_count(4 * beats)
        view = PhaseWindow([(977 * m) % 65536 for m in range(M)], M)
        for n in range(4 * beats):
            interpolate(view, n, M)
        assert view.reads == set(range(M))


@pytest.mark.parametrize("beats, M, last", [
    (4, 1, 16), (5, 2, 4), (6, 2, 8), (7, 2, 12),
    (253, 64, 4), (254, 64, 8), (255, 64, 12), (256, 64, 16),
])
def test_short_last_subblock(beats, M, last):
    burst = make_burst(beats=beats, phase=math.radians(20), seed=beats)
    products = [fourth_power(i, q) for i, q in burst.symbols]
    sums = subblock_sums(products)
    assert len(sums) == subblock_count(4 * beats) == M
    tail = products[16 * (M - 1):]
    assert len(tail) == last
    assert sums[-1] == (sum(x for x, _ in tail), sum(y for _, y in tail))

    trajectory = trajectory_fourth(burst.symbols, 2)
    assert len(trajectory) == M
    assert max(abs(wrap16(p - burst.phase_word(7.5))) for p in trajectory) <= 64

    result = run_burst(burst.beats, 2, 2, 8)
    assert [len(result.llr[k]) for k in (1, 2)] == [beats, beats]
    assert all(len(t) == M for t in result.trajectories.values())

    # check every hard decision of the derotated burst
    signs = []
    for word in result.llr[2]:
        values = unpack_llr_beat(word)
        signs += list(zip(values[0::2], values[1::2]))
    for (u, v), (llr_i, llr_q) in zip(burst.points, signs):
        assert llr_i * u > 0 and llr_q * v > 0
