# ----------------------------------------------------------------------------
# test_window_slow_head.py  A tag one window ahead of a head still held
# ----------------------------------------------------------------------------
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import verdict_engine_model as vem
from verdict_engine_model import Verdict, VerdictEngineModel

QUEUE = 11


def verdict(tag, handle):
    return Verdict(QUEUE, tag % vem.TAG_SPAN, vem.PASS, 0, 0, handle, 100)


def set_head(model, head):
    model.apb_write(vem.ADDR_QUEUE_ENABLE, model.enables & ~(1 << QUEUE))
    assert model.apb_write(vem.ADDR_HEAD_WRITE, QUEUE << 16 | head) is False
    model.finish_flush()
    model.apb_write(vem.ADDR_QUEUE_ENABLE, model.enables | 1 << QUEUE)
    assert model.take_departures() == []


def register(model, base):
    data, error = model.apb_read(base + 4 * QUEUE)
    assert not error
    return data


# The head of 65520 puts the tag a window ahead across the 16-bit wrap.
@pytest.mark.parametrize("head", [300, 65520])
@pytest.mark.parametrize("window_depth", [32, 64])
def test_tag_one_window_ahead_waits_for_the_head(window_depth, head):
    model = VerdictEngineModel(window_depth)
    set_head(model, head)
    ahead = (head + window_depth) % vem.TAG_SPAN

    # Every tag after the head up to the window's end waits
    for step in range(1, window_depth):
        assert model.verdict(verdict(head + step, 0x100 + step)) == vem.ACCEPTED
    assert model.take_departures() == []

    # One window ahead while the head is held
    assert model.verdict(verdict(ahead, 0xA000)) == vem.AHEAD
    (returned,) = model.take_departures()
    assert (returned.output, returned.word, returned.kind) == (vem.FREE, 0xA000, vem.RETURN)
    assert returned.tag == ahead
    assert register(model, vem.ADDR_DISCARDS) == 1
    assert register(model, vem.ADDR_HEAD) == head

    # The head leaves and takes the whole window with it
    assert model.verdict(verdict(head, 0x100)) == vem.ACCEPTED
    released = model.take_departures()
    assert [d.tag for d in released] == [(head + step) % vem.TAG_SPAN for step in range(window_depth)]
    assert all(d.kind == vem.RELEASE and d.output == vem.HOST for d in released)
    assert register(model, vem.ADDR_HEAD) == ahead

    # The same tag is now the head and leaves at once
    assert model.verdict(verdict(ahead, 0xA001)) == vem.ACCEPTED
    (departure,) = model.take_departures()
    assert (departure.tag, departure.handle, departure.kind) == (ahead, 0xA001, vem.RELEASE)
    assert register(model, vem.ADDR_DISCARDS) == 1
    assert register(model, vem.ADDR_HEAD) == (ahead + 1) % vem.TAG_SPAN
