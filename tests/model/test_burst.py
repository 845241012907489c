"""Whole bursts and the burst generator"""

import math

import pytest

from model.bpe_model import (
    angle, decoder_double, pack_llr_beat, preamble_points, residual, run_burst, soft_symbols,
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
    assert sorted(result.trajectories) == [1, 2]
    assert sorted(result.llr) == [1]
    softs = []
    for word in result.app[1]:
        softs += soft_symbols(word)
    assert result.trajectories[2] == trajectory_code_aided(burst.symbols, softs, 3)
    assert result.trajectories[2] != result.trajectories[1]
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


def test_each_app_refines_the_next_pass():
    burst = make_burst(phase=math.radians(-50), drift=-2e-4, noise=25, seed=9)
    result = run_burst(burst.beats, 2, 4, 8)

    # passes 1 to 3 each see a new trajectory (later ones have converged)
    for k in range(1, 3):
        print(f"pass {k}: {sum(a != b for a, b in zip(result.llr[k], result.llr[k + 1]))} LLR beats change")
        assert result.trajectories[k + 1] != result.trajectories[k]
        assert result.llr[k + 1] != result.llr[k]

    # trajectory k + 1 comes from APP k alone
    for k in range(1, 5):
        softs = []
        for word in result.app[k]:
            softs += soft_symbols(word)
        assert result.trajectories[k + 1] == trajectory_code_aided(burst.symbols, softs, 2)


def test_trajectory_follows_its_own_app():
    burst = make_burst(phase=math.radians(15), noise=20, seed=6)
    plain = run_burst(burst.beats, 2, 3, 8)
    turned = run_burst(burst.beats, 2, 3, 8, decoder=negate_pass(2))
    assert turned.llr[2] == plain.llr[2]
    assert turned.trajectories[2] == plain.trajectories[2]
    assert turned.trajectories[3] != plain.trajectories[3]
    assert wrap16(turned.trajectories[3][10] - plain.trajectories[3][10] - 0x8000) in range(-64, 64)
    assert turned.llr[3] != plain.llr[3]


def test_residual_of_the_last_pass():
    burst = make_burst(phase=math.radians(-50), drift=-2e-4, noise=25, seed=9)
    result = run_burst(burst.beats, 2, 3, 8)
    softs = []
    for word in result.app[2]:
        softs += soft_symbols(word)
    rx = ry = 0
    for b, word in enumerate(result.llr[3]):
        values = unpack_llr_beat(word)
        for j in range(4):
            llr_i, llr_q = values[2 * j], values[2 * j + 1]
            soft_i, soft_q = softs[4 * b + j]
            rx += (llr_i * soft_i + llr_q * soft_q) >> 4
            ry += (llr_q * soft_i - llr_i * soft_q) >> 4
    assert result.residual == abs(wrap16(angle(rx, ry)))
    assert 0 < result.residual < 0x800


def test_residual_sum_fits_the_angle_unit():
    # the angle unit raises on inputs beyond 20 signed bits
    worst = [pack_llr_beat([31, 31] * 4)] * 256
    assert residual(worst, [(-128, -128)] * 1024) >= 0x7F00
    assert residual(worst, [(127, -128)] * 1024) >= 0
    assert residual([pack_llr_beat([-31, 31] * 4)] * 256, [(128, -128)] * 1024) >= 0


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


def test_early_close_correlates_zeros():
    burst = make_burst(phase=math.radians(15), noise=20, seed=6)
    result = run_burst(burst.beats, 2, 3, 8, decoder=negate_pass(2), app_beats={2: 100})
    assert result.length_passes == [2] and result.length
    assert len(result.app[2]) == 100

    # the missing beats count as soft symbol 0 for trajectory 3
    softs = []
    for word in result.app[2]:
        softs += soft_symbols(word)
    softs += [(0, 0)] * (1024 - len(softs))
    assert result.trajectories[3] == trajectory_code_aided(burst.symbols, softs, 2)

    # the soft banks keep APP 1 past beat 100 for the residual of pass 3
    banks = softs[:400]
    for word in result.app[1][100:]:
        banks += soft_symbols(word)
    assert result.residual == residual(result.llr[3], banks)

    full = run_burst(burst.beats, 2, 3, 8, decoder=negate_pass(2))
    assert full.length_passes == [] and not full.length
    assert result.trajectories[3] != full.trajectories[3]


def test_extra_app_beats_are_dropped():
    burst = make_burst(phase=math.radians(15), noise=20, seed=6)

    def longer(llr_beats):
        return decoder_double(llr_beats) + [pack_llr_beat([-32] * 8)] * 3

    result = run_burst(burst.beats, 2, 4, 8, decoder=longer)
    plain = run_burst(burst.beats, 2, 4, 8)
    assert result.length_passes == [1, 2, 3, 4] and result.length
    assert result.trajectories == plain.trajectories
    assert result.llr == plain.llr


def test_last_pass_length_error_reaches_report():
    burst = make_burst(phase=math.radians(15), seed=6)
    result = run_burst(burst.beats, 2, 3, 8, app_beats=[None, None, 10])
    assert result.length_passes == [3] and result.length


def test_first_pass_early_close_needs_initial_softs():
    burst = make_burst(beats=8, phase=math.radians(15), seed=6)
    with pytest.raises(ValueError):
        run_burst(burst.beats, 2, 2, 8, app_beats=[5, None])
    assert run_burst(burst.beats, 2, 1, 8, app_beats=[5]).length_passes == [1]

    # the residual of pass 2 reads the held soft symbols past APP 1
    held = [(127, 127)] * 32
    result = run_burst(burst.beats, 2, 2, 8, app_beats=[5, None], initial_softs=held)
    softs = []
    for word in result.app[1]:
        softs += soft_symbols(word)
    assert result.residual == residual(result.llr[2], softs + held[20:])
    assert result.trajectories[2] == trajectory_code_aided(burst.symbols, softs + [(0, 0)] * 12, 2)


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
