"""Burst intake from the symbol stream"""

import pytest

from model.bpe_model import MAX_BEATS
from model.bursts import FIRST, accept_bursts, make_burst, symbol_stream


def plain(count, base=0):
    return [base + b for b in range(count)]


def test_whole_burst():
    burst = make_burst(beats=256, seed=1)
    intake = accept_bursts(symbol_stream(burst.beats, 0x2A, 0x81))
    assert len(intake.bursts) == 1
    accepted = intake.bursts[0]
    assert (accepted.tag, accepted.carrier, accepted.overrun) == (0x2A, 0x81, False)
    assert accepted.beats == burst.beats
    assert (intake.runts, intake.overruns, intake.fragments) == (0, 0, 0)


def test_reset_in_mid_burst():
    # the front end resumes the cut burst at beat 100 and then sends the next one
    cut = symbol_stream(plain(256, 0x1000), 0x10)[100:]
    following = symbol_stream(plain(256, 0x2000), 0x11)
    assert not any(user & FIRST for _, user, _ in cut)
    intake = accept_bursts(cut + following)
    assert [b.tag for b in intake.bursts] == [0x11]
    assert intake.bursts[0].beats == plain(256, 0x2000)
    assert intake.fragments == 1
    assert (intake.runts, intake.overruns) == (0, 0)


def test_cut_tail_alone_is_dropped():
    # the cut tail is long enough to pass as a burst if FIRST were not read
    cut = symbol_stream(plain(256), 0x10)[100:]
    assert len(cut) == 156
    assert accept_bursts(cut).bursts == []
    assert accept_bursts(cut).fragments == 1


def test_reset_between_bursts():
    stream = symbol_stream(plain(64, 0x100), 0x20) + symbol_stream(plain(8, 0x200), 0x21)
    intake = accept_bursts(stream)
    assert [b.tag for b in intake.bursts] == [0x20, 0x21]
    assert [len(b.beats) for b in intake.bursts] == [64, 8]
    assert intake.fragments == 0


def test_first_inside_burst_is_ignored():
    stream = [(b, FIRST | 0x30, b == 11) for b in range(12)]
    intake = accept_bursts(stream)
    assert len(intake.bursts) == 1
    assert intake.bursts[0].beats == plain(12)
    assert intake.fragments == 0


def test_fragment_ended_by_first():
    orphans = [(b, 0x40, False) for b in range(5)]
    intake = accept_bursts(orphans + symbol_stream(plain(4, 0x50), 0x41))
    assert [b.tag for b in intake.bursts] == [0x41]
    assert intake.bursts[0].beats == plain(4, 0x50)
    assert intake.fragments == 1


def test_each_run_of_dropped_beats_counts_once():
    tail = [(0, 0, False), (1, 0, False), (2, 0, True)]
    lone_last = [(3, 0, True)]
    intake = accept_bursts(tail + lone_last + tail)
    assert intake.bursts == []
    assert intake.fragments == 3
    assert intake.runts == 0


def test_runts_and_overrun_keep_their_outcomes():
    stream = (symbol_stream(plain(3), 0x51) + symbol_stream(plain(1), 0x52)
              + symbol_stream(plain(260, 0x300), 0x53))
    intake = accept_bursts(stream)
    assert (intake.runts, intake.overruns, intake.fragments) == (2, 1, 0)
    assert [b.tag for b in intake.bursts] == [0x53]
    assert intake.bursts[0].overrun
    assert intake.bursts[0].beats == plain(MAX_BEATS, 0x300)


def test_exactly_256_beats_is_no_overrun():
    intake = accept_bursts(symbol_stream(plain(256), 0x54))
    assert intake.overruns == 0 and not intake.bursts[0].overrun


def test_overrun_absorbs_a_first_beat_before_its_tlast():
    # a lost TLAST runs into the next burst, which is then part of the overrun
    stream = symbol_stream(plain(256), 0x55)[:-1] + [(0, 0x55, False)] + symbol_stream(plain(8), 0x56)
    intake = accept_bursts(stream)
    assert [b.tag for b in intake.bursts] == [0x55]
    assert intake.bursts[0].overrun
    assert intake.fragments == 0


def test_open_burst_is_not_accepted():
    intake = accept_bursts(symbol_stream(plain(20), 0x60)[:-1])
    assert intake.bursts == [] and intake.runts == 0


def test_tuser_is_17_bits():
    with pytest.raises(ValueError):
        accept_bursts([(0, 1 << 17, True)])
