Top on the partitions of runs slice-r3 and nack-r5, to global route (run top-r3)
================================================================================

Run top-r3 is the top built by ``make top-final`` from commit 5c2ce63 on
the views of runs slice-r3 and nack-r5. It brings the rebuilt clock trunk,
the buffer chains to the partitions' clock pins, the grid of run top-r2g
and the scan ports of the NACK partition on the south edge. It was
stopped at the start of detailed routing: the partitions were rebuilt
with the clock fixes of their own B0 runs (runs slice-r4 and nack-r6), so
the top's views were about to change, and global route left a hold miss
on ``tx_ready`` that routing does not fix.

Tree and global route
---------------------

The tree stage (448 s) replaced the platform's six wire buffers on the
trunk by four BUFx12 over 163.6 um, and fed each partition's clock pin by
a chain of BUFx12::

    Clock trunk: 6 wire buffers replaced by 4 over 163.6 um
    clk_core registers' mean arrival at SS: 763.6 ps
    u_nack/clk_core: tap delaynet_102_clk_core, chain of 5 buffers over 196.5 um, 0 delay buffers, arrival 542.1 ps, internal 211.7 ps, 9.8 ps short of 763.6

The trunk saved little insertion delay: the mean arrival at the top's
registers is 763.6 ps at SS, against about 770 ps in run top-x1, so the
estimate of about 100 ps in that run's record was wrong.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global route, after repair
   * - Setup WNS at SS (ps)
     - -3.6
     - +2.9
   * - Hold WNS at FF (ps)
     - -9.5
     - -26.0 (``u_nack/tx_ready``, the only failing endpoint)
   * - Hold buffers, share of cell area
     - 1,856, 5.8%
     - 2,871, 8.6%
   * - Port registers of the partitions against the top's mean at SS (ps)
     - NACK -7.1, slices -5.8 to +1.4
     - NACK -17.4, slices -13.0 to -6.6
   * - Same at FF (ps)
     - not reported
     - NACK +20.0, slices +20.0 to +23.4
   * - Global route overflow, wire length
     -
     - 0, 296,605 um

Against run top-r2, the NACK partition's port registers are no longer
84 ps ahead of the mean at SS. The alignment is made at SS alone, though,
and at FF every partition's port registers are 20 to 23 ps late. The
partitions' own latency falls from SS to FF by the ratio 0.64 (211.7 to
135.2 ps), the top's register tree by 0.53 (783.8 to 415.0 ps), and the
chains of 40 um steps carry more wire than the top's tree. The FF figures
were read on the global-route database with a script of the session's
own, which the flow's alignment report does not yet do.

That lateness is the ``tx_ready`` hold miss. At FF the view asks 93.3 ps of
hold at the NACK partition's pin, from a clock pin that arrives 58.8 ps
before the input delay's reference, with 5 ps of uncertainty; the path
gives 13.4 ps::

    395.8  395.8   clock network delay (propagated)
     11.5  408.8 v port_buffer_6/Y (BUFx2_ASAP7_75t_L)
    337.0  337.0   clock network delay (propagated)
     93.3  435.2   library hold time
           -26.0   slack (VIOLATED)

Hold repair stopped there (RSZ-0064), because setup on the same path has
+24.4 ps at SS and a buffer costs about twice its FF delay at SS. The next
top run must align the partitions at both corners and report the FF
alignment in the flow. For the NACK partition to meet the mean at both
corners, its pin must arrive at 572.1 ps at SS and 279.8 ps at FF, a ratio
of 0.49, where the present chains give 554.7 and 299.8 ps (0.54). The
Liberty delay of BUFx12 at the middle of its table falls from SS to FF by
0.58 (LVT), 0.53 (RVT) and 0.62 (SLVT), so RVT delay buffers on the chain
move the ratio the right way but not far enough alone. The other lever is
the partitions' input budgets: a minimum input delay below 0 (tighter than
the specification's 0) would have each partition repair hold for the FF
lateness inside itself.

Global route also reports transitions over the A0 limit of 160 ps: the
``clk_fabric`` port's net (224 ps at ``clkbuf_0_clk_fabric/A``), one leaf
buffer's input (176 ps at ``clkbuf_leaf_54_clk_core_regs/A``) and one data
net (275 ps at ``wire17819/A``). The partitions' clock-port buffer of
commit da925f0 is not in the top's tree stage yet.

Not run
-------

Detailed routing, the ECO stage, the final stage, the sign-off run, flat
timing, the IR check of the new grid on a routed top and the scan shift
simulation were not run on this build.
