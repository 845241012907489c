"""Fourth-power pass and trajectory 1"""

import cmath
import math

import pytest

from model.bpe_model import (
    fourth_power, preamble_points, resolve_quarter, subblock_sums,
    trajectory_code_aided, trajectory_fourth, unwrap_step, windows, wrap16,
)
from model.bursts import make_burst

LSB_DEGREES = 360 / 65536
QUANTIZATION = 64


def degrees_word(deg):
    return round(deg / LSB_DEGREES) % 65536


def errors(trajectory, truth):
    return [wrap16(a - b) for a, b in zip(trajectory, truth)]


def window_offsets(M, h):
    """Centroid of each clipped window relative to its own sub-block."""
    offsets = []
    for m in range(M):
        span = range(max(0, m - h), min(M - 1, m + h) + 1)
        offsets.append(sum(span) / len(span) - m)
    return offsets


def test_hand_values():
    assert fourth_power(127, 0) == (-248, 0)
    assert fourth_power(90, 90) == (249, 0)
    assert fourth_power(-90, 90) == (253, 0)
    assert fourth_power(-128, -128) == (1024, 0)
    assert fourth_power(-128, 0) == (-256, 0)
    assert fourth_power(0, 0) == (0, 0)


def test_largest_windows_fit_the_angle_unit():
    corner = [(-128, -128)] * 1024
    sums = subblock_sums([fourth_power(i, q) for i, q in corner])
    assert windows(sums, 7)[32] == (15 * 16 * 1024, 0)
    assert 15 * 16 * 1024 < 1 << 19
    trajectory = trajectory_fourth(corner, 7)
    assert len(set(trajectory)) == 1 and trajectory[0] in (0, 0x4000, 0x8000, 0xC000)
    aligned = trajectory_code_aided(corner, [(-127, -127)] * 1024, 7)
    opposed = trajectory_code_aided(corner, [(127, 127)] * 1024, 7)
    assert all(abs(wrap16(p)) <= 4 for p in aligned)
    assert all(abs(wrap16(p - 0x8000)) <= 4 for p in opposed)


def test_qpsk_points_agree():
    # the floor shifts favour odd quadrants by a few LSB, so allow 2 percent
    for amplitude in (45, 64, 90, 127):
        values = [fourth_power(u * amplitude, v * amplitude) for u, v in
                  [(1, 1), (-1, 1), (-1, -1), (1, -1)]]
        assert all(y == 0 and x > 0 for x, y in values)
        spread = max(x for x, _ in values) - min(x for x, _ in values)
        assert spread <= 0.02 * max(x for x, _ in values)


def test_preamble_constant_decodes():
    quarters = [3, 1, 1, 0, 1, 3, 2, 0, 3, 2, 2, 1, 0, 3, 1, 2]
    points = [(1, 1), (-1, 1), (-1, -1), (1, -1)]
    assert preamble_points() == [points[q] for q in quarters]


@pytest.mark.parametrize("deg", [0, 5, 20, 44, 45, 46, 89, 90, 135, 200, 300, 359])
def test_known_phase(deg):
    burst = make_burst(phase=math.radians(deg), seed=3)
    worst = max(map(abs, errors(trajectory_fourth(burst.symbols, 2), burst.subblock_phases())))
    print(f"{deg} degrees: worst error {worst} LSB")
    assert worst <= QUANTIZATION


def test_dr2_both_conventions_give_plus_theta():
    burst = make_burst(phase=math.radians(20), seed=1)
    truth = degrees_word(20)
    fourth = trajectory_fourth(burst.symbols, 2)
    softs = [(127 * u, 127 * v) for u, v in burst.points]
    aided = trajectory_code_aided(burst.symbols, softs, 2)
    fourth_error = max(map(abs, errors(fourth, [truth] * len(fourth))))
    aided_error = max(map(abs, errors(aided, [truth] * len(aided))))
    print(f"20 degrees: fourth-power {fourth_error} LSB, code-aided {aided_error} LSB")
    assert fourth_error <= QUANTIZATION
    assert aided_error <= QUANTIZATION

    # compare with the same symbols in floating point
    plain = sum(-(complex(i, q) ** 4) for i, q in burst.symbols[:80])
    ideal = cmath.phase(plain) / 4 / (2 * math.pi) * 65536
    arithmetic = fourth[0] - ideal
    print(f"20 degrees: fixed-point against floating-point estimate {arithmetic:.1f} LSB")
    assert abs(arithmetic) <= 32

    # check that the rejected conventions would be wrong
    plus_z4 = sum(complex(i, q) ** 4 for i, q in burst.symbols[:80])
    assert abs(math.degrees(cmath.phase(plus_z4)) / 4 + 25) < 0.5
    flipped = sum(complex(su, sv) * complex(i, q).conjugate()
                  for (i, q), (su, sv) in zip(burst.symbols, softs))
    assert abs(math.degrees(cmath.phase(flipped)) + 20) < 0.5


@pytest.mark.parametrize("drift", [2e-4, -2e-4, 1e-3, -1e-3, 2e-3])
def test_drift_noise_free(drift):
    burst = make_burst(phase=math.radians(20), drift=drift, seed=5)
    trajectory = trajectory_fourth(burst.symbols, 2)
    M = len(trajectory)
    expected = [burst.phase_word(16 * (m + offset) + 7.5)
                for m, offset in enumerate(window_offsets(M, 2))]
    worst = max(map(abs, errors(trajectory, expected)))
    print(f"drift {drift} rad/symbol: worst error against window centroid {worst} LSB")
    assert worst <= QUANTIZATION


@pytest.mark.parametrize("drift", [0.0, 1e-3, -1e-3])
def test_drift_with_noise(drift):
    worst = 0
    for seed in range(3):
        burst = make_burst(phase=math.radians(20), drift=drift, noise=10, seed=seed)
        trajectory = trajectory_fourth(burst.symbols, 2)
        worst = max(worst, max(map(abs, errors(trajectory, burst.subblock_phases()))))
    print(f"drift {drift} rad/symbol, noise 10: worst error {worst} LSB")
    assert worst <= degrees_word(2.5)


def test_quarter_resolution_window():
    theta = 0x5000
    phi = (4 * theta) % 65536
    assert resolve_quarter(phi, theta) == theta
    assert resolve_quarter(phi, theta - 0x2000) == theta
    assert resolve_quarter(phi, theta + 0x1FFF) == theta
    assert resolve_quarter(phi, theta + 0x2000) == (theta + 0x4000) % 65536
    assert resolve_quarter(phi, theta - 0x2001) == (theta - 0x4000) % 65536
    assert resolve_quarter(0, 0xE000) == 0
    assert resolve_quarter(0, 0xDFFF) == 0xC000


@pytest.mark.parametrize("deg", [0, 10, 89.9, 90, 100, 180, 190, 270, 280, 359.9])
def test_every_quarter_turn_resolves(deg):
    for seed in range(3):
        burst = make_burst(phase=math.radians(deg), noise=10, seed=seed)
        trajectory = trajectory_fourth(burst.symbols, 2)
        assert abs(wrap16(trajectory[0] - burst.subblock_phases()[0])) <= degrees_word(2.5)


def test_unwrap_steps():
    assert unwrap_step(10, (4 * -20) % 65536) == 65516
    assert unwrap_step(65530, 24) == 6
    assert unwrap_step(0x3FF0, (4 * 0x4010) % 65536) == 0x4010
    assert unwrap_step(0x1000, (4 * 0x1000 + 0x8000) % 65536) == 0xF000
    assert unwrap_step(0x1000, (4 * 0x1000 + 0x7FFF) % 65536) == 0x2FFF


@pytest.mark.parametrize("start, drift, boundary", [
    (3.0, -1e-3, 0), (357.0, 1e-3, 0), (2.0, -2.5e-3, 0), (88.0, 1e-3, 0x4000),
])
def test_unwrap_across_the_turn(start, drift, boundary):
    burst = make_burst(phase=math.radians(start), drift=drift, noise=5, seed=11)
    trajectory = trajectory_fourth(burst.symbols, 2)
    truth = [wrap16(p - boundary) for p in burst.subblock_phases()]
    assert min(truth) < 0 < max(truth)
    steps = [wrap16(b - a) for a, b in zip(trajectory, trajectory[1:])]
    assert max(map(abs, steps)) <= degrees_word(5)
    M = len(trajectory)
    expected = [burst.phase_word(16 * (m + offset) + 7.5)
                for m, offset in enumerate(window_offsets(M, 2))]
    assert max(map(abs, errors(trajectory, expected))) <= degrees_word(1.5)
