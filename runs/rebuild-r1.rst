Rebuild from an empty build folder (runs slice-r5, nack-r8, top-r6, top-r7)
=========================================================================

The build folder was empty at the start of these runs: the machine had
been replaced by a new one of the same size (15 cores, 47 GB), about three
times as fast per stage. Both partitions were built and signed off with
``make -j 3 signoff-rrt_slice signoff-rrt_nack signoff-rrt_slice_b0
signoff-rrt_nack_b0`` from commit 07122d6, with the changes of commit
74fb6b3 (the final stage reads the extracted parasitics before the
constraints) in place before any final stage ran. The top followed with
``make top-final`` once the partitions' views were written (run top-r6),
and again from its tree stage after the two fixes below (run top-r7).
This is not the single clean ``make signoff`` that the release needs:
the work ran as several make commands over three commits.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (slice-r5)
     - NACK partition (nack-r8)
   * - Sign-off, A0
     - SIGNOFF PASS: setup +1.65 ps, hold +9.13 ps
     - SIGNOFF PASS: setup +42.53 ps, hold +10.53 ps
   * - Sign-off, B0
     - SIGNOFF PASS: setup +2.49 ps, hold +4.62 ps (second run, below)
     - SIGNOFF PASS: hold +5.53 ps
   * - B0 ECO stage
     - 7 cells added, 14 nets routed again
     - nothing to change
   * - Build to the views (s)
     - 3,168
     - 2,351
   * - Detailed route, ECO stage (s)
     - 1,444, 1,116
     - 1,050, 940
   * - Sign-off run, A0 (s)
     - 908 (4 jobs)
     - 532 (4 jobs)

The NACK partition repeats run nack-r6's sign-off figures exactly. The
slice does not repeat run slice-r4 (setup +6.0 ps, hold +9.7 ps): its
ECO stage started from hold +3.9 ps and setup +1.5 ps at FF and SS and
ended at +9.1 ps and +1.7 ps. Its inputs up to the ECO stage are those of
slice-r4 as far as the committed flow shows; the cause of the difference
was not looked for. Its setup margin of 1.65 ps is thin against B0, whose
hold repair on the slice added 7 cells.

The B0 slice's first sign-off failed only the record check, since its
``eco_changed_pct`` (0.0239%, 7 of 29,320 instances) was no longer the
recorded 0.0034%; the run was repeated with ``--record``, as was the A0
slice's, so that ``runs/signoff.csv`` holds this build's figures.

Top, run top-r6
---------------

Run top-r6 is the top on these partitions at commit 74fb6b3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Time (s)
   * - tree
     -
     -
     - 182
   * - global route
     - +5.4 (output ``vd0_data[24]``)
     - -9.6 (``tx_ready`` into ``u_nack``)
     - 300
   * - detailed route (4,959 violations after the first pass, then
       618, 11, 0)
     -
     -
     - 2,357
   * - ECO stage, before repair (parasitics first)
     - +22.7
     - -11.6 (``tx_ready``)
     -
   * - ECO stage, after (29 cells added, 58 nets routed again)
     - +22.8
     - -0.3 (``tx_ready``)
     - 722

The ECO stage's hold repair put one BUFx2 on ``tx_ready`` and then
stopped (RSZ-0064), although the path kept +23.1 ps of setup at SS. A
second ``repair_timing -hold`` in a session of its own on the stage's
database found the endpoint and added nothing. In the same session each
buffer and delay cell was tried in that buffer's place:

.. list-table::
   :header-rows: 1

   * - Cell
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - BUFx2_ASAP7_75t_R (as repaired)
     - -0.32
     - +23.13
   * - BUFx2_ASAP7_75t_L
     - -2.18
     - +29.05
   * - HB1xp67_ASAP7_75t_L
     - -1.12
     - +24.67
   * - HB1xp67_ASAP7_75t_R
     - +0.96
     - +17.37
   * - HB2xp67_ASAP7_75t_L
     - +6.12
     - +12.34
   * - HB2xp67_ASAP7_75t_R
     - +9.90
     - +1.12

The LVT cells slow down less from FF to SS (1.7 to 1.9 times in the
kit's tables) than the RVT ones (1.8 to 2.1 times), so they fit a narrow
window better. The top's ECO stage now tries every such cell on each
hold buffer of a path still under the margin (``flow/eco_top.tcl``,
section Hold delay cells).

The sign-off run of top-r6 (6 jobs, 44 minutes to its last check, drc)
failed two checks and passed every other:

- ``electrical``: 11 clock pins over the 160 ps slew limit at every
  corner, ``clkbuf_leaf_79_clk_core_regs/A`` at 207 ps (SS) and 209 ps
  (FF) the worst. All are inputs of leaf buffers on six nets of the
  register tree that span 85 to 232 um with 6 to 15 leaf buffers each.
  The slew is set by the wire: a BUFx24 in place of the driver took 4 ps
  off it.
- ``slack``: no check failed; the pending row for it failed as no longer
  needed. Hold read +1.2 ps on ``tx_ready``, against the ECO stage's
  -0.3 ps: since the stage reads the parasitics first, the two differ by
  1.5 ps there, against 10.4 ps in run top-r5.

The tree stage on top-r6's stitched database, three trials in scratch
folders, each with one change (figures at the placement estimate, the
stage's own reports):

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst leaf buffer input (ps)
     - Clock pins over 110 ps
     - Mean arrival SS, FF (ps)
     - Worst port register from the mean, SS, FF (ps)
   * - top-r6 as built
     - 237.0
     - 22
     - 556.6, 335.1
     - 23.7, 27.5
   * - ``-distance_between_buffers 60``
     - 146.5
     - 37
     - 551.5, 332.1
     - 29.9, 31.0
   * - ``repair_clock_nets -max_wire_length 100`` after the tree
     - under 110
     - 7
     - 556.1, 334.0
     - 24.2, 28.6
   * - clock wires estimated on M4 instead of M5
     - 166.4
     - 16
     - 575.0, 345.3
     - 19.1, 13.4

The pins still over 110 ps in every trial are inputs of the tree
builder's wire buffers, at up to 200 ps; sign-off of run top-r6 flagged
none of them. The second trial was taken into the tree stage (commit
6ff1459).

Top, run top-r7
---------------

Run top-r7 is run top-r6 built again from its tree stage at commit
6ff1459, with both fixes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Time (s)
   * - tree
     -
     -
     - 151
   * - global route
     - +8.6
     - -14.0 (``tx_ready``)
     - 242
   * - detailed route (877 violations after the second pass, none after
       the fifth)
     -
     -
     - 2,293
   * - ECO stage (24 cells added, 2 resized, 56 nets routed again)
     - +12.2
     - +6.0
     - 636
   * - final stage
     - +12.2
     - +6.0
     - 65

In the ECO stage the hold repair again left ``tx_ready`` short (-0.67 ps,
estimated), and the delay-cell step put an HB2xp67_ASAP7_75t_L in place
of the BUFx2 it had added: hold +5.31 ps and setup +14.19 ps, estimated.
The leaf buffers' inputs met the flow's own 110 ps limit in the final
stage's report.

Sign-off (signoff 1.6d, 6 jobs each, A0 and B0 side by side, about 48
minutes each, started 6 minutes apart):

- ``rrt_top``: SIGNOFF PASS, 30 checks passed. Setup +15.99 ps, hold
  +6.92 ps, IR drop 1.45%, power 166.98 mW, 254,789 um of wire.
- ``rrt_top_b0``: SIGNOFF PASS, 31 checks passed. Setup +15.99 ps, hold
  +1.92 ps with the 10 ps uncertainty. Its B0 ECO stage (765 s) added one
  cell (``eco_changed_pct`` 0.0042).

Both runs were started once before with the pending rows of the top's
slack still listed; since the slack check passed, those rows failed as no
longer needed, and both runs were started again without them.

Own checks on these runs: ``make scan-shift``, ``make xcheck``, ``make
targets``, ``make b0-dry-run`` and ``make b0-count`` pass. ``make
flat-timing`` fails func SS setup: -26.3 ps on ``tx_ready`` into
``u_nack/u_tx_buffer.loaded[4]`` and -10.0 ps on ``scan_in[6]`` into
``u_slice_3``, TNS -189.5 ps; func FF, shift SS and shift FF pass. In the
flat path the input delay counts from a reference register whose clock
arrives at 583.9 ps (SS, late derate), since flat timing picks it among
every register, the partitions' included; the top's own timing and
sign-off pick it among the top's registers (final stage mean 524.5 ps
before derates). The two paths have not yet been compared stage by stage.

.. image:: pictures/rrt_top_final.png

Run top-r7's final database: the four slices, the NACK partition at the
east end, and the top's logic along the spine.
