"""CORDIC angle unit"""

import math
import random

import pytest

from model.bpe_model import ATAN_TABLE, angle, wrap16

SPEC_ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
LIMIT = 1 << 19

# error bound in LSB (1/65536 turn) by input magnitude
BOUNDS = [
    (1 << 14, math.isqrt(2 * LIMIT * LIMIT) + 1, 4),
    (1 << 12, 1 << 14, 10),
    (1 << 10, 1 << 12, 40),
]


def reference(x, y):
    return math.atan2(y, x) / (2 * math.pi) * 65536


def error(x, y):
    return (angle(x, y) - reference(x, y) + 32768) % 65536 - 32768


def vectors(rng, low, high, count):
    found = []
    while len(found) < count:
        radius = rng.uniform(low, high)
        turn = rng.uniform(-math.pi, math.pi)
        x, y = round(radius * math.cos(turn)), round(radius * math.sin(turn))
        if -LIMIT <= x < LIMIT and -LIMIT <= y < LIMIT and low <= math.hypot(x, y) < high:
            found.append((x, y))
    return found


def test_table_matches_listed_values():
    assert ATAN_TABLE == SPEC_ATAN


@pytest.mark.parametrize("low, high, bound", BOUNDS)
def test_error_against_atan2(low, high, bound):
    rng = random.Random(low)
    worst = max(abs(error(x, y)) for x, y in vectors(rng, low, high, 50000))
    print(f"magnitude {low} to {high}: worst error {worst:.2f} LSB, bound {bound}")
    assert worst <= bound


def test_error_over_whole_input_square():
    rng = random.Random(7)
    errors = []
    for _ in range(50000):
        x, y = rng.randrange(-LIMIT, LIMIT), rng.randrange(-LIMIT, LIMIT)
        if math.hypot(x, y) >= 1 << 14:
            errors.append(abs(error(x, y)))
    print(f"{len(errors)} vectors, worst error {max(errors):.2f} LSB")
    assert len(errors) > 49000
    assert max(errors) <= 4


def test_input_corners():
    for x in (-LIMIT, LIMIT - 1):
        for y in (-LIMIT, LIMIT - 1, 0):
            assert abs(error(x, y)) <= 4


def test_left_half_plane_adds_half_turn():
    rng = random.Random(3)
    for _ in range(2000):
        x, y = rng.randrange(1, LIMIT), rng.randrange(-LIMIT + 1, LIMIT)
        assert angle(-x, -y) == (angle(x, y) + 0x8000) % 65536


def test_zero_vector_sums_the_table():
    assert angle(0, 0) == sum(SPEC_ATAN) == 18181


def test_axes():
    assert wrap16(angle(1 << 18, 0)) in range(-2, 3)
    assert wrap16(angle(0, 1 << 18) - 0x4000) in range(-2, 3)
    assert wrap16(angle(-(1 << 18), 0) - 0x8000) in range(-2, 3)
    assert wrap16(angle(0, -(1 << 18)) - 0xC000) in range(-2, 3)


@pytest.mark.parametrize("x, y", [(LIMIT, 0), (0, LIMIT), (-LIMIT - 1, 0), (0, -LIMIT - 1)])
def test_inputs_beyond_20_bits_raise(x, y):
    with pytest.raises(ValueError):
        angle(x, y)
