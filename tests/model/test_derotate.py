"""Sine table, derotation, LLRs and soft symbols"""

import math

import pytest

from model.bpe_model import (
    SINE_TABLE, SOFT_TABLE, decoder_double, derotate, llr, llr_tuser, pack_llr_beat,
    pack_symbol_beat, sincos, soft_symbol, soft_symbols, unpack_llr_beat,
    unpack_symbol_beat,
)


def test_sine_table_ends():
    assert len(SINE_TABLE) == 257
    assert SINE_TABLE[0] == 0 and SINE_TABLE[256] == 127
    assert SINE_TABLE[1] == 1 and SINE_TABLE[128] == 90
    assert all(a <= b for a, b in zip(SINE_TABLE, SINE_TABLE[1:]))


def test_table_values_sit_clear_of_halves():
    # a value within 0.001 of a half would make the rounding rule fragile
    raw = [127 * math.sin(2 * math.pi * r / 1024) for r in range(257)]
    raw += [127 * math.tanh(a / 8) for a in range(-32, 32)]
    raw += [65536 * math.atan(2.0 ** -i) / (2 * math.pi) for i in range(14)]
    assert min(abs(abs(v) % 1 - 0.5) for v in raw) > 1e-3


def test_sincos_quadrants():
    assert sincos(0) == (127, 0)
    assert sincos(0x4000) == (0, 127)
    assert sincos(0x8000) == (-127, 0)
    assert sincos(0xC000) == (0, -127)
    assert sincos(0x2000) == (90, 90)
    assert sincos(0xFFE0) == (127, 0)
    assert sincos(31) == (127, 0)
    assert sincos(32) == (127, 1)
    assert sincos(0x4000 + 64) == (-1, 127)


def test_sincos_follows_cosine():
    worst = 0.0
    for phase in range(65536):
        c, s = sincos(phase)
        turn = 2 * math.pi * phase / 65536
        worst = max(worst, abs(c - 127 * math.cos(turn)), abs(s - 127 * math.sin(turn)))
    print(f"sine table worst error {worst:.3f}")
    assert worst <= 0.9


def test_derotate_hand_values():
    assert derotate(90, 90, 0x2000) == (16200, 0)
    assert derotate(90, 90, 0) == (11430, 11430)
    assert derotate(0, 100, 0x4000) == (12700, 0)
    assert derotate(-128, -128, 0x6000) == (-128 * -90 + -128 * 90, -128 * -90 - (-128) * 90)


def test_llr_saturates():
    assert llr(32512, 0) == 31
    assert llr(-32512, 0) == -31
    assert llr(31 << 8, 8) == 31
    assert llr((32 << 8) - 1, 8) == 31
    assert llr(-(31 << 8), 8) == -31
    assert llr(-(32 << 8), 8) == -31
    assert llr(-1, 8) == -1
    assert llr(255, 8) == 0
    assert llr(16200, 9) == 31
    assert llr(16200, 10) == 15
    assert llr(-16200, 15) == -1


def test_soft_table_values():
    assert soft_symbol(-32) == -127
    assert soft_symbol(31) == 127
    assert soft_symbol(0) == 0
    assert soft_symbol(1) == 16
    assert soft_symbol(-4) == -59
    assert soft_symbol(8) == 97
    assert soft_symbol(-31) == -127
    assert all(soft_symbol(-a) == -soft_symbol(a) for a in range(1, 32))
    assert sorted(SOFT_TABLE) == list(range(-32, 32))
    with pytest.raises(ValueError):
        soft_symbol(32)


def test_symbol_beat_layout():
    word = pack_symbol_beat([(1, -1), (-128, 127), (0, 2), (-2, 0)])
    assert word == 0x00FE_0200_7F80_FF01
    assert unpack_symbol_beat(word) == [(1, -1), (-128, 127), (0, 2), (-2, 0)]
    with pytest.raises(ValueError):
        pack_symbol_beat([(128, 0)] * 4)


def test_llr_beat_layout():
    values = [1, -1, 31, -32, 0, 5, -31, 2]
    word = pack_llr_beat(values)
    assert word & 0x3F == 1 and (word >> 6) & 0x3F == 0x3F
    assert (word >> 18) & 0x3F == 0x20
    assert word >> 42 == 2
    assert unpack_llr_beat(word) == values
    assert soft_symbols(word) == [(16, -16), (127, -127), (0, 70), (-127, 31)]
    assert llr_tuser(0xA5, 3, 2) == 0x13A5


def test_decoder_double_clamps():
    words = decoder_double([pack_llr_beat([31, -31, 16, -16, 15, -15, 0, 1])])
    assert unpack_llr_beat(words[0]) == [31, -32, 31, -32, 30, -30, 0, 2]
