import random
import subprocess
import sys
from pathlib import Path

import pytest

from rrt_model import (
    BEHIND, CLOSED, DROP, DUPLICATE, EV_ACK, EV_CLOSE, EV_IMMEDIATE, EV_NAK, EVENT_SLOTS,
    IN_ORDER, OUT_OF_ORDER, PSN_MOD, Config, Context, Descriptor, Event, Header, IntervalWord,
    NackPartition, TimerWord, Tracker, Verdict, lane_address, merge, opened_context, pack_lane,
    timeout, unpack_lane,
)

CFG = Config()
MODEL_DIR = Path(__file__).resolve().parent
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"


def context(epsn, ranges=(), gap_open=None, nak_sent=False, ack_owed=False, reorder=78, gap_start=0):
    if gap_open is None:
        gap_open = bool(ranges)
    return Context(IntervalWord(True, epsn, tuple(ranges)),
                   TimerWord(gap_open, nak_sent, ack_owed, reorder, gap_start))


# BIT LAYOUTS

def test_interval_word_layout():
    word = IntervalWord(True, 1, ((1, 2),))
    assert word.pack() == 0x80000090_00000000_00000000_00002001
    assert IntervalWord.unpack(word.pack()) == word

    full = IntervalWord(True, 0xABCDEF, ((1, 2), (4, 4), (100, 200), (4000, 4095)))
    packed = full.pack()
    assert packed >> 127 == 1
    assert (packed >> 103) & 0xFFFFFF == 0xABCDEF
    assert (packed >> 100) & 7 == 4
    assert (packed >> 96) & 0xF == 0
    assert (packed >> 72) & 0xFFFFFF == (4095 << 12) | 4000
    assert IntervalWord.unpack(packed) == full


def test_closed_context_is_zero():
    assert CLOSED.interval.pack() == 0
    assert CLOSED.timer.pack() == 0
    opened = opened_context(0x123456, CFG)
    assert opened.interval.pack() == (1 << 127) | (0x123456 << 103)
    assert opened.timer.pack() == 78 << 16


def test_timer_word_layout():
    word = TimerWord(True, False, True, 78, 0x1234)
    assert word.pack() == 0xA04E1234
    assert TimerWord.unpack(0xA04E1234) == word
    assert TimerWord(nak_sent=True, reorder=8191).pack() == 0x5FFF0000


def test_verdict_layout():
    verdict = Verdict(0xABCDEF, DUPLICATE, True, True, 3, True)
    assert verdict.pack() == 0xBEABCDEF
    assert Verdict.unpack(0xBEABCDEF) == verdict


def test_event_layout():
    assert Event(EV_NAK, 0x1FF, 0xFFFFFF).pack() == 0x7FFFFFFFE
    assert Event(EV_CLOSE, 3).pack() == 0xF
    assert Event.unpack(0x7FFFFFFFE) == Event(EV_NAK, 0x1FF, 0xFFFFFF)


def test_descriptor_layout():
    descriptor = Descriptor(0x10, 0x7FF, True, False, 1, 0xFFFF)
    assert descriptor.pack() == 0x1FFFE02FFF000010
    assert Descriptor.unpack(0x1FFFE02FFF000010) == descriptor
    assert Descriptor(0, 0, False, True, 255, 0).pack() == (1 << 36) | (255 << 37)
    with pytest.raises(ValueError):
        Descriptor.unpack(1 << 61)


def test_header_layout():
    header = Header(5, 7, 0x04, True, 0x12345680)
    assert header.pack() == (0x12345680 << 64) | (1 << 43) | (0x04 << 35) | (7 << 11) | 5
    assert Header.unpack(header.pack()) == header
    assert header.tick == 0x68AD
    assert header.rc
    assert not Header(5, 7, 0x64).rc


def test_pacing_lane_layout():
    assert pack_lane(True, 0x12345) == 0xA345
    assert unpack_lane(0xA345) == (True, 0x2345)
    assert lane_address(0b1_10101010_11) == (1, 0b10101010, 3)


# MERGE RULES

def test_extend_end_and_start():
    result = merge(context(100, [(3, 3)]), 104)
    assert (result.kind, result.rule) == (OUT_OF_ORDER, "extend_end")
    assert result.context.interval.ranges == ((3, 4),)

    result = merge(context(100, [(3, 3)]), 102)
    assert (result.kind, result.rule) == (OUT_OF_ORDER, "extend_start")
    assert result.context.interval.ranges == ((2, 3),)

    result = merge(context(100, [(3, 3)]), 101)
    assert (result.rule, result.context.interval.ranges) == ("insert", ((1, 1), (3, 3)))


def test_join():
    result = merge(context(100, [(2, 3), (5, 6), (9, 9)]), 104)
    assert (result.kind, result.rule) == (OUT_OF_ORDER, "join")
    assert result.context.interval.ranges == ((2, 6), (9, 9))
    assert result.verdict(104).ranges == 2


def test_insert_keeps_order():
    start = context(100, [(5, 6), (20, 30)])
    assert merge(start, 103).context.interval.ranges == ((3, 3), (5, 6), (20, 30))
    assert merge(start, 110).context.interval.ranges == ((5, 6), (10, 10), (20, 30))
    assert merge(start, 140).context.interval.ranges == ((5, 6), (20, 30), (40, 40))
    assert merge(start, 110).rule == "insert"


def test_first_range_opens_gap():
    result = merge(opened_context(500, CFG), 505, arrival=300)
    timer = result.context.timer
    assert (timer.gap_open, timer.nak_sent, timer.gap_start) == (True, False, 300)
    verdict = result.verdict(505)
    assert (verdict.kind, verdict.gap_open, verdict.ranges) == (OUT_OF_ORDER, True, 1)
    result.context.interval.check()


def test_out_of_order_with_gap_open_leaves_timer():
    start = context(100, [(2, 2)], nak_sent=True, gap_start=10)
    result = merge(start, 106, arrival=500)
    assert result.context.timer == start.timer
    assert result.ack is None


def test_fifth_range_dropped():
    start = context(100, [(2, 2), (4, 4), (6, 6), (8, 8)], gap_start=40)
    result = merge(start, 110, ack_req=True, arrival=90)
    assert (result.kind, result.rule) == (DROP, "fifth")
    assert result.context == start
    assert result.ack is None
    verdict = result.verdict(110, True)
    assert (verdict.gap_open, verdict.ranges, verdict.ack_req) == (True, 4, True)

    assert merge(start, 109).context.interval.ranges[-1] == (8, 9)
    assert merge(start, 103).context.interval.ranges == ((2, 4), (6, 6), (8, 8))


def test_window_edge():
    result = merge(opened_context(1000, CFG), 1000 + 4095)
    assert (result.kind, result.context.interval.ranges) == (OUT_OF_ORDER, ((4095, 4095),))

    result = merge(opened_context(1000, CFG), 1000 + 4096)
    assert (result.kind, result.rule) == (DROP, "beyond")
    assert result.context.interval.ranges == ()

    result = merge(context(1000, [(4093, 4094)]), 1000 + 4095)
    assert result.context.interval.ranges == ((4093, 4095),)


def test_beyond_window_opens_gap():
    result = merge(opened_context(0, CFG), 5000, arrival=77)
    timer = result.context.timer
    assert (result.kind, timer.gap_open, timer.gap_start) == (DROP, True, 77)
    verdict = result.verdict(5000)
    assert (verdict.kind, verdict.gap_open, verdict.ranges) == (DROP, True, 0)

    again = merge(result.context, 6000, arrival=90)
    assert again.context == result.context

    sent = context(0, [(3, 3)], nak_sent=True, gap_start=5)
    assert merge(sent, 4100, arrival=90).context == sent


def test_behind_boundary():
    assert merge(opened_context(0, CFG), BEHIND - 1).rule == "beyond"
    assert merge(opened_context(0, CFG), BEHIND).kind == DUPLICATE


def test_in_order_closes_gap_opened_beyond_window():
    opened = merge(opened_context(0, CFG), 5000, arrival=100).context
    result = merge(opened, 0, arrival=116)
    timer = result.context.timer
    assert (result.kind, timer.gap_open, timer.reorder) == (IN_ORDER, False, 78 + ((16 - 78) >> 3))


def test_out_of_order_after_beyond_window_keeps_gap_start():
    opened = merge(opened_context(0, CFG), 5000, arrival=100).context
    result = merge(opened, 3, arrival=120)
    assert result.context.timer.gap_start == 100
    assert result.context.interval.ranges == ((3, 3),)


def test_duplicate_behind():
    result = merge(context(100), 99, ack_req=True)
    assert (result.kind, result.rule, result.ack) == (DUPLICATE, "behind", EV_IMMEDIATE)
    assert result.context == context(100)
    assert merge(context(100), 100 + BEHIND).kind == DUPLICATE
    assert merge(context(100), (100 - BEHIND) % PSN_MOD).kind == DUPLICATE


def test_duplicate_inside():
    start = context(100, [(3, 5), (9, 9)])
    for psn in (103, 104, 105, 109):
        result = merge(start, psn)
        assert (result.kind, result.rule, result.ack) == (DUPLICATE, "inside", EV_IMMEDIATE)
        assert result.context == start
    assert merge(start, 106).kind == OUT_OF_ORDER


def test_closed_connection():
    result = merge(CLOSED, 0, ack_req=True)
    assert (result.kind, result.rule, result.ack) == (DROP, "closed", None)
    assert result.verdict(0, True) == Verdict(0, DROP, False, True, 0, False)

    tracker = Tracker()
    assert tracker.header(77, 5).kind == DROP
    assert tracker.events == []


def test_non_rc_opcode():
    start = context(100, [(2, 2)])
    result = merge(start, 100, ack_req=True, rc=False)
    assert (result.kind, result.rule, result.context, result.ack) == (DROP, "opcode", start, None)
    assert result.verdict(100).ranges == 1

    tracker = Tracker()
    tracker.open(9, 100)
    verdict = tracker.receive(Header(9, 100, 0x64))
    assert verdict.kind == DROP
    assert tracker.context(9).interval.epsn == 100
    assert tracker.receive(Header(9, 100, 0x0A)).kind == IN_ORDER


def test_psn_wrap():
    state = opened_context(0xFFFFFE, CFG)
    steps = [
        (0xFFFFFE, IN_ORDER, 0xFFFFFF, ()),
        (0x000001, OUT_OF_ORDER, 0xFFFFFF, ((2, 2),)),
        (0x000000, OUT_OF_ORDER, 0xFFFFFF, ((1, 2),)),
        (0xFFFFFF, IN_ORDER, 0x000002, ()),
        (0xFFFFF0, DUPLICATE, 0x000002, ()),
        (0x000001, DUPLICATE, 0x000002, ()),
    ]
    for psn, kind, epsn, ranges in steps:
        result = merge(state, psn)
        state = result.context
        assert (result.kind, state.interval.epsn, state.interval.ranges) == (kind, epsn, ranges)


def test_in_order_without_ranges():
    result = merge(context(5), 5)
    assert (result.kind, result.rule, result.ack) == (IN_ORDER, "advance", None)
    assert result.context.interval.epsn == 6
    assert merge(context(5), 5, ack_req=True).ack == EV_ACK


def test_invariants_under_random_traffic():
    rng = random.Random(3)
    for _ in range(20):
        state = opened_context(rng.randrange(PSN_MOD), CFG)
        for _ in range(2000):
            epsn = state.interval.epsn
            offset = rng.choice([rng.randint(-20, 60), rng.randint(0, 4200), rng.randrange(PSN_MOD)])
            result = merge(state, (epsn + offset) % PSN_MOD, arrival=rng.randrange(65536))
            state = result.context
            state.interval.check()
            assert state.timer.gap_open or not state.interval.ranges
            assert IntervalWord.unpack(state.interval.pack()) == state.interval


# GAP TIMER

def test_advance_inside_hole_keeps_gap_start():
    start = context(100, [(3, 5)], nak_sent=True, gap_start=10)
    result = merge(start, 100, arrival=50)
    assert result.rule == "advance"
    assert result.context.interval == IntervalWord(True, 101, ((2, 4),))
    assert result.context.timer == start.timer


def test_absorb_restarts_timer():
    start = context(100, [(1, 2), (5, 5)], nak_sent=True, gap_start=10)
    result = merge(start, 100, arrival=60)
    assert result.rule == "absorb"
    assert result.context.interval == IntervalWord(True, 103, ((2, 2),))
    timer = result.context.timer
    assert (timer.gap_open, timer.nak_sent, timer.gap_start, timer.reorder) == (True, False, 60, 78)


def test_absorb_closes_gap():
    start = context(100, [(1, 4)], gap_start=100)
    result = merge(start, 100, arrival=150)
    assert result.context.interval == IntervalWord(True, 105, ())
    timer = result.context.timer
    assert (timer.gap_open, timer.nak_sent, timer.gap_start, timer.reorder) == (False, False, 100, 74)


@pytest.mark.parametrize("reorder, gap_start, arrival, expected", [
    (78, 100, 150, 74),
    (78, 100, 100, 68),
    (78, 65530, 20, 71),
    (78, 0, 9000, 800),
    (100, 0, 108, 101),
    (10, 0, 0, 8),
    (8, 0, 0, 8),
    (790, 0, 8191, 800),
    (400, 100, 98, 350),
    (78, 100, 100 + 32767, 800),
    (78, 100, 100 + 32768, 68),
])
def test_reorder_average(reorder, gap_start, arrival, expected):
    start = context(0, [(1, 1)], reorder=reorder, gap_start=gap_start)
    assert merge(start, 0, arrival=arrival).context.timer.reorder == expected


def test_restart_keeps_later_gap_start():
    start = context(100, [(1, 2), (5, 5)], gap_start=60)
    assert merge(start, 100, arrival=58).context.timer.gap_start == 60
    assert merge(start, 100, arrival=61).context.timer.gap_start == 61


def test_no_update_after_nak():
    start = context(0, [(1, 1)], nak_sent=True, reorder=156, gap_start=100)
    timer = merge(start, 0, arrival=2000).context.timer
    assert (timer.gap_open, timer.nak_sent, timer.reorder) == (False, False, 156)


def test_doubling_at_first_expiry():
    start = context(300, [(4, 4)], gap_start=100)
    assert timeout(start, 177) == (start, None)

    expired, event_type = timeout(start, 178)
    assert event_type == EV_NAK
    timer = expired.timer
    assert (timer.nak_sent, timer.gap_start, timer.reorder) == (True, 178, 156)

    high = context(300, [(4, 4)], reorder=500, gap_start=0)
    assert timeout(high, 500)[0].timer.reorder == 800


def test_nak_retry():
    state = timeout(context(300, [(4, 4)], gap_start=100), 178)[0]
    assert timeout(state, 333) == (state, None)

    state, event_type = timeout(state, 334)
    assert event_type == EV_NAK
    assert (state.timer.gap_start, state.timer.reorder) == (334, 156)

    wrapped = context(300, [(4, 4)], nak_sent=True, gap_start=65500)
    assert timeout(wrapped, 119)[1] is None
    assert timeout(wrapped, 120)[1] == EV_NAK


def test_retry_continues_after_partial_advance():
    state = timeout(context(300, [(4, 4)], gap_start=100), 178)[0]
    state = merge(state, 300, arrival=200).context
    assert (state.timer.nak_sent, state.timer.gap_start) == (True, 178)
    assert timeout(state, 178 + 156)[1] == EV_NAK


def test_owed_ack_timeout():
    start = context(40, ack_owed=True)
    state, event_type = timeout(start, 0)
    assert event_type == EV_ACK
    assert not state.timer.ack_owed

    # Pacing may drop the NAK, so the owed ACK follows it
    gap = context(40, [(2, 2)], ack_owed=True, gap_start=0)
    state, event_type = timeout(gap, 78)
    assert event_type == EV_NAK
    assert state.timer.ack_owed
    state, event_type = timeout(state, 79)
    assert event_type == EV_ACK
    assert not state.timer.ack_owed


# EVENTS

def test_ack_on_absorption_without_ack_req():
    tracker = Tracker()
    tracker.open(6, 1000)
    tracker.header(6, 1001, ack_req=True)
    assert tracker.events == []
    tracker.header(6, 1000)
    assert tracker.events == [(2, Event(EV_ACK, 1, 1001))]


def test_duplicate_raises_immediate_ack():
    tracker = Tracker()
    tracker.open(4, 1000)
    tracker.header(4, 999)
    assert tracker.events == [(0, Event(EV_IMMEDIATE, 1, 999))]


def test_ack_owed_when_no_slot():
    tracker = Tracker()
    tracker.open(1, 50)
    for _ in range(EVENT_SLOTS):
        tracker.header(1, 10)
    assert tracker.free_slots[1] == 0
    assert tracker.header(1, 50, ack_req=True).kind == IN_ORDER
    assert tracker.acks_owed == 1
    assert tracker.context(1).timer.ack_owed
    assert len(tracker.events) == EVENT_SLOTS

    assert tracker.scan(0) == 0
    tracker.return_credit(1)
    assert tracker.scan(0) == 1
    assert tracker.events[-1] == (1, Event(EV_ACK, 0, 50))
    assert not tracker.context(1).timer.ack_owed


def test_header_ack_covers_owed_ack():
    tracker = Tracker()
    tracker.open(2, 300)
    for _ in range(EVENT_SLOTS):
        tracker.header(2, 290)
    tracker.header(2, 300, ack_req=True)
    assert tracker.context(2).timer.ack_owed

    # no ACK from this header, so the ACK stays owed
    tracker.return_credit(2)
    tracker.header(2, 301)
    assert tracker.context(2).timer.ack_owed
    assert len(tracker.events) == EVENT_SLOTS

    # coalescable ACK of an in-order header
    tracker.header(2, 302, ack_req=True)
    assert tracker.events[-1] == (2, Event(EV_ACK, 0, 302))
    assert not tracker.context(2).timer.ack_owed
    assert tracker.scan(0) == 0

    # immediate ACK of a duplicate
    tracker.header(2, 303, ack_req=True)
    assert tracker.context(2).timer.ack_owed
    tracker.return_credit(2)
    tracker.header(2, 290)
    assert tracker.events[-1] == (2, Event(EV_IMMEDIATE, 0, 303))
    assert not tracker.context(2).timer.ack_owed
    assert tracker.scan(0) == 0
    assert tracker.acks_owed == 2


def test_close_marker_and_query():
    tracker = Tracker()
    tracker.open(13, 0x00ABCD)
    tracker.header(13, 0x00ABCF)
    beats = tracker.query(13)
    assert beats[3] == 0x80000000 | (0x00ABCD << 7) | (1 << 4)
    assert beats[0] == (2 << 12) | 2
    assert beats[4] == 0x804E0000
    assert tracker.close(13)
    assert tracker.events[-1] == (1, Event(EV_CLOSE, 3, 0))
    assert tracker.query(13) == [0] * 5


# NACK PARTITION

def test_nak_pacing():
    nack = NackPartition()
    assert nack.nak(8, 100, 100) is not None
    assert nack.nak(8, 100, 138) is None
    assert nack.nak(8, 100, 139) == Descriptor(100, 8, True, False, 1, 139)
    assert nack.lanes[8] == (True, 139)

    nack.nak(9, 5, 32760)
    assert nack.nak(9, 5, 32760 + 38) is None
    assert nack.nak(9, 5, 32760 + 39) is not None


def test_ack_coalescing_by_count():
    nack = NackPartition()
    for psn in range(10, 14):
        nack.event(0, Event(EV_ACK, 3, psn), 5)
    assert nack.descriptors == [Descriptor(13, 12, False, False, 4, 5)]
    assert not nack.table


def test_ack_count_zero_acts_as_one():
    nack = NackPartition(Config(ack_count=0))
    nack.event(1, Event(EV_ACK, 0, 7), 3)
    assert nack.descriptors == [Descriptor(7, 1, False, False, 1, 3)]


def test_immediate_ack_flushes_entry():
    nack = NackPartition()
    nack.event(0, Event(EV_ACK, 1, 20), 0)
    nack.event(0, Event(EV_ACK, 1, 21), 1)
    nack.event(0, Event(EV_IMMEDIATE, 1, 22), 2)
    assert nack.descriptors == [Descriptor(22, 4, False, True, 3, 2)]
    nack.event(0, Event(EV_IMMEDIATE, 1, 22), 3)
    assert nack.descriptors[-1] == Descriptor(22, 4, False, True, 1, 3)


def test_ack_age_flush():
    nack = NackPartition()
    nack.event(0, Event(EV_ACK, 1, 20), 10)
    nack.event(1, Event(EV_ACK, 1, 30), 25)
    assert nack.descriptors == []
    nack.event(2, Event(EV_ACK, 1, 40), 26)
    assert nack.descriptors == [Descriptor(20, 4, False, False, 1, 26)]


def test_full_table_flushes_oldest():
    nack = NackPartition()
    for local in range(16):
        nack.event(0, Event(EV_ACK, local, local), 0)
    nack.event(0, Event(EV_ACK, 0, 100), 1)
    assert nack.descriptors == []
    nack.event(1, Event(EV_ACK, 0, 200), 2)
    assert nack.descriptors == [Descriptor(100, 0, False, False, 2, 2)]
    assert len(nack.table) == 16


def test_passing_nak_replaces_ack():
    nack = NackPartition()
    nack.event(3, Event(EV_ACK, 2, 50), 0)
    nack.event(3, Event(EV_NAK, 2, 51), 1)
    assert nack.descriptors == [Descriptor(51, 11, True, False, 1, 1)]
    assert not nack.table

    nack.event(3, Event(EV_ACK, 2, 52), 2)
    nack.event(3, Event(EV_NAK, 2, 53), 3)
    assert len(nack.descriptors) == 1
    assert nack.table[11].psn == 52


def test_close_marker_clears_entry_and_lane():
    nack = NackPartition()
    nack.event(2, Event(EV_NAK, 5, 9), 0)
    nack.event(2, Event(EV_ACK, 5, 8), 1)
    nack.event(2, Event(EV_CLOSE, 5), 2)
    assert nack.close_done == [22]
    assert 22 not in nack.table and 22 not in nack.lanes
    nack.event(2, Event(EV_NAK, 5, 9), 3)
    assert [d.stamp for d in nack.descriptors] == [0, 3]


def test_slices_to_descriptors():
    tracker = Tracker()
    nack = NackPartition()
    tracker.open(7, 200)
    tracker.header(7, 203, arrival=10)
    tracker.header(7, 199, arrival=10)
    tracker.scan(88)
    for slice_number, event in tracker.events:
        nack.event(slice_number, event, 88)
    assert nack.descriptors == [
        Descriptor(199, 7, False, True, 1, 88),
        Descriptor(200, 7, True, False, 1, 88),
    ]


# MERGE VECTORS

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_merge_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIR / "gen_merge_vectors.py"), str(tmp_path)],
                   check=True, capture_output=True)
    for name in ("merge_opens.hex", "merge_vectors.hex"):
        assert (tmp_path / name).read_bytes() == (CASES_DIR / name).read_bytes(), name


def test_merge_vectors_replay():
    opens_text = (CASES_DIR / "merge_opens.hex").read_text()
    vectors_text = (CASES_DIR / "merge_vectors.hex").read_text()
    assert len(vectors_text) < 200_000
    assert all(len(line) == 9 for line in opens_text.splitlines())
    assert all(len(line) == 16 for line in vectors_text.splitlines())

    tracker = Tracker()
    for word in read_hex(CASES_DIR / "merge_opens.hex"):
        assert word >> 35 == 0
        tracker.open((word >> 24) & 0x7FF, word & 0xFFFFFF)
        tracker.return_credit((word >> 24) & 3)

    kinds = [0] * 4
    slices = set()
    for word in read_hex(CASES_DIR / "merge_vectors.hex"):
        assert word & 0x3FFFFF == 0
        conn = word >> 53
        verdict = tracker.header(conn, (word >> 29) & 0xFFFFFF, bool((word >> 28) & 1))
        assert verdict.kind == (word >> 26) & 3
        assert verdict.ranges == (word >> 23) & 7
        assert verdict.gap_open == bool((word >> 22) & 1)
        kinds[verdict.kind] += 1
        slices.add(conn & 3)
    assert min(kinds) > 50
    assert slices == {0, 1, 2, 3}
