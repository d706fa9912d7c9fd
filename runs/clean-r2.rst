Clean build clean-r2 (runs slice-r7, nack-r10, top-r9)
======================================================

The second build of every level, A0 and B0, from an empty build folder in
a fresh clone, at commit 579dc61, with sign-off of all six configurations
in release mode and the own checks, by one make command. Runs slice-r7 and
nack-r10 are its partitions, run top-r9 its top. Before it, two trials on
the databases of clean build clean-r1 (record Clean build clean-r1) set
the changes of that commit; both are written down first.

Trial top-r8t: the top's clock tree
-----------------------------------

Clean build clean-r1 failed the top's sign-off on clock slew only. The
trial read every clock-network input of run top-r8's final database with
sign-off's parasitics and constraints (a scratch OpenSTA session):

- At TT, one register clock pin over 60 ps: ``nack_ev_data[20]$_DFF_P_/CLK``
  at 62.6 ps, on ``net15806`` (three sinks, 90.7 um across) behind
  ``wire15807``, a ``BUFx6f_ASAP7_75t_SL`` that the tree stage's wire
  repair had put in. The next worst clock pins were 49.6 ps (an ICG) and
  46.9 ps (the same net).
- At SS, ten leaf clock-buffer inputs over 100 ps, all on
  ``clknet_3_2_0_clk_core_regs``: one ``BUFx12`` driving 18 leaf buffers
  over 96.7 um, under the wire repair's 100 um limit, worst
  ``clkbuf_leaf_39_clk_core_regs/A`` at 115.3 ps (B0 limit 110 ps).

On placement estimates, the tree stage's own database of run top-r8 read
these two pins at 70.0 ps and 128.5 ps at SS: the estimates read above the
extracted slews, and the register pin had passed the stage's 70 ps test
for stronger leaf drivers by 0.01 ps, with a driver that the test does not
consider (only the tree's ``BUFx12`` leaf drivers).

Changes, in ``flow/cts_top.tcl``: the wire repair on clock nets runs at
60 um instead of 100 um, and after the last move of a register a new pass
swaps each clock buffer for a ``BUFx24`` of its flavour where one of its
loads reads over 50 ps (clock pins) or 90 ps (buffer inputs) at SS on
placement estimates. The tree stage was run again on run top-r8's stitched
database (trial top-r8t) and then global route:

.. list-table::
   :header-rows: 1

   * - At the tree stage (estimates, SS)
     - top-r8
     - top-r8t
   * - Worst clock-buffer input
     - 128.5 ps
     - 61.1 ps
   * - Worst register or ICG clock pin
     - 70.0 ps
     - 44.0 ps
   * - Wire repair buffers (second pass)
     - 3 in 2 nets
     - 21 in 16 nets
   * - Buffers swapped by the new pass
     - (none)
     - 1
   * - Setup WNS, tree stage
     - +1.6 ps
     - +7.9 ps
   * - Setup WNS, global route
     - +7.5 ps
     - +0.9 ps (``scan_in[6]`` into ``u_slice_3``)
   * - Hold buffers, tree stage
     - 1,265
     - 1,397
   * - Port registers over 30 ps from the mean at SS (flow's report)
     - 11
     - 1

Global route's worst setup path in the trial, ``scan_in[6]`` into
``u_slice_3``, read +39.8 ps at sign-off in run top-r8; the trial was
judged on the clock figures, which were its purpose.

ECO flavour pass on the extracted database
------------------------------------------

The top's ECO stage of commit 396ea8f, after its extraction, tries each
top-level cell on a path that misses setup at SS in the other threshold
voltages of its footprint. It had been tried on run top-r8's A0 database
only. Three scratch sessions on the ECO databases of run top-r8, with the
stage's own procedures:

1. B0, with a hold target of 3 ps added: the pass gathered the paths of
   three queries before walking them, and the timer freed the first
   query's paths at the next one; the session stopped with an assertion::

       stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
       6# sta::Path::prevArc(sta::StaState const*) const

   Each query's pins are now read before the next query (procedure
   ``eco_path_output_pins``, also used by the hold-cell pass, which had
   the same pattern).
2. B0, before a guard against new setup misses: the stage read
   ``tx_ready`` at +1.63 ps of setup at SS and -1.76 ps of hold at FF, and
   took ``port_buffer_6`` from SLVT to LVT, to -2.67 ps of setup and
   -0.48 ps of hold. The pass now refuses a swap that turns met setup into
   a miss.
3. With both changes: B0 swaps nothing (setup +1.63, hold -1.76 ps, as
   before); A0 takes ``port_buffer_6`` from LVT to SLVT, setup -2.12 to
   +2.13 ps, hold at FF +4.15 to +2.88 ps, as in the first trial of commit
   396ea8f.

The flow reads hold on ``tx_ready`` at FF 1.9 ps below sign-off in B0
(-1.76 against +0.1 ps), and setup 3.3 ps below sign-off in A0 (-2.12
against +1.2 ps). A fourth session wrote the A0 path in full: the port
budget's reference register differs. The flow's session took
``u_completion0.entry_data[935]$_DFF_P_/CLK`` at 603.9 ps, sign-off's
run took ``return_tag[10]$_DFF_P_/CLK`` at 600.5 ps, and the rest of the
path agrees within 0.4 ps. Each picks the register nearest the mean
arrival in its own session; why the two sessions pick different registers
was not looked for.

Why B0 flat timing misses on tx_ready
-------------------------------------

Flat timing of run top-r8's B0 databases was run again in a scratch copy of
the flat script that also writes the ``tx_ready`` paths in full:

- At SS, setup +10.39 ps to ``u_nack/u_tx_buffer.loaded[4]``, where
  sign-off of ``rrt_top_b0`` on the views reads +5.0 ps.
- At FF, hold -2.44 ps to ``u_nack/tx_desc[40]``, where sign-off reads
  +0.1 ps.

From the partition's pin inward, flat timing gives the path 5.4 ps more
setup margin and 2.5 ps less hold margin than the view's check arcs at
those corners. Both point the same way: flat timing clocks the partition's
``tx_ready`` registers a few ps later than the view counts. The top's
repair times on the views, in which this path has about 5 ps between
setup at SS and hold at FF, and the flow reads less (+1.63 and -1.76 ps),
so no hold cell or flavour swap fits; flat timing sees about 8 ps. The
split between the partition's clock pin load, its boundary net and the
view's single latency was not measured.

How the build ran
-----------------

1. 03:36 UTC, commit 579dc61, a fresh clone beside the locked limits with
   an empty build folder:
   ``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS="--record --release"``.
   The first sign-off run (``rrt_nack``, at 04:23) stopped at once::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   make itself was stopped then; the two stages that were running (the
   slice's ECO and the NACK partition's B0 ECO) were left to finish on
   their own and wrote their keys.
2. 04:34, the same folder and commit:
   ``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. Every
   finished stage was kept by its content key, and the command ran to its
   end: the six sign-off runs, then the own checks, the B0 dry run, the
   B0 count and B0 flat timing.
3. The release runs, ``signoff run signoff/NAME.toml --release``, from a
   second clone beside the locked limits whose build folder is this
   build's, each at the commit that had committed that configuration's
   record (1701d5b, 29b5d10, 772b23b), each into ``build/release/NAME``.

Stage times
-----------

In seconds, from each level's ``stage_times.txt``; two make jobs ran side
by side, and the top's detailed route beside the partitions' sign-off
runs:

- rrt_slice (slice-r7): synthesis 23, floorplan to stitch 163, tree 122,
  placement views 71, global route 131, detailed route 1651, ECO 1159,
  final 84, views 234 (about 61 minutes).
- rrt_nack (nack-r10): synthesis 9, floorplan to stitch 85, tree 45,
  placement views 49, global route 67, detailed route 1207, ECO 1006,
  final 51, views 117 (about 44 minutes).
- rrt_top (top-r9): synthesis 13, floorplan to stitch 328, tree 277,
  global route 233, detailed route 2693 (peak 24.7 GB, no violations),
  ECO 832, final 75 (about 74 minutes).
- B0: slice ECO 1257, final 68, views 181; NACK ECO 874, final 47,
  views 118; top ECO 981, final 80.
- Sign-off: ``rrt_top`` 06:16 to 07:07, ``rrt_top_b0`` 06:31 to 07:30
  (their ``drc`` about 56 minutes of each); each partition run 10 to 15
  minutes.

Sign-off
--------

Each run in the build was made with ``--record``, so ``record`` reads N/A.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict in the build
     - Setup (ps)
     - Hold (ps)
     - Other figures
   * - rrt_slice (slice-r7)
     - SIGNOFF PASS, 28 passed
     - +1.65
     - +9.13
     - 33.99 mW; IR 0.54% VDD, 0.56% VSS
   * - rrt_slice_b0
     - SIGNOFF PASS, 29 passed
     - +2.49
     - +4.62
     - B0 ECO 7 cells added
   * - rrt_nack (nack-r10)
     - SIGNOFF PASS, 28 passed
     - +8.51
     - +10.69
     - 25.81 mW; IR 0.41% VDD, 0.40% VSS
   * - rrt_nack_b0
     - SIGNOFF PASS, 29 passed
     - +8.51
     - +5.85
     - B0 ECO 1 cell added
   * - rrt_top (top-r9)
     - SIGNOFF PASS, 29 passed
     - +2.05
     - +4.30
     - 167.24 mW; IR 1.45% VDD, 1.33% VSS; worst clock pin 23.6 ps at TT
   * - rrt_top_b0
     - SIGNOFF FAIL, 29 passed; failed: slack
     - +1.82
     - -0.50
     - B0 ECO 4 added, 12 resized; worst pin 108.5 ps at SS (limit 110)

The top's failure in B0, from its log::

    FAIL  slack        28 of 30 items passed, 72 s
            fail hold/func/FF: -0.000498 ns (at least 0), tx_ready to u_nack/tx_ready; 1 of 9061 endpoints miss, by 0.000498 ns in all
            fail hold/shift/FF: -0.000498 ns (at least 0), tx_ready to u_nack/tx_ready; 1 of 9060 endpoints miss, by 0.000498 ns in all

The clock rules that failed run top-r8 pass in both top runs::

    slew/func/TT: pass: 23.625 ps (at most 60), u_completion1.entry_data[914]$_DFF_P_/CLK; 0 of 3934 pins over
    port_skew/func/SS/clk_core: pass: 0.033742 ns (at most 0.055555), u_rx0.spare[17]$_DFFE_PP_/CLK at 0.5754, mean 0.5417; 0 of 307 port registers over

The slice reads +1.65 ps of setup, as run slice-r5 did, where run slice-r6
read +5.95 ps on the same inputs; its views' latencies equal run
slice-r5's too (254.8, 194.7 and 160.4 ps at SS, TT and FF). The NACK
partition equals run nack-r9 to 0.02 ps.

The tx_ready window in this build
---------------------------------

The top's ECO stage read ``tx_ready`` in A0 at -0.11 ps of setup at SS and
+2.76 ps of hold after its extraction, and the flavour pass kept both
cells (SLVT for the port buffer would have left hold under the 3 ps
target). Sign-off read +2.05 and +4.30 ps. In B0 the stage read +0.23 ps
of setup and -2.45 ps of hold, its hold-cell pass found nothing better,
and sign-off read +1.82 and -0.50 ps. B0's 5 ps more hold uncertainty
leaves sign-off a window of 1.3 ps on this path, narrower than the 2 to
3 ps by which the stage's reading differs from sign-off's.

The B0 flavour pass also took 14 buffers of the ``scan_in[7]`` path into
``u_slice_3`` to SLVT, from -5.41 to +69.02 ps of setup in the stage's
reading, one at a time while each improved the path. The stage's summary
(``eco_resized 0``) is written before that pass and leaves the swaps out;
sign-off's ``frozen`` check and ``make b0-count`` count 12 resized cells
at the top; why two of the 14 swaps are not among them was not traced.

Own checks
----------

From the make command's log:

- scan shift: 13 chains of the top (2,492 flops in each slice chain, 1,485
  in each NACK chain, 1,925, 1,924 and 85 in the top's), and both chains
  of each partition: pass.
- Four-state reset simulation: pass.
- A0 flat timing, 4 runs: func SS setup +1.6 ps (inside each slice), FF
  hold +1.7 ps (``tx_ready`` into ``u_nack/tx_desc[40]``): pass.
- Targets: pass at every level (utilization 52.1% and 54.0% at placement,
  SLVT 1.2%, 1.0% and 1.3%, hold buffers 7.2%, 5.6% and 8.6%, IR 0.6%,
  0.4% and 1.5%, 2.0% with the worst partition, TX paths 247.6 and
  198.4 ps, channels 6.0 um).
- B0 dry run: 0.00% at every level (the top's dry run leaves 2 transition
  and 1 hold violation after its repair, which the real ECO stage fixes).
- B0 count: 0.02%, 0.01% and 0.07% against 3%: pass.
- B0 flat timing: fail at FF in both modes, hold -3.1 ps (TNS -13.7 ps) on
  ``tx_ready`` into ``u_nack/tx_desc[40]``; SS passes.

The make command's last line: ``signoff: 2 of 10 steps failed``.

Release runs
------------

See the record Release 1.0: ``rrt_slice``, ``rrt_nack``, ``rrt_top``,
``rrt_slice_b0`` and ``rrt_nack_b0`` give SIGNOFF PASS with ``--release``;
``rrt_top_b0`` gives SIGNOFF FAIL on ``slack``, its pending hold miss.

Hand-off
--------

``make handoff`` on this build first stopped at the top's SS view, in the
derated-arc step that commit 6c96d66 added to the hand-off script::

    FLOW ERROR: derated check arcs of build/handoff/work/a0/rrt_top/abstract/rrt_top_ss.lib:
    rst_core_n rise setup: the view has an arc and no path was found

The top's reset pins are bounded by ``set_max_delay`` and not timed
against a check, and ``write_timing_model`` writes that bound as setup
arcs. A first fix measured those pins on their path-delay ends; it gave
-398.95 ps where the view has -38.09 ps, and the step's comparison
stopped it. The hand-off script now gives the top's views no arcs on the
two reset pins (asynchronous inputs, bounded inside the block, which
sign-off checks). With it, A0 wrote all three sets (14 files each, the
top's views in 101, 91 and 100 s), and B0 all three (16 files each, 107,
96 and 95 s); the B0 top's manifest records its verdict, FAIL.
