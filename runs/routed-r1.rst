NACK partition and slice routed to GDS (runs nack-r1, slice-r1)
===============================================================

The NACK partition and the slice were taken through scan stitching, the
clock tree, global and detailed routing, fill and GDS with the back-end
stages, in a scratch build from the working tree between commits b698c58
and 17d56d4, before the flow was committed. The NACK partition's RTL there
still had the part-select pacing update, which is equivalent to the
committed one, and the slice's RTL was that of commit 9e4c84f. Then the
sign-off command ran whole on each.

.. list-table::
   :header-rows: 1

   * - 
     - NACK partition (nack-r1)
     - Slice (slice-r1)
   * - After the clock tree: WNS / hold FF / hold SS (ps)
     - +14.3 / +8.3 / +20.5
     - +6.0 / +6.4 / +17.4
   * - After global route: WNS / hold (ps)
     - +3.1 / +4.1
     - +7.6 / +6.5
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route violations by iteration
     - 3551, 447, 296, 5, 1, 1, 0
     - 7919, 1070, 825, 18, 0
   * - Detailed-route time (4 threads, loaded machine)
     - 95 min
     - 132 min
   * - Hold buffers, share of cell area
     - 5.2%
     - 6.9%
   * - Scan chains
     - 2 x 1,485 flops
     - 2 x 2,492 flops
   * - Sign-off setup / hold slack (ps)
     - +8.4 / +4.7
     - +29.9 / +4.9
   * - Worst port-register skew from the mean (ps)
     - 40.3 (window 55.6)
     - 25.8
   * - Clock slew at the registers (ps, limit 60)
     - 54.6
     - 40.7
   * - Sign-off verdict
     - FAIL, 21 checks passed
     - FAIL, 25 checks passed

Both passed placement, grid, routing, DRC, LVS, equivalence with the
synthesized netlist and with the RTL, structure, crossings, slack in both
modes at SS and FF, clocks, electrical, sdc, constrained and exceptions.
The slice also passed its bench, gate simulation, power (33.9 mW) and IR
drop (0.45%, limit 0.9%).

What failed:

- NACK partition: bench, coverage, mutants, gate simulation, power and IR
  drop stopped at the bench build, because its configuration lacked the
  slices' memory models. The configurations now carry every memory model,
  and the NACK partition's bench passes where it stands; the whole run has
  not been repeated.
- Slice: coverage reached 88.3% of branches (limit 90%) and the mutants
  43.3% and 25% (limits 85% and 70%). Both partitions' benches ran only the
  workload run; they now run all twelve, which the top's own check catches
  28 of 30 and 18 of 20 with. Not repeated yet.
- Both: ``record`` has no row in ``runs/signoff.csv`` yet.

Other observations:

- Incremental global routing crashed (signal 11 in the global router during
  legalization after repair), so the stage routes a second time from
  scratch.
- The slice needed more hold buffers than 10% of its instances at the clock
  tree stage (RSZ-0060 at 2,517 buffers, -7.5 ps at an SRAM data input), so
  the limit is 25% of instances; the area share stays at 6.9%.
- Sign-off hold slack is about 5 ps at FF at both levels. The flow repairs
  to 10 ps at the clock tree, and the second global route and extraction
  take about 5 ps back, so the B0 margin of 10 ps is not met yet.
- The top was not routed: its placement was still being repaired for the
  scan ports, see run top-p2.

Rerun of the NACK partition's sign-off (run nack-r2)
----------------------------------------------------

With every memory model in its configuration and all twelve bench runs, the
sign-off command ran whole again on the same routed NACK database (commit
b281f80's configuration). 25 checks now pass, among them bench, coverage,
gate simulation and power (25.7 mW); setup +8.4 ps and hold +4.7 ps as
before. Still failing:

- mutants: 24 of 30 caught over all modules (80%, bar 85%); the control
  draw passes. One survivor inverts a bit of the merge's queue-type select
  that decides whether the picked event is a NAK.
- IR drop: 1.37% on VDD and 1.22% on VSS at the descriptor queue macro,
  against the partition's 0.9% share. The grid by the east edge needs more
  straps.
- record: no row in ``runs/signoff.csv`` yet.

Rerun of the slice's function checks (run slice-f2)
---------------------------------------------------

With all twelve bench runs, ``signoff run --only
lock,design,bench,coverage,mutants`` on the slice (commit b281f80's
configuration) reaches 100% of lines and branches and catches 90% of the
mutants over all modules and 90% in control logic, so the slice's coverage
and mutant misses of run slice-r1 are closed. One survivor holds the cache
scanner's hand-off term ``~timeout_valid & ~found0`` at 1.
