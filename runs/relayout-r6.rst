Re-layout r6 (runs slice-r11, top-r13, on nack-r13)
=====================================================

Re-layout r6 lays out the slice RTL of commit 2902e5b, which mends two
losses of header rate under a full-rate AckReq stream (review rows DR-41
and DR-42), and signs off every level, A0 and B0. The NACK partition's RTL
did not change, so its stages were not run again: the flow found every
stage's inputs unchanged, and its databases are those of run nack-r13
(clean build clean-r5). The slice and the top were built again from
synthesis and from the floorplan. The machine is the one of clean-r5.

The RTL
-------

Directed simulations at the ports found the slice taking 0.96 headers a
cycle for as long as a full-rate AckReq stream lasted, once an expired
gap's timeout op had met the stream. An urgent op that waits on the last
event slot makes the header in M owe its ACK, and that owed ACK raised the
next op, although the connection's later headers had sent ACK events that
covered it. The mend came in two steps, each judged by the bench test
``owed_ack_rate`` (four stream shapes, 1,000-cycle windows from the NAK's
departure):

.. list-table::
   :header-rows: 1

   * - RTL
     - Headers per 1,000 cycles after the NAK
     - ``CNT_ACK_OWED`` per window
   * - f3615a9 (before)
     - 944 to 960 in every window
     - +40 to +57
   * - 1c793b5: a header's ACK event clears ``ack_owed`` and drops a
       waiting op of its connection
     - 998 or 999 in the first window, then 1,000
     - +2 or +3, then 0
   * - b2029a4: any op in M that leaves nothing due drops a waiting op of
       its connection; an op for an owed ACK alone becomes urgent after
       32 cycles (16 once a scanner is held up)
     - 1,000 in every window
     - +1, then 0

In the first step, a stream whose 14 connections on port 0 come round only
every 28 cycles still lost up to 3 headers after each NAK: the owed ACK
that the NAK's reservation left went to M before the connection's next
ACK event could cover it, and a second find of the expired gap, taken
before M wrote the entry, took one more cycle.

A scratch probe of the same kind then found a second source of useless
ops. A connection that is evicted with an owed ACK, filled again and then
sends that ACK keeps ``ack_owed`` in its store word while it stays cached,
since only write-backs write the stores. The store scanner raised an op
from that word on every pass of its bank. With 14 such connections a slice
took 961 headers per 1,000 cycles of an all-hit stream (996 with one, 992
with two, 977 with seven), for as long as the stream lasted. Commit
2902e5b drops an op that the store scanner took for a cached connection,
and the test ``stale_store_rate`` reads 958 to 963 headers per window
before it and 1,000 after it.

Both Murphi models and the reference model follow the mend. The pipeline
model now lets the store scanner read the word of a cached connection,
which it could not before, and checks both drops. The twelve bench runs,
coverage (100% of lines and branches) and the mutants pass; three mutants
survive (see the README).

The slice was synthesized at 22,141 cells (21,860 on e3153aa), and placed
at 52.12% against 52% (targets script).

Two builds in one folder
------------------------

When the first layout of the mended slice was stopped, the make that was
to run the B0 stage after it started at once and built the slice beside
the new run in the same folder, from synthesis to detailed routing, for
about 35 minutes. It was stopped then. A third build of the same commit
into an empty folder gave the same stage outputs, byte for byte, from
synthesis to global routing (sha256 of ``synth.v`` and every ``.odb`` up
to ``global_route.odb``), so the run went on from that database.

The slice
---------

Run slice-r11 read -2.8 ps of setup and +12.2 ps of hold at global route
(-0.4 and +11.5 on b2029a4's first layout, which was stopped for the
third mend), routed with 0 violations, and its ECO stage left +6.4 and
+10.2 ps. Sign-off (``--record``) and the release runs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off (``--record``), setup / hold (ps)
     - Release run
   * - rrt_slice (slice-r11)
     - SIGNOFF PASS, +6.37 / +10.19
     - SIGNOFF PASS, 29 passed
   * - rrt_slice_b0
     - SIGNOFF PASS, +6.37 / +5.19 (no instance changed)
     - SIGNOFF PASS, 30 passed
   * - rrt_nack (nack-r13, unchanged)
     - SIGNOFF PASS, +6.75 / +10.06
     - SIGNOFF PASS, 29 passed
   * - rrt_nack_b0 (unchanged)
     - SIGNOFF PASS, +1.33 / +5.06
     - SIGNOFF PASS, 30 passed

The NACK partition's sign-off gave clean-r5's figures again, digit for
digit, on this commit's bench. The slice's setup margin fell from
+17.28 ps (slice-r10) to +6.37 ps.

The top
-------

Run top-r13 placed the top on the new slice views and routed globally with
no overflow, at -14.6 ps of setup at SS (an ``rx0_hdr`` input through four
hold cells) and -20.6 ps of hold at FF (``tx_ready`` into the NACK
partition) after repair. Detailed routing ended with 0 violations after
47 minutes. The ECO stage split one clock leaf of 103 registers, which
read 249 ps at SS once extracted, in seven, and changed 118 instances; its
own reading was -0.0 ps of setup and +0.7 ps of hold, and the final stage
read -2.3 ps of setup on ``tx_ready``.

A sign-off run of the timing group alone then failed ``slack`` on that
port:

.. code-block:: text

    fail setup/func/SS: -0.001197 ns (at least 0), tx_ready to
      u_nack/tx_ready; 1 of 9100 endpoints miss

Sign-off read hold at FF on the same path at +7.32 ps, and flat timing on
the same parasitics read +11.9 ps of setup at SS and +1.1 ps of hold at FF.
The ECO stage's own session had chosen the port chain's cells (HB3xp67 and
BUFx2 in LVT) against readings that match neither. A trial of 135 pairs of
hold cell and port buffer, in one-corner sessions set up as sign-off's on
the final database, gave these among the best (hold converted to flat
timing's reading by the 6.2 ps between the two):

.. list-table::
   :header-rows: 1

   * - Hold cell, port buffer
     - Setup at SS, sign-off's reading (ps)
     - Hold at FF, flat (ps, estimated)
   * - HB3xp67_L, BUFx2_L (as built)
     - -1.20
     - +1.10
   * - HB3xp67_L, BUFx2_SL
     - +3.85
     - -0.40
   * - HB3xp67_SL, BUFx4_L
     - +4.07
     - +1.10
   * - HB4xp67_SL, BUFx3_SL
     - +1.96
     - +2.91

The new tx_ready stage (``flow/eco_top_window.tcl``) takes the last pair
on the routed ECO database: 2 cells resized, 1 moved, 3 nets routed again
with 0 violations. Its one-corner sessions read +1.63 ps of setup at SS
and +9.27 ps of hold at FF.

A full sign-off run on that database passed ``slack`` and failed
``clocks``:

.. code-block:: text

    fail port_skew/func/SS/clk_core: 0.079582 ns (at most 0.055555),
      u_spine.time_west[11]$_DFF_P_/CLK at 0.6314, mean 0.5518;
      49 of 307 port registers over

The tree stage had already left 82.7 ps at SS (``cts_port_skew.txt``).
The ECO stage's split of the 249 ps leaf hangs its seven BUFx24 with five
other loads on one net that a BUFx6f repeater from repair drives, and
those 103 port registers read 51.6 to 58.8 ps late at SS;
``u_spine.time_west[11]`` sits at the end of a long wire behind two BUFx2
repeaters from leaf 63, 79.6 ps late. One-corner sessions on the final
database gave, with their worst port register and count over 55.6 ps:

.. list-table::
   :header-rows: 1

   * - Edit
     - SS (ps, over)
     - FF (ps, over)
     - Hold at FF, stage's reading (ps)
   * - none
     - 79.6, 49
     - 56.3, 10
     - +0.67
   * - repeaters BUFx12f, BUFx6f, BUFx4f (SLVT)
     - 67.5, 2
     - 53.8, 0
     - +2.86
   * - repeaters BUFx16f, BUFx12f, BUFx6f, BUFx6f
     - 62.5, 1
     - 54.7, 0
     - +1.97
   * - the same, and the first BUFx2 fed from leaf 63's input net
     - 55.2, 0
     - 54.7, 0
     - +1.97
   * - the same, fed from one level higher (clknet_3_4_0)
     - 55.2, 0
     - 54.7, 0
     - -14.99

The tx_ready stage took the fourth row. After its route, sign-off's
timing and clock checks read 0 over at SS but 55.9 ps and 8 over at FF
(the split parts, late), and -1.02 ps of hold at FF into the scan input of
``u_rx0.spare[6]``. The six split drivers in SLVT, of the same footprint,
read 53.5 ps at FF and 54.3 ps at SS in the same sessions. The stage now
also swaps them after its extraction and puts an HB1xp67 on that scan
input.

With the edits, the final stage read port skew 54.3 ps at SS and 53.5 ps
at FF, none over, and ``tx_ready`` at +2.25 ps of setup at SS and
+9.17 ps of hold at FF in sign-off's one-corner sessions. The stage
changed 13 of 33,399 instances (1 added, 12 resized, 6 of them flavour
swaps) and routed 10 nets with 0 violations. Sign-off then passed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--record``)
     - Setup at SS, hold at FF (ps)
     - Notes
   * - rrt_top
     - SIGNOFF PASS, 29 passed
     - +2.25 (``tx_ready``), +3.32
     - clock pins at most 27.8 ps at TT, port skew 54.3 ps; 167.50 mW;
       IR drop 1.43%; mutants 28 of 30 and 19 of 20
   * - rrt_top_b0
     - SIGNOFF FAIL, 29 passed, failed: electrical
     - +3.87, +5.34
     - 35 instances added (0.14%)

The B0 top's stage added 35 cells (0.14%) and passed every check but
``electrical``:

.. code-block:: text

    fail slew/func/SS: 5 pins over; worst eco_clock_split_5/A 0.1256 ns
      (at most 0.11), eco_clock_split_4/A 0.1245 ns (at most 0.11)
    fail slew/func/FF: 6 pins over; worst eco_clock_split_5/A 0.1352 ns

The pins are the inputs of the drivers that the A0 ECO stage added to
split the 249 ps leaf; all seven BUFx24 of the split hang on one net. A0
passes them under its 160 ps, and the B0 constraints' 110 ps on data
paths reaches them in sign-off. B0 keeps the A0 clock tree, so the mend
(fewer parts, or a buffer on the split's input net, in the A0 ECO stage)
needs a new A0 top, its sign-off and a new B0 top, about two and a half
hours here; it was not made in this build.

Own checks
----------

.. code-block:: text

    flat-timing: 0 of 2 x 2 runs failed    (A0; func SS setup +6.4 ps, FF hold +2.8 ps on tx_ready)
    flat-timing-b0: 0 of 2 x 2 runs failed (func SS setup +6.4 ps, FF hold +5.1 ps)
    b0-count: 0 of 3 levels failed         (0.00%, 0.02%, 0.14%)
    b0-dry-run: 0 of 3 levels failed       (0.00%, 0.00%, 0.02%)
    b0-slew-misses: 2 of 2 modes failed     (5 pins over 110 ps at SS, all clock-tree pins)
    targets: 0 of 3 levels failed
    floorplans: 0 of 3 levels failed
    scan-shift: 0 of 3 levels failed
    xcheck_reset: PASS

Release runs
------------

SIGNOFF PASS for ``rrt_slice``, ``rrt_nack``, ``rrt_slice_b0`` and
``rrt_nack_b0`` (``--release``, from a checkout beside the locked limits).
SIGNOFF PASS for ``rrt_top`` (30 passed). No release run of
``rrt_top_b0`` was made, since its ``--record`` run fails.
