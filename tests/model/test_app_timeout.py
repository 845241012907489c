"""APP_TIMEOUT in the reference model"""

import pytest

from model import bpe_model


@pytest.fixture(scope="module")
def model():
    return bpe_model


def test_reset_value(model):
    assert model.APP_TIMEOUT_INDEX == 0x0E
    assert model.APP_TIMEOUT_RESET == 31
    assert model.watchdog_limit() == 4096


def test_write_keeps_bits_4_0(model):
    assert model.app_timeout_written(0xFFFFFFE5) == 5
    assert model.app_timeout_written(0x20) == 0
    assert model.app_timeout_written(31) == 31
    with pytest.raises(ValueError):
        model.app_timeout_written(1 << 32)


@pytest.mark.parametrize("timeout, limit", [(0, 128), (15, 2048), (31, 4096)])
def test_limit(model, timeout, limit):
    start = 1000
    assert model.watchdog_limit(timeout) == limit

    # no APP at all
    assert model.watchdog_abandon(start, timeout=timeout) == start + limit

    # the first beat is in time two edges before the firing edge, and restarts the count
    late = start + limit - 2
    assert model.watchdog_abandon(start, [late], timeout=timeout) == late + 2 + limit
    assert model.watchdog_abandon(start, [late + 1], timeout=timeout) == start + limit

    # beats at most the limit apart keep the pass open until TLAST
    beats = [start + limit - 2, start + 2 * limit - 2, start + 3 * limit - 2]
    assert model.watchdog_abandon(start, beats, timeout=timeout, close=beats[-1]) is None
    assert model.watchdog_abandon(start, beats[:1] + [beats[1] + 1], timeout=timeout) == beats[0] + 2 + limit


def test_reset_matches_release_1_1(model):
    # release 1.1 abandoned a pass on the 4,096th edge after its start or last restart
    assert model.watchdog_abandon(0) == 4096
    assert model.watchdog_abandon(0, [100]) == 102 + 4096


def test_lowered_limit(model):
    # a count already past the new limit fires on the first edge after the write
    assert model.watchdog_abandon(0, writes=[(1000, 0)]) == 1001
    assert model.watchdog_abandon(0, writes=[(600, 3)]) == 601

    # a count just below the new limit runs on to it
    assert model.watchdog_abandon(0, writes=[(1000, 7)]) == 1024
    assert model.watchdog_abandon(0, writes=[(1022, 7)]) == 1024
    assert model.watchdog_abandon(0, writes=[(1023, 7)]) == 1024

    # a raised limit lets a running count go on
    assert model.watchdog_abandon(0, timeout=0, writes=[(100, 31)]) == 4096


def test_write_meets_firing(model):
    # The firing in the cycle before edge 128 is judged on the old value, so a write
    # that takes effect on edge 128 cannot save the pass. One edge earlier it does.
    assert model.watchdog_abandon(0, timeout=0, writes=[(128, 31)]) == 128
    assert model.watchdog_abandon(0, timeout=0, writes=[(127, 31)]) == 4096


def test_bad_value(model):
    with pytest.raises(ValueError):
        model.watchdog_limit(32)
