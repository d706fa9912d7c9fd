Trials on the databases of runs slice-r2, nack-r4 and top-r2 (runs top-r2g, top-x1, flat-j1)
=============================================================================================

These runs were made on copies of the routed databases of runs slice-r2,
nack-r4 and top-r2, each in a scratch folder of its own, to find the cause
of each miss of run top-r2 before the top is rebuilt. Their folders were
lost with the machine they ran on; the figures below were read from their
reports when they ran. None of them is a sign-off result.

Slice hold lost between global route and sign-off
-------------------------------------------------

Run slice-r2 misses hold by 5.5 ps at FF from ``scan_check0`` to
``u_timer_bank0.u_macro/ce_in``. The flow's global-route report had the
same path at +1.5 ps after repair to 16 ps. Comparing the two paths stage
by stage at FF:

- The data path is 7.9 ps faster at sign-off, most of it on one net,
  ``net7184``, from the repair buffer ``place7184`` to the macro's
  ``ce_in`` pin: about 51 um, 33 um on M3 and 18 um on M4, with M5 and M6
  at the macro pin. Global route estimated it at 13.6 fF from the
  platform's per-layer resistance and capacitance; extraction gives
  9.4 fF.
- Both clock paths shrink, the launch by 26.5 ps and the capture by
  29.6 ps, and the common-path credit falls by 2.2 ps.
- The SRAM view asks 50 ps of hold at every corner.

The time is lost where the estimate of a long wire into a macro pin
differs from extraction, so it is repaired on extracted parasitics: the
flow's ECO stage on the routed database repairs hold with a margin of
10 ps and routes the new buffers' nets again.

An ECO trial on a copy of slice-r2's routed database (an early version of
that stage) added 34 cells, 31 hold buffers and 3 for transition, and
raised the estimated worst hold at FF from -5.46 ps to +10.08 ps. Its
first version took all fill out and put it back before routing the new
nets; the router then kept 153, then 121 M1 and M2 spacing violations at
pins of unchanged cells, at 19 to 24 minutes an iteration, and was
stopped. The second version cleared fill only in a window around each new
or resized cell (677 fill cells) and put decap and filler back there; it
had 147 violations at 80% of the first iteration when the machine
stopped. Decap cells carry M1 shapes of their own (the DECAP cells' LEF
obstructions), filler cells carry only the rails, so the stage as
committed refills the windows with filler cells only.

Top grid rebuilt on top-r2 (run top-r2g)
----------------------------------------

The grid of commit 109e777 (M8 and M9 on the 5.4 um pitch of M7, each pad
feeding every strap of its rail beneath it) was built again on a copy of
the top-r2 database, with bump feed points written from it, and the
sign-off command's ``ir`` check run on it alone. It read 1.4513% on VDD
(10.2 mV at ``u_slice_3``) and 1.3293% on VSS (9.31 mV at ``u_slice_1``),
against 2.46% and 2.21% in run top-r2 and the top's share of 2.0%. With
the worst partition (0.53% slice, 0.47% NACK) the total is under 3%.

Flat timing with joined boundary nets (run flat-j1)
---------------------------------------------------

Flat timing of run top-r2 read each level's SPEF, and a net that crosses a
partition's edge has one half in the top's SPEF and one in the
partition's. Each half was annotated alone, so the 1,426 drivers that the
script reported as partially annotated were exactly the boundary nets:
987 top drivers, 91 in each slice and 75 in the NACK partition. 124 pins
were unannotated, all of them input ports that nothing reads. With the
two halves of each boundary net joined into one net for each corner
(commit 9c82e41), the hold path from ``u_slice_1``'s ``vd_data[0]`` went
from -26.8 ps to +9.86 ps at FF (the view path reads +13.89 ps). The
worst hold left in flat timing was -5.46 ps inside the slices, at
``u_timer_bank0.u_macro/ce_in``, the slice's own miss above. The flat
script now fails on any driver that is left partially annotated.

The flat script reads the ASAP7 RVT fast Liberty of 2025-04-07 where the
flow reads that of 2021-11-20; this difference stays in the script and is
listed as a weakness in the README.

Top clock trials (run top-x1)
-----------------------------

Run top-x1 built the top's tree and global route by hand on run
slice-r2's and run nack-r4's views, to judge the partition clock-pin
drive and the ``tx_ready`` window:

- With each partition's clock pin driven from a tap deep in the tree, the
  tree stage took 258 s and global route 253 s. At global route setup
  was +7.5 ps at SS and hold -19.0 ps at FF, on ``tx_ready`` into the NACK
  partition from both sides; hold buffers were 8.6% of cell area.
- The partitions' port registers against the top's mean arrival at
  global route: NACK +18.6 ps, ``u_slice_0`` -14.7 ps, ``u_slice_1``
  -37.0 ps, ``u_slice_2`` -12.0 ps, ``u_slice_3`` -13.9 ps.
- The ``tx_ready`` window (setup at SS with hold at FF) was about
  -10.6 ps. The on-chip variation derates act on about 770 ps of
  insertion delay at SS, and an input delay counted from a
  ``-reference_pin`` gets no common-path credit. The trunk from
  ``clk_core`` to the tree's root was the platform's wire buffers; a trunk
  of BUFx12 every 40 um was estimated to save about 100 ps of insertion
  and about 15 ps of the window. The top's tree stage now builds that
  trunk and drives each partition's clock pin by a chain of BUFx12 at most
  40 um apart (commit d73e7fe); run top-r3 is its first full run.
- In run top-r2 the NACK partition's clock pin was estimated at 477 ps
  after the tree and read 407 ps at the final stage, across wires of
  165 um and 105 um, which the chains replace.
