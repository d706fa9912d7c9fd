Release 1.0
===========

What was built
--------------

Every level, A0 and B0, from an empty build folder, by clean build
clean-r2 (record Clean build clean-r2) at commit 579dc61: runs slice-r7,
nack-r10 and top-r9, each level's B0 ECO on those databases, the six
sign-off runs with ``--record``, and the own checks. The commits between
579dc61 and the release change only ``runs/``, ``doc/``, the README,
``signoff/pending`` and the hand-off script (``scripts/handoff.tcl``,
which no build stage reads); every input of a build stage is as at
579dc61. That ``make`` at the release rebuilds the same databases was
written here and does not hold (section A second build of the release).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - In the build (``--record``)
     - Release run (``--release``)
     - Release run's commit
   * - rrt_slice
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - 29b5d10
   * - rrt_nack
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - 1701d5b
   * - rrt_top
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - 772b23b
   * - rrt_slice_b0
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - 29b5d10
   * - rrt_nack_b0
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - 29b5d10
   * - rrt_top_b0
     - SIGNOFF FAIL on ``slack`` (hold -0.5 ps at FF on ``tx_ready``)
     - SIGNOFF FAIL, 30 passed; failed: ``slack`` (the pending row does not count under the release bars)
     - 1dacfcb

Each release run was made from a clone beside the locked limits whose
build folder is the build's, into ``build/release/NAME``, at the commit
that had committed that configuration's figures to ``runs/signoff.csv``
(the command compares a release run's figures with that record and
refuses to write the record in the same run). The partitions' lines::

    SIGNOFF PASS rrt_nack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rrt_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rrt_nack_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the tops'::

    SIGNOFF PASS rrt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL rrt_top_b0 (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults

Own checks of the build: scan shift, four-state reset simulation, A0 flat
timing, targets, B0 dry run and B0 count pass; B0 flat timing fails (hold
-3.1 ps at FF on ``tx_ready``).

Hand-off
--------

``make handoff`` on the build, with the hand-off script of the release
(the top's views without arcs on the reset pins; record Clean build
clean-r2, section Hand-off): A0 and B0 each wrote all three sets, 14
files a set in A0 and 16 in B0, with the top's views written in 92 to
107 s a corner. Each manifest records its sign-off verdict: PASS for
every set but the B0 top's, which records FAIL (not signed off).

A second build of the release
-----------------------------

``make -j2 signoff`` was run once more from a clean clone of 03b93c6 (the
release's build inputs) beside the locked limits, with an empty build
folder, on another machine of the same kind, from 09:11 to 11:47 UTC:

- It stopped at the NACK partition's A0 ECO stage. The stage had added 12
  cells (9 slew buffers, 3 hold buffers) and taken out 24 nets' wires; the
  router stopped in its second optimization pass, with 175 violations, on
  a pin without an access point::

      [ERROR DRT-1231] Pin a_conn\[3\]$_DFFE_PN_/D does not have access point
      FLOW ERROR: detailed routing after the ECO stopped on a pin whose net could not be found: DRT-1231

  The partitions' stage looked for the pin in the error's message, which
  holds only the code. The top, every B0 level of the top and the NACK
  partition, and the own checks never ran. The NACK partition had matched
  run nack-r10 up to global route (setup +7.3 ps, hold +7.4 ps).
- The slice went on, and differs from this release's: ``rrt_slice`` gave
  SIGNOFF PASS with setup +5.95 ps and hold +9.69 ps at FF, 29,315 placed
  cells and -2.7 ps at global route, run slice-r6's figures (clean build
  clean-r1), not run slice-r7's (+1.65 and +9.13 ps, -1.5 ps at global
  route). Its B0 ECO added 1 cell where this release's added 7, and
  ``rrt_slice_b0`` gave SIGNOFF FAIL on ``record`` alone
  (``eco_changed_pct`` 0.0034 against 0.0239 in ``runs/signoff.csv``);
  ``frozen``, ``equiv`` and ``slack`` passed (setup +6.7 ps, hold
  +4.7 ps).

So A0 of this release is signed off on clean build clean-r2, and a rebuild
of the release commit neither finishes nor gives the same slice. Release
1.1 takes both up (record Release 1.1).

What is open
------------

- ``rrt_top_b0``: hold -0.5 ps at FF on ``tx_ready`` into the NACK
  partition, with +1.8 ps of setup at SS on the same path (pending list).
  B0 of the top is not signed off.
- B0 flat timing: hold -3.1 ps at FF on the same path (pending list).
- The weaknesses listed in the README.
- A rebuild of the release stops at the NACK partition's ECO stage, and
  gives another slice (section A second build of the release).

A0 is signed off at every level; B0 at both partitions.
