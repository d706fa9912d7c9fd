Gharial-RRT design review
=========================

The plan was reviewed against the requirements before design work started,
and a second reading of the plan added cases DR-15 to DR-19. The findings
on release 1.0 are DR-25 to DR-30, and DR-31 to DR-34 were found in
clean build clean-r4, a rebuild of release 1.1. DR-35 to DR-38, DR-41,
DR-42 and DR-44 are RTL defects found after layout by directed simulations
at the ports, DR-39 and DR-40 gaps in the project's own checks, and DR-43 a
sign-off miss of re-layout r6. Each finding
below was shown with a concrete failing case. The table gives the fix that
went into the design plan and the test or run that covers it. Bench runs are
named by their ``+test`` argument. Every bench run and model named here
passes on the current design; a covering run that fails or was not run is
marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - A header to an uncached connection pays a victim write, a fill read,
       a second lookup and M: 13 to 14 cycles against 12, and an all-miss
       load runs at one header per 4 to 5 cycles per slice.
     - serious
     - The fill read is issued at the end of the L cycle that misses; F
       fills the victim entry, parks a dirty victim in a one-entry eviction
       buffer and hands the entry to M with no second lookup. A miss costs
       one cycle. A miss on the buffered connection takes the buffer's copy.
     - ``test=latency`` (``verdict_latency_cycles`` at most 12),
       ``test=misses`` (``miss_headers_per_kcycle``), slice pipeline model.
   * - DR-02
     - With ``tx_ready`` seen only through a register, a descriptor held at
       the pins is taken twice when ready stays high, or the port runs at
       half rate. The same holds for ``vd*_ready``.
     - serious
     - ``tx_ready`` and ``vd*_ready`` drive only the load enable of a
       two-entry output buffer at the pins.
     - ``test=backpressure`` (exactly-once count of verdicts and
       descriptors), top port timing in sign-off.
   * - DR-03
     - AckReq on every header at full rate makes two ACK events a cycle
       against one merge slot; a dropped last ACK of a burst leaves the
       requester waiting for its timeout.
     - serious
     - ACK events are never dropped. Without an unreserved event slot, M
       sets ``ack_owed`` and the scanners send it later.
     - ``test=acks`` (every AckReq PSN covered by a later descriptor).
   * - DR-04
     - A NAK rejected by pacing, or a retransmission lost again after a
       partial advance, leaves ``nak_sent`` set and nothing raises the NAK
       again. A wrapped pacing lane can reject a quiet connection's first
       NAK.
     - serious
     - A NAK restarts the gap timer, and a gap with ``nak_sent`` set expires
       again after ``NAK_RETRY``, so pacing only thins repeats.
     - ``test=timeout`` (lost retransmission, pacing interval longer than
       the gap spacing), message model.
   * - DR-05
     - With one free event slot, a duplicate's immediate ACK takes the slot
       ahead of a timeout op, and the NAK that M has already recorded as sent
       is lost.
     - serious
     - A timeout op reserves its slot when it leaves Q; ACK events claim
       only unreserved slots.
     - Slice pipeline model; ``test=acks`` (full event path with
       duplicates and timeouts).
   * - DR-06
     - A reset pulse shorter than a cycle leaves the top out of reset while
       a slice still returns a pre-reset verdict, which shifts every later
       verdict, and a stale credit return raises a counter past the queue
       depth.
     - serious
     - The synchronized core reset is stretched to 16 cycles and
       ``rx*_ready`` stays low until every partition has cleared its stores.
     - ``test=core_reset`` (one-cycle pulse mid-traffic, no verdict for an
       unissued tag, verdict count per port).
   * - DR-07
     - Port paths include clock latency. A tree balanced to its farthest
       sink leaves the NACK partition's ``tx_*`` flops and the west block's
       port flops far from the top's mean arrival, and the TX path fails.
     - serious
     - Every port register sits at its pin and is balanced to its level's
       mean arrival; the top's tree allows for each partition's view
       latency.
     - Sign-off timing (sdc, clocks, slack) at each level; flat timing
       script. Passed in the partitions' whole runs (nack-r1, slice-r1). At
       the top, the clocks check (port registers within the window) passes
       in run top-r2 and failed in top-r1 only on clock-pin slew; the TX
       path still misses setup at ``tx_ready`` (-55.4 ps in top-r2), and
       flat timing fails (see the pending list).
   * - DR-08
     - Repairing A0 only to 160 ps and zero hold slack leaves the spine
       wires and every hold-fixed endpoint to change in B0, several times
       the 3% budget.
     - serious
     - The A0 flow repairs transitions to 110 ps and hold to a 10 ps margin
       while A0 signs off on its own limits; the B0 change count is measured
       on the A0 database before A0 is frozen.
     - Placement stage repairs to 110 ps from the first run; B0 dry run on
       the first routed database. The dry run passes at every level: 0.07%
       (slice-r2), 0.03% (nack-r3), 0.39% (top-r1) and 0.09% (top-r2) of
       instances against 3%.
   * - DR-09
     - Clock-gated entries have their gate closed during reset, so a
       synchronous reset never clears a valid bit inside them.
     - minor
     - Valid, dirty and tag bits stay on the free clock, or the gate's
       enable includes the reset.
     - ``test=core_reset`` with cached connections; the four-state reset
       simulation (``make xcheck``).
   * - DR-10
     - During post-reset clearing the store scanner reads an uncleared word
       with an expired gap, and its timeout op revives an old open context.
     - minor
     - Until clearing ends the arbiter, both scanners and the miss engine
       are idle and commands wait.
     - ``test=core_reset`` with gaps expired before the reset.
   * - DR-11
     - The kit's SRAM models OR each write into the word, and the 64x64
       register file's model has the wrong ports.
     - minor
     - Every macro has its own overwrite model with the LEF's pins, used in
       RTL and netlist simulation.
     - Every bench run (stores are overwritten by clearing and
       write-backs); ``test=misses``.
   * - DR-12
     - A gap filled by a NAK-driven retransmission measures reorder time
       plus a round trip, so the reorder time climbs to its bound under
       plain loss.
     - minor
     - The reorder time is not updated when ``nak_sent`` was set at close.
     - ``test=timeout`` (reorder time read back by query); model test.
   * - DR-13
     - A loss of more than 4,096 packets puts every later arrival beyond
       the window: no range, no gap, no NAK.
     - minor
     - An arrival beyond the window opens the gap, if none is open, without
       adding a range.
     - ``test=reorder``; model test.
   * - DR-14
     - ``CACHE_ENTRIES`` is chosen by cell count, not by miss rate.
     - minor
     - No change. The requirements size it by cell count, and with DR-01
       the latency limit holds for any value from 8 to 24.
     - ``test=misses`` records the miss throughput.
   * - DR-15
     - Expected PSN 12. PSN 13, the message's only AckReq packet, arrives
       first and becomes a range; PSN 12 without AckReq absorbs it. No ACK
       event is raised and the requester waits for its timeout.
     - serious
     - An in-order header that absorbs a range raises a coalescable ACK
       event whatever its AckReq bit.
     - ``test=reorder`` (absorbed AckReq case), model test, message model.
   * - DR-16
     - Fills are sampled only while ``nak_sent`` is clear, and a NAK is set
       once the gap outlives the reorder time, so every sample lies below
       the current value and the reorder time can only fall, ending in
       false NAKs on ordinary reordering.
     - serious
     - At a hole's first expiry the reorder time doubles, clamped to
       ``REORDER_MAX``; later fills without a NAK bring it down again.
     - ``test=timeout`` (doubling read back by query), model test.
   * - DR-17
     - Expected PSN 100, PSN 102 opens the gap at 0 us, PSN 100 at 8 us
       restarts it, PSN 101 at 8.01 us closes it: a fill time of 0.01 us,
       and after a NAK the retransmission clears ``nak_sent`` and its short
       fill enters the average.
     - serious
     - An advance inside the same hole keeps ``gap_start`` and
       ``nak_sent``. Only absorbing the first range restarts the timer, and
       only closing the gap clears it.
     - ``test=timeout`` (multi-packet hole), model test.
   * - DR-18
     - An ACK for PSN 999 waits in the coalescing table. Software closes the
       connection and reopens it with initial PSN 500; the old ACK leaves
       later and acknowledges PSNs the new peer may have lost.
     - serious
     - Close travels through the slice's event path as a marker. The NACK
       partition deletes the connection's ACK entry unsent, clears its
       pacing lane, and reports close complete once every earlier
       descriptor has left; ``cmd_busy`` stays set until then.
     - ``test=registers`` (close and reopen with a pending ACK and NAK),
       message model.
   * - DR-19
     - After a core reset an open command waits for store clearing. A
       fabric reset drops the request; the next access sees acknowledge low,
       overwrites the held address and data, and completes with the open's
       acknowledge and the wrong result.
     - serious
     - Request and handshake state are cleared only by the core reset,
       synchronized into ``clk_fabric``. After a fabric reset the old
       handshake finishes, its response is discarded, and a new access
       waits with ``ahb_hreadyout`` low until then.
     - ``test=fabric_reset`` (reset during a waiting write, access in the
       first cycle after).

Review of the first full pass
-----------------------------

The first full pass of the committed flow (runs nack-r3, slice-r2, top-r1
and top-r2) was reviewed against the requirements. Each finding names the
run that covers it; where that run has not yet passed, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-20
     - The slice has no repair stage on its routed database, and its hold
       miss (-5.5 ps at FF, run slice-r2) was fixed only in a trial outside
       the committed flow.
     - serious
     - Every level's flow has an ECO stage on the routed database
       (``make LEVEL-eco``): extraction, repair on extracted parasitics
       with a hold margin of 10 ps, legalization of the new cells only,
       routing of the touched nets, and extraction again. The final
       stage reads its database.
     - Runs slice-r3 and nack-r5: the stage took the slice's hold at FF
       from -6.0 to +10.0 ps, and the slice's sign-off slack check passes
       in both modes. Run nack-r6 signs off with the stage in A0 and B0.
   * - DR-21
     - The NACK partition's TX port registers are clocked about 84 ps ahead
       of the port budgets' reference (run top-r2), and the plan does not
       show how the partitions' clocks are aligned with the top's.
     - serious
     - The top drives each partition's clock pin by a buffer chain from the
       trunk's end, sized so that the partition's port registers arrive at
       the top's mean register arrival, and reports that alignment at SS
       and FF after the tree, after global route and at the final stage.
       The partitions' pins are left out of the tree builder, so that the
       top's registers no longer wait behind delay buffers for the
       partitions' view latency. The plan (section The tx_ready window)
       reads ``tx_ready``'s real boundary path against the partition's
       reference and shows why budgets alone do not widen its window.
     - Run top-r5, to global route: every partition's port registers within
       24.7 ps of the top's mean at SS and 25.7 ps at FF, every port
       register inside sign-off's window, and ``tx_ready`` at -7.7 ps of
       setup and +0.2 ps of hold (a window of 6.3 ps in run top-r4, and
       -26 ps of hold in run top-r3); routed and extracted in the ECO
       stage, setup +19.1 ps and hold +8.6 ps on ``tx_ready`` after repair.
       Run top-r7: the sign-off runs of ``rrt_top`` and ``rrt_top_b0``
       pass, port skew included (setup +16.0 ps, hold +6.9 ps in A0).
   * - DR-22
     - Hierarchical and flat timing disagree by about 32 ps of hold on the
       slices' verdict outputs (run top-r2), and the plan does not say
       which of the two the design is closed against.
     - serious
     - The design is closed against sign-off, which times the top on the
       partitions' views; flat timing must agree (design plan, section
       Clocking). The flat script joins the two halves of every boundary
       net and fails on any partially annotated driver, which removed the
       disagreement on the verdict outputs (run flat-j1).
     - Run flat-j1 (trial on top-r2's databases). Run top-r7: flat timing
       failed func SS setup by 26.3 ps on ``tx_ready``; compared stage by
       stage, the views' check arcs lacked the derates and flat timing
       took another budget reference (record Derated check arcs, the
       budgets' reference in flat timing, and tx_ready). With both fixed,
       run top-r8 passes A0 flat timing at SS and FF in both modes, and
       sign-off's slack check passes on the derated views. Clean build
       clean-r2 (run top-r9): A0 flat timing passes again (func SS setup
       +1.6 ps, FF hold +1.7 ps); B0 flat timing misses hold by 3.1 ps at
       FF on ``tx_ready``, where sign-off on the views misses it by 0.5 ps.
       Clean build clean-r3 (run top-r10): B0 flat timing passes
       (``tx_ready`` +4.84 ps of hold at FF); A0 flat timing fails by
       2.2 ps at FF on ``tx_ready``, where sign-off reads +0.57 ps
       (pending list).
   * - DR-23
     - The top's grid missed its IR share twice (4.0% in run top-r1, 2.46%
       in run top-r2), each time with a denser grid rather than a fix found
       on the drop map.
     - serious
     - The drop map of run top-r2 put about 9.6 mV of the 17.2 mV between
       the bumps and M7, most of it along M8 from a bump's strap to the
       pin line. M8 and M9 now run on the 5.4 um pitch of M7 and each pad
       feeds every strap of its rail beneath it.
     - Run top-r2g (1.45% VDD, 1.33% VSS on top-r2's database with the new
       grid). Run top-r7: the sign-off ``ir`` check passes at 1.45%, and
       the targets script gives 2.0% with the worst partition.
   * - DR-24
     - The west block is 120 um wide and mostly empty, and the plan does
       not derive its width.
     - minor
     - The plan (section Floorplan) derives the width from the top's 2:1
       outline around the four slices and the NACK partition, and states
       what the free area holds: decap, and no spare cells.
     - Design plan, section Floorplan; the ``size`` check of the top's
       sign-off run.
   * - DR-25
     - Release 1.0's B0 top misses hold by 0.5 ps at FF on ``tx_ready``
       (run top-r9). Every fix tried put delay where the port's setup and
       hold paths share it (the top's hold cell and port buffer, the
       partition's input trunk), which moves both checks alike.
     - serious
     - The NACK partition's B0 ECO stage puts hold delay on the branches
       of ``tx_ready`` where its short paths have left the long one, never
       where a path would fall under the port's worst setup, and its B0
       budgets on ``tx_ready`` follow the top's real arrival (827 ps and
       -5 ps; design plan, section The tx_ready window).
     - Clean build clean-r3: run nack-r11's B0 stage inserted six cells;
       ``tx_ready`` reads +2.97 ps of setup at SS and +8.04 ps of hold at
       FF in the partition's one-corner sessions, where the A0 database
       under the same budgets reads +1.51 and -4.08 ps. Run top-r10's B0 sign-off: ``slack`` passes, ``tx_ready`` at +2.87 ps of setup at SS, and +7.63 ps of hold at FF in the ECO stage's one-corner session (release 1.0: -0.50 ps); the pending row of this finding is gone. The B0 top is held open on slew elsewhere (pending list).
   * - DR-26
     - The top's ECO stage times the port budgets against another
       reference register than sign-off: its session holds two corners
       and at_mean_arrival picks the register nearest both means, where
       sign-off picks one for each corner (603.9 against 600.5 ps at SS,
       run top-r8).
     - serious
     - The stage runs a session of each corner, set up as sign-off's, to
       find sign-off's pick, times its repair against the SS pick (as flat
       timing takes sign-off's), and writes ``tx_ready``'s paths from
       one-corner sessions on its output for comparison with sign-off's.
     - Run top-r10 (clean build clean-r3): A0's one-corner sessions on
       the stage's output read ``tx_ready`` at +2.03 ps of setup at SS
       and +0.57 ps of hold at FF, and sign-off +2.03 and +0.567 ps. The
       stage's own two-corner session still holds one reference, and
       sign-off's FF session takes another register
       (``u_completion1.entry_data[140]`` against ``time_now[10]`` at SS),
       so the stage read its hold cell's choice at +5.36 ps of hold; A0
       flat timing then fails by 2.2 ps at FF on ``tx_ready`` (pending
       list). Open: hold decisions at FF against sign-off's FF reference.
   * - DR-27
     - A clean build of release 1.0 stopped at the NACK partition's ECO
       stage on DRT-1231, since the partitions' stage looked for the pin
       in the error's message, and two builds of the same inputs gave the
       slice different figures (+1.65 and +5.95 ps).
     - serious
     - The route's retries read the pin from the router's output at every
       level. Every build writes a fingerprint of its machine, tools and
       stage outputs, and ``scripts/compare_builds.sh`` names the first
       stage where two builds part.
     - Record Clean build clean-r3: build repro-r1 equals this build's
       slice at all ten stages through detailed routing; the retry
       procedures read the reported pin and took out its net's wires on
       this build's NACK database. The DRT-1231 stop itself did not recur,
       and the machine behind the other slice outcome is not known
       (section Repeatability of that record).
   * - DR-28
     - The top's flavour pass swaps every cell of a failing path while
       each swap gains 0.1 ps (14 SLVT swaps on ``scan_in[7]``, -5.4 to
       +69.0 ps, run top-r9), and the stage's summary is written before it
       and leaves those swaps out.
     - minor
     - The pass leaves a path alone once it meets 1 ps of setup and the
       hold target; the summary counts every change on the saved database,
       swaps included.
     - Run top-r10: the B0 pass swapped 6 cells (4 of them on cells it had not added) and
       stopped the ``scan_in[7]`` path at +6.46 ps where release 1.0 took
       it to +69.0 ps; the stage's summary (``eco_resized``,
       ``eco_flavour_swaps``, ``eco_changed_instances``) agrees with
       ``make b0-count`` at every level (record Clean build clean-r3).
   * - DR-29
     - Flat timing read a newer release of the kit's RVT fast Liberty than
       the flow and sign-off; the partitions' ECO stage read the
       constraints before the extracted parasitics; the top's ECO route
       takes the clock nets' spacing rule off without showing which clock
       nets it rerouted.
     - minor
     - Flat timing reads the release that the flow and sign-off read;
       every level's ECO stage reads the parasitics first; the top's stage
       writes the clock nets that its route changed.
     - Clean build clean-r3: flat timing and the flow read the same
       Liberty files; run nack-r11's and run slice-r8's ECO stages read
       the parasitics first and their partitions sign off; run top-r10's
       A0 route changed the wire records of 383 of the 389 ruled clock
       nets (same shape counts; their geometry was not decoded), which
       are held to the kit's spacing and not to their rule (open).
   * - DR-30
     - The block holds no spare cells, so a fix after tapeout cannot be
       made in metal alone.
     - minor
     - No change for A0 and B0: both are made by ECOs on the routed
       database before tapeout. The integration notes state it under
       Known limitations.
     - Integration notes, section Known limitations.
   * - DR-31
     - The NACK partition's tree stage does not repeat: three runs of it on
       one stitched database gave three databases, whose netlists are the
       same and whose DEF differ in the orientation of one to three cells
       that ``optimize_mirroring`` flips. Everything after the tree
       differs, so a rebuild of the release gives other NACK figures.
     - serious
     - The partitions' tree stage no longer runs
       ``optimize_mirroring``. Without it, three runs of the NACK
       partition's tree stage and two of the slice's each gave one
       database, with the stage's slack within a picosecond of the
       build's.
     - Clean build clean-r4 (section Where this build parts from clean
       build clean-r3) for the tree stage; clean build clean-r5 built
       every level to sign-off on that flow, and its unmended partitions
       gave clean-r4's figures at global route on another machine.
   * - DR-32
     - The partitions' ECO stage routed with the clock nets' double
       spacing rule on, the trap that the top's stage had worked round:
       on clean-r4's NACK database it ended with 175 spacing violations
       between ruled clock nets and the rails after 64 passes.
     - serious
     - Every level's ECO stage takes the rule off for its route and puts
       it back after (``flow/eco.tcl``, section Clock nets' spacing
       rule); the kit's spacing, which sign-off's ``drc`` checks, still
       holds the clock wires.
     - Clean build clean-r4: both partitions' ECO stages route clean and
       their A0 and B0 sign-off runs pass, ``drc`` included; the ruled
       nets' wiring is unchanged (DR-29).
   * - DR-33
     - The top's global route on clean-r4's placement kept 1,300 gcell
       overflows at the spine's west end, and the router's loop of 100
       iterations a round, taking a clock net's rule off each round, ran
       over an hour without clearing them.
     - minor
     - Not fixed. Three iterations a round with the overflow left to
       the detailed router was tried: the detailed route kept 818
       violations after 11 passes, nearly all shorts on M6 over the
       western slices, whose views block M6. A region adjustment giving
       the spine full tracks made the router miscount the layers'
       resources. The stage is back to release 1.1's.
     - Run top-r11 (clean build clean-r4, section The top's global
       route). Clean build clean-r5's top, and a scratch top on its
       unmended partitions, routed with no overflow; what made
       clean-r4's placement congest was not found, so a rebuild can
       meet it again (open).
   * - DR-34
     - B0's 110 ps data-path slew limit: the top's B0 stage left the
       nets over it to repair_design, whose buffers the legalizer moved
       up to 71 um along the crowded bottom rows, so three of their inputs
       read 131 to 145 ps (run top-r10).
     - serious
     - The top's B0 stage splits each data net over 100 ps at SS with a
       buffer at a free site (one that only fill covers) that shortens the
       longer hop most, before repair, so that the buffer needs no
       legalization (``eco/eco_top_b0.tcl``).
     - Clean build clean-r5 (run top-r12): the stage split 15 nets, and
       the B0 top's sign-off found no slew over 110 ps; the pending row
       went.
   * - DR-35
     - A slice taking ACK-raising headers at its full rate starves timeout
       ops and closes of event slots: the claim in M took every slot that
       came back, so an expired gap got no NAK in 30,000 cycles and a
       close kept ``cmd_busy`` set.
     - serious
     - While an urgent timeout op or a close waits, a header in M leaves
       the last free slot to it and owes its ACK. The bound is stated in
       the design plan, section Event slots.
     - ``test=slot_starvation`` (in the run of the four defect tests).
   * - DR-36
     - An owed ACK was lost when the expiry NAK that cleared ``ack_owed``
       was dropped by pacing in the NACK partition.
     - serious
     - A NAK leaves ``ack_owed`` set, and a timeout op sends the owed ACK
       (design plan, section Gap timer and events).
     - ``test=paced_owed_ack``, the RC message model.
   * - DR-37
     - A gap filled by a header whose arrival tick lies before
       ``gap_start`` took a fill time of 8,191 ticks, as the difference
       wrapped, and raised the reorder time.
     - serious
     - An arrival before ``gap_start`` fills at once (fill time 0), and a
       timer restart keeps the later ``gap_start`` (design plan, sections
       Time and Gap timer and events).
     - ``test=early_fill``, the reference model's unit tests.
   * - DR-38
     - An ACK entry allocated just after an immediate ACK flushed its
       connection's aged entry left at age 0, as the age scan checked the
       old entry's snapshot a second time after its grant.
     - minor
     - The grant drops the snapshot, and the scan reads the entry again.
     - ``test=ack_age``. Its stimulus catches the fault in only 2 or 3 of
       the 64 cycle alignments that it sweeps (weakness, listed in the
       README).
   * - DR-39
     - The B0 top's pending slew row waived every slew item of both modes
       at every corner, clock-tree pins included, while its reason named
       three data pins at SS.
     - serious
     - The row names only the items that fail, and ``make
       b0-slew-misses`` fails when the pins over 110 ps at SS in
       sign-off's extraction are other than the ones listed with it, or
       include a clock pin.
     - ``make b0-slew-misses``, part of ``make signoff``.
   * - DR-40
     - The floorplan check expected the NACK partition's scan ports on its
       west edge and the top's NACK chain ports under the west block, and
       ran in CI on the slice alone.
     - serious
     - The pin rules follow the pin plan, and ``make floorplans`` checks
       every level's placed database in the own checks.
     - ``make floorplans``; with the old rules the NACK partition's
       placed database failed on its four scan pins.
   * - DR-41
     - Once a timeout op had met a full-rate AckReq stream, a slice took
       0.96 headers a cycle for as long as the stream lasted. Each urgent
       op left the ACK of the header in M owed, and that owed ACK raised
       the next op, although the connection's later headers had sent ACK
       events that covered it.
     - serious
     - An ACK event sent from a header clears ``ack_owed``. An op in M
       that leaves its connection nothing due drops a waiting op for it,
       and an op for an owed ACK alone becomes urgent after 32 cycles, so
       that the connection's next ACK event covers it first (design plan,
       sections Gap timer and events, Scanners and timeout ops, Event
       slots).
     - ``test=owed_ack_rate`` (in the run of the defect tests): four
       stream shapes, 1,000 headers in every 1,000-cycle window after the
       NAK. It fails on the RTL before the mend (944 to 960) and on the
       first form of the mend, which only cleared ``ack_owed`` (998 to
       999 in the first window).
   * - DR-42
     - A connection that was evicted with an owed ACK, filled again and
       then sent that ACK keeps ``ack_owed`` in its store word while it
       stays cached. The store scanner raised an op from that word on
       every pass, and with 14 such connections a slice took 961 headers
       per 1,000 cycles of a full-rate all-hit AckReq stream for as long
       as it lasted.
     - serious
     - The timeout slot checks its connection against the cache tags and
       drops an op that the store scanner took for a cached connection
       (design plan, section Scanners and timeout ops).
     - ``test=stale_store_rate`` (in the run of the defect tests), which
       fails on the RTL before the mend.
   * - DR-43
     - The B0 top of re-layout r6 fails sign-off's ``electrical`` check:
       the A0 ECO stage split a clock leaf of 103 registers into seven
       BUFx24 on one net, whose inputs read 116.9 to 125.6 ps at SS
       against B0's 110 ps.
     - serious
     - The A0 ECO stage gives every part of a split leaf, the kept one
       too, a BUFx12 driver (1.2 fF at its input against a BUFx24's
       2.3 fF).
     - Sign-off of ``rrt_top_b0`` and ``make b0-slew-misses``, which fail
       on run top-r13 and pass on run top-r14. Run top-r14 had no leaf to
       split, so the BUFx12 split has been judged only in one-corner
       sessions on top-r13's database (89 ps at SS and 92 ps at FF).
   * - DR-44
     - Two slices that each took an in-order AckReq stream at one header a
       cycle (ports 0 and 1, connections in turn) took 1,922 to 1,962
       headers per 1,000 cycles together with 2, 4, 6, 8, 12 or 16
       connections a slice. The NACK partition's merge returned each
       slice a credit every other cycle, so half of the connections
       always reached M without a free slot and their owed ACKs went out
       by timeout ops, each taking a pipeline cycle.
     - serious
     - While a timeout op for an owed ACK alone waits, only a header of
       its connection claims the last free slot, and only another
       connection's expired gap shortens the op's wait to 16 cycles
       (design plan, sections Scanners and timeout ops, Event slots).
     - ``test=two_slice_rate`` (in the run of the defect tests): 2,000
       headers in every 1,000-cycle window for 1 to 16 connections a
       slice. It fails on the RTL before the mend (1,928 to 1,962), and
       on the slot hold alone with 16 connections (1,984 to 1,994).
