Derated check arcs, the budgets' reference in flat timing, and tx_ready (trials on runs slice-r5, nack-r8 and top-r7)
========================================================================================================================

Flat timing of run top-r7 failed at SS with -26.3 ps of setup on
``tx_ready`` into ``u_nack/u_tx_buffer.loaded[4]``, where sign-off of the
same layout read +16.0 ps. The two readings were taken apart stage by
stage on the databases of runs slice-r5, nack-r8 and top-r7 (commit
5f3919c), in scratch folders, and three causes came out. The fixes went
into commit 6c96d66.

Stage by stage on tx_ready at SS
--------------------------------

From sign-off's ``setup.rpt`` (top with the partitions' views) and the
flat script's ``paths_func_ss.rpt``, in ps:

.. list-table::
   :header-rows: 1

   * - Term
     - Sign-off
     - Flat
   * - Reference register's clock (late)
     - 558.2
     - 583.9
   * - External delay
     - 720.0
     - 720.0
   * - Port, hold cell and port buffer to the partition pin
     - 59.4
     - 59.2
   * - Partition pin to the capture check, net of the clock inside
     - 8.2 (the view's setup arc)
     - 25.0
   * - Slack
     - +16.0
     - -26.3

The path up to the partition pin is the same in both. The differences are
the reference register (25.7 ps) and the view's setup arc (16.8 ps).

Cause 1: the views' check arcs have no derates
----------------------------------------------

The NACK partition alone, in its final database with its own constraints,
times the same path at 218.9 ps of data from the pin, 215.5 ps of early
capture clock and 23.6 ps of setup: 27.0 ps net, against the view's
8.2 ps. ``write_timing_model`` moves the derating factors aside, with the
port delays and loads, while it builds the model (OpenSTA,
``MakeTimingModel::saveSdc``), so each setup and hold arc counts the
block's paths without the 5% derates, and the top derates only the
view's delay arcs. Removing the uncertainty or the derates before the
call left the arc at 8.22968 ps, as that predicts.

The new step ``flow/view_arcs.tcl`` finds each input's worst setup and
hold margin as the model counts it (data delay, capturing clock latency
and check, over the worst path that the input starts), once with the
derates and once without, and raises the arc by the difference. Without
derates its margins equal the arcs that ``write_timing_model`` writes, to
0.05 ps on all 800 arcs of the NACK partition; a gap over 0.5 ps stops
the stage. On the views of runs nack-r8 and slice-r5::

    rrt_nack  SS: arcs 800, raised 800, most added 26.19 ps
    rrt_nack  TT: arcs 800, raised 800, most added 18.99 ps
    rrt_nack  FF: arcs 800, raised 800, most added 15.25 ps
    rrt_slice SS: arcs 888, raised 888, most added 20.18 ps
    rrt_slice TT: arcs 888, raised 888, most added 14.80 ps
    tx_ready  SS: setup rise 8.23 -> 30.14, fall -11.32 -> 9.88; hold rise 149.01 -> 165.26
    tx_ready  FF: setup rise -18.20 -> -5.34; hold rise 104.61 -> 114.47

Sign-off's timing group on run top-r7's layout with these views
(``signoff run signoff/rrt_top.toml --only timing``) fails only on
``tx_ready``, where it had passed::

    fail setup/func/SS: -0.005924 ns (at least 0), tx_ready to u_nack/tx_ready; 1 of 9100 endpoints miss
    fail hold/func/FF: -0.002586 ns (at least 0), tx_ready to u_nack/tx_ready; 1 of 9061 endpoints miss
    fail hold/shift/FF: -0.002586 ns (at least 0), tx_ready to u_nack/tx_ready; 1 of 9060 endpoints miss

Every other boundary path of the top keeps its margin with the derated
arcs.

Cause 2: the budgets' reference register
----------------------------------------

The top's constraints take the register nearest the mean clock arrival
from ``at_mean_arrival``. In sign-off's session the partitions and SRAMs
are macros and are left out, so the mean is the top's own registers'
(``hdr_data1[1]$_DFF_P_/CLK`` at SS). In the flat netlist the
partitions' registers are registers too, the mean moves to them, and the
chosen register's clock reached 583.9 ps. The top's constraints now ask
``budget_reference``, which returns ``at_mean_arrival``'s choice unless
the caller names a register, and the flat script names, for each clock,
the register that sign-off's record (``sta.tsv``) of the same layout,
mode and corner gives. A record that is missing, names no register or
more than one, or names one inside a partition stops the check.

Cause 3 (found on the way): parasitics read twice without timing
-----------------------------------------------------------------

With the reference named, the constraints no longer time the design while
they are read, and the flat script's second reading of every SPEF (needed
for the SDC's ``set_load``) was added to the first. Every net then carried
about twice its parasitics::

    func   SS  setup WNS   -181.2 ps TNS  -918860.6 ps   hold WNS     -5.8 ps

The script now times the design after reading the constraints, as
``at_mean_arrival`` does in sign-off, and before the second reading.

Flat timing of run top-r7 with causes 2 and 3 fixed
---------------------------------------------------

::

    func   SS  setup WNS     -0.5 ps  (tx_ready -> u_nack/u_tx_buffer.loaded[4])   hold WNS  21.3 ps
    func   FF  setup WNS    172.8 ps   hold WNS -5.1 ps (tx_ready -> u_nack/u_tx_buffer.loaded[0])
    shift  SS  PASS,  shift FF  hold WNS -5.1 ps (the same path)

The hold miss at FF did not show before because the old reference
register was later. The earlier FF pass with the new reference (hold
+17.9 ps) came from a first draft that left the clocks ideal when the
reference was named; the constraints now propagate them in that case
too.

tx_ready: the window and the partition's budget
-----------------------------------------------

Both flat misses sit on ``tx_ready``: -0.5 ps of setup at SS and -5.1 ps
of hold at FF, a window of -5.6 ps. The long path runs from the pin
through six gates to the output buffer's load enable (``loaded[4]``); the
short one through two (``loaded[0]``, ``loaded[5]``). The top's two cells
on the path, ``hold18707`` (HB2xp67, LVT) and ``port_buffer_6`` (BUFx2,
LVT), cannot open it: every pairing of BUFx2 to BUFx4 and HB1xp67 to
HB4xp67 in LVT, RVT and SLVT, estimated from the kit's tables at 1 fF
with the derates, leaves at best -2.7 ps (HB3xp67 SLVT with BUFx2 SLVT).
The design plan (section The tx_ready window) derives the partition's
new maximum input delay on ``tx_ready``, 820 ps, from the 45.0 ps of
setup that the partition had under 750 ps and the setup cost of the
top's hold delay in A0 and B0. The top's ECO stage also tries the SLVT
hold cells, which trade the least setup for hold.

Checks seen to fail on bad inputs
---------------------------------

- ``derate_check_arcs`` on a NACK view whose ``tx_ready`` rising setup
  arc was lowered by 3 ps stopped::

      FLOW ERROR: derated check arcs of /tmp/probe/bad.lib:
      tx_ready rise setup: view 5.23 ps, found 8.23 ps without derates

- The flat script, given a sign-off record whose ``clk_core`` reference
  was a NACK register, failed::

      FAIL: reference register pin u_nack/u_tx_buffer.loaded[4]$_SDFFE_PN0P_/CLK of clk_core lies inside partition u_nack
      flat_timing rrt_top func_ss: FAIL (1 problems)
