# ----------------------------------------------------------------------------
# test_verdict_engine_model.py  Directed cases for the reference model
# ----------------------------------------------------------------------------
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import verdict_engine_model as vem
from verdict_engine_model import Verdict, VerdictEngineModel


def verdict(queue, tag, code=vem.PASS, handle=None, length=100, map_select=0, key=0):
    if handle is None:
        handle = 0x1000_0000 | queue << 16 | tag
    return Verdict(queue, tag, code, map_select, key, handle, length)


def set_head(model, queue, head):
    model.apb_write(vem.ADDR_QUEUE_ENABLE, model.enables & ~(1 << queue))
    assert model.apb_write(vem.ADDR_HEAD_WRITE, queue << 16 | head) is False
    model.finish_flush()
    model.apb_write(vem.ADDR_QUEUE_ENABLE, model.enables | 1 << queue)
    model.take_departures()


def counter(model, base, queue, statistics_class):
    address = base + 8 * (queue << 2 | statistics_class)
    low, error_low = model.apb_read(address)
    high, error_high = model.apb_read(address + 4)
    assert not error_low and not error_high
    return high << 32 | low


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
def test_word_round_trip():
    original = Verdict(31, 0xBEEF, 4, 1, 0xA5, 0xDEAD_BEEF, 0xFFFF)
    word = original.word(reserved=0x7FFF)
    assert Verdict.from_word(word) == original
    assert word >> 81 == 0x7FFF


def test_descriptor_layout():
    word = vem.descriptor(Verdict(5, 0x1234, 4, 0, 7, 0xCAFE_0001, 1500), 0xABCD, 1)
    assert word & 0xFFFF_FFFF == 0xCAFE_0001
    assert (word >> 32) & 0xFFFF == 1500
    assert (word >> 48) & 0x1F == 5
    assert (word >> 53) & 0xFFFF == 0x1234
    assert (word >> 69) & 0x7 == 4
    assert (word >> 72) & 0xFFFF == 0xABCD
    assert (word >> 88) == 1


# ----------------------------------------------------------------------------
# Order and window
# ----------------------------------------------------------------------------
def test_release_in_tag_order():
    model = VerdictEngineModel()
    for tag in (3, 1, 2):
        assert model.verdict(verdict(4, tag)) == vem.ACCEPTED
    assert model.take_departures() == []
    model.verdict(verdict(4, 0))
    assert [d.tag for d in model.take_departures()] == [0, 1, 2, 3]
    assert model.apb_read(vem.ADDR_HEAD + 16) == (4, False)


@pytest.mark.parametrize("window_depth", [32, 64])
def test_window_edges(window_depth):
    model = VerdictEngineModel(window_depth)
    head = 10
    set_head(model, 2, head)

    assert model.verdict(verdict(2, head + window_depth - 1)) == vem.ACCEPTED
    assert model.verdict(verdict(2, head + window_depth, handle=0xA)) == vem.AHEAD
    assert model.verdict(verdict(2, head - 1, handle=0xB)) == vem.DUPLICATE
    assert model.verdict(verdict(2, head + 32767, handle=0xC)) == vem.AHEAD
    assert model.verdict(verdict(2, head + 32768, handle=0xD)) == vem.DUPLICATE

    returned = [d.handle for d in model.take_departures() if d.kind == vem.RETURN]
    assert returned == [0xA, 0xC]
    assert model.apb_read(vem.ADDR_DISCARDS + 8) == (4, False)


def test_sixteen_bit_wrap():
    model = VerdictEngineModel()
    set_head(model, 9, 65530)
    tags = [65534, 1, 65531, 0, 65535, 65533, 2, 65532, 65530]
    for tag in tags:
        assert model.verdict(verdict(9, tag)) == vem.ACCEPTED
    released = [d.tag for d in model.take_departures()]
    assert released == [65530, 65531, 65532, 65533, 65534, 65535, 0, 1, 2]
    assert model.apb_read(vem.ADDR_HEAD + 36) == (3, False)

    assert model.verdict(verdict(9, 65534, handle=1)) == vem.DUPLICATE
    assert model.verdict(verdict(9, 3 + 63)) == vem.ACCEPTED
    assert model.verdict(verdict(9, 3 + 64, handle=2)) == vem.AHEAD


# ----------------------------------------------------------------------------
# Duplicates
# ----------------------------------------------------------------------------
def test_duplicate_of_stored_record():
    model = VerdictEngineModel()
    model.verdict(verdict(1, 5, handle=0x50))
    assert model.verdict(verdict(1, 5, handle=0x51)) == vem.DUPLICATE
    assert model.take_departures() == []
    for tag in range(5):
        model.verdict(verdict(1, tag))
    handles = [d.handle for d in model.take_departures()]
    assert handles.count(0x50) == 1
    assert 0x51 not in handles
    assert model.apb_read(vem.ADDR_DISCARDS + 4) == (1, False)


def test_duplicate_after_release():
    model = VerdictEngineModel()
    model.verdict(verdict(0, 0, handle=0x60))
    assert model.verdict(verdict(0, 0, handle=0x61)) == vem.DUPLICATE
    assert [d.handle for d in model.take_departures()] == [0x60]


def test_duplicate_of_disabled_queue_is_not_returned():
    model = VerdictEngineModel()
    model.verdict(verdict(3, 0))
    model.apb_write(vem.ADDR_QUEUE_ENABLE, ~(1 << 3))
    model.take_departures()
    assert model.verdict(verdict(3, 0, handle=0x70)) == vem.DUPLICATE
    assert model.verdict(verdict(3, 1, handle=0x71)) == vem.DISABLED
    assert [d.handle for d in model.take_departures()] == [0x71]


# ----------------------------------------------------------------------------
# Actions and statistics
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("code, output, statistics_class", [
    (vem.ABORTED, vem.FREE, vem.CLASS_DROP),
    (vem.DROP, vem.FREE, vem.CLASS_DROP),
    (vem.PASS, vem.HOST, vem.CLASS_PASS),
    (vem.TX, vem.EGRESS, vem.CLASS_TRANSMIT),
    (5, vem.FREE, vem.CLASS_DROP),
    (6, vem.FREE, vem.CLASS_DROP),
    (7, vem.FREE, vem.CLASS_DROP),
])
def test_return_codes(code, output, statistics_class):
    model = VerdictEngineModel()
    model.verdict(verdict(6, 0, code=code, handle=0x99, length=64))
    (departure,) = model.take_departures()
    assert departure.output == output
    if output == vem.FREE:
        assert departure.word == 0x99
    assert counter(model, vem.ADDR_PACKETS, 6, statistics_class) == 1
    assert counter(model, vem.ADDR_BYTES, 6, statistics_class) == 64


def test_redirect_entries():
    model = VerdictEngineModel()
    model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 7, 0x8ABC_1234)
    model.apb_write(vem.ADDR_CPU_MAP + 4 * 8, 0x8000_4321)
    model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 9, 0x7FFF_FFFF)

    cases = [(0, 7, vem.EGRESS, 0x1234), (1, 8, vem.CPU, 0x4321),
             (0, 9, vem.FREE, None), (1, 7, vem.FREE, None)]
    for tag, (map_select, key, output, target) in enumerate(cases):
        model.verdict(verdict(12, tag, vem.REDIRECT, 0x200 + tag, 10, map_select, key))
        (departure,) = model.take_departures()
        assert departure.output == output
        if target is not None:
            assert (departure.word >> 72) & 0xFFFF == target
            assert (departure.word >> 88) & 1 == 1
        else:
            assert departure.word == 0x200 + tag

    assert counter(model, vem.ADDR_PACKETS, 12, vem.CLASS_REDIRECT) == 2
    assert counter(model, vem.ADDR_PACKETS, 12, vem.CLASS_DROP) == 2
    assert model.apb_read(vem.ADDR_DEVICE_MAP + 4 * 7) == (0x8ABC_1234, False)


# ----------------------------------------------------------------------------
# Flush
# ----------------------------------------------------------------------------
def test_flush_releases_in_tag_order_as_drop():
    model = VerdictEngineModel()
    set_head(model, 7, 100)
    for tag in (105, 101, 103, 163):
        model.verdict(verdict(7, tag, code=vem.PASS, length=1000))
    assert model.take_departures() == []

    assert model.apb_write(vem.ADDR_HEAD_WRITE, 7 << 16 | 120) is True
    model.apb_write(vem.ADDR_QUEUE_ENABLE, ~(1 << 7) & 0xFFFF_FFFF)
    assert model.verdict(verdict(7, 102, handle=0x77)) == vem.DISABLED
    assert model.apb_write(vem.ADDR_HEAD_WRITE, 7 << 16 | 120) is False

    # During the flush the old head stays, the queue stays disabled and a
    # second head write is refused
    assert model.apb_read(vem.ADDR_STATUS) == (3, False)
    assert model.apb_read(vem.ADDR_HEAD + 28) == (100, False)
    model.apb_write(vem.ADDR_QUEUE_ENABLE, 0xFFFF_FFFF)
    assert model.verdict(verdict(7, 124, handle=0x78)) == vem.DISABLED
    model.apb_write(vem.ADDR_QUEUE_ENABLE, ~(1 << 8) & 0xFFFF_FFFF)
    assert model.apb_write(vem.ADDR_HEAD_WRITE, 8 << 16 | 5) is True
    model.finish_flush()
    assert model.apb_read(vem.ADDR_STATUS) == (1, False)

    departures = model.take_departures()
    assert departures[0].kind == vem.RETURN and departures[0].handle == 0x77
    assert departures[-1].kind == vem.RETURN and departures[-1].handle == 0x78
    flushed = [d for d in departures if d.kind == vem.FLUSH]
    assert [d.tag for d in flushed] == [101, 103, 105, 163]
    assert all(d.output == vem.FREE for d in flushed)
    assert model.apb_read(vem.ADDR_HEAD + 28) == (120, False)
    assert counter(model, vem.ADDR_PACKETS, 7, vem.CLASS_DROP) == 4
    assert counter(model, vem.ADDR_BYTES, 7, vem.CLASS_DROP) == 4000

    model.apb_write(vem.ADDR_QUEUE_ENABLE, 0xFFFF_FFFF)
    for tag in range(120, 190):
        assert model.verdict(verdict(7, tag)) == vem.ACCEPTED
    assert [d.tag for d in model.take_departures()] == list(range(120, 190))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def test_snapshot_keeps_high_half():
    model = VerdictEngineModel()
    index = 5 << 2 | vem.CLASS_PASS
    model.bytes[index] = 0xFFFF_FFC0
    low_address = vem.ADDR_BYTES + 8 * index

    assert model.apb_read(low_address) == (0xFFFF_FFC0, False)
    model.verdict(verdict(5, 0, length=64))
    assert model.bytes[index] == 0x1_0000_0000
    assert model.apb_read(vem.ADDR_PACKETS + 8 * index + 4) == (0, False)
    assert model.apb_read(low_address + 4) == (0, False)
    assert model.apb_read(low_address) == (0, False)
    assert model.apb_read(low_address + 4) == (1, False)


def test_register_errors():
    model = VerdictEngineModel(48)
    assert model.apb_read(vem.ADDR_ID) == (0x5645_0001, False)
    assert model.apb_read(vem.ADDR_ID | 2) == (0x5645_0001, False)
    assert model.apb_read(vem.ADDR_CONFIG) == (48 | 32 << 8, False)
    assert model.apb_read(vem.ADDR_STATUS) == (1, False)
    assert model.apb_read(vem.ADDR_QUEUE_ENABLE) == (0xFFFF_FFFF, False)
    assert model.apb_read(vem.ADDR_HEAD_WRITE) == (0, False)
    assert model.apb_read(0x000C) == (0, True)
    assert model.apb_read(0x0180) == (0, True)
    for address in (vem.ADDR_ID, vem.ADDR_STATUS, vem.ADDR_HEAD, vem.ADDR_DISCARDS,
                    vem.ADDR_PACKETS, vem.ADDR_BYTES + 4, 0x3000):
        assert model.apb_write(address, 0) is True
    assert model.apb_write(vem.ADDR_HEAD_WRITE, 3 << 16 | 5) is True
    assert model.apb_read(vem.ADDR_HEAD + 12) == (0, False)


def test_core_reset_and_sweep():
    model = VerdictEngineModel()
    model.apb_write(vem.ADDR_DEVICE_MAP, 0x8000_0001)
    model.verdict(verdict(0, 3))
    model.apb_write(vem.ADDR_QUEUE_ENABLE, 0)
    model.core_reset()
    assert model.apb_read(vem.ADDR_ID) == (0, True)
    assert model.apb_write(vem.ADDR_DEVICE_MAP, 1) is True
    with pytest.raises(RuntimeError):
        model.verdict(verdict(0, 0))
    model.end_sweep()
    assert model.apb_read(vem.ADDR_DEVICE_MAP) == (0, False)
    assert model.apb_read(vem.ADDR_QUEUE_ENABLE) == (0xFFFF_FFFF, False)
    model.verdict(verdict(0, 0))
    assert [d.tag for d in model.take_departures()] == [0]
