Gharial-RRT design plan
=======================

Gharial-RRT tracks the packet sequence numbers (PSNs) of RoCEv2 reliable
connections on the receive side of the NIC. Every header from the RX parser
gets a verdict for RX DMA (in order, out of order, duplicate or drop). Gaps
that stay open longer than an adaptive reorder time become NAK descriptors
for the TX scheduler, and ACK requests become coalesced ACK descriptors. The
block runs at 900 MHz (1.1111 ns) in ASAP7 and holds 2,048 connections.

This plan is the specification. The ports and registers are given in the
Gharial-RRT interface specification, which is the reference for
verification. Figures in this plan that come from a run name that run, as
recorded under ``runs/``.

Levels
------

We build three hardened levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
     - Utilization
   * - Slice
     - ``rrt_slice``
     - ``u_slice_0`` to ``u_slice_3``
     - 22,000 each
     - 2 ``fakeram_256x128``, 2 ``fakeram7_256x32``
     - 52%
   * - NACK partition
     - ``rrt_nack``
     - ``u_nack``
     - 14,000
     - 2 ``fakeram_256x64``, 1 ``fakeregfile_64x64``
     - 54%
   * - Top
     - ``rrt_top``
     - (top)
     - 16,000 of its own
     - the five partitions
     -

Connection ``c`` (11 bits) belongs to slice ``c[1:0]`` and has the local
index ``c[10:2]`` in that slice. Inside a slice, even local indices live in
bank 0 and odd ones in bank 1 of each store, at word ``local[8:1]``.

The slice's sizing parameter is ``CACHE_ENTRIES``, the number of context
cache entries (16 planned, 8 to 24 accepted). It is set once at the first
synthesis to bring the slice nearest its planned size.

Time
----

The RX parser supplies ``rx_time`` and each header's arrival time as a
free-running count of nanoseconds. The tracker keeps time in units of
128 ns, taken as bits ``[22:7]`` of those counts. We call this 16-bit value
a tick. Gap start times and the current time (``time_now``) are ticks and
wrap at 65,536 ticks (8.4 ms). Durations are compared as
``(later - earlier) mod 65536``. Every stored duration limit is below
8,192 ticks (1.05 ms), and the store scanner visits every word well inside
a microsecond, so a comparison of ``time_now`` with a gap start never wraps
in operation. A header's arrival tick, however, can lie before
``gap_start``: the order between the two ports is free, and ``gap_start``
may come from the other port's header or from a NAK. Where an arrival is
compared with ``gap_start``, a difference of 32,768 or more means that the
arrival came first.

``rx_time`` is registered at the west edge and delivered to every partition
as ``time_now`` after exactly two register stages, so all partitions see
the same tick in the same cycle.

Data formats
------------

Header (``rx*_hdr``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [10:0]
     - ``conn``
     - connection index
   * - [34:11]
     - ``psn``
     - packet sequence number
   * - [42:35]
     - ``opcode``
     - BTH opcode; ``opcode[7:5] == 3'b000`` marks a reliable-connection
       opcode, any other value is dropped
   * - [43]
     - ``ack_req``
     - BTH AckReq bit
   * - [63:44]
     - reserved
     - not read
   * - [95:64]
     - ``arrival_time``
     - arrival time in ns; bits [22:7] are the arrival tick

Verdict (``vd*_data``, 32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - ``psn``
     - the header's PSN
   * - [25:24]
     - ``kind``
     - 0 in order, 1 out of order, 2 duplicate, 3 drop
   * - [26]
     - ``gap_open``
     - the connection has an open gap after this header
   * - [27]
     - ``ack_req``
     - the header's AckReq bit
   * - [30:28]
     - ``ranges``
     - number of out-of-order ranges after this header (0 to 4)
   * - [31]
     - ``miss``
     - the header missed in the context cache

A header to a closed connection, a non-RC opcode, an arrival 4,096 or more
ahead of the expected PSN, and an arrival that would need a fifth range get
``kind`` 3. A drop changes no range, so ``ranges`` reports the unchanged
count. ``gap_open`` reports the timer after the header, which differs from
before only when a drop beyond the window opens the gap.

Descriptor (``tx_desc``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - ``psn``
     - NAK: the expected PSN. ACK: the last PSN received in order
       (expected PSN minus 1)
   * - [34:24]
     - ``conn``
     - connection index
   * - [35]
     - ``nak``
     - 1 for a NAK (sequence error), 0 for an ACK
   * - [36]
     - ``immediate``
     - the ACK was flushed by a duplicate's immediate ACK
   * - [44:37]
     - ``merged``
     - ACK events merged into this descriptor (saturates at 255); 1 for a NAK
   * - [60:45]
     - ``stamp``
     - ``time_now`` when the descriptor was written to the queue
   * - [63:61]
     - reserved
     - 0

Interval word (store and cache, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [127]
     - ``open``
     - the connection is open
   * - [126:103]
     - ``epsn``
     - expected PSN
   * - [102:100]
     - ``count``
     - number of valid ranges, 0 to 4
   * - [99:96]
     - reserved
     - written 0
   * - [24i+11:24i]
     - ``start[i]``
     - first PSN of range ``i`` as an offset from ``epsn`` (i = 0 to 3)
   * - [24i+23:24i+12]
     - ``end[i]``
     - last PSN of range ``i`` as an offset from ``epsn``

Valid ranges are ``0 .. count-1``. They are sorted, disjoint and never
adjacent: ``1 <= start[0]``, ``start[i] <= end[i]``, and
``end[i] + 1 < start[i+1]``. Offset 0 is the expected PSN itself, so a valid
range never starts there. Range fields at or above ``count`` are written 0.

Timer word (store and cache, 32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31]
     - ``gap_open``
     - a gap is open
   * - [30]
     - ``nak_sent``
     - a NAK has been raised for the current hole
   * - [29]
     - ``ack_owed``
     - an ACK event could not be queued and is owed
   * - [28:16]
     - ``reorder``
     - adaptive reorder time in ticks
   * - [15:0]
     - ``gap_start``
     - tick at which the gap timer was last started

A closed context is all zeros in both words. The open command writes
``open = 1``, ``epsn`` from the command, ``count = 0``, zero ranges, and a
timer word with only ``reorder = REORDER_INIT``.

Event (slice to NACK partition, 35 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - ``type``
     - 0 coalescable ACK, 1 immediate ACK, 2 NAK, 3 close marker
   * - [10:2]
     - ``local``
     - local connection index; the NACK partition adds the slice number
   * - [34:11]
     - ``psn``
     - ACK: expected PSN minus 1. NAK: expected PSN. Close: 0

Pacing lane (NACK partition, 16 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word ``c[9:2]`` of pacing bank ``c[10]`` holds four lanes, lane ``c[1:0]``
at bits ``[16l+15:16l]``. A lane is ``{sent, last[14:0]}``: ``sent`` is set
once a NAK has passed, and ``last`` is the low 15 bits of the tick at which
it passed.

Merge rules
-----------

The merge engine handles one operation per cycle in stage M. For a header
it computes ``d = (psn - epsn) mod 2^24`` and applies the first rule that
matches. ``arrival`` is the header's arrival tick.

1. Closed connection or non-RC opcode: drop, no change.
2. ``d >= 2^23`` (behind the expected PSN): duplicate.
3. ``d == 0`` (in order): advance. Let ``n = 1``. If ``count > 0`` and
   ``start[0] == 1``, the first range is absorbed and ``n = end[0] + 1``.
   ``epsn`` moves on by ``n``, the absorbed range is removed, and every
   remaining offset is reduced by ``n``.
4. ``1 <= d < 4096`` and ``start[i] <= d <= end[i]`` for some ``i``:
   duplicate.
5. ``1 <= d < 4096`` otherwise: out of order. If ``d == end[i] + 1`` and
   ``d == start[i+1] - 1`` the two ranges join. Else if ``d == end[i] + 1``
   range ``i`` is extended at its end, and if ``d == start[i] - 1`` at its
   start. Otherwise a new range ``[d, d]`` is inserted in order, and with
   ``count == 4`` the header is dropped instead, with no change.
6. ``4096 <= d < 2^23``: drop. If no gap is open, the gap opens (see below).

Gap timer and events
--------------------

The timer word follows these rules, in the same M cycle as the merge.

- Opening. A gap opens when the first range appears (rule 5 with
  ``count == 0`` and no gap open) or on rule 6 with no gap open. Opening
  sets ``gap_open``, clears ``nak_sent`` and sets ``gap_start = arrival``.
  An out-of-order header while a gap is already open leaves the timer alone.
- Advance inside a hole. An in-order header that absorbs no range while
  ranges remain keeps ``gap_start`` and ``nak_sent`` unchanged, so the
  timer still measures the hole from its first opening.
- Advance to the next hole. An in-order header that absorbs the first range
  while other ranges remain restarts the timer: ``nak_sent`` is cleared and
  ``gap_start = arrival``, unless the arrival came before ``gap_start``,
  which then stays as it is.
- Closing. An in-order header that leaves no range while a gap is open
  closes it (``gap_open`` and ``nak_sent`` clear). If ``nak_sent`` was clear,
  the fill time ``f`` updates the reorder time:
  ``reorder + ((f - reorder) >>> 3)`` in signed arithmetic, then clamped to
  ``[REORDER_MIN, REORDER_MAX]``. With ``d = (arrival - gap_start) mod
  65536``, ``f = 0`` when ``d >= 32768`` (the arrival came before
  ``gap_start``) and ``f = min(d, 8191)`` otherwise. A fill time
  after a NAK measures a retransmission and is not used.
- Expiry. A gap expires when ``(time_now - gap_start) mod 65536 >= limit``,
  where ``limit`` is ``reorder`` while ``nak_sent`` is clear and
  ``NAK_RETRY`` once it is set. At expiry a NAK event carries ``epsn``,
  ``gap_start = time_now`` and ``nak_sent`` is set. At the first expiry of
  a hole (``nak_sent`` clear) the reorder time also doubles, clamped to
  ``REORDER_MAX``, so that a reorder time that has fallen too low recovers;
  later fills without a NAK bring it down again.

Events are raised as follows.

- A duplicate raises an immediate ACK event.
- An in-order header raises a coalescable ACK event when it carries AckReq
  or when it absorbs a range. The second case covers an AckReq header that
  arrived out of order and was absorbed later.
- An expired gap raises a NAK event. The NAK leaves ``ack_owed`` set,
  because pacing in the NACK partition may drop it, so an owed ACK follows
  as a timeout op of its own once the gap is no longer expired. An ACK
  event sent from a header clears ``ack_owed``, because its PSN (the live
  ``epsn - 1`` or later) covers the owed ACK. The owed ACK then adds
  nothing to a descriptor's ``merged`` count.
- A close command raises a close marker.

ACK events need a free event slot. If M finds no unreserved slot that it
may claim (see Event slots), the ACK event is not sent and ``ack_owed`` is
set instead; the scanners turn an
owed ACK into a timeout op later, which sends a coalescable ACK with the
live ``epsn - 1``. No ACK is dropped and no NAK is lost.

Protocol models
---------------

Two Murphi models, run by ``make model``, check the protocol before and
beside the RTL. They are cut down to finish within five minutes each, and
the head of each model lists what it leaves out.

- The RC message model has a go-back-N requester, a network that reorders
  and drops packets, and the tracker with its ranges, gap timer, NAK retry,
  pacing, ACK coalescing, ``ack_owed`` and close and reopen. It checks
  in-order, exactly-once delivery, that no ACK covers a PSN that was not
  received, that no event of a closed connection reaches the reopened one,
  and that the tracker alone makes progress except where the requester's
  own timeout is the only remedy. It finished with 15.4 million states in
  140 s.
- The slice pipeline model runs Q, L, F, M and E cycle by cycle with two
  cache entries, three connections in two banks, the eviction buffer, both
  scanners and two event slots. The store scanner reads a store word even
  while its connection is cached, so it can find an owed ACK that the live
  copy has already sent. It checks that every context has exactly one live
  copy, that a fill sees the last write of its connection, issue order,
  that a timeout op never finds the event queue full at E, that ACK events
  never take a reserved slot, that no miss waits for a buffer that cannot
  drain, that a waiting timeout op whose connection an op in M left with
  nothing due is gone by the end of that op's E cycle, and that an op that
  the store scanner took is gone by the end of the first cycle in which its
  connection is cached. It finished with 5.6 million states in 190 s.

What the models found and what was decided:

- A PSN dropped beyond the window is not remembered. If an in-order arrival
  later closes the gap, no NAK asks for the dropped PSN again, and only the
  requester's retransmission timeout recovers it. Storing the dropped PSN
  would take 24 bits that the interval word does not have, so we keep the
  rule and rely on the requester's timeout, which RC requires in any case.
  The merge vectors replay this case.
- The plan did not say which of a reservation in Q and a claim in M gets
  the last free event slot in one cycle. The rule is now stated under Event
  slots, and the pipeline model follows it; any order passes the model as
  long as only one of them can take the slot.
- The eviction buffer bypass and the miss stall protect against the same
  stale fill; the model passes with either one removed and fails with both
  removed. The RTL keeps both, and its unit bench reaches the bypass, so
  neither is dead logic.
- M marks an entry dirty whenever it changed it, and a fill taken from the
  eviction buffer stays dirty, because its store word is stale.

The models leave out the merge arithmetic, PSN wrap, the fifth range,
queues deeper than one entry in the pipeline model, and liveness proofs;
deadlock is checked by assertions instead. The pipeline model has no gap
expiry and no duplicates, so it does not check that a duplicate whose ACK
event clears ``ack_owed`` marks its entry dirty; with duplicates it did not
finish within five minutes. A pipeline model with four
connections did not finish within five minutes.

Slice
-----

Pipeline
~~~~~~~~

One operation per cycle moves through these stages.

- Q: two ingress queues (one per RX port, 8 entries each), a one-entry
  command slot and a one-entry timeout slot. The arbiter picks the command
  first, then the timeout op if it is urgent (see Scanners and timeout ops)
  or no header is ready, then headers round-robin by port. A header leaving its queue
  returns one credit on ``hdr_credit``.
- L: the local index is compared with all ``CACHE_ENTRIES`` tags. A hit
  registers the entry number for M. A miss issues the fill read of both of
  the connection's words at the end of the same cycle and picks the victim,
  the least recently used entry other than the one in M.
- F (misses only): the read data arrive, a dirty victim moves into the
  one-entry eviction buffer, and the victim entry is filled clean with the
  new tag. The op goes on to M with that entry number and no second lookup.
  Q holds its next op for this cycle, so a miss costs exactly one cycle.
- M: the entry's contexts are read through the entry multiplexer, the merge
  and timer logic compute the new contexts, the verdict and the event, and
  the entry is written at the end of the cycle and marked dirty. This is
  the merge loop. An op behind it on the same connection reads the entry
  one cycle later, so no bypass is needed.
- E: the verdict and the event are registered on the slice outputs.

Header-only terms (the offset ``d`` against the entry's ``epsn`` aside)
are computed in L so that M holds only the compares against the stored
ranges and the write-back.

Stores and eviction
~~~~~~~~~~~~~~~~~~~

Each bank has one interval macro (256x128) and one timer macro (256x32),
accessed together. A bank serves, in priority order, a fill read, a
write-back from the eviction buffer, then the store scanner. Only
write-backs write the stores after initialization, and only fills and the
scanner read them, so a fill always sees the last write of its connection.
A miss on the connection that sits in the eviction buffer takes the
buffer's copy instead of the stale store word and empties the buffer. A
miss that needs a dirty victim while the buffer is still full waits in L
until the buffer drains.

Scanners and timeout ops
~~~~~~~~~~~~~~~~~~~~~~~~

The store scanner reads one timer word per bank in every cycle in which
that bank is otherwise idle, walking the words in order. The cache scanner
checks one cache entry per cycle. Either raises a timeout op for a
connection whose timer word shows an expired gap or ``ack_owed``. The op
waits in the timeout slot, reserves an event slot when it leaves Q, and
goes through L and M like a header. M checks the live context again: an
expired gap raises a NAK, else an owed ACK raises a coalescable ACK, else
the reservation is released. The store word of a cached connection is
stale until the connection's next write-back, and the cache scanner covers
its live copy, so the timeout slot checks its connection against the cache
tags and drops an op that the store scanner took for a cached connection
in the next cycle, before it can take a pipeline slot. A stale word of the
connection in the eviction buffer still costs one pipeline slot and
nothing else.

The store scanner visits each word at least once in every 512 cycles while
headers leave the banks idle at least half the time, and the cache scanner
visits each entry once every ``CACHE_ENTRIES`` cycles. A found op becomes
urgent, and leaves Q ahead of headers, 16 cycles after it was found. An op
for an owed ACK alone waits 32 cycles, so that the connection's next ACK
event from a header can cover it, but only 16 once a scanner finds an
expired gap of another connection that the busy slot cannot take, so an
expired gap waits no longer behind it than behind any other op. Another
connection's owed ACK does not shorten the wait, because a stream that
takes 16 connections in turn brings the op's own connection round in 16
cycles, and the two would tie. An urgent op then
leaves Q after its wait for an event slot, which is bounded under Event
slots at any header load. An expired gap that the scanners reach with the
timeout slot empty therefore raises its NAK within about 600 cycles
(0.7 us, six ticks) of its expiry while the NACK partition returns event
credits. Every op that takes the timeout slot ahead of it adds at most 16
cycles and its own wait for a slot.

An op still waiting in Q is dropped when an op in M leaves its connection
nothing due: a header that sends an ACK event while no gap of the
connection has expired, or a timeout op that leaves no owed ACK behind an
expired gap. The waiting op was found before M wrote the entry and would
find nothing to do. The drop takes effect one cycle after M, and the
scanners find the connection again if it falls due later.

Event slots
~~~~~~~~~~~

The slice keeps a count of free slots in its event queue in the NACK
partition (8 after reset), returned one at a time on ``ev_credit``. Timeout
ops and close commands reserve a slot when they leave Q and wait in Q while
no unreserved slot is free. ACK events of headers claim an unreserved slot
in M, or set ``ack_owed``. A reservation in Q and a claim in M can meet on
the last free slot in one cycle, and the rule is:

- While an urgent timeout op, or a close, waits in Q, a header in M never
  claims the last free slot. Its ACK event sets ``ack_owed`` and counts in
  ``CNT_ACK_OWED``.
- While a timeout op for an owed ACK alone waits in Q and is not yet
  urgent, only a header of the op's own connection claims the last free
  slot. That header's ACK event covers the owed ACK and drops the op. The
  op's first cycle in Q is left out, because an op that the store scanner
  took for a cached connection is dropped in that cycle.
- Otherwise the claim in M wins, so while M holds a header a reservation
  needs two free slots.

Headers never wait for a slot, so intake goes on at full rate while the
event queue stays full during a long TX stall, and their ACKs are owed.
Headers claim no slot that a waiting op needs, so the op takes the first
slot that is free or comes back, whatever the header load. It leaves Q at
most 8 cycles after the ``ev_credit`` pulse that returns the slot, or after
it became urgent if a slot was already free, and 2 cycles after the pulse
when L accepts an op and no command goes first. A close is urgent as soon
as it waits in the command slot.

An owed ACK is covered by the connection's next ACK event from a header,
which also drops the op that the scanners raised for it. The op waits 32
cycles before it becomes urgent, and the held slot makes sure that the
connection's header can claim a slot in that time. This matters when slots
come back only every other cycle, as when two slices raise an event in
every cycle and the NACK partition's merge serves the four queues in turn.
Connections that take turns then reach M in step with the free slot, and
without the hold, half of them would miss it on every header and have
their ACKs sent only by ops, each taking a pipeline cycle. With the hold,
under a full-rate AckReq stream on cached connections, each of which comes
round within 28 cycles, the owed ACK is covered before its op leaves Q, so
the ops of owed ACKs take no header cycles.

Commands
~~~~~~~~

Open, close and query go through L, F and M like headers, so they see and
update the live context. Open writes the opened context. Close writes the
closed context and raises a close marker. Query sends the live interval
word and timer word to the top in five beats on ``stat_query_*``. Each
command ends with one ``stat_cmd_done`` pulse, raised with the last query
beat for a query.

Reset and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_core_n`` rises the slice writes the closed context into all 256
words of every bank of both stores (256 cycles). Until that is done the
arbiter, both scanners and the miss engine are idle, commands wait, and
``stat_init_done`` is low. Cache valid bits, dirty bits, tags, queue
pointers and credit counters are cleared by the reset, and the clock gates
of state that reset must clear have the reset in their enable.

NACK partition
--------------

- Four event queues, one for each slice, of 8 entries, each returning a
  credit when an entry leaves. A round-robin merge takes one event per
  cycle.
- NAK events read, test and write their pacing lane. A NAK passes when the
  lane's ``sent`` bit is clear or ``(time_now - last) mod 32768 >=
  NAK_PACE``; a passing NAK writes ``{1, time_now[14:0]}``. The pacing
  banks are single-port macros, so the read waits in any cycle in which its
  bank is written, and an event whose word matches an older in-flight
  event's word takes that event's new word.
- ACK events go to a 16-entry coalescing table with one entry for each
  connection that has an unsent ACK. A coalescable ACK updates the entry's
  PSN and count, or allocates an entry (the first ACK's tick is its age
  start). An entry is flushed as a descriptor when its count reaches
  ``ACK_COUNT``, when it is ``ACK_AGE`` ticks old, when an immediate ACK
  for its connection arrives (the descriptor then carries the immediate
  ACK's PSN), when the table is full and a new connection needs an entry
  (oldest first), or when a passing NAK for the same connection replaces it.
  An immediate ACK with no entry becomes a descriptor directly.
- A close marker deletes its connection's ACK entry without sending it and
  clears its pacing lane. The partition pulses ``stat_close_done`` once
  every descriptor written before the marker has left on ``tx_*``.
- Descriptors are written into the 64x64 queue and leave through a
  two-entry output buffer at the east edge. ``tx_ready`` goes straight to
  that buffer's load enable and nowhere else.
- Each cycle the round-robin picks one of the four event queues. A picked
  NAK goes ahead of an ACK entry that has come of age, and otherwise the
  aged entry goes first, even when an unpicked queue holds a NAK.
- The merge takes an event only while at most 59 descriptors wait, because
  the four stages behind it can each still write one. When events arrive one
  at a time with ``tx_ready`` low, the partition therefore writes 62
  descriptors (60 in the queue and 2 read ahead into the output buffer) and
  then stops taking events.
- After reset the partition clears both pacing banks (256 cycles) and then
  raises ``stat_init_done``.

Top
---

- Each RX port has a two-entry skid buffer whose ``ready`` comes from a
  flop. ``rx*_ready`` stays low while any partition's ``stat_init_done`` is
  low, while ``CTRL.rx_enable`` is clear, and while the core is in reset.
- A header is accepted when its port has a free completion tag (32 for
  each port) and a credit for its slice (8 for each port and slice). It is
  broadcast on that port's header bus with a one-hot slice valid, through
  one repeater stage.
- Each slice returns ``{port, tag, verdict}`` with no back-pressure. A
  completion buffer for each port (32 entries, up to four writes a cycle)
  releases verdicts to RX DMA in acceptance order through a two-entry
  output buffer whose load enable is ``vd*_ready``.
- The core registers, counters and command sequencer live in ``clk_core``.
  The AHB-Lite slave lives in ``clk_fabric``.

Latency and throughput
----------------------

Counting from the edge that accepts a header, an uncontended hit passes the
skid buffer, the steer stage, the spine repeater, Q, L, M, E, the return
repeater, the completion buffer and the verdict output buffer. A miss adds
F. The limit is 12 cycles. The workload run measures
``headers_per_kcycle`` (goal at least 1,900) and the latency run
``verdict_latency_cycles`` (at most 12).

Sizes
-----

Cell counts
~~~~~~~~~~~

The requirements' counts are estimates. We counted cells at the first
synthesis of each level and corrected the plan where the design differs.
The counts are those of the project's synthesis script, recorded in the
run table under ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Planned now
   * - Slice, 16 cache entries (run slice-p3)
     - 22,000
     - 21,764
     - 22,000
   * - NACK partition (run synth-1)
     - 19,000
     - 13,408
     - 14,000
   * - Top, own logic (run synth-1)
     - 10,000
     - 15,760
     - 16,000

``CACHE_ENTRIES`` was set at 16. The slice synthesized to 21,764, 24,198 and
25,896 cells at 16, 20 and 24 entries, so 16 is nearest the planned 22,000.
The NACK partition is smaller than first estimated because its tables are
narrow: the coalescing table holds 16 entries and the event queues 32, and
the descriptor queue and pacing store are macros. It keeps all of its
function. The top is larger because the two completion buffers hold 64
verdicts with their PSNs (about 3,800 cells each). The five partitions and
the top add up to 117,200 synthesized cells.

Queue depths
~~~~~~~~~~~~

A header credit leaves the top's steer stage at edge 1 after acceptance,
and the header reaches the slice's input register at edge 3 and leaves the
queue at edge 4 at the earliest. The slice loads ``hdr_credit`` at that
edge, the top's input flop takes it at edge 5, and the credit is counted
again at edge 6. One port can stream one connection at full rate only if
the credits cover that round trip of 5 cycles, which the 8 headers of each
ingress queue do.
Events return their credits over the same distance, and the event queues in
the NACK partition also hold 8. Event traffic is lighter than header
traffic, and ``ack_owed`` absorbs bursts.

The completion buffer needs one tag for each header between acceptance and
the verdict transfer: 11 cycles on a miss, plus output back-pressure. With
32 tags a port keeps accepting one header per cycle while RX DMA stalls for
up to 21 cycles.

Spine
~~~~~

The spine carries the header buses of both ports (60 wires each with the
one-hot slice valids), the verdict returns (14 wires for each slice), the
events to the NACK partition (36 for each slice), credits, the command bus
and query beats (about 190), the configuration (88), ``time_now`` (16), the
status pulses, resets and scan: about 650 wires. The spine runs east-west on
the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch). At half
of their tracks that is 18 wires per um of height, so the spine is 36 um
high.

Latency
~~~~~~~

Counting from the edge that accepts a header: edge 1 steer, edge 2 spine
repeater, edge 3 slice input, edge 4 L, edge 5 M, edge 6 E, edge 7 return
repeater, edge 8 completion buffer, edge 9 verdict output buffer, transfer
at edge 10 on a hit and 11 on a miss. The limit is 12. The latency run
measured 11 (the worst case, a miss) on the RTL.

Floorplan
---------

The outlines follow from the placed cell area at the utilization targets
(cells, taps and macros over the core), from the flow's floorplan stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization target
     - Pins
   * - ``rrt_slice``
     - 141.5 x 102.1
     - 52%
     - all on the south (spine) edge
   * - ``rrt_nack``
     - 33.5 x 225.7
     - 54%
     - events and configuration on the west edge, ``tx_*`` on the east,
       scan ports on the south
   * - ``rrt_top``
     - 448.2 x 240.3
     - none
     - RX west, verdicts north, AHB, test, resets and ``clk_fabric`` south,
       ``clk_core`` south between the south slices, the NACK partition's
       chain ports south beneath it, ``tx_*`` east

In the slice, interval bank 0 is flush with the north-west corner (MY) and
bank 1 with the north-east corner (R0), so the macros' pins, which sit on
their west edge, face inward. The two timer banks sit back to back at the
north centre, bank 0 in R0 and bank 1 in MY, so their pins face the
interval banks. Each macro has a 2.16 um keep-out for the hold buffers that
its inputs need. The cache, merge engine, queues and outputs fill the south
half along the spine edge.

In the NACK partition the two pacing banks are stacked beside the west edge
near mid-height, and the descriptor queue sits one 2.16 um halo in from the
east edge next to the output buffer. The queue has M5 straps of its own
(see Power).

At the top a west block of 120 um holds the RX skid buffers, completion
buffers, registers, synchronizers and test control. The slices sit in two
rows east of it, ``u_slice_0`` and ``u_slice_1`` in R0 in the north row and
``u_slice_2`` and ``u_slice_3`` in MX in the south row, so every slice's pin
edge faces the 36 um spine. The NACK partition spans the height at the east
end, with a 5.4 um strip of rows east of it that holds the TX port buffers
between its descriptor pins and the ports. Without the strip, those buffers
were legalized into the corner south of the partition and their nets
overflowed global routing in the 1 um left beside it (run top-r1 therefore
left the TX outputs unbuffered, which sign-off's port-buffer rule fails).
Plain channels between partitions are 6 um, within the 12 um limit.

The west block's width is set by the outline, not by its cells. The
partitions fix the height at 244 um (two slice rows and the spine, or the
NACK partition), and the partitions, channels and TX strip take 339 um of
the width. A 120 um west block brings the top to 459 by 244 um (1.9 to 1)
and 112,099 um2, inside the 2:1 shape and the area goal. Its own logic
needs far less: in run top-r2 the west block held 14,564 cells with
2,160 um2 of area, 7.4% of its 29,030 um2, and decap filled 26,353 um2 of
the rest. The block holds no spare cells, because the B0 change is an ECO on all
layers.

Clocking
--------

``clk_core`` enters on the south edge between the south slices and reaches
the spine centre through that channel. Each partition builds its own tree,
and the top's tree balances its own registers and the partitions' clock
pins with the latencies of their timing views. The tree builder matches a
partition's pin to the registers only coarsely, so after the tree each
partition's clock pin is fed from the root of the macro tree by a chain of
clock buffers at most 40 um apart, and then gets delay buffers until its
arrival plus the mean latency of the partition's port registers (written
beside its slow view, from the session that writes the view) meets the
mean arrival at the top's registers at SS. The short steps keep the
estimate close to the extracted figure. In run top-r2 the NACK partition's
pin hung behind a leaf buffer 165 um from its parent and 105 um from the
pin, arrived 71 ps earlier on extracted wires than the tree stage had
estimated, and put the partition's port registers 84 ps ahead of the mean,
outside sign-off's port-skew window. Each stage reports every partition's
offset from the mean. At the top, a clock buffer whose registers see more than
70 ps at SS becomes a BUFx24, since leaf nets behind the completion
buffers' clock gates broke sign-off's 60 ps clock slew at TT (67 ps, run
top-r1). A port register more than 30 ps from the mean arrival moves to a
nearby leaf net that arrives near the mean, or, where none is near, takes
its own tap on the tree with delay buffers, because the tree builder's
wire buffers on long leaf nets leave registers behind them late.

The design is closed against sign-off, which times the top with the
partitions' views. Flat timing reads every level's netlist and extracted
parasitics, with the two halves of each boundary net joined into one, and
must agree. Three differences between the two readings are made to vanish
or are allowed for:

- Check arcs. ``write_timing_model`` sets the derates aside while it times
  a block, so a view's setup and hold arcs count the block's own data and
  clock paths without on-chip variation, and the top derates only the
  view's delay arcs. Each view stage therefore raises every input's setup
  and hold arc to its margin with the block's derates: by 15.4 to 26.2 ps
  at SS on the NACK partition of run nack-r8 (``tx_ready``'s rising setup
  arc from 8.2 to 30.1 ps), and by up to 20.2 ps on the slice of run
  slice-r5.
- Delay arcs. A view holds the late path's delay of each arc with no
  derate, and sign-off derates it early by 0.95 like any cell, so it reads
  hold a few picoseconds better than flat timing where a partition's early
  path is shorter (4.0 ps on ``u_slice_1``'s ``vd_data[0]`` in run
  top-r2). The top's repair stages therefore give the partition instances
  an early cell derate of 0.90, and may use the HB delay cells for hold.
- Budget reference. The top's port budgets count from the mean clock
  arrival at the top's own registers. Sign-off reads the partitions and
  SRAMs as macros, which are no sinks of the top's tree; in the flat
  netlist every partition register is a register too, and the mean moves
  to them (the chosen register's clock at 583.9 ps at SS in run top-r7,
  against 558.2 ps for sign-off's). Flat timing therefore takes the
  register that sign-off chose on the same layout, mode and corner.

In run top-r2 the flat script still timed the boundary nets with pin
loads only, and found hold misses of 18 to 27 ps on the slices' verdict
outputs that joined parasitics do not show.
The SRAM clock pins are
taken off the tree builder's macro tree and hung on the register tree, so
that an SRAM is not clocked far ahead of its flops. Port budgets count from
the mean clock arrival of each level's registers, and every port register
sits at its pin within sign-off's port-skew window (5% of the period or
30 ps on ASAP7). ``clk_fabric`` clocks only the AHB slave and its
synchronizers in the west block.

Power
-----

The partitions carry their grid up to M6 with M6 supply pins. The top adds
M7, M8 and M9, with M8 and M9 for power only, and is fed from a bump pattern
given to sign-off as its power sources. The top's straps are 0.544 um wide
on a 5.4 um pitch on M7, so that every partition's M6 pins are fed every
5.4 um. M8 and M9 are 1.6 um wide with 1.0 um of spacing, the LEF's
spacing beside straps over 1 um wide, on the same 5.4 um pitch. The static
drop limit of 3% is split into 0.9% inside a partition and 2.0% at the top,
because the drops add.

Sign-off draws each partition's current at the middle of its M6 pins. The
grid took three attempts, each judged on the drop map of the one before:

- M7 on 10.8 um and M8 and M9 on 21.6 um read 4.0% on VDD and 3.6% on VSS
  at the slices (run top-r1).
- At half those pitches the drop fell to 2.46% and 2.21% (run top-r2). Of
  the 17.2 mV at ``u_slice_3``, about 9.6 mV was lost between the bumps and
  M7, most of it along 12 um of M8 from the bump's strap to the pin line,
  0.8 mV in the V6 cuts and 8.5 mV in the partition's M6 pins.
- M8 and M9 on 5.4 um, with each pad feeding every strap of its rail
  beneath it, read 1.45% on VDD and 1.33% on VSS on the database of run
  top-r2 with its grid rebuilt that way (run top-r2g). M7 keeps its straps,
  so signal tracks are unchanged.

Macro power is taken as 6 mW for each 256x128, 4 mW for each 256x64
and 3 mW for each smaller macro.

The descriptor queue in the NACK partition is only 8.36 um wide, so the
5.4 um pitch of the core's M5 straps crossed its M4 rails once or twice, and
the vias at those crossings carried all of its current. Sign-off read 1.37%
of drop with the queue flush with the east edge (one pair, run nack-r2) and
1.21% with it one halo in (two pairs, run nack-r3). The queue therefore has
a grid of its own, with M5 straps of the core's width and spacing on a
1.08 um pitch. They replace the core straps over the macro and its halo and
join its M4 rails and the core's M6 straps. With eight pairs across the
macro, each of its 18 VDD rails meets eight via stacks instead of two, so
each stack carries about 0.03 mA of the queue's 4.3 mA instead of 0.12 mA.
OpenROAD's grid analysis on the power-grid database, with the macros at the
powers above and no cell power, read 1.21% and 1.14% at the queue for the
old grid (as sign-off did) and 0.42% and 0.40% for the new one. Sign-off
on the routed partition (run nack-r4) read 0.47% on VDD and 0.43% on VSS,
both at the ends of cell rows beside a macro halo, and 0.41% at the queue.

The bumps are 16 um pads. Each supply has its own array on a 43.2 um
square grid, centred on crossings of its own M8 and M9 straps, and the two
arrays are offset by half a pitch in both directions, so neighbouring bumps
are 30.5 um apart. Each pad feeds the three M9 straps of its rail beneath
it, and sign-off takes points 2 um apart along those straps as the supply's
sources
(``make top-bumps`` writes them from the top's grid).

Scan and test
-------------

Flops are replaced by ``SDFHx1`` scan flops after the floorplan and
stitched by location after placement, one clock domain to a chain, with no
chain ending on a synchronizer's first stage. Each partition has two chains
on ``scan_in[1:0]`` and ``scan_out[1:0]``. The top connects slice ``s`` to
bits ``2s+1:2s`` and the NACK partition to bits 9:8 of its scan ports, and
stitches its own flops into two ``clk_core`` chains (bits 11:10) and one
``clk_fabric`` chain (bit 12). ``SDFHx1`` has only an inverted output, so
each stage inverts. Clock gates are ``ICGx1`` with the test enable on
``scan_en``. In shift mode both clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are high, and the reset pins drive the internal resets.

B0 revision
-----------

B0 tightens hold uncertainty to 10 ps and the maximum transition to 110 ps
on the frozen A0 database, by a scripted ECO for each level that keeps the
clock tree, macros and pins, changes at most 3% of the instances, stays
equivalent to the A0 netlist and keeps setup slack at or above zero at SS.
Repairing A0 only to its own limits would leave every long spine wire and
every hold-fixed endpoint to change in B0. So the A0 flow repairs
transitions to 110 ps and hold to a 10 ps margin from placement on, while
A0 is signed off on its own limits, and the number of B0 changes is
measured on the A0 routed database before A0 is frozen.

RTL freeze
----------

The RTL is frozen at commit 0f68d28, the last commit that changed it.
Each change after layout started had a failing test behind it, which stays
in the testbench, and every level was laid out again from the changed RTL.
Coverage stands at 100% of lines and branches at every level, and coverage
runs in CI. An RTL change needs a reason from a report, a review finding or
a failing test, and that reason goes into its commit message.

Partition port budgets
----------------------

Every partition port is driven by a flop and sampled into a flop, and the
top adds a flop stage on its side of every spine wire. A partition's input
budget is therefore the top's clock-to-output plus the spine wire, and its
output budget is the spine wire plus the top's setup time. We size the wire
for the longest leg in the floorplan, from the farthest slice pin to the
NACK partition's west edge, about 300 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Basis
   * - Clock to QN, SDFHx1 LVT at SS, into a repeater
     - 80 ps
     - OpenSTA, kit Liberty
   * - Setup, SDFHx1 LVT at SS
     - 28 ps
     - OpenSTA, kit Liberty
   * - Buffered wire at SS, M4/M5, BUFx12f LVT every 100 to 125 um
     - 0.50 ps/um
     - OpenSTA on a repeater chain with the platform's layer RC
   * - Buffered wire at SS, M6/M7, same repeaters
     - 0.40 ps/um
     - as above
   * - Longest spine leg
     - 300 um
     - floorplan
   * - Port-register window around the mean arrival
     - 30 ps
     - sign-off clock rule for ASAP7

The repeater chain keeps slews under 80 ps, so it also meets the B0 limit of
110 ps. With the 5% late derate on both cell and wire:

- Input: (80 + 300 x 0.50) x 1.05 + 30 = 272 ps, rounded up to 300 ps.
- Output: (300 x 0.50 + 28) x 1.05 + 30 = 217 ps, rounded up to 250 ps.
- Minimum delays are 0 in both directions.

The descriptor port of the NACK partition goes straight to the top's pins,
so its budgets follow the top's boundary path. In run top-r2 ``tx_ready``
took 3.3 ps through the port and 16.1 ps through its port buffer at SS, on
top of the specification's 720 ps, and 10.5 ps for both at FF with the
minimum external delay of 0. The partition therefore takes 750 ps as the
maximum delay in and out (740 ps rounded up for the wire from its east
edge) and 10 ps as the minimum input delay of ``tx_ready``. Both budgets
count from the mean arrival at the partition's port registers, which the
top's tree brings to the mean arrival at the top's registers at SS (see
Clocking). That leaves 1111.1 - 35 - 750 = 326 ps inside the partition for
``tx_ready`` to reach the output buffer's load enable and for
clock-to-output on ``tx_desc``. Since run nack-r9 the maximum input delay
of ``tx_ready`` is 820 ps, for the reason given below, which leaves 256 ps
inside the partition.

The ``tx_ready`` window
~~~~~~~~~~~~~~~~~~~~~~~

Read against the partition's own reference, the top's real path is wider
than those budgets on both sides. At global route of run top-r4:

- At SS the data reaches the partition's pin 55.4 ps before the capturing
  edge's early arrival there (775.7 ps of late tree to the top's reference,
  720 ps of external delay and 28.5 ps of port and buffer, against 468.5 ps
  of early tree to the pin). Inside the partition the same check counts
  from the late arrival at its port registers, 249.4 ps, so the path is
  1111.1 - 55.4 - 249.4 = 806.3 ps from the partition's reference, not
  750 ps.
- At FF the data reaches the pin 111.0 ps after the pin's late arrival
  (423.4 ps of early tree to the reference and 13.4 ps of port and buffer,
  against 325.8 ps of late tree to the pin). Inside the partition the check
  counts from the early arrival at its port registers, 141.3 ps, so the
  path is 111.0 - 141.3 = -30.3 ps from the partition's reference, not
  +10 ps.

The 56 and 40 ps are the clock derates of 0.95 and 1.05 on both clock
paths, because pessimism removal does not reach an input delay's
reference, and the partition's lateness at FF (a chain aligned at SS
leaves the port registers later at FF, since the top's tree and the
partition's own fall from SS to FF by different ratios). That run had
+12.1 ps of setup at SS and -5.8 ps of hold at FF on ``tx_ready``, a window
of 6.3 ps, and the top could not repair the hold without taking the setup,
since both live on its single net.

Budgets that follow the real path do not widen that window; they only move
the hold buffers into the partition. Two partition builds tried it, each
stopped at global route:

- Run nack-r7a, 750 ps and -40 ps: hold met, but two hold buffers went on
  the input's trunk, 69 ps at SS, which the top's setup would not have
  held.
- Run nack-r7b, 820 ps and -40 ps: setup met with 0.3 ps, and hold stayed
  at -36.0 ps at FF on ``tx_desc``. ``tx_ready`` reaches the ``tx_desc``
  registers' load enable through one inverter and a shared buffer that
  also carries ``tx_valid``'s long path (4.2 ps of setup), and repair found
  no place for a hold buffer that does not sit on both.

What widens the window is the clock: less insertion delay on the two
paths that carry the derates. The tree stage now leaves the partitions'
clock pins out of the tree builder and feeds them from the trunk's end,
so that the top's registers no longer wait behind 13 delay buffers (337 ps
at SS) for the partitions' view latency. In trial top-r5x the top's mean
arrival fell from 775.6 to 648.4 ps at SS and from 413.9 to 344.0 ps at
FF, and ``tx_ready`` had +12.9 ps of setup and -2.0 ps of hold at global
route, a window of 10.8 ps. The partition keeps its budgets of 750 ps and
10 ps, under which it signs off in run nack-r6.

Those windows were read on views whose check arcs had no derates (see
Clocking). Flat timing of run top-r7, with the register that sign-off
chose as the budgets' reference, read -0.5 ps of setup at SS and -5.1 ps
of hold at FF on ``tx_ready``, a window of -5.6 ps, where sign-off had
read +16.0 ps of setup. The two cells that the top puts on the path (a
hold cell and the port buffer) cannot open it: of every pairing of
BUFx2 to BUFx4 and HB1xp67 to HB4xp67 in LVT, RVT and SLVT, estimated from
the kit's tables at 1 fF, the best leaves -2.7 ps. The window has to come
from the partition's long path, which runs from ``tx_ready`` through six
gates to the output buffer's load enable, while the hold path runs
through two; only the long path must be faster.

The partition therefore takes, as the maximum input delay of
``tx_ready``, the real path with room for the hold delay that the top adds:

- Under 750 ps the partition timed the path with 45.0 ps of setup, and
  flat timing read -0.5 ps, so the real path counts 795.5 ps from the
  partition's reference.
- The top's hold delay costs about twice its hold gain in setup, since
  the buffers and HB cells are 1.8 to 2.1 times slower at SS than at FF.
  A0's 5.1 ps of hold at FF and B0's 5 ps more hold uncertainty cost
  about 20 ps at SS.
- 795.5 + 20 = 815.5 ps, rounded up to 820 ps. Run nack-r7b met setup
  under 820 ps with 0.3 ps at global route.

The minimum input delay stays at 10 ps, because a lower one put hold
buffers on the input's trunk in run nack-r7a.

On the derated views of clean build clean-r2 (run top-r9), sign-off reads
``tx_ready`` at +2.05 ps of setup at SS and +4.30 ps of hold at FF in A0,
so A0 closes with a window of about 6 ps. B0 adds 5 ps of hold
uncertainty, and the same layout then reads +1.82 and -0.50 ps: 1.3 ps
of window, too narrow for the top's ECO stage, whose own reading of the
path is 2 to 3 ps away from sign-off's.

Every fix tried until then put delay where the setup and hold paths share
it: the top's hold cell and port buffer, or the partition's input trunk
(run nack-r7a). Delay there moves both checks alike, so the window stays
what the clock derates leave. B0 widens it inside the partition, where the
paths part. The setup path runs from ``tx_ready`` through seven gates to
``u_tx_buffer.loaded[4]``; the hold paths leave it early: to the
``tx_desc`` load enables through an inverter and a buffer whose net also
feeds ``tx_valid``'s logic, to ``loaded[0]``, ``loaded[1]`` and
``loaded[5]`` after one or two gates. The NACK partition's B0 ECO stage
puts a delay cell on each such branch before repair (the stage's script
tells how the places and cells are chosen), and no cell where a path
through it would fall under the port's worst setup. On the A0 database of
release 1.1's build, under the B0 budgets below, a trial of the insertion
before repair took the port's worst hold at FF from -3.79 to +5.42 ps
with six cells, and its worst setup at SS from +1.23 to +8.39 ps: one cell
takes the ``tx_desc`` enables' branch off the port buffer's net, which
speeds the long path too.

The partition's B0 budgets on ``tx_ready`` follow the top's real arrival
at the pin, so that the partition's own B0 sign-off holds the branches to
what the top will see:

- Maximum, 827 ps: in clean build clean-r2 the B0 top's sign-off read
  +1.82 ps of setup at SS where the partition, whose long path is the same
  in release 1.1's build, reads +8.51 ps under 820 ps; 820 + 8.51 - 1.82 =
  826.7 ps.
- Minimum, -5 ps: in the same build B0 flat timing read -3.1 ps of hold at
  FF into ``tx_desc[40]``, where the partition reads +10.92 ps under
  10 ps; 10 - 14.0 = -4.0 ps, rounded down.

The top's hold cell on the port stays in B0; what removing it would give
is read from the B0 top's figures (record Release 1.1).

The top's ECO stage times setup at SS and hold at FF in one session,
which matches neither sign-off nor flat timing on this port: the
partition's views read setup 13 ps worse and hold 6.2 ps better than flat
timing. In re-layout r6 the port chain that the stage left (HB3xp67 and
BUFx2 in LVT) read -1.20 ps of setup in sign-off. The top's tx_ready
stage (``flow/eco_top_window.tcl``) therefore resizes the two cells on the
routed database to the pair that a trial of 135 pairs, in sessions of one
corner as sign-off runs them, found best against both: HB4xp67 and BUFx3
in SLVT. The stage then legalizes, routes and extracts as the ECO stage
does, and repairs nothing. It can also carry clock edits and delay cells
that a build's sign-off readings call for. Re-layout r6 needed four
clock repeaters resized and one scan input delayed (that stage is kept
outside the build, under ``eco/relayout-r6``). Re-layout r7 (run top-r14)
needed neither, and the resized chain read +7.74 ps of setup at SS and
+0.71 ps of hold at FF in sign-off's sessions (+4.50 and -1.10 ps before).

The scan chains run straight from the top's pins to the partitions. In
shift mode the top gives the tester 3000 ps (30% of 10 ns). The longest top
wire to a partition scan pin is about 450 um, which is 236 ps with the
derate, so the partitions take 3250 ps. In functional mode the partition
scan ports take the ordinary budgets, and the top cuts the chain ports with
false paths because ``scan_en`` is low.

The register bank's flops in the west block reach the NACK partition over
about 400 um, more than the 300 um leg. The partition side of those ports is
a single flop at the pin, which uses a few tens of picoseconds of the more
than 750 ps that the budget leaves inside, and the top times the longer wire
itself. Sign-off does not compare the levels' budgets, so the flat timing
script will check them. The wire figures rest on a repeater chain timed with
the platform's layer RC, not on extracted wires.

Clock domains and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 1.1111 ns (``func``), 10 ns (``shift``)
     - everything but the AHB slave
   * - ``clk_fabric``
     - 2.5 ns (``func``), 10 ns (``shift``)
     - AHB slave and its synchronizers

``rst_core_n`` and ``rst_fabric_n`` are asynchronous inputs. Each passes a
two-flop synchronizer in its own domain. The synchronized core reset is
stretched to 16 cycles and distributed to the partitions as the
synchronous ``rst_core_n`` of each, through the same number of register
stages. All other flops use synchronous resets, because no ASAP7 scan flop
has an asynchronous reset. With ``test_mode`` high the reset pins drive the
internal resets directly, so that scan controls them.

A core reset alone clears every core-domain flop that the reset list names,
in all partitions, and drops ``rx*_ready``, ``vd*_valid`` and ``tx_valid``.
Headers and verdicts in flight are lost. After the stretch, the partitions
clear their stores, and traffic resumes once every ``stat_init_done`` is
high. The AHB slave answers any access that needs the core while the core
is in reset with an ERROR response.

A fabric reset alone clears the AHB slave's bus-side state. The request
and acknowledge of an access already handed to the core are cleared only
by the core reset, synchronized into ``clk_fabric``. After a fabric reset
the slave lets such a handshake finish, discards its response, and holds
``ahb_hreadyout`` low for a new access until then. The core never sees a
fabric reset.

Register transfer across domains
--------------------------------

The AHB slave holds the address, write flag and write data of an access in
fabric registers that ``rst_fabric_n`` does not clear, raises a request,
and waits for the acknowledge. Request and acknowledge each cross through a
two-flop synchronizer. The core acts only on a synchronized rise of the
request, and returns the read data and an error flag in core registers
that are stable while the acknowledge is high. The slave drops the request
once it has seen the acknowledge, and starts no new handshake until the
acknowledge has fallen again.
