from collections import OrderedDict
from dataclasses import dataclass, replace

PSN_MOD = 1 << 24
BEHIND = 1 << 23
WINDOW = 4096
MAX_RANGES = 4
TICK_MOD = 1 << 16
LANE_MOD = 1 << 15
FILL_LIMIT = 8191
SLICES = 4
EVENT_SLOTS = 8
ACK_TABLE_ENTRIES = 16
MERGED_LIMIT = 255

IN_ORDER = 0
OUT_OF_ORDER = 1
DUPLICATE = 2
DROP = 3

EV_ACK = 0
EV_IMMEDIATE = 1
EV_NAK = 2
EV_CLOSE = 3


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def put(value, lsb, width):
    value = int(value)
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value << lsb


def tick_of(time_ns):
    return bits(time_ns, 7, 16)


def slice_of(conn):
    return conn & 3


def local_of(conn):
    return conn >> 2


def conn_of(slice_number, local):
    return (local << 2) | slice_number


# REGISTER DEFAULTS

@dataclass(frozen=True)
class Config:
    reorder_init: int = 78
    reorder_min: int = 8
    reorder_max: int = 800
    nak_retry: int = 156
    nak_pace: int = 39
    ack_count: int = 4
    ack_age: int = 16


# BIT LAYOUTS

@dataclass(frozen=True)
class Header:
    conn: int
    psn: int
    opcode: int = 0x04
    ack_req: bool = False
    arrival_time: int = 0

    @property
    def rc(self):
        return bits(self.opcode, 5, 3) == 0

    @property
    def tick(self):
        return tick_of(self.arrival_time)

    def pack(self):
        return (put(self.conn, 0, 11) | put(self.psn, 11, 24)
                | put(self.opcode, 35, 8) | put(self.ack_req, 43, 1)
                | put(self.arrival_time, 64, 32))

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 11), bits(word, 11, 24), bits(word, 35, 8),
                   bool(bits(word, 43, 1)), bits(word, 64, 32))


@dataclass(frozen=True)
class IntervalWord:
    open: bool = False
    epsn: int = 0
    ranges: tuple = ()  # (start, end) offsets from epsn

    @property
    def count(self):
        return len(self.ranges)

    def pack(self):
        word = put(self.open, 127, 1) | put(self.epsn, 103, 24) | put(self.count, 100, 3)
        for i, (start, end) in enumerate(self.ranges):
            word |= put(start, 24 * i, 12) | put(end, 24 * i + 12, 12)
        return word

    @classmethod
    def unpack(cls, word):
        count = bits(word, 100, 3)
        if count > MAX_RANGES:
            raise ValueError(f"range count {count}")
        ranges = tuple((bits(word, 24 * i, 12), bits(word, 24 * i + 12, 12)) for i in range(count))
        return cls(bool(bits(word, 127, 1)), bits(word, 103, 24), ranges)

    def check(self):
        if self.count > MAX_RANGES:
            raise AssertionError(f"{self.count} ranges")
        previous_end = -1
        for start, end in self.ranges:
            if not previous_end + 1 < start <= end < WINDOW:
                raise AssertionError(f"bad ranges {self.ranges}")
            previous_end = end


@dataclass(frozen=True)
class TimerWord:
    gap_open: bool = False
    nak_sent: bool = False
    ack_owed: bool = False
    reorder: int = 0
    gap_start: int = 0

    def pack(self):
        return (put(self.gap_open, 31, 1) | put(self.nak_sent, 30, 1) | put(self.ack_owed, 29, 1)
                | put(self.reorder, 16, 13) | put(self.gap_start, 0, 16))

    @classmethod
    def unpack(cls, word):
        return cls(bool(bits(word, 31, 1)), bool(bits(word, 30, 1)), bool(bits(word, 29, 1)),
                   bits(word, 16, 13), bits(word, 0, 16))


@dataclass(frozen=True)
class Verdict:
    psn: int
    kind: int
    gap_open: bool = False
    ack_req: bool = False
    ranges: int = 0
    miss: bool = False

    def pack(self):
        return (put(self.psn, 0, 24) | put(self.kind, 24, 2) | put(self.gap_open, 26, 1)
                | put(self.ack_req, 27, 1) | put(self.ranges, 28, 3) | put(self.miss, 31, 1))

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 24), bits(word, 24, 2), bool(bits(word, 26, 1)),
                   bool(bits(word, 27, 1)), bits(word, 28, 3), bool(bits(word, 31, 1)))


@dataclass(frozen=True)
class Event:
    type: int
    local: int
    psn: int = 0

    def pack(self):
        return put(self.type, 0, 2) | put(self.local, 2, 9) | put(self.psn, 11, 24)

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 0, 2), bits(word, 2, 9), bits(word, 11, 24))


@dataclass(frozen=True)
class Descriptor:
    psn: int
    conn: int
    nak: bool = False
    immediate: bool = False
    merged: int = 1
    stamp: int = 0

    def pack(self):
        return (put(self.psn, 0, 24) | put(self.conn, 24, 11) | put(self.nak, 35, 1)
                | put(self.immediate, 36, 1) | put(self.merged, 37, 8) | put(self.stamp, 45, 16))

    @classmethod
    def unpack(cls, word):
        if bits(word, 61, 3):
            raise ValueError("reserved descriptor bits set")
        return cls(bits(word, 0, 24), bits(word, 24, 11), bool(bits(word, 35, 1)),
                   bool(bits(word, 36, 1)), bits(word, 37, 8), bits(word, 45, 16))


def pack_lane(sent, last):
    return put(sent, 15, 1) | put(last & (LANE_MOD - 1), 0, 15)


def unpack_lane(lane):
    return bool(bits(lane, 15, 1)), bits(lane, 0, 15)


def lane_address(conn):
    return bits(conn, 10, 1), bits(conn, 2, 8), bits(conn, 0, 2)


@dataclass(frozen=True)
class Context:
    interval: IntervalWord = IntervalWord()
    timer: TimerWord = TimerWord()


CLOSED = Context()


def opened_context(epsn, cfg):
    return Context(IntervalWord(True, epsn % PSN_MOD, ()), TimerWord(reorder=cfg.reorder_init))


# MERGE RULES

@dataclass(frozen=True)
class MergeResult:
    context: Context
    kind: int
    rule: str
    ack: object = None  # EV_ACK, EV_IMMEDIATE or None

    def verdict(self, psn, ack_req=False, miss=False):
        return Verdict(psn, self.kind, self.context.timer.gap_open, bool(ack_req),
                       self.context.interval.count, miss)


def clamp(value, low, high):
    return min(max(value, low), high)


def open_gap(timer, arrival):
    return replace(timer, gap_open=True, nak_sent=False, gap_start=arrival)


def arrival_before(timer, arrival):
    return (arrival - timer.gap_start) % TICK_MOD >= TICK_MOD // 2


def close_gap(timer, arrival, cfg):
    reorder = timer.reorder
    if not timer.nak_sent:
        fill = 0 if arrival_before(timer, arrival) else min((arrival - timer.gap_start) % TICK_MOD, FILL_LIMIT)
        # Python >> floors, which is the arithmetic shift of the signed difference
        reorder = clamp(reorder + ((fill - reorder) >> 3), cfg.reorder_min, cfg.reorder_max)
    return replace(timer, gap_open=False, nak_sent=False, reorder=reorder)


def advance(context, ack_req, arrival, cfg):
    interval, timer = context.interval, context.timer
    ranges = interval.ranges
    absorbed = bool(ranges) and ranges[0][0] == 1
    step = ranges[0][1] + 1 if absorbed else 1
    remaining = ranges[1:] if absorbed else ranges
    remaining = tuple((start - step, end - step) for start, end in remaining)
    interval = replace(interval, epsn=(interval.epsn + step) % PSN_MOD, ranges=remaining)

    if remaining and absorbed:
        start = timer.gap_start if arrival_before(timer, arrival) else arrival
        timer = replace(timer, gap_start=start, nak_sent=False)
    elif not remaining and timer.gap_open:
        timer = close_gap(timer, arrival, cfg)

    ack = EV_ACK if ack_req or absorbed else None
    rule = "absorb" if absorbed else "advance"
    return MergeResult(Context(interval, timer), IN_ORDER, rule, ack)


def out_of_order(context, offset, arrival):
    interval, timer = context.interval, context.timer
    ranges = interval.ranges
    for i, (start, end) in enumerate(ranges):
        if offset == end + 1:
            if i + 1 < len(ranges) and offset == ranges[i + 1][0] - 1:
                updated = ranges[:i] + ((start, ranges[i + 1][1]),) + ranges[i + 2:]
                rule = "join"
            else:
                updated = ranges[:i] + ((start, offset),) + ranges[i + 1:]
                rule = "extend_end"
            break
        if offset == start - 1:
            updated = ranges[:i] + ((offset, end),) + ranges[i + 1:]
            rule = "extend_start"
            break
    else:
        if len(ranges) == MAX_RANGES:
            return MergeResult(context, DROP, "fifth")
        position = sum(1 for start, _ in ranges if start < offset)
        updated = ranges[:position] + ((offset, offset),) + ranges[position:]
        rule = "insert"

    if not ranges and not timer.gap_open:
        timer = open_gap(timer, arrival)
    return MergeResult(Context(replace(interval, ranges=updated), timer), OUT_OF_ORDER, rule)


def merge(context, psn, ack_req=False, rc=True, arrival=0, cfg=Config()):
    interval, timer = context.interval, context.timer

    # closed or non-RC
    if not interval.open:
        return MergeResult(context, DROP, "closed")
    if not rc:
        return MergeResult(context, DROP, "opcode")

    offset = (psn - interval.epsn) % PSN_MOD

    # behind the expected PSN
    if offset >= BEHIND:
        return MergeResult(context, DUPLICATE, "behind", EV_IMMEDIATE)

    # in order
    if offset == 0:
        return advance(context, ack_req, arrival, cfg)

    # inside the window
    if offset < WINDOW:
        for start, end in interval.ranges:
            if start <= offset <= end:
                return MergeResult(context, DUPLICATE, "inside", EV_IMMEDIATE)
        return out_of_order(context, offset, arrival)

    # beyond the window
    if not timer.gap_open:
        timer = open_gap(timer, arrival)
    return MergeResult(Context(interval, timer), DROP, "beyond")


# GAP EXPIRY

def gap_expired(timer, time_now, cfg):
    if not timer.gap_open:
        return False
    limit = cfg.nak_retry if timer.nak_sent else timer.reorder
    return (time_now - timer.gap_start) % TICK_MOD >= limit


def timeout(context, time_now, cfg=Config()):
    """Return the new context and the event type (EV_NAK, EV_ACK or None)."""
    timer = context.timer
    if gap_expired(timer, time_now, cfg):
        reorder = timer.reorder if timer.nak_sent else min(2 * timer.reorder, cfg.reorder_max)
        timer = replace(timer, nak_sent=True, gap_start=time_now, reorder=reorder)
        return Context(context.interval, timer), EV_NAK
    if timer.ack_owed:
        return Context(context.interval, replace(timer, ack_owed=False)), EV_ACK
    return context, None


def event_psn(context, event_type):
    epsn = context.interval.epsn
    if event_type == EV_NAK:
        return epsn
    if event_type == EV_CLOSE:
        return 0
    return (epsn - 1) % PSN_MOD


# SLICES

class Tracker:
    """All four slices at the transaction level, with their event slots."""

    def __init__(self, cfg=Config()):
        self.cfg = cfg
        self.contexts = {}
        self.free_slots = [EVENT_SLOTS] * SLICES
        self.events = []  # (slice, Event) in the order raised
        self.acks_owed = 0

    def context(self, conn):
        return self.contexts.get(conn, CLOSED)

    def emit(self, conn, event_type, context):
        slice_number = slice_of(conn)
        self.free_slots[slice_number] -= 1
        event = Event(event_type, local_of(conn), event_psn(context, event_type))
        self.events.append((slice_number, event))
        return event

    def return_credit(self, slice_number, count=1):
        self.free_slots[slice_number] = min(self.free_slots[slice_number] + count, EVENT_SLOTS)

    def has_slot(self, conn):
        return self.free_slots[slice_of(conn)] > 0

    # Commands and timeout ops return False while no event slot is free, because
    # they would still be waiting in Q.
    def open(self, conn, epsn):
        if not self.has_slot(conn):
            return False
        self.contexts[conn] = opened_context(epsn, self.cfg)
        return True

    def close(self, conn):
        if not self.has_slot(conn):
            return False
        self.contexts.pop(conn, None)
        self.emit(conn, EV_CLOSE, CLOSED)
        return True

    def query(self, conn):
        context = self.context(conn)
        interval = context.interval.pack()
        return [bits(interval, 32 * beat, 32) for beat in range(4)] + [context.timer.pack()]

    def header(self, conn, psn, ack_req=False, rc=True, arrival=0, miss=False):
        result = merge(self.context(conn), psn, ack_req, rc, arrival, self.cfg)
        context = result.context
        if result.ack is not None:
            sent = self.has_slot(conn)
            if sent:
                self.emit(conn, result.ack, context)
            else:
                self.acks_owed += 1
            # An ACK sent here carries the live epsn - 1, so it covers an owed ACK too
            context = Context(context.interval, replace(context.timer, ack_owed=not sent))
        self.contexts[conn] = context
        return result.verdict(psn, ack_req, miss)

    def receive(self, header, miss=False):
        return self.header(header.conn, header.psn, header.ack_req, header.rc, header.tick, miss)

    def timeout(self, conn, time_now):
        if not self.has_slot(conn):
            return False
        context, event_type = timeout(self.context(conn), time_now, self.cfg)
        self.contexts[conn] = context
        if event_type is not None:
            self.emit(conn, event_type, context)
        return True

    def scan(self, time_now):
        """Run a timeout op for every connection that shows an expired gap or an owed ACK."""
        issued = 0
        for conn in sorted(self.contexts):
            timer = self.contexts[conn].timer
            if gap_expired(timer, time_now, self.cfg) or timer.ack_owed:
                issued += self.timeout(conn, time_now)
        return issued


# NACK PARTITION

@dataclass
class AckEntry:
    psn: int
    count: int
    start: int
    order: int


class NackPartition:
    """Pacing and ACK coalescing at the descriptor level, one event at a time."""

    def __init__(self, cfg=Config()):
        self.cfg = cfg
        self.lanes = {}  # conn -> (sent, last)
        self.table = OrderedDict()  # conn -> AckEntry
        self.allocations = 0
        self.descriptors = []
        self.close_done = []

    def write(self, descriptor):
        self.descriptors.append(descriptor)
        return descriptor

    def flush(self, conn, time_now):
        entry = self.table.pop(conn)
        return self.write(Descriptor(entry.psn, conn, False, False, entry.count, time_now))

    def age(self, entry, time_now):
        return (time_now - entry.start) % TICK_MOD

    def oldest(self, time_now):
        return max(self.table, key=lambda conn: (self.age(self.table[conn], time_now),
                                                 -self.table[conn].order))

    def expire(self, time_now):
        """Flush every ACK entry that has reached ACK_AGE, oldest first."""
        while self.table:
            conn = self.oldest(time_now)
            if self.age(self.table[conn], time_now) < self.cfg.ack_age:
                break
            self.flush(conn, time_now)

    def event(self, slice_number, event, time_now):
        self.expire(time_now)
        conn = conn_of(slice_number, event.local)
        if event.type == EV_NAK:
            self.nak(conn, event.psn, time_now)
        elif event.type == EV_ACK:
            self.ack(conn, event.psn, time_now)
        elif event.type == EV_IMMEDIATE:
            self.immediate(conn, event.psn, time_now)
        else:
            self.table.pop(conn, None)
            self.lanes.pop(conn, None)
            self.close_done.append(conn)

    def nak(self, conn, psn, time_now):
        sent, last = self.lanes.get(conn, (False, 0))
        if sent and (time_now - last) % LANE_MOD < self.cfg.nak_pace:
            return None
        self.lanes[conn] = (True, time_now % LANE_MOD)
        self.table.pop(conn, None)
        return self.write(Descriptor(psn, conn, True, False, 1, time_now))

    def ack(self, conn, psn, time_now):
        entry = self.table.get(conn)
        if entry is None:
            if len(self.table) == ACK_TABLE_ENTRIES:
                self.flush(self.oldest(time_now), time_now)
            entry = AckEntry(psn, 1, time_now, self.allocations)
            self.allocations += 1
            self.table[conn] = entry
        else:
            entry.psn = psn
            entry.count = min(entry.count + 1, MERGED_LIMIT)
        if entry.count >= max(self.cfg.ack_count, 1):
            self.flush(conn, time_now)

    def immediate(self, conn, psn, time_now):
        entry = self.table.pop(conn, None)
        merged = 1 if entry is None else min(entry.count + 1, MERGED_LIMIT)
        return self.write(Descriptor(psn, conn, False, True, merged, time_now))
