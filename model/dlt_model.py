"""Deneb-DLT reference model"""

from collections import deque
from dataclasses import dataclass, field

SETS = 256
WAYS = 4
LINES = 64
COUNT_MAX = 63
FIFO_DEPTH = 4
QUEUE_DEPTH = 4
RING_NODE = 0x44

# Register indices
CTRL = 0x00
DECAY_INTERVAL = 0x01
SCAN_INTERVAL = 0x02
THRESHOLDS = 0x03
STATUS = 0x04
EVENTS = 0x10
HITS = 0x11
MISSES = 0x12
EVICTIONS = 0x13
FLUSHES = 0x14
HINTS = 0x15
HINT_DROPS = 0x16

COUNTER_NAMES = {
    EVENTS: "events",
    HITS: "hits",
    MISSES: "misses",
    EVICTIONS: "evictions",
    FLUSHES: "flushes",
    HINTS: "hints",
    HINT_DROPS: "hint_drops",
}

CONFIG_RESET = {
    CTRL: 0x0000_0000,
    DECAY_INTERVAL: 0x0001_0000,
    SCAN_INTERVAL: 0x0000_0400,
    THRESHOLDS: 0x0000_1001,
}

CONFIG_FIELDS = {
    CTRL: 0x0000_0001,
    DECAY_INTERVAL: 0x000F_FFFF,
    SCAN_INTERVAL: 0x0000_FFFF,
    THRESHOLDS: 0x0000_3F3F,
}

DECAY_MINIMUM = 1024


@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    write_count: int = 0
    read_count: int = 0
    mask: int = 0


@dataclass(frozen=True)
class FlushRecord:
    bank: int
    page: int
    mask: int


@dataclass(frozen=True)
class HintRecord:
    bank: int
    page: int


@dataclass
class OpResult:
    kind: str
    bank: int
    set: int
    hit: bool | None = None
    way: int | None = None
    flushes: list = field(default_factory=list)
    hints: list = field(default_factory=list)
    dropped_hints: int = 0


class AddressMap:
    def __init__(self, banks):
        if banks not in (3, 4):
            raise ValueError(f"bank count must be 3 or 4, not {banks}")
        self.banks = banks

    def split(self, addr):
        page = (addr >> 6) & ((1 << 28) - 1)
        line = addr & 0x3F
        set_index = (page >> 2) & 0xFF
        if self.banks == 4:
            bank = page & 0x3
            tag = page >> 10
        else:
            bank = page % 3
            tag = ((page >> 10) << 1) | (page & 1)
        return bank, set_index, tag, line

    def page(self, bank, set_index, tag):
        if self.banks == 4:
            return (tag << 10) | (set_index << 2) | bank
        high = tag >> 1
        low = tag & 1

        # Pick page[1] so that the page lands in this bank.
        for bit1 in (0, 1):
            page = (high << 10) | (set_index << 2) | (bit1 << 1) | low
            if page % 3 == bank:
                return page
        raise ValueError(f"no page for bank {bank}, set {set_index}, tag {tag:#x}")


class Bank:
    def __init__(self, index, address_map):
        self.index = index
        self.address_map = address_map
        self.table = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.flush_fifo = deque()
        self.hint_fifo = deque()
        self.scan_pointer = 0
        self.scan_waiting = False
        self.scan_spaced_at = 0

    def walk(self):
        self.table = [[Way() for _ in range(WAYS)] for _ in range(SETS)]

    def page_of(self, set_index, way):
        return self.address_map.page(self.index, set_index, self.table[set_index][way].tag)

    def flush_room(self):
        return FIFO_DEPTH - len(self.flush_fifo)

    # Event op
    def event(self, set_index, tag, line, write):
        ways = self.table[set_index]
        result = OpResult("event", self.index, set_index)

        # look for a hit
        for number, way in enumerate(ways):
            if way.valid and way.tag == tag:
                if write:
                    way.mask |= 1 << line
                    way.write_count = min(way.write_count + 1, COUNT_MAX)
                else:
                    way.read_count = min(way.read_count + 1, COUNT_MAX)
                result.hit = True
                result.way = number
                return result

        # evict the victim
        victim = choose_victim(ways)
        old = ways[victim]
        if old.valid and old.mask:
            result.flushes.append(FlushRecord(self.index, self.page_of(set_index, victim), old.mask))

        # allocate the new page
        ways[victim] = Way(
            valid=True,
            tag=tag,
            write_count=1 if write else 0,
            read_count=0 if write else 1,
            mask=(1 << line) if write else 0,
        )
        result.hit = False
        result.way = victim
        return result

    # Scan op
    def scan(self, set_index, cold, hot):
        result = OpResult("scan", self.index, set_index)
        for number, way in enumerate(self.table[set_index]):
            if not way.valid:
                continue
            if way.mask and way.write_count <= cold:
                result.flushes.append(FlushRecord(self.index, self.page_of(set_index, number), way.mask))
                way.mask = 0
            if way.read_count >= hot:
                result.hints.append(HintRecord(self.index, self.page_of(set_index, number)))
        return result

    # Decay op
    def decay(self, set_index):
        for way in self.table[set_index]:
            way.write_count >>= 1
            way.read_count >>= 1
        return OpResult("decay", self.index, set_index)


def choose_victim(ways):
    for number, way in enumerate(ways):
        if not way.valid:
            return number
    return min(range(len(ways)), key=lambda n: (ways[n].write_count, ways[n].read_count, n))


class RecordFifoFull(Exception):
    pass


class Tracker:
    """Transaction-level model of one dlt instance."""

    def __init__(self, banks=4):
        self.address_map = AddressMap(banks)
        self.banks = [Bank(b, self.address_map) for b in range(banks)]
        self.ring = dict(CONFIG_RESET)
        self.core_config = dict(CONFIG_RESET)
        self.counters = dict.fromkeys(COUNTER_NAMES.values(), 0)
        self.flush_queue = deque()
        self.hint_queue = deque()
        self.flush_pointer = 0
        self.hint_pointer = 0
        self.priority = [0] * banks
        self.core_ready = True
        self.cycle = 0

    # Resets
    def core_reset(self):
        for bank in self.banks:
            bank.walk()
            bank.flush_fifo.clear()
            bank.hint_fifo.clear()
            bank.scan_pointer = 0
            bank.scan_waiting = False
            bank.scan_spaced_at = self.cycle
        self.counters = dict.fromkeys(COUNTER_NAMES.values(), 0)
        self.flush_queue.clear()
        self.hint_queue.clear()
        self.flush_pointer = 0
        self.hint_pointer = 0
        self.priority = [0] * len(self.banks)
        self.core_config = dict(self.ring)

    def ring_reset(self):
        self.ring = dict(CONFIG_RESET)
        self.transfer_config()

    def transfer_config(self):
        self.core_config = dict(self.ring)

    # Effective configuration
    @property
    def enable(self):
        return bool(self.core_config[CTRL] & 1)

    @property
    def cold_threshold(self):
        return self.core_config[THRESHOLDS] & 0x3F

    @property
    def hot_threshold(self):
        return (self.core_config[THRESHOLDS] >> 8) & 0x3F

    @property
    def decay_interval(self):
        return max(self.core_config[DECAY_INTERVAL], DECAY_MINIMUM)

    @property
    def scan_interval(self):
        return max(self.core_config[SCAN_INTERVAL], 32 * len(self.banks))

    @property
    def scan_spacing(self):
        return self.scan_interval // len(self.banks)

    @property
    def scan_gap(self):
        return 32 * len(self.banks)

    # Ops
    def event(self, addr, write):
        bank_index, set_index, tag, line = self.address_map.split(addr)
        bank = self.banks[bank_index]
        if bank.flush_room() < 1:
            raise RecordFifoFull(f"bank {bank_index} has no flush record room for an event op")
        result = bank.event(set_index, tag, line, write)
        self.count("events")
        self.count("hits" if result.hit else "misses")
        if result.flushes:
            self.count("evictions", len(result.flushes))
        self.queue_records(bank, result)
        return result

    def scan(self, bank_index, set_index=None):
        bank = self.banks[bank_index]
        if bank.flush_room() < WAYS:
            raise RecordFifoFull(f"bank {bank_index} has no flush record room for a scan op")
        if set_index is None:
            set_index = bank.scan_pointer
            bank.scan_pointer = (bank.scan_pointer + 1) % SETS
        result = bank.scan(set_index, self.cold_threshold, self.hot_threshold)
        self.queue_records(bank, result)
        return result

    def decay(self, bank_index, set_index):
        return self.banks[bank_index].decay(set_index)

    def decay_pass(self, bank_index=None):
        indices = range(len(self.banks)) if bank_index is None else [bank_index]
        for b in indices:
            for set_index in range(SETS):
                self.banks[b].decay(set_index)

    def queue_records(self, bank, result):
        bank.flush_fifo.extend(result.flushes)
        for hint in result.hints:
            if len(bank.hint_fifo) < FIFO_DEPTH:
                bank.hint_fifo.append(hint)
            else:
                result.dropped_hints += 1
        if result.dropped_hints:
            self.count("hint_drops", result.dropped_hints)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFF_FFFF

    # Time, in clk cycles, for the spacing of scan ops
    def tick(self, cycles=1):
        self.cycle += cycles

    # Scan requests merge with one that is still waiting. A waiting request starts its scan op
    # once the bank's flush record FIFO has room for four records and at least scan_gap cycles
    # have passed since the bank's previous scan op.
    def scan_request(self, bank_index):
        self.banks[bank_index].scan_waiting = True

    def scan_waiting(self):
        results = []
        for bank in self.banks:
            if bank.scan_waiting and bank.flush_room() >= WAYS and self.cycle >= bank.scan_spaced_at:
                bank.scan_waiting = False
                bank.scan_spaced_at = self.cycle + self.scan_gap
                results.append(self.scan(bank.index))
        return results

    # East strip
    def transfer(self):
        moved = []
        if len(self.flush_queue) < QUEUE_DEPTH:
            b = self.next_bank(self.flush_pointer, "flush_fifo")
            if b is not None:
                self.flush_queue.append(self.banks[b].flush_fifo.popleft())
                self.flush_pointer = (b + 1) % len(self.banks)
                moved.append(self.flush_queue[-1])
        if len(self.hint_queue) < QUEUE_DEPTH:
            b = self.next_bank(self.hint_pointer, "hint_fifo")
            if b is not None:
                self.hint_queue.append(self.banks[b].hint_fifo.popleft())
                self.hint_pointer = (b + 1) % len(self.banks)
                moved.append(self.hint_queue[-1])
        return moved

    def next_bank(self, pointer, fifo_name):
        count = len(self.banks)
        for step in range(count):
            b = (pointer + step) % count
            if getattr(self.banks[b], fifo_name):
                return b
        return None

    def take_flush(self):
        if not self.flush_queue:
            return None
        self.count("flushes")
        return self.flush_queue.popleft()

    def take_hint(self):
        if not self.hint_queue:
            return None
        self.count("hints")
        return self.hint_queue.popleft()

    def drain(self):
        flushes = []
        hints = []
        while self.pending_records():
            self.transfer()
            record = self.take_flush()
            if record:
                flushes.append(record)
            record = self.take_hint()
            if record:
                hints.append(record)
        return flushes, hints

    def pending_records(self):
        banks = any(bank.flush_fifo or bank.hint_fifo for bank in self.banks)
        return banks or bool(self.flush_queue) or bool(self.hint_queue)

    # Ingress: the port holding a bank's priority bit wins a contest.
    def contest(self, bank_index):
        winner = self.priority[bank_index]
        self.priority[bank_index] ^= 1
        return winner

    # Register map
    def read_register(self, index):
        if index in CONFIG_FIELDS:
            return self.ring[index]
        if index == STATUS:
            ready = 1 if self.core_ready else 0
            return ready | (len(self.banks) << 8)
        if index in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[index]]
        return 0

    def write_register(self, index, data):
        if index in CONFIG_FIELDS:
            self.ring[index] = data & CONFIG_FIELDS[index]
            self.transfer_config()

    # A frame is answered when addr[15:8] names this node.
    def ring_frame(self, write, addr, data, node=RING_NODE):
        if (addr >> 8) & 0xFF != node:
            return data
        if write:
            self.write_register(addr & 0xFF, data)
            return data
        return self.read_register(addr & 0xFF)

    # Line bits held by the table for one page
    def resident_mask(self, addr):
        bank_index, set_index, tag, _ = self.address_map.split(addr)
        for way in self.banks[bank_index].table[set_index]:
            if way.valid and way.tag == tag:
                return way.mask
        return 0
