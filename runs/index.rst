Gharial-RRT runs
================

Each run that decided something has a record beside this table. Timing is
at SS with 5% OCV and 35 ps setup uncertainty; before the clock tree it uses
ideal clocks and estimated parasitics, and every figure rests on the
typical-only SRAM views, so all of them are estimates until sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / utilization
   * - synth-1
     - 102d635
     - all
     - synthesis
     -
     -
     -
     -
     -
     - slice 19,685, NACK 13,408, top 15,760
   * - slice-p1
     - 102d635
     - slice
     - placement
     - -441.6
     - -926,445
     - -4.2
     - not run
     - not run
     - 23,730 / 54.0%
   * - slice-p2
     - 102d635
     - slice
     - placement
     - -179.5
     - -318,207
     - -4.1
     - not run
     - not run
     - 21,039 synthesized
   * - slice-p3
     - a46e553
     - slice
     - placement
     - +51.4
     - 0
     - -4.1
     - not run
     - not run
     - 21,764 synthesized
   * - nack-p1
     - 378a392
     - NACK
     - placement
     - +41.7
     - 0
     - -4.0
     - not run
     - not run
     - 16,541 / 55.5%
   * - top-p1
     - b698c58, flow not yet committed
     - top
     - placement
     - +60.2
     - 0
     - +43.4
     - not run
     - not run
     - 24,297 / 63.9%
   * - place-r1
     - 17d56d4
     - slice
     - placement
     - +43.2
     - 0
     - -4.1
     - not run
     - not run
     - 25,983 placed / 52.07%
   * - place-r1
     - 17d56d4
     - NACK
     - placement
     - +91.6
     - 0
     - -4.1
     - not run
     - not run
     - 17,224 placed / 53.96%
   * - nack-r1
     - b698c58, flow not yet committed
     - NACK
     - GDS, whole sign-off
     - +8.4
     - 0
     - +4.7
     - 0
     - 0
     - 17,224 placed
   * - slice-r1
     - b698c58, flow not yet committed
     - slice
     - GDS, whole sign-off
     - +29.9
     - 0
     - +4.9
     - 0
     - 0
     - 25,983 placed
   * - top-p2
     - c2c4594
     - top
     - placement
     - +46.4
     - 0
     - +43.3
     - not run
     - not run
     - 27,631 placed
   * - nack-r2
     - b281f80 (configuration), nack-r1 database
     - NACK
     - whole sign-off
     - +8.4
     - 0
     - +4.7
     - 0
     - 0
     - IR 1.37%, mutants 80%
   * - nack-r3
     - 33305c9
     - NACK
     - whole sign-off
     - +19.6
     - 0
     - +7.9
     - 0
     - 0
     - 17,710 / 53.99% placed; IR 1.21%
   * - slice-r2
     - 33305c9
     - slice
     - whole sign-off
     - +11.2
     - 0
     - -5.5
     - 0
     - 0
     - 29,703 / 52.07% placed
   * - top-r2
     - b9e88cb
     - top
     - GDS, whole sign-off run (fails)
     - -55.4 (sign-off)
     - -67.4 (3 endpoints)
     - +5.4 (sign-off, FF)
     - 0
     - 0; drc passes on 230 windows
     - 33,296 after global route, hold buffers 8.8%
   * - top-r2g
     - 109e777 on top-r2's database
     - top
     - grid rebuilt, sign-off ir check alone
     -
     -
     -
     -
     -
     - IR 1.45% VDD, 1.33% VSS
   * - top-x1
     - d73e7fe by hand, on slice-r2 and nack-r4
     - top
     - global route
     - +7.5
     -
     - -19.0 (FF, ``tx_ready``)
     - 0
     - not run
     - hold buffers 8.6%
   * - flat-j1
     - 9c82e41 on top-r2's files
     - all
     - flat timing
     -
     -
     - -5.46 (FF, inside the slices)
     -
     -
     - 1,426 boundary drivers joined
   * - slice-r3
     - 8cb8d1d, ECO stage cce060b
     - slice
     - GDS, ECO, whole sign-off run (A0 and B0)
     - +10.3 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 29,711 placed before the ECO, 32 added
   * - nack-r5
     - 8cb8d1d, ECO stage cce060b
     - NACK
     - GDS, ECO, whole sign-off run (A0 and B0)
     - +46.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 17,747 placed, 19 added by the ECO
   * - nack-r6
     - c0af599
     - NACK
     - GDS, ECO, whole sign-off runs A0 and B0 (both pass)
     - +42.5 (sign-off)
     - 0
     - +10.5 (A0), +5.5 (B0, sign-off)
     - 0
     - 0
     - 17,682 placed, 18 added by the ECO
   * - slice-r4
     - c0af599
     - slice
     - GDS, ECO, whole sign-off runs A0 and B0 (both pass; B0 from ebaf149)
     - +6.0 (A0), +6.7 (B0, sign-off)
     - 0
     - +9.7 (A0), +4.7 (B0, sign-off)
     - 0
     - 0
     - 17 added by the ECO, 1 by the B0 ECO
   * - top-r3
     - 5c2ce63
     - top
     - global route (stopped before detailed routing)
     - +2.9
     - 0
     - -26.0 (FF, ``tx_ready``)
     - 0
     - not run
     - 32,097 after the tree, hold buffers 8.6%
   * - top-r4
     - eb1d1dd
     - top
     - detailed route, killed for want of memory in iteration 7 (3 violations)
     - -2.4 (global route)
     - -2.4
     - -5.8 (FF, ``tx_ready``)
     - 0
     - 3 when killed
     - 33,134 at global route, hold buffers 8.5%
   * - nack-r7a
     - eb1d1dd, ``tx_ready`` at 750 ps and -40 ps
     - NACK
     - global route (stopped)
     - +10.6
     - 0
     - +11.0
     - 0
     - not run
     - 1,927 hold buffers, 5.7%
   * - nack-r7b
     - eb1d1dd, ``tx_ready`` at 820 ps and -40 ps
     - NACK
     - global route (stopped)
     - +0.3
     - 0
     - -36.0 (FF, ``tx_desc``)
     - 0
     - not run
     - 1,976 hold buffers
   * - top-r5x
     - eb1d1dd with the new tree stage, scratch folder
     - top
     - global route
     - +12.9
     - 0
     - -2.0 (FF, ``tx_ready``)
     - 0
     - not run
     - 2,877 hold buffers, 8.6%
   * - top-r5
     - b391cd5 (tree), 9186310 (global route), 7ba66ef (ECO stage)
     - top
     - sign-off: FAIL on slack only (hold -1.77 ps at FF, ``tx_ready``);
       B0 sign-off: FAIL on slack only (hold -6.77 ps); every other check
       passes, IR included
     - +28.1 (sign-off); +13.1 after the ECO stage; -7.7 at global route
     - 0
     - -1.77 (sign-off, FF); +8.6 after the ECO stage
     - 0
     - 0 (detailed route and ECO route)
     - 33,077 at global route, hold buffers 8.6%
   * - top-r6x
     - 9152a8d with a placement density of 0.45, scratch folder
     - top
     - global route
     - +6.2
     - 0
     - -5.2 (FF, ``tx_ready``)
     - 0
     - not run
     - 2,610 hold buffers, 7.9%; 312,230 um of wire
   * - slice-r5
     - 07122d6 (74fb6b3 for the final stage), new machine, empty build folder
     - slice
     - GDS, ECO, whole sign-off runs A0 and B0 (both pass)
     - +1.65 (A0), +2.49 (B0, sign-off)
     - 0
     - +9.13 (A0), +4.62 (B0, sign-off)
     - 0
     - 0
     - B0 ECO: 7 added (0.024%)
   * - nack-r8
     - 07122d6 (74fb6b3 for the final stage), new machine, empty build folder
     - NACK
     - GDS, ECO, whole sign-off runs A0 and B0 (both pass)
     - +42.5 (sign-off)
     - 0
     - +10.5 (A0), +5.5 (B0, sign-off)
     - 0
     - 0
     - B0 ECO: nothing changed
   * - top-r6
     - 74fb6b3, on slice-r5 and nack-r8
     - top
     - GDS, sign-off run stopped after its last check: FAIL on electrical
       (clock slew, 11 leaf buffer inputs, 207 ps) and on the pending row
       of slack, which no longer failed (hold +1.2 ps)
     - +22.8 after the ECO stage; +5.4 at global route
     - 0
     - -0.3 after the ECO stage (FF, ``tx_ready``); -9.6 at global route
     - 0
     - 0 (detailed route and ECO route)
     - ECO stage: 29 added
   * - top-r7
     - 6ff1459, on slice-r5 and nack-r8, from the tree stage
     - top
     - GDS, whole sign-off runs A0 and B0: both pass
     - +16.0 (sign-off); +12.2 after the ECO stage; +8.6 at global route
     - 0
     - +6.9 (A0), +1.9 (B0, sign-off, FF); +6.0 after the ECO stage; -14.0 at global route
     - 0
     - 0 (detailed route and ECO route)
     - ECO stage: 24 added, 2 resized; hold buffers 8.2%
   * - slice-r6
     - bbe33b9, clean build clean-r1
     - slice
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +5.95 (sign-off)
     - 0
     - +9.69 (A0), +4.69 (B0)
     - 0
     - 0
     - 74,394 cells with fill; B0 ECO 1 instance
   * - nack-r9
     - bbe33b9, clean build clean-r1; tx_ready 820 ps
     - NACK
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +8.51 (sign-off); +7.3 at global route
     - 0
     - +10.70 (A0), +5.86 (B0)
     - 0
     - 0
     - utilization 92.6% with fill; B0 ECO 1 instance
   * - top-r8
     - aefad1a, on slice-r6 and nack-r9, clean build clean-r1
     - top
     - GDS, sign-off A0 and B0: both fail, on clock slew only
     - +1.24 (sign-off); -2.1 at the final stage; +7.5 at global route
     - 0 (sign-off)
     - +6.01 (A0, sign-off); +4.2 at the final stage; -29.5 at global route
     - 0
     - 0 (detailed route and ECO route)
     - ECO stage: 28 added; hold buffers 8.5%; flat A0 passes, flat B0 -2.4 ps hold
   * - top-r8t
     - 579dc61 (tree stage), trial on top-r8's stitched database
     - top
     - global route (scratch folder)
     - +7.9 at the tree stage; +0.9 at global route
     - 0
     - -21.8 at global route (before the ECO stage)
     - 0
     -
     - worst clock-buffer input 61.1 ps and clock pin 44.0 ps at SS (estimates), from 128.5 and 70.0
   * - slice-r7
     - 579dc61, clean build clean-r2
     - slice
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +1.65 (sign-off); -1.5 at global route
     - 0
     - +9.13 (A0), +4.62 (B0)
     - 0
     - 0
     - 74,365 cells with fill; B0 ECO 7 instances
   * - nack-r10
     - 579dc61, clean build clean-r2
     - NACK
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +8.51 (sign-off); +7.3 at global route
     - 0
     - +10.69 (A0), +5.85 (B0)
     - 0
     - 0
     - utilization 92.6% with fill; B0 ECO 1 instance
   * - top-r9
     - 579dc61, on slice-r7 and nack-r10, clean build clean-r2
     - top
     - GDS, sign-off A0 passes, and its release run passes; B0 fails on hold
     - +2.05 (A0 sign-off), +1.82 (B0); +0.5 at the final stage; +2.8 at global route
     - 0 (sign-off)
     - +4.30 (A0), -0.50 (B0, ``tx_ready`` at FF); -21.6 at global route
     - 0
     - 0 (detailed route and ECO route)
     - ECO stage: 126 added; hold buffers 8.6%; flat A0 passes, flat B0 -3.1 ps hold at FF
   * - slice-r8
     - 6651adc and later, clean build clean-r3
     - slice
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +5.95 (sign-off); -2.7 at global route
     - 0
     - +9.69 (A0), +4.69 (B0)
     - 0
     - 0
     - 29,315 placed cells; B0 ECO 1 instance; equals build repro-r1 through detailed route
   * - nack-r11
     - 6651adc and later, clean build clean-r3
     - NACK
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +8.51 (A0 sign-off), +2.97 (B0, ``tx_ready`` under 827 ps); +7.3 at global route
     - 0
     - +10.69 (A0), +5.85 (B0)
     - 0
     - 0
     - B0 ECO 6 instances, hold delay on ``tx_ready``'s short branches
   * - top-r10
     - 14e1cba and later, on slice-r8 and nack-r11, clean build clean-r3
     - top
     - GDS, sign-off A0 passes (release run: SIGNOFF PASS); B0 SIGNOFF OPEN on slew (three repair-buffer inputs, pending list); slack passes
     - +2.03 (A0 sign-off), +2.87 (B0); -21.1 at global route
     - 0 (sign-off)
     - +0.57 (A0, ``tx_ready`` at FF), +5.48 (B0); -22.0 at global route
     - 0
     - 0 (detailed route and ECO route)
     - ECO stage: 40 added; hold buffers 8.8%; flat A0 -2.2 ps hold at FF, flat B0 passes (``tx_ready`` +4.84 ps hold at FF)
   * - slice-r9
     - d324acf, ECO stage at bbf9894, clean build clean-r4
     - slice
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +5.93 (sign-off); -2.7 at global route
     - 0
     - +10.14 (A0), +5.14 (B0)
     - 0
     - 0
     - equals clean-r3 through detailed route; B0 ECO changes no instance
   * - nack-r12
     - d324acf, ECO stage at bbf9894, clean build clean-r4
     - NACK
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +7.66 (A0 sign-off), +1.30 (B0); +7.3 at global route
     - 0
     - +10.60 (A0), +5.60 (B0)
     - 0
     - 0
     - tree differs from clean-r3 (cell orientation, ``optimize_mirroring``); first ECO stop: 175 clock-rule spacing violations
   * - top-r11
     - f798bb2 (global route), on slice-r9 and nack-r12, clean build clean-r4
     - top
     - detailed route stopped unconverged
     - -113.8 at global route
     -
     - -51.6 at global route
     - 1,300 at the first global route (spine's west end)
     - 818 after 11 passes, nearly all M6 shorts over the western slices
     - 37,964 cells, 64.1% at global route; global route back to 0fbe3ec's
   * - slice-r10
     - e3153aa RTL, clean build clean-r5
     - slice
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +17.28 (sign-off); -0.3 at global route
     - 0
     - +10.46 (A0), +5.46 (B0)
     - 0
     - 0
     - 29,476 placed cells; B0 changes no instance
   * - nack-r13
     - e3153aa RTL, clean build clean-r5; B0 setup margin
     - NACK
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +6.75 (A0 sign-off), +1.33 (B0); -2.4 at global route
     - 0
     - +10.06 (A0), +5.06 (B0)
     - 0
     - 0
     - first B0 stage missed setup by 0.004 ps on tx_ready
   * - top-r12
     - e3153aa RTL, on slice-r10 and nack-r13, clean build clean-r5
     - top
     - GDS, sign-off A0 and B0
     - +6.63 (A0 sign-off); -4.5 at global route
     - 0
     - +1.32 (A0 sign-off); -11.0 at global route
     - 0
     - 0
     - 32,926 cells, 63.6% at global route; first ECO failed clocks (one leaf, 84 ps at TT)
   * - slice-r11
     - 2902e5b RTL, re-layout r6
     - slice
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +6.37 (sign-off); -2.8 at global route
     - 0
     - +10.19 (A0), +5.19 (B0)
     - 0
     - 0
     - 22,137 synthesized, 29,881 placed cells, 52.12% at placement
   * - top-r13
     - 2902e5b RTL, on slice-r11 and nack-r13, re-layout r6
     - top
     - GDS, sign-off A0 and B0
     - +2.25 (A0 sign-off); -14.6 at global route
     - 0
     - +3.32 (A0 sign-off); -20.6 at global route
     - 0
     - 0
     - 33,334 cells at global route; first sign-off failed slack on tx_ready (-1.2 ps), then clocks (port skew 79.6 ps at SS); the tx_ready stage mended both
   * - slice-r12
     - 0f68d28 RTL, re-layout r7
     - slice
     - GDS, sign-off A0 and B0: both pass, and both release runs
     - +11.62 (sign-off); +1.4 at global route
     - 0
     - +10.32 (A0), +5.32 (B0)
     - 0
     - 0
     - 22,089 synthesized, 29,468 placed cells, 52.02% at placement
   * - top-r14
     - 0f68d28 RTL, on slice-r12 and nack-r13, re-layout r7
     - top
     - GDS, sign-off A0 and B0
     - +7.74 (A0 sign-off); -4.7 at global route
     - 0
     - +0.71 (A0 sign-off); -17.3 at global route
     - 0
     - 0
     - 33,064 cells at global route; no clock leaf split; the tx_ready stage resized the port chain only
   * - nack-r4
     - e0f30b0 with the queue's straps
     - NACK
     - GDS, whole sign-off run (passes)
     - +18.7 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 53.99% at placement
   * - top-r1
     - 964be19
     - top
     - GDS, whole sign-off run (fails)
     - -14.7 (sign-off)
     - -120.5 (16 endpoints)
     - -15.3 (sign-off, FF)
     - 0
     - 0; drc passes on 230 windows
     - 36,767 after global route, hold buffers 9.9%

Hold before the clock tree is read with ideal clocks and is repaired at the
clock tree stage. The top's utilization counts the partitions as macros and
has no target. Run top-p1 was made with the top's constraint check switched
off, because the partitions' placement views then had no arcs on the scan
ports (see the record of run top-p1); run top-p2 repeats it with the check
on.

Records, by title:

- First synthesis and the cache size (run synth-1)
- Slice placement, first RTL (runs slice-p1 and slice-p2)
- Slice placement after the merge-loop restructure (run slice-p3)
- NACK partition and top placement (runs nack-p1, top-p1)
- Placement of the committed design (run place-r1)
- NACK partition and slice routed to GDS (runs nack-r1, slice-r1), with the
  reruns nack-r2 and slice-f2
- Top placement on the stitched partition views (run top-p2)
- First full pass of the committed flow (runs nack-r3, slice-r2, top-r1)
- Top to GDS and its first whole sign-off run (run top-r1)
- NACK partition with its own straps over the descriptor queue (run nack-r4)
- Second top run on the reworked top flow (run top-r2)
- Trials on the databases of runs slice-r2, nack-r4 and top-r2 (runs
  top-r2g, top-x1, flat-j1)
- Partitions with the ECO stage, A0 and B0 (runs slice-r3 and nack-r5,
  and their rebuild, runs slice-r4 and nack-r6)
- Top on the partitions of runs slice-r3 and nack-r5, to global route (run
  top-r3)
- The tx_ready window: partition budgets and the top's tree (runs top-r4,
  nack-r7a, nack-r7b, top-r5x, top-r5, and the reference register of the
  port budgets, run nack-r8)
- Build time of a clean make signoff
- Rebuild from an empty build folder (runs slice-r5, nack-r8, top-r6,
  top-r7)
- Project checks seen to fail on bad inputs
- Derated check arcs, the budgets' reference in flat timing, and tx_ready
  (trials on runs slice-r5, nack-r8 and top-r7)
- Clean build clean-r1 (runs slice-r6, nack-r9, top-r8)
- Clean build clean-r2 (runs slice-r7, nack-r10, top-r9, and trial
  top-r8t)
- Release 1.0
- Clean build clean-r3 (runs slice-r8, nack-r11, top-r10) and the repeat
  build repro-r1
- Release 1.1
- Clean build clean-r5 (runs slice-r10, nack-r13, top-r12): the mended RTL
- Re-layout r6 (runs slice-r11, top-r13, on nack-r13)
- Re-layout r7 (runs slice-r12, top-r14, on nack-r13)

The layout pictures are in the pictures folder.
