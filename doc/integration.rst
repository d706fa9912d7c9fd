Gharial-RRT integration notes
=============================

Gharial-RRT is delivered to chip integration as one hard block, ``rrt_top``,
459.27 by 244.08 um in ASAP7, with the four ``rrt_slice`` partitions and the
``rrt_nack`` partition merged into its layout. It runs ``clk_core`` at
900 MHz and an AHB-Lite slave on ``clk_fabric`` at 400 MHz, and is fed
through its own bump array. Two revisions of every level are handed over,
A0 and B0, built from the same RTL and floorplan.

These notes describe the delivered build, re-layout r7: runs slice-r12,
nack-r13 and top-r14, with each level's B0 ECO on those databases, on the
RTL of commit 0f68d28. A0 and B0 are signed off at every level; flat
timing misses hold on ``tx_ready`` (Known limitations). ``make handoff``
writes the hand-off views from this build. Each figure below names the
run that made it.

Ports and budgets
-----------------

Every budget below is the delay outside the block, counted from the clock
edge at the mean clock arrival of the block's own registers. At the top
these are the top's registers only: sign-off reads the partitions and SRAMs
as macros, which are no sinks of the top's tree, and flat timing takes the
register that sign-off chose (design plan, section Clocking). The
constraints take the register nearest that mean at every corner as the
reference pin. The partition budgets count the same way from the mean
arrival at the partition's port registers, which the top's clock tree
brings to the mean arrival at the top's registers (design plan, sections
Clocking and Partition port budgets). Minimum delays at the top's ports are
0. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Ports
     - Clock
     - Dir
     - Budget, func
     - Budget, shift
   * - ``rx0_valid``, ``rx0_hdr``, ``rx1_valid``, ``rx1_hdr``, ``rx_time``
     - ``clk_core``
     - in
     - 500 ps
     - 500 ps
   * - ``rx0_ready``, ``rx1_ready``
     - ``clk_core``
     - out
     - 500 ps
     - 500 ps
   * - ``vd0_ready``, ``vd1_ready``
     - ``clk_core``
     - in
     - 500 ps
     - 500 ps
   * - ``vd0_valid``, ``vd0_data``, ``vd1_valid``, ``vd1_data``
     - ``clk_core``
     - out
     - 500 ps
     - 500 ps
   * - ``tx_ready``
     - ``clk_core``
     - in
     - 720 ps
     - 720 ps
   * - ``tx_valid``, ``tx_desc``
     - ``clk_core``
     - out
     - 720 ps
     - 720 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``clk_fabric``
     - in
     - 1.0 ns
     - 1.0 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``clk_fabric``
     - out
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in[11:0]``, ``scan_in[12]``
     - ``clk_core``, ``clk_fabric``
     - in
     - 500 ps
     - 3.0 ns
   * - ``scan_out[11:0]``, ``scan_out[12]``
     - ``clk_core``, ``clk_fabric``
     - out
     - false path
     - 3.0 ns
   * - ``rst_core_n``, ``rst_fabric_n``
     - none
     - in
     - asynchronous, two-flop synchronizers
     -
   * - ``scan_en``, ``test_mode``
     - none
     - in
     - held at 0
     - held at 1

The chain outputs carry no test data with ``scan_en`` low, so the functional
mode cuts them with a false path. The descriptor port has 720 ps outside
because the TX scheduler sits across the die and samples it in its own
arbitration cycle. Inside the block it takes 249.3 ps from ``tx_ready`` and
182.8 ps to the pins, against 400 ps (targets script on run nack-r13).

The budgets assume that the chip clocks its registers on these ports at the
reference, which is the pin arrival plus the block's insertion delay given
under Clocks.

.. list-table:: Partition ports
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - Other ports of ``rrt_slice`` and ``rrt_nack``, and their chain
       ports in the functional mode
     - 300 ps
     - 250 ps
   * - ``tx_valid``, ``tx_ready``, ``tx_desc`` of ``rrt_nack``
     - 820 ps (``tx_ready``; 10 ps minimum); B0: 827 ps and -5 ps
       minimum on ``tx_ready``, the top's real arrival (design plan,
       section The tx_ready window)
     - 750 ps
   * - ``scan_in``, ``scan_out``, shift mode
     - 3.25 ns
     - 3.25 ns

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func and shift
     - Mean arrival at the top's registers, SS / TT / FF
     - Skew
   * - ``clk_core``
     - south edge, between the south slices
     - 1111.1 ps, 10 ns
     - 553.0 / 411.9 / 332.2 ps
     - 143.9 ps (sign-off's clock skew figure), with the port registers
       within 31.4 ps of the mean at every corner (window 55.6 ps)
   * - ``clk_fabric``
     - south edge, under the west block
     - 2.5 ns, 10 ns
     - 197.7 / 147.5 / 119.3 ps
     - port registers within 2.2 ps of the mean (window 125 ps)

Arrivals, skew and port-register spread are sign-off's figures of run
top-r14. Its worst clock-pin transition is 33.7 ps at TT, against 60 ps.
The two clocks are asynchronous. ``clk_fabric`` clocks only the AHB slave
and its synchronizers, and every crossing is a two-flop synchronizer or is
qualified by one (design plan, section Register transfer across domains).

Each partition has its own tree. Its timing view is taken from the partition
clock pin, and the top balances that pin by the mean latency of the
partition's port registers, written beside each view (late arrivals, in
the view's own session at each corner):

.. list-table::
   :header-rows: 1

   * - Partition
     - Run
     - SS
     - TT
     - FF
     - Port registers
   * - ``rrt_slice``
     - slice-r12
     - 258.0 ps (246.9 to 285.7)
     - 197.2 ps
     - 162.4 ps
     - 313
   * - ``rrt_nack``
     - nack-r13
     - 238.2 ps (221.6 to 259.6)
     - 180.8 ps
     - 148.3 ps
     - 397

The partitions' clock pins therefore arrive earlier than the top's registers
by about these latencies, by design. The top's tree builder does not see
the partitions' pins: each is fed by its own chain of clock buffers from
the end of the clock trunk, and the top's register tree takes delay
buffers at its root until its mean arrival meets the latest partition's
port registers; the others take delay buffers beside their pins. At the
final stage of run top-r14 the partitions' port registers were 17.1 to
38.5 ps late at SS and 42.2 to 53.7 ps late at FF against the top's mean
of 590.3 ps at SS and 310.7 ps at FF, in the flow's own report (the FF
figures add the view's late latency to the pin's early arrival, so they
read about 15 ps late). The partitions' latency falls less from SS to FF
than the top's tree does, so a chain aligned at SS is late at FF.

``tx_ready``, from the top's pin into the NACK partition, has a narrow
window between setup at SS and hold at FF (design plan, section The
tx_ready window). The top's tx_ready stage sizes the hold cell and port
buffer on it after routing. In run top-r14 sign-off reads it at
+7.74 ps of setup at SS and +0.71 ps of hold at FF in A0, and flat timing
at +22.0 ps of setup at SS and -5.6 ps of hold at FF, a miss (Known
limitations). In B0 sign-off reads +8.69 ps of setup at SS and
hold at FF above the block's worst, +4.75 ps on another path, and flat
timing -0.3 ps of hold at FF.

Resets
------

Both reset pins are asynchronous and active low, and each passes a
two-flop synchronizer in its own domain. The outcomes, and when the first
access after each reset is served, are specified in the Gharial-RRT
interface specification (section Reset outcomes). For integration the main
points are:

- A core reset alone drops ``rx0_ready``, ``rx1_ready``, ``vd0_valid``,
  ``vd1_valid`` and ``tx_valid`` within a few core cycles, and the traffic
  in flight is lost. The fabric side keeps running.
- After ``rst_core_n`` rises, the core reset is stretched and the
  partitions clear their stores. The first header is accepted once
  ``rx0_ready`` or ``rx1_ready`` rises, after every partition has finished.
- AHB accesses get an ERROR response while the core is in reset and until
  its ready flag has crossed into ``clk_fabric``: an access whose address
  phase is at the 10th ``clk_fabric`` edge after ``rst_core_n`` rises or
  earlier gets ERROR, and one at the 12th or later gets OKAY.
  ``STATUS.init_done`` rises about 256 core cycles later.
- A fabric reset alone leaves the core and all traffic running. An access
  that waits for the core at that moment is lost on the bus, and a write in
  it still takes effect.
- After ``rst_fabric_n`` rises, the first access served is the one whose
  address phase is at the edge after the second ``clk_fabric`` edge. It
  gets wait states while an older handshake with the core finishes.
- With ``test_mode`` high the reset pins drive the internal resets
  directly.

Scan and test
-------------

The block has 13 chains on ``scan_in[12:0]`` and ``scan_out[12:0]``. The
partition chains run straight from the top's pins to the partition ports,
and the top stitches its own flops into three chains.

.. list-table::
   :header-rows: 1

   * - Bits
     - Clock
     - Chain
     - Flops
   * - ``2s+1:2s`` (s = 0 to 3)
     - ``clk_core``
     - two chains of ``u_slice_s``
     - 2,499 each
   * - 9:8
     - ``clk_core``
     - two chains of ``u_nack``
     - 1,485 each
   * - 10, 11
     - ``clk_core``
     - the top's flops
     - 1,925 and 1,924
   * - 12
     - ``clk_fabric``
     - the top's flops
     - 85

The lengths are those of runs slice-r12, nack-r13 and top-r14. In shift
mode ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. The longest chain therefore takes 25.0 us to load. The clock gates take their
test enable from ``scan_en``. Every stage is an ``SDFHx1``, which has only
an inverted output, so every stage inverts. The pattern generator takes each
chain's polarity from the final netlist, counting the inverters on the chain
nets too. The scan shift
simulation of run top-r14 passes on all 13 chains.

Only the functional and shift modes are timed. A capture cycle with
``test_mode`` high and ``scan_en`` low has no timing mode of its own.

Floorplan, pins and keep-outs
-----------------------------

.. list-table::
   :header-rows: 1

   * - Edge of ``rrt_top``
     - Ports
   * - West
     - ``rx0_*``, ``rx1_*``, ``rx_time``
   * - North, over the west block
     - ``vd0_*``, ``vd1_*``
   * - East, beside the NACK partition's descriptor pins
     - ``tx_valid``, ``tx_ready``, ``tx_desc``
   * - South, between the south slices
     - ``clk_core``
   * - South, beneath the NACK partition
     - ``scan_in[9:8]``, ``scan_out[9:8]`` (the NACK partition's chains)
   * - South, under the west block
     - ``ahb_*``, the other ``scan_*`` ports, ``test_mode``, ``rst_core_n``,
       ``rst_fabric_n``, ``clk_fabric``

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, at least two tracks apart. From the west block the NACK
partition's chain ports would run about 450 um to the partition.

Every slice pin is on the slice's spine edge, and the south row is mirrored
so that its pins face the spine. The NACK partition has its event and
configuration pins on its west edge, ``tx_*`` on its east edge and its scan
ports on its south edge. ``make floorplans`` holds each level's placed
database to these sides.

Inside the block:

- Each partition has a 1.08 um halo at the top, and the plain channels
  between partitions are 6 um wide.
- A 5.4 um strip of rows east of the NACK partition holds the TX port
  buffers.
- Every SRAM inside a partition has a 2.16 um keep-out.
- Partitions route on M1 to M6, and the top routes signals on M2 to M7.
  M8 and M9 carry power only.

The top's LEF obstructs M1 to M9 over the whole outline. Chip signals
therefore route around the block, and the chip's supply connects only to
the block's M9 pins.

Power
-----

The partitions have M6 supply pins, and the top carries the grid up through
M7, M8 and M9. Its LEF has ``VDD`` and ``VSS`` pins on the M9 straps, which
are 1.6 um wide. From the build after run top-r2 each rail has a strap every
5.4 um (every 10.8 um in run top-r2).

The block is fed from a bump array over its own M9 (design plan, section
Power). Each supply has 50 pads of 16 um on a 43.2 um square grid, centred
on crossings of its own M8 and M9 straps. The two arrays are offset by half
a pitch in both directions, so neighbouring bumps are 30.5 um apart. Each
pad feeds the M9 straps of its rail beneath it. The chip's bumps must follow
this pattern, or the drop must be analysed again with the chip's own
pattern.

The static drop limit of 3% is shared out between the levels, because their
drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``rrt_slice``
     - 0.9%
     - 0.52%
     - 0.54%
     - slice-r12
   * - ``rrt_nack``
     - 0.9%
     - 0.44%
     - 0.47%
     - nack-r13
   * - ``rrt_top``
     - 2.0%
     - 1.44%
     - 1.32%
     - top-r14

With the worst partition, the sum is 2.0% (targets script on the same
runs). Each figure is sign-off's static analysis of its level, with
the bumps as the top's sources and the partitions' M6 pins as theirs.

Power at the top's workload run (2,000 headers per 1,000 cycles) is as
follows:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - ``rrt_slice``, each of four
     - 34.03 mW
     - slice-r12
   * - ``rrt_nack``
     - 25.78 mW
     - nack-r13
   * - ``rrt_top``, whole block
     - 167.26 mW, of which 161.90 mW in the partitions and 5.36 mW in the
       top's own cells
     - top-r14

A0 and B0
---------

B0 adopts the foundry's revised fast-corner and aging guidance. It is made
by a scripted ECO on each level's frozen A0 routed database, so both
revisions share the outline, pins, clock tree and macros, and a B0 block
drops into the same chip floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum transition, data nets
     - 160 ps
     - 110 ps (clock nets keep 160 ps)
   * - Setup uncertainty
     - 35 ps
     - 35 ps
   * - Database
     - the flow's routed database
     - ECO on the A0 routed database
   * - Kept from A0
     -
     - clock tree, macros, ports, pins and their order, outline, and logic
       equivalent to the A0 netlist
   * - Instances added, resized or moved
     -
     - at most 3%
   * - Setup at SS
     - WNS at least 0
     - WNS at least 0, no new violation
   * - Constraints
     - ``rrt_<level>_func.sdc``, ``rrt_<level>_shift.sdc``
     - ``rrt_<level>_func_b0.sdc``, ``rrt_<level>_shift_b0.sdc``, which
       source the A0 files; the NACK partition's also move ``tx_ready``'s
       budgets to 827 ps and -5 ps
   * - ``tx_ready`` inside the NACK partition
     - the port buffer feeds every branch
     - delay cells on the branches where the hold paths leave the setup
       path (two in run nack-r13), so the top's hold margin on the port
       grows without taking its setup

The B0 ECO of re-layout r7 changed no instance at the slice (run
slice-r12), 3 at the NACK partition (run nack-r13: two delay cells on the
branches of ``tx_ready`` where its hold paths leave its setup path, and
one resized cell) and 12 at the top (run top-r14, all added); the
project's count reads 0.00%, 0.02% and 0.05% of each level's instances
against 3%, and every B0 configuration passes sign-off's ``frozen`` check
against its A0 database. The partition's B0 constraints move the port's
budgets to 827 ps and -5 ps to follow the top's real arrival. Every B0
configuration signs off.

Estimates
---------

The SRAM views (``fakeram_256x128``, ``fakeram7_256x32``,
``fakeram_256x64`` and ``fakeregfile_64x64``) are typical only. The
following figures rest on them and are estimates:

- Slack on every path that starts or ends at an SRAM pin, at SS and at FF.
  The partition constraints give the SRAMs twice the cell derate (0.90 early
  and 1.10 late) to cover the missing corners. The slice's one hold miss in
  run slice-r2 (-5.5 ps at ``u_timer_bank0.u_macro/ce_in``) is such a path.
- The SRAMs' power, taken as 6 mW for each 256x128, 4 mW for each 256x64
  and 3 mW for each smaller macro, and with it the power and IR-drop figures
  above.

The partition views do not rest on the SRAM views, because every partition
port is driven by a flop and sampled into a flop.

Known limitations
-----------------

Function (design plan, sections Data formats and Protocol models):

- A PSN dropped beyond the 4,096 window is not remembered. If an in-order
  arrival later closes the gap, no NAK asks for it again, and only the
  requester's retransmission timeout recovers it.
- An arrival that would need a fifth out-of-order range is dropped.
- Software must stop traffic to a connection before it opens or closes it
  (Gharial-RRT interface specification, section Where requests meet).
- ``NAK_PACE`` values of 32,768 and above are not supported.
- With every header missing the context cache, throughput falls to 1,333
  headers per 1,000 cycles (bench run ``misses``).

Implementation, re-layout r7:

- Flat timing misses hold at FF on ``tx_ready``, in both modes: -5.6 ps
  into ``u_nack/tx_desc[56]`` in A0 and -0.3 ps into
  ``u_nack/u_tx_buffer.loaded[0]`` in B0. Sign-off, which times the NACK
  partition by its views, passes the same path (A0 +0.71 ps of hold,
  +7.74 ps of setup), because the view's hold arc reads 6.35 ps earlier
  and its setup arc 14.3 ps later than the flat path. Every other path
  passes flat timing (A0 func SS setup +11.6 ps, hold +13.6 ps). A chip
  that times the block flat sees the miss on ``tx_ready``'s hold at FF
  under the block's own budgets for that pin.
- The NACK partition's databases are those of clean build clean-r5 (run
  nack-r13): its RTL and flow did not change, the flow found every stage's
  inputs unchanged, and its sign-off runs on this build gave clean-r5's
  figures again.
- Hold into the top from a partition output is judged on the views'
  single clock-to-output table, which reads better than flat timing does.
- The block holds no spare cells, so a fix after tapeout cannot be made in
  metal layers alone; A0 and B0 are both made before tapeout, B0 by ECOs
  on the routed database that add and resize cells.
- The flow repeats to the byte on one machine, but two machines of the
  same kind have given the slice two different results from the same
  inputs (+1.65 and +5.95 ps of setup); a rebuild elsewhere may not give
  these databases. Each build records its machine (``make fingerprint``).

Hand-off views
--------------

``make handoff`` fills ``build/handoff/<revision>/<level>/`` for revisions
``a0`` and ``b0`` and levels ``rrt_slice``, ``rrt_nack`` and ``rrt_top``. Each set is
taken from the build folder that the level's sign-off configuration names
(``signoff/<level>.toml`` for A0, ``signoff/<level>_b0.toml`` for B0) and
from that configuration's sign-off run under ``build/signoff/``. The views
are built and never committed. ``BUILD_ROOT`` points the target at another
build folder, and ``HANDOFF_REVISIONS=a0`` limits it to one revision.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Taken from
   * - ``<level>.odb``
     - routed database
     - ``odb`` under ``[files]``
   * - ``<level>.gds``
     - layout, with the partitions' layouts merged into the top's
     - ``gds`` under ``[files]``
   * - ``<level>.v``
     - netlist
     - the sign-off run's exported netlist
   * - ``<level>_ss.spef``, ``_tt``, ``_ff``
     - extracted parasitics for each sign-off corner
     - the sign-off run's extraction
   * - ``<level>.lef``
     - abstract
     - for a partition the LEF that the top's run read, for the top one
       written from its database
   * - ``<level>_ss.lib``, ``_tt``, ``_ff``
     - timing views
     - as the LEF
   * - ``sdc/``
     - the SDC of each mode and the project files it sources
     - ``[[mode]]`` of the configuration
   * - ``MANIFEST.txt``
     - sha256 and source path of every file, the configuration, the commit
       and the sign-off verdict
     -

The target fails with a list of every problem when a file is missing, when
the database, GDS, SDC or a partition view differs from the file that its
sign-off run hashed, or when a partition file that the top's run read has
changed since. A set that fails is removed, so no stale set is left behind.
The sign-off verdict is recorded, not required, so that a level that is not
signed off can still be handed over and says so in its manifest.

The top's LEF and Liberty are written by OpenROAD from the top's routed
database, with the partition views that its sign-off run read and sign-off's
extracted parasitics, one corner to a session in the same way as the
partitions' views. With several corners loaded, every view would take the
slow clock-to-output. The functional SDC is read with the clock ports
undriven, because ``write_timing_model`` counts a clock port's driver into
every arc.

Note the following about the views:

- The top's views have no arcs on ``rst_core_n`` and ``rst_fabric_n``.
  Both are asynchronous inputs; inside the block they are bounded to one
  core period, which sign-off checks, and the chip needs no timing to
  them.

- The kit has one extraction rule set, so the three SPEF files of a level
  are one extraction.
- The SDC files source the sign-off installation's ``sdc.tcl``, which
  provides ``at_mean_arrival``. It is named in the manifest and not copied.
- Sign-off hashes the mode SDC files but not the files they source. The
  manifest marks a sourced file that differs from the commit.
