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
579dc61, so ``make`` at the release rebuilds the same databases.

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

What is open
------------

- ``rrt_top_b0``: hold -0.5 ps at FF on ``tx_ready`` into the NACK
  partition, with +1.8 ps of setup at SS on the same path (pending list).
  B0 of the top is not signed off.
- B0 flat timing: hold -3.1 ps at FF on the same path (pending list).
- The weaknesses listed in the README.

A0 is signed off at every level; B0 at both partitions.
