Clean build clean-r3 (runs slice-r8, nack-r11, top-r10) and the repeat build repro-r1
=====================================================================================

Clean build clean-r3 built every level, A0 and B0, into an empty build
folder on a new machine of the usual kind (15 cores, 47 GB, AMD EPYC of
family 25, model 1), and is release 1.1's build. Build repro-r1 built the
slice a second time, beside it, from another empty folder of the same
commit, through detailed routing, to find where two builds of one commit
part.

How the build ran
-----------------

The build folder was empty at 15:15 UTC. The flow's stages were started in
steps while the ECO scripts were changed, each stage with the inputs it
found, and every stage's inputs (its key: the content of each input and the
command line, ``flow/stage.sh``) are those of commit 6651adc and later
commits that change only files no stage reads, except the stages named
below, which ran again on later inputs:

1. 15:16, ``make -j2 slice-route nack-route`` at commit 03b93c6's flow
   (every stage up to detailed routing is unchanged since).
2. 15:49 and 16:00, ``make nack-final``: the first start of the NACK
   partition's ECO stage was stopped after five minutes to add the stage's
   constraint hook to ``flow/eco.tcl``; the second ran to the views.
3. 16:26, ``make -j2 signoff-rrt_top SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``:
   the slice's ECO, final stage and views, the partitions' A0 sign-off runs
   and the top.
4. 16:36, ``make b0-nack``, then ``make signoff-rrt_nack_b0``; 16:52,
   ``make signoff-rrt_slice_b0`` after the slice's views.
5. 17:10, the NACK partition's B0 ECO again, after its first B0 sign-off
   run failed ``grid`` and ``ir``: the six hold cells that the stage had
   inserted on ``tx_ready``'s branches had no supply connection, since
   ``global_connect`` leaves dont_touch cells alone. The stage now ties
   their supply pins as it places them (commit 7b08e5f).
6. 17:24, the top's detailed route was killed by the kernel for want of
   memory (``Out of memory: Killed process 27807 (openroad.bin)``, 15.8 GB
   resident) beside both partitions' B0 ECO stages and two release runs,
   in its first pass. It was started again at 18:00 with only the
   partitions' B0 release runs beside it.

Repeatability (build repro-r1)
------------------------------

``scripts/build_fingerprint.sh`` writes the machine, the tools and the
SHA-256 of each stage's output; ``scripts/compare_builds.sh`` names the
first stage that differs between two such files. Build repro-r1 was the
slice alone, ``make slice-route`` in a second work tree of commit 03b93c6
with its own empty build folder, started a minute after this build's and
run beside it (so under another order and load of jobs):

.. code-block:: text

    rrt_slice: 10 stages equal, none differs

Synthesis, floorplan, scan, power grid, global placement, placement,
stitching, tree, global route and detailed route gave the same bytes in
both builds. Both slices read -2.7 ps of setup at global route, as run
slice-r6 (clean build clean-r1) and the release 1.0 rebuild on another
machine did, and this build's slice signs off with run slice-r6's figures
(+5.95 ps, +9.69 ps, 29,315 placed cells). Runs slice-r5 and slice-r7
(clean build clean-r2) read -1.5 ps at global route and +1.65 ps at
sign-off on the same inputs. So on one machine the flow repeats to the
byte whatever the order and load of the jobs, and the two outcomes seen so
far belong to different machines of this kind. The machines of clean
builds clean-r1 and clean-r2 were not recorded, so the difference between
them (processor model, its vector units, or the kernel or library
versions) is not known; every build now writes its fingerprint
(``make fingerprint``, also run by ``make signoff``) with the processor's
family, model and vector flags and the tools' versions, so that the next
difference can be traced to a stage and a machine.

The ECO stage's stop on a pin without an access point
-----------------------------------------------------

This build's NACK partition ECO stage routed without a DRT-1231 stop, so
the stop of the release 1.0 rebuild was not met again, and that build's
routed database, on another machine, was not at hand. The stage's new
procedures were run on the reported pin in this build's NACK database (a
scratch session, not saved): from the router's line
``[ERROR DRT-1231] Pin a_conn\[3\]$_DFFE_PN_/D does not have access point``
they read instance ``a_conn\[3\]$_DFFE_PN_`` and pin ``D``, found it, and
took out the wires of its net ``_02861_``; a second call found no wires
left, which ends the stage with that reason.
