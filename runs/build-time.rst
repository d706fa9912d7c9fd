Build time of a clean make signoff
==================================

A clean ``make signoff`` must fit in a working session of about six hours
on this machine (15 cores, 47 GB). This record adds up the stage times
that the flow wrote (``reports/stage_times.txt`` of each build folder, in
seconds) and the sign-off runs' times, and finds where the time goes.

On the new machine (runs slice-r5, nack-r8, top-r6, top-r7)
-----------------------------------------------------------

The machine was replaced by one of the same size that runs each stage
about three times as fast; the routing thread counts are unchanged (8 for
the slice, 6 for the NACK partition, 12 for the top), so the partitions'
results repeat. The build ran from an empty build folder, as several make
commands (record Rebuild from an empty build folder); no single clean
``make signoff`` has been timed yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Slice to its views (both partitions side by side)
     - 53 min (detailed route 24 min, ECO stage 19 min)
   * - NACK partition to its views
     - 39 min (detailed route 17.5 min, ECO stage 16 min)
   * - Partitions' sign-off runs, A0 and B0 (4 jobs each)
     - 9 to 15 min each, beside the top's build
   * - Top, synthesis to stitched chains
     - 7 min
   * - Top, tree and global route
     - 7 min (top-r7: 151 s and 242 s)
   * - Top, detailed route
     - 38 to 39 min (2,357 s in top-r6, 2,293 s in top-r7)
   * - Top, ECO stage and final stage
     - about 13 min (top-r6: 722 s and 62 s)
   * - Top sign-off run (6 jobs)
     - 44 min to its last check (drc), run top-r6

The critical path is the slice to its views, then the top from its
floorplan to GDS, then the top's sign-off: about 53 + 66 + 44 minutes,
some 2 h 45 min. The B0 top's ECO stage and sign-off run beside the A0
top's sign-off and add about 15 minutes, and the own checks follow. A
clean build therefore fits in a session on this machine with room to
land, on the estimate; the figures below, from the earlier machine, stand
as its history.

On the earlier machine
----------------------

Stage times
~~~~~~~~~~~

Partitions, runs slice-r4 and nack-r6, built side by side (12 routing
threads each on 15 cores):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - NACK partition
   * - synthesis to stitched scan chains
     - 7 min
     - 4 min
   * - clock tree
     - 3 min
     - 1.5 min
   * - global route
     - 7 min
     - 2.5 min
   * - detailed route
     - 75 min (63 min in slice-r3)
     - 55 min (47 min in nack-r5)
   * - ECO stage
     - 64 min (43 min in slice-r3)
     - 51 min (38 min in nack-r5)
   * - final and three timing views
     - 4 min
     - 3 min
   * - to the views
     - about 2 h 40 min
     - about 2 h

Top, run top-r5, alone on the machine (12 routing threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to stitched scan chains (runs top-r3 and top-r4)
     - 12 to 14 min
   * - clock tree
     - 18 min
   * - global route
     - 11 min
   * - detailed route
     - 2 h 24 min
   * - ECO stage
     - see below
   * - sign-off run (run top-r2, whole, 8 jobs)
     - about 67 min

The critical path of a clean build is the slice to its views, then the
top from its floorplan (which reads the slice's routed views) to GDS, then
the top's sign-off run: about 2 h 40 min + 4 h 30 min + 1 h 10 min, some
8 h 20 min, against about six. The B0 top adds its own ECO stage and
sign-off run after the A0 top's final stage.

Where the time went
~~~~~~~~~~~~~~~~~~~

1. Every pass of the detailed router visits the whole die, whatever the
   number of nets to route. The top's die is 459 by 244 um, of which the
   partitions cover about 60%; over them the top routes on M7 to M9
   through the via arrays of its grid (1.1 million V7 and 1.5 million V8
   cut shapes in the router's region query). The top's first two passes
   took 40 and 46 minutes for 24,636 nets; the NACK partition's, 16 and
   19 minutes for about 18,000.
2. The ECO stage's route costs nearly a whole route. After the repair,
   the router's first pass again visits the whole die: 19 minutes in the
   slice's ECO stage against 19 minutes in its full route, and 33 minutes
   in run top-r5's ECO stage for 36 rerouted nets, against 40 minutes in
   the full route. The ECO stage runs its route whenever it changed a
   cell, for any slew violation or any hold slack under its margin (10 ps
   in A0, 5 ps over the B0 uncertainty).
3. The top cannot start before the partitions are routed: its floorplan
   and tree read the partitions' routed views, because views from
   placement or from the tree stage differ from them in clock latency.
4. The router's stop on a pin without an access point (DRT-1231) costs a
   whole ECO route again. Run top-r5's ECO stage stopped in its third
   pass, about 67 minutes into its route, on u_rx0.head[36]/D, which
   lies in the top's densest 20 um square. It stopped there a second
   time, because the stage's retry looked for the pin in the error's
   message, which holds only the code. The top's stage now reads the pin
   from the router's output and takes that net's wires out before the
   first attempt.

What would shorten it, not yet tried:

- Repair at global route with the margins that the ECO stage applies
  (slew and hold), so that the ECO stage on the routed database finds
  nothing to change in most runs and skips its route: up to 1 h at each
  partition and about 1 h 30 min at the top.
- Fewer violations after the top's first pass (trial top-r6x, a lower
  placement density, cut the densest square from about 1,690 to 1,295
  cells at global route; not routed).
