The tx_ready window: partition budgets and the top's tree (runs top-r4, nack-r7a, nack-r7b, top-r5x)
=====================================================================================================

Run top-r4 is the top built by ``make top-final`` from commit eb1d1dd on
the partitions of runs slice-r4 and nack-r6, the first top on partitions
that sign off on the head's flow. Runs nack-r7a and nack-r7b rebuilt the
NACK partition with other ``tx_ready`` budgets and were stopped at global
route. Trial top-r5x ran the top's tree and global route stages of a
changed tree stage on run top-r4's stitched database, in a scratch
folder.

Run top-r4 at global route
--------------------------

The global route stage's summary and alignment report::

    setup_wns_ss_ps -2.4      (rx1_hdr[42] to u_rx1.spare[36], an input path)
    hold_wns_ff_ps -5.8       (tx_ready into u_nack, the only failing endpoint)
    hold_buffers 2869, 8.5% of cell area
    u_nack     ss   528.1 pin + 249.4 internal against a mean of 775.6: +1.9
    u_nack     ff   289.5 pin + 156.2 internal against a mean of 413.9: +31.8

Global routing left no overflow (M2 at 16.7%, 296,000 um of wire). Hold
repair stopped with RSZ-0064 on ``u_nack/tx_ready``. On that path the same
database gives +12.1 ps of setup at SS, so the top's window on
``tx_ready`` is 6.3 ps. The design plan (section The tx_ready window)
takes the path apart; its main terms are the clock derates on the whole of
both clock paths, since pessimism removal does not reach an input delay's
reference, and the top's mean arrival of 775.7 ps at SS, of which 337 ps
are 13 delay buffers that the tree builder put ahead of the register tree
to balance the top's registers against the partitions' view latency.

The run's detailed route went on beside run top-r5's, and the kernel
killed it for want of memory in its seventh iteration, with 3 violations
left (2 h 35 min in)::

    Out of memory: Killed process 31845 (openroad.bin) total-vm:25395020kB, anon-rss:24244752kB

Two top routes at about 24 GB each and a sign-off run do not fit in the
machine's 47 GB: a top's detailed route must run alone. The run's
violations by iteration were 7,356, 1,286, 982, 34, 3 and 3, its first
pass took 33 minutes and its second 51 on 12 threads, and its first pass
put 84,422 of 254,483 um of wire on M2 and 49 um on M7. Run top-r4 ends
there; its ECO stage and sign-off were not run.

Partition budgets (runs nack-r7a and nack-r7b)
----------------------------------------------

Both runs rebuilt the NACK partition from global placement with the
constraints of commit eb1d1dd but for ``tx_ready``'s budgets, and were
stopped at the start of detailed routing. Neither change was committed.

.. list-table::
   :header-rows: 1

   * - Run
     - ``tx_ready`` budgets (max, min)
     - Setup WNS at SS, global route
     - Hold WNS at FF, global route
     - What repair did on ``tx_ready``
   * - nack-r6 (for reference)
     - 750 ps, 10 ps
     - +38.3 ps
     - +9.0 ps
     -
   * - nack-r7a
     - 750 ps, -40 ps
     - +10.6 ps (``tx_ready`` to ``u_tx_buffer.loaded[2]``)
     - +11.0 ps
     - two hold buffers on the input's trunk, 26.2 and 42.6 ps at SS, on
       every path from the pin
   * - nack-r7b
     - 820 ps, -40 ps
     - +0.3 ps (``tx_ready`` to ``u_tx_buffer.loaded[3]``)
     - -36.0 ps (``tx_ready`` to ``tx_desc[53]``)
     - RSZ-0064 after 245 resizes and 5 buffers

On nack-r7b's database, a second ``repair_timing -hold`` in a session of
its own made no progress, and with ``-allow_setup_violations`` it met hold
with 5 buffers at the input and left setup at -105.3 ps. The pin report
shows why: ``tx_ready`` reaches the ``tx_desc`` registers' load enable
through ``_19678_`` (an inverter) and one buffer, and that buffer also
carries ``tx_valid``'s long path, with 4.2 ps of setup::

    port_buffer_94/Y setup_slack 0.33 ps   hold_slack -36.0 ps
    _19678_/Y        setup_slack 4.17 ps   hold_slack -36.0 ps

So budgets that follow the real boundary path only move the hold buffers;
the window stays what the clock leaves. Both runs were stopped, and the
partition keeps the budgets under which it signs off (run nack-r6).

The top's tree (trial top-r5x)
------------------------------

The tree stage was changed to take the partitions' clock pins off the
clock net before the tree builder runs, and to feed them afterwards by
chains from the trunk's end; the top's registers then take delay buffers
at the register tree's root until they meet the latest partition. In the
scratch folder, on run top-r4's stitched database::

    u_nack/clk_core: chain of 6 buffers over 206.4 um from clktrunk_415843
    clk_core registers' mean arrival at SS before delay: 596.2 ps; latest partition port registers: 623.6 ps
    Register tree: 1 delay buffers at its root, mean arrival at SS 624.6 ps

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - Run top-r4
     - Trial top-r5x
   * - Top's mean arrival, SS and FF (ps)
     - 775.6, 413.9
     - 648.4, 344.0
   * - Setup WNS at SS (ps)
     - -2.4
     - +12.9 (``tx_ready``)
   * - Hold WNS at FF (ps)
     - -5.8 (``tx_ready``)
     - -2.0 (``tx_ready``)
   * - ``tx_ready`` window, setup plus hold (ps)
     - 6.3
     - 10.8
   * - Hold buffers, share of cell area
     - 2,869, 8.5%
     - 2,877, 8.6%
   * - Port registers outside sign-off's 55.6 ps window at SS
     - 0
     - 3 (``u_spine.time_west[8]`` 96.0 ps from the mean)

The window grew by 4.5 ps, less than the derates on 127 ps less insertion
at both ends would give (about 13 ps at SS and 7 ps at FF); the remainder
has not been taken apart. The three east spine registers that take a tap
of their own found only early chain nets nearby, and 12 delay buffers
were not enough, so the stage now picks the latest net within 60 um and
allows 20. Run top-r5 builds the top with both changes.

Run top-r5
----------

Run top-r5 is the top built from commit b391cd5 on the same partitions,
from the tree stage on. Its first global route (top-r5a below) used the
partitions' layer adjustments. Seeing run top-r4's wire on M2, the top's
global route then kept 65% of M2's tracks, 50% of M3's and 15% above
(commit 9186310), and the stage was run again:

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - top-r5a
     - top-r5
   * - Setup WNS at SS (ps)
     - +11.3
     - -7.7 (``tx_ready``); -2.2 and -1.9 on input paths to
       ``u_rx0.spare`` and ``u_rx1.spare``
   * - Hold WNS at FF (ps)
     - -0.6 (``tx_ready``)
     - +0.2
   * - Mean arrival at the top's port registers, SS and FF (ps)
     - 609.3, 368.7
     - 610.8, 370.2
   * - Port registers outside the window
     - 0 (worst 19.9 ps at SS)
     - 0 (worst 19.3 ps at SS)
   * - Global route demand on M2, M4, M6
     - 153,132 (top-r4), 132,698, 37,053
     - 106,932, 166,466, 43,956

The spare registers behind the receive ports' clock gates arrive about
100 ps before the mean at SS (573.6 ps against 670.2 ps), and their input
paths carry four HB4xp67 hold cells, 110 ps each at SS.

Detailed route of run top-r5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's route stage now writes the router's violations after each
iteration. Keeping the long wires off M2 did not shorten the first pass:
40 minutes on 12 threads and 6,910 violations, against 33 minutes and
7,356 in run top-r4 (which shared the machine with other runs). The
second pass took 46 minutes and left 1,073, the third 28 minutes and 740.
By type, after the second pass: 488 end-of-line keep-out, 226 metal
spacing, 126 re-checks, 99 end-of-line spacing, 76 cut spacing and 58
shorts; 566 on M2, 257 on M3 and 143 on M4. By place, in 20 um squares
(x, y in um): 186 at (100, 120), 119 at (120, 120), 110 at (80, 120), 85 at
(60, 140), 83 at (40, 140) and 79 at (60, 120), so 70% of them lie in the
north-east quarter of the west block, beside the spine. The same squares
hold the most cells on run top-r4's global route database, about 1,600 in
each, or about 48% of the square's area in cells (0.113 um2 on average),
while the west block south of y = 100 um and north of y = 160 um holds
few cells. The cause is the cells'
density where the top's logic meets the spine, not the wires' layers.
Trial top-r6x ran the placement, tree and global route stages with the
density at 0.45, in a scratch folder, beside run top-r5's ECO stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-r5 (0.60)
     - Trial top-r6x (0.45)
   * - Cells in the densest 20 um square, placement
     - 1,451
     - 1,136
   * - Same, global route (hold buffers included)
     - about 1,690 (run top-r4)
     - 1,295
   * - Setup WNS at SS, global route (ps)
     - -7.7 (``tx_ready``)
     - +6.2
   * - Hold WNS at FF, global route (ps)
     - +0.2
     - -5.2 (``tx_ready``)
   * - Hold buffers, global route
     - 2,876, 8.6%
     - 2,610, 7.9%
   * - Wire length, global route (um)
     - 297,805
     - 312,230

The spread cost 5% of wire and left ``tx_ready``'s window about where it
was. Whether it shortens detailed routing needs a routed trial; none was
run, so the density stays at 0.60.

ECO stage of run top-r5
~~~~~~~~~~~~~~~~~~~~~~~

On its extracted wires, before repair, the routed top had setup +19.1 ps
at SS and hold +3.8 ps at FF (``nack_ev_data[107]`` into its scan input).
The stage's repair found 11 slew violations and fixed them with 12
buffers and one resize, and put 6 hold buffers on the endpoints under its
10 ps margin; hold then read +8.6 ps on ``u_nack/tx_ready``, with the
changed nets estimated. In all, 18 cells were added and one resized, and
36 nets were routed again.

The route of those nets took the router's whole passes: 33 minutes and
1,159 violations after the first, 32 minutes and 857 after the second,
the same in every attempt. Each attempt then stopped in the third pass
on a pin without an access point (DRT-1231), in a net that the ECO had
not touched:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Stop
   * - 1
     - 88db633
     - ``u_rx0.head[36]/D`` at (64.7, 117.2) um, in the top's densest
       20 um square; the stage's retry found no pin in the error's
       message, which holds only the code, and the stage failed
   * - 2
     - 5ad02b6
     - the same pin, for the same reason (the route is deterministic)
   * - 3
     - b151747
     - that net's wires taken out first; stopped on
       ``u_completion1.entry_data[335]/SI``, and the stage routed again
       in the same session with that net's wires taken out as well. The
       second route started from the stopped route's database: 2,016
       violations after its first pass, 1,714 after the second, 861 after
       the fifth, then 857 through all 64 passes, and the stage failed
       with 857 violations left
   * - 4
     - 7ba66ef
     - the clock nets' non-default rule taken off for the route (below);
       291 violations after the first pass (24 min 41 s), 3 after the
       second and third, none after the fourth: the stage passed in
       1,841 s with both stops' nets routed from the start

A probe wrote the stage's database just before its route. Within 2 um of
both registers it holds the same cells in the same places as the routed
database (the fill cells were taken out and put back where they stood),
and the router's pin access gives ``u_rx0.head[36]/D`` the same pattern
and the same access point on M1 in both. So no changed neighbour explains
the stops.

The 857 violations left by attempt 3 are metal spacing on M2 (533) and M1
(324), and every attempt had the same count after its second pass. 852 of
them involve a clock net (the top's gated clocks, trunk, port and delay
nets), 749 of those against a supply rail, over the dense area beside the
spine (116 in the 20 um square at (60, 140) um, 110 at (60, 120)). Clock
tree synthesis gave 389 of the top's clock nets a non-default rule of
twice the kit's spacing, 36 nm on M1 to M3 against 18 nm. The routed
database was read for two of the nets named (``u_completion1``'s gated
header clock of entry 4 and ``clktrunk_115840``): at a pin's via, each
already stands 25 nm from the rail, which meets the kit's spacing and not
the rule's. The first route had reported these nets clean. The
incremental route reads the rule as broken there, tears up the clock
wires and cannot put them back under it, and the stops came in the third
pass of that churn. Attempt 4 (flow/eco_top.tcl) takes the rule off the
nets for the route and puts it back before the database is saved: the
ECO leaves the clock network as routed, and the route checks the clock
wires against the kit's spacing, the one that the sign-off rule deck
checks. The clock nets therefore keep the spacing of the first route,
which at those vias is under their own rule; this is listed among the
weaknesses in the README.

After attempt 4 the stage reads setup +13.1 ps (SS) and hold +8.6 ps
(FF), with 18 cells added, one resized and 36 nets routed again, on the
extracted wires of the routed result.

.. image:: pictures/rrt_top_r5_route.png

Run top-r5's routed database (supply nets hidden): the top's logic sits in
a band along the spine and where the spine meets the west block, and most
of the west block holds only the scan and port wiring.

The reference register of the port budgets (run nack-r8)
--------------------------------------------------------

The port budgets count from the register that ``at_mean_arrival`` picks
as nearest the mean clock arrival, and it picks it when the constraints
are read. Sign-off extracts first and then reads the constraints. The
flow's ECO and final stages read the constraints first, on the routed
clock network without wire parasitics, and the extracted parasitics
after them, so they can pick another register and time every port
against its arrival.

Run nack-r8 is the NACK partition built again from an empty build folder
at commit 74fb6b3, on a new machine about three times as fast (its
detailed route took 17.5 minutes, against 47 to 55). Its ECO stage
(constraints first) and its
final stage (parasitics first, since commit 74fb6b3) read the same
extracted database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage, constraints first
     - Final stage, parasitics first
     - Sign-off of run nack-r6
   * - Setup WNS at SS (ps)
     - +45.1
     - +42.5
     - +42.5
   * - Hold WNS at FF (ps)
     - +10.5
     - +10.5
     - +10.5

``scripts/constraint_order.tcl`` times ``tx_ready``'s paths on run
nack-r8's ECO database both ways:

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register
     - Hold at FF (ps)
     - Setup at SS (ps)
   * - constraints first
     - ``a_conn[4]``
     - +17.07
     - +45.06
   * - parasitics first
     - ``u_ack_table.entry_psn[374]``
     - +18.58
     - +42.53

So the order alone moves the port paths by a few picoseconds at the
partition, and only the parasitics-first order gives sign-off's figure.
At the top, run top-r5's ECO stage read +8.6 ps of hold on ``tx_ready``
where sign-off read -1.77 ps (B0: +3.6 and -6.77 ps), and setup +13.1 ps
against sign-off's +28.1 ps: both differences point the same way, as a
later reference arrival in the stage than in sign-off. Since commit
74fb6b3 the top's ECO stage reads the extracted parasitics first and
again after the constraints (whose ``set_load`` needs them read again),
and every level's final stage does the same. The partitions' ECO stage
keeps the constraints-first order under which both partitions were
signed off.
