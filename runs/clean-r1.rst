Clean build clean-r1 (runs slice-r6, nack-r9, top-r8)
=====================================================

The first build of every level, A0 and B0, from an empty build folder in
a fresh clone, with sign-off of all six configurations and the own checks.
It started at commit bbe33b9 and ran under the flow of commit aefad1a;
the commits between change no input of a partition's stages (they add the
B0 flat timing target and fix the top's tree stage). Runs slice-r6 and
nack-r9 are its partitions, run top-r8 its top.

How it ran
----------

The build did not complete as one make command, and each interruption is
written down:

1. 22:08 UTC, commit bbe33b9, an empty build folder:
   ``make -j3 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. (A start
   at commit 6c96d66 was stopped after 11 minutes, before any sign-off,
   to add ``SIGNOFF_FLAGS``, so that each run writes the record that
   release runs compare with.)
2. 23:21, the top's tree stage stopped::

       [ERROR EST-0104] inconsistent parasitics state
       Error: cts_top.tcl, 159 EST-0104

   The stage had swapped one leaf clock buffer for a BUFx24 through odb
   alone, behind the estimator; in run top-r7 it had swapped none. Commit
   aefad1a swaps through ``replace_cell`` and estimates again; the stage
   then completed on this build's stitched database in a scratch folder.
   The same make command went on in the same folder at aefad1a, and
   every stage it kept was keyed on inputs unchanged between the commits.
3. 00:23, the kernel killed the top's detailed route for want of memory
   (25.5 GB), in its first pass, while four partition release runs ran
   beside it::

       Out of memory: Killed process 28543 (openroad.bin) total-vm:25502916kB, anon-rss:24769440kB

   A top's detailed route must run alone (as the record of runs top-r4
   to top-r7 says). The route was run again alone by ``make top-final``.
   The partitions' sign-off runs, which make's phony targets had started
   again beside it, were stopped and repeated by
   ``make -j2 signoff-rrt_slice signoff-rrt_nack`` and then the two B0
   targets, with ``SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``.
4. The B0 top by ``make b0-top``; the two top sign-off runs with the
   command of make's target (``signoff run signoff/rrt_top.toml --record
   -j 6 --out build/signoff/rrt_top``, and the same for ``rrt_top_b0``);
   then ``make own-checks``, ``make b0-dry-run``, ``make b0-count`` and
   ``make flat-timing-b0``.

Stage times
-----------

In seconds, from each level's ``stage_times.txt``; the top's detailed
route ran alone, the rest beside other jobs:

- rrt_slice: synthesis 25, floorplan to stitch 157, tree 86, global
  route 124, detailed route 1298, ECO 1106, final 70, views 178 (about
  52 minutes).
- rrt_nack: synthesis 10, floorplan to stitch 92, tree 43, global route
  61, detailed route 953, ECO 767, final 42, views 91 (about 35 minutes).
- rrt_top: synthesis 13, floorplan to stitch 329, tree 440, global route
  271, detailed route 2611, ECO 749, final 79 (about 75 minutes).
- B0: slice ECO 1358, final 113, views 364; NACK ECO 860, final 38,
  views 87; top ECO 882, final 64.

Sign-off
--------

Each run was made with ``--record``, so ``record`` reads N/A, and in the
clone, away from the locked limits, so ``lock`` reads N/A too.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Other figures
   * - rrt_slice (slice-r6)
     - SIGNOFF PASS, 27 passed
     - +5.95
     - +9.69
     - 33.99 mW, cell area 4,274.1 um2
   * - rrt_slice_b0
     - SIGNOFF PASS, 28 passed
     - +6.73
     - +4.69
     - B0 ECO 0.0034% of instances
   * - rrt_nack (nack-r9)
     - SIGNOFF PASS, 27 passed
     - +8.51
     - +10.70
     - 25.81 mW, cell area 2,479.4 um2
   * - rrt_nack_b0
     - SIGNOFF PASS, 28 passed
     - +8.51
     - +5.86
     - B0 ECO 0.0057% of instances
   * - rrt_top (top-r8)
     - SIGNOFF FAIL, 27 passed; failed: clocks
     - +1.24
     - +6.01
     - 167.08 mW (whole block)
   * - rrt_top_b0
     - SIGNOFF FAIL; failed: electrical, clocks
     - see below
     - see below
     - slack passes

The slice's figures equal run slice-r4's (+6.0 and +9.7 ps), not run
slice-r5's (+1.65 and +9.13 ps), which had been built over several make
commands and commits; the cause of that difference was not looked for.

Release runs (``signoff run --release``, from a clone at commit f8991bf
beside the locked limits, on this build's files, each into
``build/release/NAME``) passed for the four partition configurations::

    SIGNOFF PASS rrt_nack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrt_nack_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rrt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrt_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's release runs were not made, since the top's runs fail.

The top's misses
----------------

Both top runs fail on the clock tree, which B0 keeps as A0 built it:

- ``clocks`` (A0 and B0): the clock-pin slew limit of 60 ps at TT, one
  pin of 3,934 over::

      fail slew/func/TT: 62.551 ps (at most 60), nack_ev_data[20]$_DFF_P_/CLK; 1 of 3934 pins over

  The pin's net (``net15806``, three sinks) spans 87 um from its driver
  ``wire15807``, a BUFx6f SLVT that the tree stage's wire repair
  (``repair_clock_nets -max_wire_length 100``) put in. Run top-r7 passed
  the same rule with the same stage.
- ``electrical`` (B0 only): seven leaf clock buffers' inputs over 110 ps
  at SS, the worst 115.3 ps at ``clkbuf_leaf_39_clk_core_regs/A``. The B0
  constraints set 110 ps with ``set_max_transition -data_path``, and
  sign-off's timer holds those clock pins to it (its ``max_slew.rpt`` gives
  0.110000 as their limit); run top-r7's tree had them under 110 ps. Both
  misses point at the tree stage's wire length on clock nets.

``tx_ready`` meets setup in sign-off (A0 setup +1.24 ps is the top's
worst), where the flow's ECO and final stages read -2.6 and -2.1 ps;
the cause of that difference has not been looked for.

Own checks
----------

- ``make own-checks``: scan shift through every chain of every level
  passes; four-state reset simulation passes; flat timing passes at SS
  and FF in both modes::

      func   SS  setup WNS      5.9 ps TNS        0.0 ps   hold WNS     12.9 ps TNS        0.0 ps
      func   FF  setup WNS    174.6 ps TNS        0.0 ps   hold WNS      3.4 ps TNS        0.0 ps
      shift  SS  setup WNS   5696.8 ps TNS        0.0 ps   hold WNS     12.9 ps TNS        0.0 ps
      shift  FF  setup WNS   6274.4 ps TNS        0.0 ps   hold WNS      3.4 ps TNS        0.0 ps

  The targets script failed in that first pass, because it ran while the
  top's sign-off run was still going and found no ``report.json``
  ("ir_drop not measured ... FAIL"); run again after it, it passed at
  every level (top IR 1.5%, 2.0% with the worst partition; slice 0.6%,
  NACK 0.4%; SLVT 1.2% and hold buffers 8.5% at the top; TX path inside
  the NACK partition 247.6 ps in, 198.4 ps out).
- ``make b0-dry-run``: 0.00% at every level (the top: one resize, and 7
  transition violations and one hold endpoint left at FF, -2.1 ps).
- ``make b0-count``: slice 1 of 29,319, NACK 1 of 17,701, top 1 of 23,805
  instances changed, each 0.00% to 0.01% of the 3% budget: PASS.
- ``make flat-timing-b0``: fails at FF in both modes with -2.4 ps of hold
  (TNS -10.0 ps) on ``tx_ready`` into ``u_nack/tx_desc[40]``; SS passes in
  both (func setup +6.7 ps, hold +7.9 ps). B0's sign-off run passes its
  slack check on the views.

Trial after the build: threshold voltage on the extracted database
------------------------------------------------------------------

The top's ECO stage read -2.6 ps of setup at SS on ``tx_ready`` after
its route (-2.1 ps at the final stage), where its choice of hold cell
(HB4xp67 SLVT) had read +0.56 ps on placement estimates. A step that
tries each top-level cell on a path still short of setup at SS in the
other flavours of its footprint, with the extracted parasitics, was
added to the top's ECO stage (commit after this record) and run in a
scratch session on this build's ECO database and parasitics::

    ECO flavour: hold18793 HB4xp67_ASAP7_75t_SL -> HB4xp67_ASAP7_75t_SL, setup at SS -2.12 -> -2.12 ps, hold at FF 4.15 -> 4.15 ps
    ECO flavour: port_buffer_6 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup at SS -2.12 -> 2.13 ps, hold at FF 4.15 -> 2.88 ps
    ECO flavour swaps on the extracted database: 1

The step has not yet run inside a build, nor been judged by sign-off.
