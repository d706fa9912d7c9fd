"""Generate tests/cases/merge_opens.hex and tests/cases/merge_vectors.hex.

    python3 model/gen_merge_vectors.py tests/cases

merge_opens.hex holds one connection to open per line, 9 hex digits
{1'b0, conn[10:0], epsn[23:0]}. merge_vectors.hex holds one header per line,
16 hex digits: [63:53] conn, [52:29] psn, [28] ack_req, [27:26] expected
verdict kind, [25:23] expected range count after the header, [22] expected
gap_open after the header, [21:0] zero. The headers are sent in file order
on one port with RC opcodes. Expected values come from rrt_model. No timer
or event rule changes these verdict fields, so they hold for any arrival
time, reorder time and event back-pressure.
"""

import random
import sys
from collections import Counter
from pathlib import Path

from rrt_model import (
    BEHIND, CLOSED, PSN_MOD, SLICES, WINDOW, Config, conn_of, merge, opened_context,
)

SEED = 7411
OPEN_PER_SLICE = 10
CLOSED_PER_SLICE = 1
RANDOM_HEADERS = 5000
WRAP_STREAMS = 6

KIND_NAMES = ("in order", "out of order", "duplicate", "drop")

# HAND-WORKED CASES
# Each case opens its own connection at epsn and sends PSNs given as offsets
# from that epsn. An entry (offset, True) carries AckReq.
DIRECTED = [
    (0x000100, [3, 4, 2, 7, 6, 5, 0, (1, True), 8]),  # insert, extend, join, absorb
    (0x7FFFF8, [2, 4, 6, 8, 10, 9, (11, True), 0, 1, 10, 12, 3, 5, 7, (13, True)]),  # fifth range
    (0x001000, [4095, 4096, 4094, 0, 4096, 4097, (1, True)]),  # window edge
    (0x020000, [5000, 4096, 0, BEHIND, BEHIND + 1, 3, 1, (2, True)]),  # beyond the window
    (0x300000, [0, 1, 2, (2, True), 0, -100, 3 + BEHIND, 5, 5, 6, 5, 6, 3, 5, 4]),  # duplicates
    (0xFFFFFE, [0, 3, 2, 1, -14, 3, (4, True), 5]),  # PSN wrap
    (0x000000, [3, 7, 0, 1, 2, 4, 5, 6, 8]),  # advance inside a hole, then to the next
    (0x123456, [4000, 100, 2000, 50, 3000, 0, 4096, 49, (48, True), 1]),  # far offsets
    (0x040000, [1, 2, 3, (4100, True), 0]),  # a drop beyond the window is forgotten when the gap closes
]

CLOSED_PSNS = [0, 1, 0xFFFFFF, 5000, BEHIND]


class Stream:
    """Sender of one connection, steered by the receiver's live context."""

    def __init__(self, conn, epsn, rng):
        self.conn = conn
        self.next_psn = epsn
        self.rng = rng
        self.skip_rate = rng.choice([0.05, 0.15, 0.3])

    def holes(self, ranges, top):
        found = []
        low = 0
        for start, end in ranges:
            if start >= top:
                break
            if start > low:
                found.append((low, start - 1))
            low = end + 1
        if top > low:
            found.append((low, top - 1))
        return found

    def new_offset(self, epsn, top):
        rng = self.rng
        roll = rng.random()
        skip = 0
        if roll < self.skip_rate:
            skip = rng.randint(1, 6)
        elif roll < self.skip_rate + 0.01:
            skip = rng.randint(7, 300)
        offset = top + skip
        if offset < WINDOW:
            self.next_psn = (epsn + offset + 1) % PSN_MOD
        return offset

    def offset(self, interval):
        rng = self.rng
        epsn = interval.epsn
        top = (self.next_psn - epsn) % PSN_MOD

        # the stream may fall behind after a stray range far ahead is absorbed
        if top >= BEHIND:
            top = 0
            self.next_psn = epsn

        # a loss beyond the window opens a gap with no range behind it
        if not interval.ranges and rng.random() < 0.06:
            return rng.randint(WINDOW, 3 * WINDOW)

        holes = self.holes(interval.ranges, top)
        roll = rng.random()
        new_share = 0.15 if interval.count == 4 else 0.40

        if roll < new_share or not holes:
            return self.new_offset(epsn, top)

        if roll < 0.78:
            low, high = holes[0] if rng.random() < 0.7 else rng.choice(holes)
            pick = rng.random()
            if pick < 0.4:
                return low
            if pick < 0.7:
                return high
            return rng.randint(low, high)

        if roll < 0.86 and interval.ranges:
            start, end = rng.choice(interval.ranges)
            return rng.randint(start, end)

        if roll < 0.94:
            pick = rng.random()
            if pick < 0.8:
                return -rng.randint(1, 64)
            if pick < 0.9:
                return BEHIND
            return -rng.randint(65, BEHIND)

        if roll < 0.995:
            return rng.choice([WINDOW, WINDOW + 1, BEHIND - 1, rng.randint(WINDOW, BEHIND - 1)])

        return rng.choice([WINDOW - 1, WINDOW - 2])


def vector_word(conn, psn, ack_req, verdict):
    return ((conn << 53) | (psn << 29) | (int(ack_req) << 28) | (verdict.kind << 26)
            | (verdict.ranges << 23) | (int(verdict.gap_open) << 22))


def generate():
    rng = random.Random(SEED)
    cfg = Config()
    contexts = {}
    opens = []
    vectors = []
    rules = Counter()

    # CONNECTIONS
    per_slice = OPEN_PER_SLICE + CLOSED_PER_SLICE
    locals_by_slice = [rng.sample(range(512), per_slice) for _ in range(SLICES)]
    opened = [conn_of(slice_number, locals_by_slice[slice_number][index])
              for index in range(OPEN_PER_SLICE) for slice_number in range(SLICES)]
    closed = [conn_of(slice_number, locals_by_slice[slice_number][-1]) for slice_number in range(SLICES)]

    def open_conn(conn, epsn):
        contexts[conn] = opened_context(epsn, cfg)
        opens.append((conn << 24) | epsn)

    def send(conn, psn, ack_req):
        psn %= PSN_MOD
        result = merge(contexts.get(conn, CLOSED), psn, ack_req, True, 0, cfg)
        contexts[conn] = result.context
        rules[result.rule] += 1
        vectors.append(vector_word(conn, psn, ack_req, result.verdict(psn, ack_req)))

    # DIRECTED BLOCK
    directed_conns = opened[:len(DIRECTED)]
    for conn, (epsn, steps) in zip(directed_conns, DIRECTED):
        open_conn(conn, epsn)
    for conn, (epsn, steps) in zip(directed_conns, DIRECTED):
        for step in steps:
            offset, ack_req = step if isinstance(step, tuple) else (step, False)
            send(conn, epsn + offset, ack_req)
    for conn in closed:
        for psn in CLOSED_PSNS:
            send(conn, psn, psn == 1)

    # RANDOM BLOCK
    streams = []
    for index, conn in enumerate(opened[len(DIRECTED):]):
        if index < WRAP_STREAMS:
            epsn = PSN_MOD - rng.randint(1, 60)
        else:
            epsn = rng.randrange(PSN_MOD)
        open_conn(conn, epsn)
        streams.append(Stream(conn, epsn, rng))

    stream = rng.choice(streams)
    for _ in range(RANDOM_HEADERS):
        if rng.random() < 0.01:
            send(rng.choice(closed), rng.randrange(PSN_MOD), False)
            continue
        # keep about half of the headers back to back on one connection
        if rng.random() >= 0.5:
            stream = rng.choice(streams)
        interval = contexts[stream.conn].interval
        psn = interval.epsn + stream.offset(interval)
        send(stream.conn, psn, rng.random() < 0.25)

    return opens, vectors, rules


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gen_merge_vectors.py OUTPUT_DIR")
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)

    opens, vectors, rules = generate()
    (out_dir / "merge_opens.hex").write_text("".join(f"{word:09x}\n" for word in opens))
    (out_dir / "merge_vectors.hex").write_text("".join(f"{word:016x}\n" for word in vectors))

    kinds = Counter((word >> 26) & 3 for word in vectors)
    print(f"{len(opens)} connections opened, {len(vectors)} headers")
    for kind, name in enumerate(KIND_NAMES):
        print(f"  {name:13s} {kinds[kind]}")
    print("  rules: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))


if __name__ == "__main__":
    main()
