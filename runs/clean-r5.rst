Clean build clean-r5 (runs slice-r10, nack-r13, top-r12)
========================================================

Clean build clean-r5 is the first layout of the mended RTL (commit
e3153aa): the slice's event slots, the owed ACK that NAK pacing dropped,
the fill time of an arrival before the gap's start, and the ACK table's
age scan (review rows DR-35 to DR-38). Every level, A0 and B0, was built
into an empty build folder on a new machine of the usual kind (15 cores,
47 GB, Intel Xeon of family 6, model 106, where clean build clean-r4 ran
on an AMD EPYC), on the flow without ``optimize_mirroring`` in the partitions' tree
stage and with the clock rule off in every ECO route. Both had first been
used end to end here.

The partitions
--------------

The partitions repeat across machines on this flow: the unmended RTL,
built here first from the same empty folder, gave the slice and NACK
partition figures of clean build clean-r4's partial run on that flow at
global route (+0.4 / +9.9 ps and +5.0 / +10.1 ps). On the mended RTL:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Global route, setup / hold (ps)
     - Sign-off (``--record``), setup / hold (ps)
     - Release run
   * - rrt_slice (slice-r10)
     - -0.3 / +13.9
     - SIGNOFF PASS, +17.28 / +10.46
     - SIGNOFF PASS, 29 passed
   * - rrt_nack (nack-r13)
     - -2.4 / +7.3
     - SIGNOFF PASS, +6.75 / +10.06
     - SIGNOFF PASS, 29 passed
   * - rrt_slice_b0
     -
     - SIGNOFF PASS, +17.28 / +5.46 (no instance changed)
     - SIGNOFF PASS, 30 passed
   * - rrt_nack_b0
     -
     - SIGNOFF PASS, +1.33 / +5.06 (3 changed)
     - SIGNOFF PASS, 30 passed

The NACK partition's first B0 stage failed sign-off's ``slack`` by
0.004 ps:

.. code-block:: text

    fail setup/func/SS: -4e-06 ns (at least 0), tx_ready to
    u_tx_buffer.loaded[6]$_SDFFE_PN0P_/D; 1 of 6191 endpoints miss

Its setup repair had swapped pins to read +0.81 ps on estimates, and the
stage's own extraction read -0.3 ps. The stage now repairs setup to a
3 ps margin (``eco/eco_nack_b0.tcl``, section Setup margin): it reads
+1.0 ps extracted, and sign-off +1.33 ps.

The top
-------

The top's placement on this build's views routed globally with no
overflow (0 on every layer, first route and after repair), where clean
build clean-r4's top congested the spine's west end. The same held for a
scratch top placed and routed on the unmended partitions of this build
(0 overflow, +0.5 / -18.3 ps after repair). Run top-r12 then read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Global route
     - -4.5
     - -11.0
     - 32,926 cells, 63.6%, 0 overflow
   * - Detailed route
     -
     -
     - 0 violations after 37 minutes on 12 threads
   * - ECO (first)
     - +10.3
     - +10.5
     - 23 instances changed

Sign-off of that first ECO stage failed ``clocks`` alone:

.. code-block:: text

    fail port_skew/func/SS/clk_core: 0.058069 ns (at most 0.055555),
      u_rx1.spare[36]$_DFFE_PP_/CLK at 0.5908, mean 0.5328
    fail slew/func/TT: 83.916 ps (at most 60), u_rx1.spare[36]$_DFFE_PP_/CLK

One leaf of the register tree, ``clknet_leaf_11_clk_core_regs``, drives
100 of ``u_rx1``'s port registers from a BUFx24 over about 22 by 21 um,
and reads 90 ps at SS once extracted. The tree stage swaps leaf drivers
for a BUFx24 on placement estimates, which had not shown it. The top's
A0 ECO stage now splits every clock leaf over 70 ps at SS (extracted)
before repair (``flow/eco_top.tcl``, section Overloaded clock leaves),
here in three parts with two added drivers; a trial of the split on the
routed database read at most 47.5 ps at SS on estimates.

The second ECO stage split that leaf in three (two drivers added; 85
instances added and 2 resized in all, against 23 the first time, since
hold repair met the earlier arrival of those port registers) and read
+10.3 ps of setup at SS and +7.1 ps of hold at FF. Sign-off then passed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--record``)
     - Setup at SS, hold at FF (ps)
     - Notes
   * - rrt_top
     - SIGNOFF PASS, 29 passed
     - +6.63, +1.32
     - clock pins at most 32.7 ps at TT, port skew 46.6 ps; 167.14 mW;
       IR drop 1.45%
   * - rrt_top_b0
     - SIGNOFF PASS, 30 passed
     - +9.09, +4.83
     - 15 nets split before repair, 45 instances added (0.19%); no pin
       over 110 ps at SS

A first B0 top, built on the first ECO stage's database, had also passed
``electrical`` with its pending slew row still listed, so sign-off asked
for the row to go ("nothing fails under the pending row"). Its ECO route
had first been killed for want of memory (22 GB) while four sign-off runs
shared the machine.

Own checks
----------

.. code-block:: text

    flat-timing: 0 of 2 x 2 runs failed      (A0; FF hold +0.9 ps on tx_ready)
    flat-timing-b0: 0 of 2 x 2 runs failed   (FF hold +4.8 ps)
    b0-count rrt_top: 23835 instances, 45 added, ... 0.19% of 3% budget: PASS
    b0-slew-misses: 0 of 2 modes failed      (0 pins over 110 ps at SS)
    floorplans: 0 of 3 levels failed
    targets: 0 of 3 levels failed
    scan-shift: 0 of 3 levels failed
    xcheck_reset: PASS
    b0-dry-run: 1 of 3 levels failed

The B0 dry run failed on the NACK partition: in its functional session
``repair_timing -setup`` stopped on the routed A0 database with

.. code-block:: text

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_19540_/Y' and net '_06172_' at grid (17385, 11685): found route to
    1 pins, expected 2

A trial that dropped the database's route guides first stopped the same
way. The dry run of the slice and the top passed (0.00% and 0.04%). The
B0 stage itself, which repairs on its own extracted session, ran.

``make handoff`` wrote the A0 and B0 views of all three levels from the
files that these sign-off runs judged, each with its verdict PASS.
The release runs of the four partition configurations gave SIGNOFF PASS;
those of ``rrt_top`` and ``rrt_top_b0`` had not finished when this record
was written.

Fingerprint
-----------

``clean-r5-fingerprint.txt`` beside this record is this build's
fingerprint (``make fingerprint``) after every stage, A0 and B0.
