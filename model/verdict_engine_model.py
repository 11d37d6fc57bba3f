# ----------------------------------------------------------------------------
# verdict_engine_model.py  Transaction-level reference model of the verdict engine
# ----------------------------------------------------------------------------
"""Reference model of ``verdict_engine`` at transaction level.

Verdicts are applied in grant order and are classified against the head that
the model holds at that moment. The model releases a queue as soon as its
head record is present, so its head runs ahead of the block's by the length
of the pipeline. The two agree on every verdict whose tag is in the window
whatever the pipeline holds, which is how the testbench drives traffic, and
on every verdict sent to a stalled queue. A flush releases its records
within the ``HEAD_WRITE`` that starts it, and ends (the head loaded,
``FLUSH_BUSY`` low, the queue no longer held disabled) when the caller says
so through ``finish_flush``.
"""

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
QUEUES        = 32
TAG_SPAN      = 1 << 16
BEHIND        = 1 << 15
COUNTER_MASK  = (1 << 64) - 1
DISCARD_MASK  = (1 << 32) - 1

ABORTED       = 0
DROP          = 1
PASS          = 2
TX            = 3
REDIRECT      = 4

CLASS_DROP     = 0
CLASS_PASS     = 1
CLASS_TRANSMIT = 2
CLASS_REDIRECT = 3

FREE          = "free"
HOST          = "host"
EGRESS        = "tx"
CPU           = "cpu"
OUTPUTS       = (FREE, HOST, EGRESS, CPU)

RELEASE       = "release"
FLUSH         = "flush"
RETURN        = "return"

ACCEPTED      = "accepted"
DUPLICATE     = "duplicate"
AHEAD         = "ahead"
DISABLED      = "disabled"

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ADDR_ID           = 0x0000
ADDR_CONFIG       = 0x0004
ADDR_STATUS       = 0x0008
ADDR_QUEUE_ENABLE = 0x0010
ADDR_HEAD_WRITE   = 0x0014
ADDR_HEAD         = 0x0100
ADDR_DISCARDS     = 0x0200
ADDR_DEVICE_MAP   = 0x1000
ADDR_CPU_MAP      = 0x2000
ADDR_PACKETS      = 0x4000
ADDR_BYTES        = 0x5000
ID_VALUE          = 0x5645_0001


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Verdict:
    queue: int
    tag: int
    code: int
    map_select: int = 0
    key: int = 0
    handle: int = 0
    length: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(queue=word & 0x1F,
                   tag=(word >> 5) & 0xFFFF,
                   code=(word >> 21) & 0x7,
                   map_select=(word >> 24) & 0x1,
                   key=(word >> 25) & 0xFF,
                   handle=(word >> 33) & 0xFFFF_FFFF,
                   length=(word >> 65) & 0xFFFF)

    def word(self, reserved=0):
        return ((self.queue & 0x1F)
                | (self.tag & 0xFFFF) << 5
                | (self.code & 0x7) << 21
                | (self.map_select & 0x1) << 24
                | (self.key & 0xFF) << 25
                | (self.handle & 0xFFFF_FFFF) << 33
                | (self.length & 0xFFFF) << 65
                | (reserved & 0x7FFF) << 81)


def descriptor(verdict, target=0, redirected=0):
    return ((verdict.handle & 0xFFFF_FFFF)
            | (verdict.length & 0xFFFF) << 32
            | (verdict.queue & 0x1F) << 48
            | (verdict.tag & 0xFFFF) << 53
            | (verdict.code & 0x7) << 69
            | (target & 0xFFFF) << 72
            | (redirected & 0x1) << 88)


@dataclass(frozen=True)
class Departure:
    output: str
    word: int
    queue: int
    tag: int
    handle: int
    kind: str


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class VerdictEngineModel:

    def __init__(self, window_depth=64):
        if not 32 <= window_depth <= 64:
            raise ValueError("window depth must be 32 to 64")
        self.window_depth = window_depth
        self.departures = []
        self.core_reset()
        self.end_sweep()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------
    def core_reset(self):
        self.sweeping = True
        self.heads = [0] * QUEUES
        self.enables = (1 << QUEUES) - 1
        self.records = [dict() for _ in range(QUEUES)]
        self.discards = [0] * QUEUES
        self.snapshot = None
        self.flushing = None

    def end_sweep(self):
        self.device_map = [0] * 256
        self.cpu_map = [0] * 256
        self.packets = [0] * 128
        self.bytes = [0] * 128
        self.sweeping = False

    # ------------------------------------------------------------------------
    # Verdicts
    # ------------------------------------------------------------------------
    def enabled(self, queue):
        return (self.enables >> queue) & 1 == 1

    def accepting(self, queue):
        """A queue under flush counts as disabled, whatever QUEUE_ENABLE says."""
        flushed = self.flushing is not None and self.flushing[0] == queue
        return self.enabled(queue) and not flushed

    def classify(self, verdict):
        queue = verdict.queue
        distance = (verdict.tag - self.heads[queue]) % TAG_SPAN
        if distance >= BEHIND:
            return DUPLICATE
        if distance < self.window_depth and verdict.tag in self.records[queue]:
            return DUPLICATE
        if not self.accepting(queue):
            return DISABLED
        if distance >= self.window_depth:
            return AHEAD
        return ACCEPTED

    def verdict(self, verdict):
        if self.sweeping:
            raise RuntimeError("no port accepts a verdict during reset or sweep")
        result = self.classify(verdict)
        queue = verdict.queue

        if result == ACCEPTED:
            self.records[queue][verdict.tag] = verdict
            self._release(queue)
            return result

        self.discards[queue] = (self.discards[queue] + 1) & DISCARD_MASK
        if result in (AHEAD, DISABLED):
            self.departures.append(Departure(FREE, verdict.handle, queue, verdict.tag,
                                             verdict.handle, RETURN))
        return result

    def _release(self, queue):
        records = self.records[queue]
        while self.heads[queue] in records:
            verdict = records.pop(self.heads[queue])
            self._dispatch(verdict, RELEASE)
            self.heads[queue] = (self.heads[queue] + 1) % TAG_SPAN

    def action(self, verdict):
        """Output, descriptor word and statistics class of a released record."""
        if verdict.code == PASS:
            return HOST, descriptor(verdict), CLASS_PASS
        if verdict.code == TX:
            return EGRESS, descriptor(verdict), CLASS_TRANSMIT
        if verdict.code == REDIRECT:
            table = self.cpu_map if verdict.map_select else self.device_map
            entry = table[verdict.key]
            if entry >> 31:
                output = CPU if verdict.map_select else EGRESS
                return output, descriptor(verdict, entry & 0xFFFF, 1), CLASS_REDIRECT
        return FREE, verdict.handle, CLASS_DROP

    def _dispatch(self, verdict, kind):
        if kind == FLUSH:
            output, word, statistics_class = FREE, verdict.handle, CLASS_DROP
        else:
            output, word, statistics_class = self.action(verdict)
        index = verdict.queue << 2 | statistics_class
        self.packets[index] = (self.packets[index] + 1) & COUNTER_MASK
        self.bytes[index] = (self.bytes[index] + verdict.length) & COUNTER_MASK
        self.departures.append(Departure(output, word, verdict.queue, verdict.tag,
                                         verdict.handle, kind))

    # ------------------------------------------------------------------------
    # Flush
    # ------------------------------------------------------------------------
    def _flush(self, queue, new_head):
        records = self.records[queue]
        for step in range(self.window_depth):
            tag = (self.heads[queue] + step) % TAG_SPAN
            if tag in records:
                self._dispatch(records.pop(tag), FLUSH)
        records.clear()
        self.flushing = (queue, new_head)

    def finish_flush(self):
        if self.flushing is not None:
            queue, new_head = self.flushing
            self.heads[queue] = new_head
            self.flushing = None

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------
    @staticmethod
    def _counter(address, base):
        offset = address - base
        if 0 <= offset < 128 * 8:
            return offset >> 3, (offset >> 2) & 1
        return None

    def apb_read(self, address):
        """Returns (data, slave error)."""
        if self.sweeping:
            return 0, True
        address &= 0xFFFC

        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_CONFIG:
            return self.window_depth | QUEUES << 8, False
        if address == ADDR_STATUS:
            return 1 | (2 if self.flushing is not None else 0), False
        if address == ADDR_QUEUE_ENABLE:
            return self.enables, False
        if address == ADDR_HEAD_WRITE:
            return 0, False
        if ADDR_HEAD <= address < ADDR_HEAD + 4 * QUEUES:
            return self.heads[(address - ADDR_HEAD) >> 2], False
        if ADDR_DISCARDS <= address < ADDR_DISCARDS + 4 * QUEUES:
            return self.discards[(address - ADDR_DISCARDS) >> 2], False
        if ADDR_DEVICE_MAP <= address < ADDR_DEVICE_MAP + 4 * 256:
            return self.device_map[(address - ADDR_DEVICE_MAP) >> 2], False
        if ADDR_CPU_MAP <= address < ADDR_CPU_MAP + 4 * 256:
            return self.cpu_map[(address - ADDR_CPU_MAP) >> 2], False

        for base, counters in ((ADDR_PACKETS, self.packets), (ADDR_BYTES, self.bytes)):
            found = self._counter(address, base)
            if found is None:
                continue
            index, high = found
            low_address = address & ~0x4
            value = counters[index]
            if not high:
                self.snapshot = (low_address, value >> 32)
                return value & 0xFFFF_FFFF, False
            if self.snapshot is not None and self.snapshot[0] == low_address:
                return self.snapshot[1], False
            return value >> 32, False

        return 0, True

    def apb_write(self, address, data):
        """Returns the slave error flag."""
        if self.sweeping:
            return True
        address &= 0xFFFC
        data &= 0xFFFF_FFFF

        if address == ADDR_QUEUE_ENABLE:
            self.enables = data
            return False
        if address == ADDR_HEAD_WRITE:
            queue = (data >> 16) & 0x1F
            if self.enabled(queue) or self.flushing is not None:
                return True
            self._flush(queue, data & 0xFFFF)
            return False
        if ADDR_DEVICE_MAP <= address < ADDR_DEVICE_MAP + 4 * 256:
            self.device_map[(address - ADDR_DEVICE_MAP) >> 2] = data
            return False
        if ADDR_CPU_MAP <= address < ADDR_CPU_MAP + 4 * 256:
            self.cpu_map[(address - ADDR_CPU_MAP) >> 2] = data
            return False
        return True

    # ------------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------------
    def take_departures(self):
        departures = self.departures
        self.departures = []
        return departures
