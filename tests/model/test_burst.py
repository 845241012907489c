"""Whole bursts and the burst generator"""

import math

import pytest

from model.bpe_model import (
    decoder_double, pack_llr_beat, preamble_points, run_burst, soft_symbols,
    trajectory_code_aided, unpack_llr_beat, unpack_symbol_beat, wrap16,
)
from model.bursts import make_burst, random_decoder


def rms(trajectory, truth):
    errors = [wrap16(a - b) for a, b in zip(trajectory, truth)]
    return math.sqrt(sum(e * e for e in errors) / len(errors)), max(map(abs, errors))


def negate_pass(target):
    """decoder_double, with every APP sign turned over on one pass."""
    calls = []

    def decode(llr_beats):
        calls.append(None)
        app = decoder_double(llr_beats)
        if len(calls) == target:
            app = [pack_llr_beat([min(31, -v) for v in unpack_llr_beat(w)]) for w in app]
        return app

    return decode


def test_single_pass():
    burst = make_burst(phase=math.radians(33), noise=10, seed=2)
    result = run_burst(burst.beats, 3, 1, 8)
    assert result.residual == 0
    assert result.trajectories[2] == result.trajectories[1]
    assert sorted(result.trajectories) == [1, 2]
    assert sorted(result.llr) == [1]
    assert result.report == (result.trajectories[2][63], 0)


def test_code_aided_converges():
    gains = []
    for seed in range(3):
        burst = make_burst(phase=math.radians(20), drift=3e-4, noise=30, seed=seed)
        result = run_burst(burst.beats, 2, 4, 8)
        truth = burst.subblock_phases()
        first, _ = rms(result.trajectories[1], truth)
        last, worst = rms(result.trajectories[5], truth)
        print(f"seed {seed}: rms error {first:.0f} LSB after pass 0, {last:.0f} after pass 4,"
              f" worst {worst}, residual {result.residual}")
        assert last <= 500 and worst <= 1400
        assert last < 0.7 * first
        assert 0 < result.residual <= 1400
        assert abs(wrap16(result.final_phase - truth[-1])) <= 1400
        gains.append(first / last)
    assert min(gains) > 1.5


def test_memoryless_decoder_repeats_trajectories():
    burst = make_burst(phase=math.radians(-50), drift=-2e-4, noise=25, seed=9)
    result = run_burst(burst.beats, 2, 5, 8)
    assert result.trajectories[4] == result.trajectories[3]
    assert result.trajectories[6] == result.trajectories[5]
    assert result.trajectories[5] != result.trajectories[4]
    assert result.residual == 0
    assert run_burst(burst.beats, 2, 4, 8).residual > 0


def test_llr_beats_follow_trajectory():
    burst = make_burst(phase=math.radians(70), noise=8, seed=4)
    result = run_burst(burst.beats, 2, 3, [8, 9, 10])
    assert result.app[1] == decoder_double(result.llr[1])
    errors = 0
    for shift, k in ((8, 1), (9, 2), (10, 3)):
        for b, word in enumerate(result.llr[k]):
            values = unpack_llr_beat(word)
            assert max(map(abs, values)) <= 31
            for j, (u, v) in enumerate(burst.points[4 * b:4 * b + 4]):
                errors += values[2 * j] * u <= 0 or values[2 * j + 1] * v <= 0
    assert errors == 0


def test_early_close_keeps_old_softs():
    burst = make_burst(phase=math.radians(15), noise=20, seed=6)
    decoder = negate_pass(2)
    result = run_burst(burst.beats, 2, 3, 8, decoder=decoder, app_beats={2: 100})
    assert result.length_passes == [2] and result.length
    assert len(result.app[2]) == 100

    softs = []
    for word in result.app[2] + result.app[1][100:]:
        softs += soft_symbols(word)
    assert result.trajectories[4] == trajectory_code_aided(burst.symbols, softs, 2)

    full = run_burst(burst.beats, 2, 3, 8, decoder=negate_pass(2))
    assert full.length_passes == [] and not full.length
    assert wrap16(full.trajectories[4][10] - full.trajectories[3][10] - 0x8000) in range(-64, 64)
    assert result.trajectories[4] != full.trajectories[4]


def test_extra_app_beats_are_dropped():
    burst = make_burst(phase=math.radians(15), noise=20, seed=6)

    def longer(llr_beats):
        return decoder_double(llr_beats) + [pack_llr_beat([-32] * 8)] * 3

    result = run_burst(burst.beats, 2, 4, 8, decoder=longer)
    plain = run_burst(burst.beats, 2, 4, 8)
    assert result.length_passes == [1, 2, 3, 4] and result.length
    assert result.trajectories == plain.trajectories
    assert result.llr == plain.llr


def test_last_pass_length_error_misses_report():
    burst = make_burst(phase=math.radians(15), seed=6)
    result = run_burst(burst.beats, 2, 3, 8, app_beats=[None, None, 10])
    assert result.length_passes == [3] and not result.length


def test_first_pass_early_close_needs_initial_softs():
    burst = make_burst(beats=8, phase=math.radians(15), seed=6)
    with pytest.raises(ValueError):
        run_burst(burst.beats, 2, 2, 8, app_beats=[5, None])
    assert run_burst(burst.beats, 2, 1, 8, app_beats=[5]).length_passes == [1]

    held = [(127, 127)] * 32
    result = run_burst(burst.beats, 2, 2, 8, app_beats=[5, None], initial_softs=held)
    softs = []
    for word in result.app[1]:
        softs += soft_symbols(word)
    softs += held[20:]
    assert result.trajectories[3] == trajectory_code_aided(burst.symbols, softs, 2)


def test_runt_and_overrun():
    burst = make_burst(beats=260, phase=math.radians(15), seed=8)
    assert run_burst(burst.beats[:3], 2, 2, 8).report is None
    result = run_burst(burst.beats, 2, 2, 8)
    kept = run_burst(burst.beats[:256], 2, 2, 8)
    assert result.overrun and not kept.overrun
    assert result.beats == 256
    assert result.trajectories == kept.trajectories
    assert result.report == kept.report


def test_settings_checked():
    burst = make_burst(beats=4, seed=1)
    for h, passes, shift in ((8, 2, 8), (2, 0, 8), (2, 7, 8), (2, 2, 16), (-1, 2, 8)):
        with pytest.raises(ValueError):
            run_burst(burst.beats, h, passes, shift)


def test_generator_is_deterministic():
    first = make_burst(phase=0.3, drift=1e-4, noise=12, seed=42)
    again = make_burst(phase=0.3, drift=1e-4, noise=12, seed=42)
    other = make_burst(phase=0.3, drift=1e-4, noise=12, seed=43)
    assert first.beats == again.beats
    assert first.beats != other.beats
    assert len(first.beats) == 256 and all(0 <= w < 1 << 64 for w in first.beats)


def test_generator_preamble_and_amplitude():
    burst = make_burst(beats=4, amplitude=90, seed=1)
    expected = [(90 * u, 90 * v) for u, v in preamble_points()]
    symbols = [s for w in burst.beats for s in unpack_symbol_beat(w)]
    assert symbols == expected
    turned = make_burst(beats=4, phase=math.pi / 2, seed=1)
    assert turned.symbols == [(-q, i) for i, q in expected]


def test_generator_full_scale():
    burst = make_burst(full_scale=True, seed=5)
    data = [c for s in burst.symbols[16:] for c in s]
    assert min(data) == -128 and max(data) == 127
    assert burst.symbols[:16] == make_burst(seed=5).symbols[:16]
    decode = random_decoder(1)
    app = decode([0] * 256)
    assert len(app) == 256 and app != decode([0] * 256)
    result = run_burst(burst.beats, 7, 6, 0, decoder=random_decoder(2))
    assert len(result.trajectories) == 7
