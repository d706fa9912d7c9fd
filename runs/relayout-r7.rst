Re-layout r7 (runs slice-r12, top-r14, on nack-r13)
=====================================================

Re-layout r7 lays out the slice RTL of commit 0f68d28, which mends the
header rate of two slices under full-rate AckReq streams (review row
DR-44), and signs off every level, A0 and B0. The NACK partition's RTL and
flow did not change, so its databases are those of run nack-r13. The slice
was built again from synthesis and the top from its floorplan. The top's
ECO stage now gives every part of a split clock leaf a BUFx12 driver,
which re-layout r6's B0 top needed (review row DR-43). The machine is the
one of re-layout r6.

The RTL
-------

A directed simulation at the ports had two slices take an in-order AckReq
stream at one header a cycle each, with the connections of each slice in
turn. The NACK partition's merge takes one event a cycle from the four
queues in turn, so each slice got a credit back every other cycle and M
found a free event slot every other cycle. With an even number of
connections, half of them always reached M without a slot. Their owed
ACKs were never covered by an ACK event of their own, so the scanners
raised a timeout op for each, which became urgent after 32 cycles and took
a pipeline cycle.

The mend came in two steps, each judged by the new bench test
``two_slice_rate`` (1, 2, 3, 4, 6, 8, 12 and 16 connections on each of
slices 0 and 2, three 1,000-cycle windows after 1,000 cycles of warm-up):

.. list-table::
   :header-rows: 1

   * - RTL
     - Headers per 1,000 cycles, both slices
   * - 827568b (before)
     - 2,000 with 1 or 3 connections; 1,928 to 1,962 with 2, 4, 6, 8, 12
       or 16
   * - 26553d7: while an op for an owed ACK alone waits, only a header of
       its connection claims the last free slot
     - 2,000 with 1 to 12 connections; 1,984 to 1,994 with 16
   * - 0f68d28: only another connection's expired gap, found by a held-up
       scanner, cuts the op's wait from 32 to 16 cycles
     - 2,000 in every window for 1 to 16 connections

With 16 connections in turn, the connection of the waiting op comes round
every 16 cycles, and any word that a held-up scanner found had cut the
op's wait to 16, so the two tied. The 16-cycle wait exists so that an
expired gap waits no longer behind an owed-ACK op than behind any other
op, and only such a gap now triggers it. After the stream stops, every
connection's last PSN is acknowledged within 436 to 557 cycles.

The slice's mutation run on 0f68d28 left the new term of scanner 0 alive
(``found0 & other0 & gap_due0`` stuck at 0). The bench test
``hurry_behind_owed_ack`` puts owed-ACK ops and an expired gap behind them
in bank 0, in bank 1 and in the cache, and checks from the verdict ports
that each op leaves Q within 26 cycles of the one ahead while the gap
waits. It reads 18 cycles on the RTL and 34 with each of the three terms
stuck at 0, and the slice's sign-off run on commit ca64daa kills the
mutant.

The pipeline model carries the held slot (6.7 million states in 234 s);
it does not model the ages of ops, so the change to the shortened wait is
checked by the bench alone. All bench runs, coverage (100% of lines and
branches) and the mutants pass.

The slice
---------

Run slice-r12 synthesized the slice at 22,089 cells and placed it at
52.02%. It read +1.4 ps of setup and +11.8 ps of hold at global route,
routed with 0 violations in 33 minutes, and its ECO stage added 3 cells.
B0 changed no instance.

The top
-------

Run top-r14 placed the top on the new slice views and routed globally
with no overflow, at -4.7 ps of setup at SS and -17.3 ps of hold at FF
after repair (-14.6 and -20.6 in run top-r13). The tree stage left port
skew at 26.0 ps at SS (82.7 ps in top-r13). Detailed routing ended with
0 violations after 50 minutes. Once extracted, no clock pin read over
70 ps at SS, so the ECO stage split no clock leaf; it added 12 cells and
read +5.6 ps of setup and +5.4 ps of hold.

In the ECO stage's one-corner sessions set up as sign-off's, ``tx_ready``
read +4.50 ps of setup at SS and -1.10 ps of hold at FF with the port
chain that repair left (HB3xp67 and BUFx2 in LVT). The tx_ready stage
resized the chain to HB4xp67 and BUFx3 in SLVT, as in re-layout r6, and
read +7.74 and +0.71 ps. It needed no clock edit and no hold cell, so its
lists for them are empty. The final stage read port skew 31.4 ps at SS and
22.4 ps at FF, against the 55.6 ps window.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off (``--record``), setup at SS / hold at FF (ps)
     - Notes
   * - rrt_slice (slice-r12)
     - SIGNOFF PASS, +11.62 / +10.32
     - mutants 93.3% and 90% in control logic
   * - rrt_slice_b0
     - SIGNOFF PASS, +11.62 / +5.32
     - no instance changed
   * - rrt_nack (nack-r13, unchanged)
     - SIGNOFF PASS, +6.75 / +10.06
     - figures as in re-layout r6
   * - rrt_nack_b0 (unchanged)
     - SIGNOFF PASS, +1.33 / +5.06
     - 3 instances changed
   * - rrt_top (top-r14)
     - SIGNOFF PASS, +7.74 / +0.71, both on ``tx_ready``
     - port skew 31.4 ps at SS, clock pins at most 33.7 ps at TT,
       167.26 mW, IR drop 1.44%, mutants 28 of 30 and 19 of 20
   * - rrt_top_b0
     - SIGNOFF PASS, +8.69 (``tx_ready``) / +4.75
     - 12 instances added (0.05%), no pin over 110 ps

The partitions' runs were made twice: first on commit 0f68d28, then on
commit ca64daa with the test ``hurry_behind_owed_ack``, which the table
gives. The NACK partition's figures were the same in both and equal to
re-layout r6's.

Flat timing
-----------

.. code-block:: text

    flat-timing:    func FF hold WNS -5.6 ps (tx_ready -> u_nack/tx_desc[56]), shift FF the same
                    func SS setup +11.6 ps, hold +13.6 ps
    flat-timing-b0: func FF hold WNS -0.3 ps (tx_ready -> u_nack/u_tx_buffer.loaded[0]), shift FF the same
                    func SS setup +11.6 ps, hold +7.6 ps

Sign-off reads ``tx_ready`` on the NACK partition's views, whose hold arc
is 6.35 ps earlier and setup arc 14.3 ps later than the flat path here
(flat setup at SS +22.0 ps). A trial of 432 pairs of hold cell and port
buffer (six hold cells, eight buffers, three flavours each) in one-corner
sessions on the final database, with flat hold taken as the view's
reading less 6.35 ps, found no pair that passes both judges:

.. list-table::
   :header-rows: 1

   * - Hold cell, port buffer
     - Setup at SS, sign-off's reading (ps)
     - Hold at FF, flat (ps, estimated)
   * - HB4xp67_SL, BUFx3_SL (as built)
     - +7.74
     - -5.64
   * - HB4xp67_SL, BUFx4_SL
     - +2.43
     - -2.22
   * - HB4xp67_SL, BUFx4_L
     - -2.67
     - -0.74
   * - HB4xp67_SL, BUFx5_L
     - +0.44
     - -2.49

Each delay cell costs about twice as much setup at SS as it gives hold at
FF. A trial that moved the hold cell 15 and 30 um away, so as to put the
delay in wire, was stopped twice by the machine's memory limit while
sign-off runs shared it, and gave no figure. The B0 NACK partition has
delay cells on the port's hold branches and reads -0.3 ps; the A0
partition has none. The miss stays open.

Own checks
----------

.. code-block:: text

    scan-shift: 0 of 3 levels failed (13 chains)
    xcheck_reset: PASS
    flat-timing: 2 of 2 x 2 runs failed      (FF hold, tx_ready, above)
    flat-timing-b0: 2 of 2 x 2 runs failed   (FF hold, tx_ready, above)
    targets: 0 of 3 levels failed
    floorplans: 0 of 3 levels failed
    b0-count: 0 of 3 levels failed           (0.00%, 0.02%, 0.05%)
    b0-dry-run: 0 of 3 levels failed         (0.00% at every level)
    b0-slew-misses: 0 of 2 modes failed      (0 pins over 110 ps at SS)

Release runs
------------

SIGNOFF PASS for all six configurations (``--release``, from a checkout
beside the locked limits, on the records of commits 2035f8f to dbfebce):
``rrt_slice`` 29 passed, ``rrt_slice_b0`` 30, ``rrt_nack`` 29,
``rrt_nack_b0`` 30, ``rrt_top`` 30 and ``rrt_top_b0`` 31. ``make handoff``
wrote the A0 and B0 views of every level, each manifest with the verdict
PASS.

CI (``.ci/run`` on a clean clone of commit dbfebce, with an empty HOME):
3 passed, 0 failed.
