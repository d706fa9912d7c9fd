Project checks seen to fail on bad inputs
=========================================

Each check that the project writes was run once on a deliberately broken
copy, in scratch folders, to see it fail. None of the broken copies is in
the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - What it reported
   * - Flow, constraint matching nothing
     - ``get_ports hdr_valid_typo`` added to a copy of the slice constraints
     - stopped on ``[WARNING STA-0366] port 'hdr_valid_typo' not found``
   * - Flow, unconstrained endpoint
     - ``vd_data`` dropped from the slice's output budgets in a copy
     - stopped on "There are 7 unconstrained endpoints"
   * - Flow, illegal macro
     - ``u_timer_bank1`` moved 2 um west, 10 nm up, and 2 um up in copies of
       the power-grid database
     - stopped on an overlap with ``u_timer_bank0``, on 75 pin shapes off the
       routing tracks, and on a macro outside the core
   * - Flow, unconnected supply
     - a buffer added after the grid without ``global_connect``; the M2 to M5
       via connection removed
     - stopped on "2 supply pins are unconnected"; stopped on ``PSM-0069``
       for VDD
   * - Floorplan target check
     - interval bank 0 set to R0 in a copy of the placed slice
     - 3 failures: orientation, not in the north-west corner, 320 rows inside
       its keep-out
   * - Scan shift simulation
     - one scan flop's SE tied low; a chain report one flop short; a netlist
       still holding tap cells
     - chain 1 failed 65 edges from its length; the report disagreed with the
       trace; the simulation failed to build
   * - Four-state reset simulation
     - the RTL as first written
     - unknown ``vd*_valid`` after reset, and an unknown read word in the
       fabric reset's tail; both fixed in the RTL
   * - Flat timing
     - missing SPEF, a netlist without annotation, negative hold, an
       unconstrained endpoint, a SPEF of another netlist; after the
       check began to leave out drivers with no load, the top's SPEF with
       the D_NET of one loaded net (``_00000_``) taken out
     - each failed the run; the last with "1 drivers without
       parasitics ... u_reset.stretch_count[0]"
   * - Target checks
     - a report with an IR drop of 1.2% for a partition; a routed NACK
       database without its placement summary
     - failed against the 0.9% share; stopped on "no utilization_pct in
       .../place_summary.txt"
   * - B0 dry run
     - the NACK partition's routed database without its SPEF; a budget of
       0.001% in place of 3%
     - "FAIL, missing ... final.spef" for both modes; "0.19% of 0.001%
       budget: FAIL"; make stopped with an error each time
   * - Murphi models
     - ten broken variants (off-by-one absorb, ACK covering a range, close
       applied directly, no ACK on absorb, no NAK retry, no stall and no
       bypass, Q issuing during a miss, no reservation, ACK ignoring
       reservations, write-back blocked)
     - each assertion named in the design plan, section Protocol models,
       fired on its variant
   * - B0 change counter
     - the slice's routed database before the A0 ECO stage (32 cells fewer)
       as the start against its B0 final database, with a budget of 0.05%;
       the top with no B0 database
     - "29711 instances, 32 added, ... 0.11% of 0.05% budget: FAIL";
       "FAIL, missing build/b0/rrt_top/a0.odb", and make stopped with an
       error
   * - ECO stage
     - the first version of the stage's legalization on the NACK partition,
       with fill cleared only near each new cell
     - stopped on ``[ERROR DPL-0036] Detailed placement failed`` (six
       buffers over a macro)

The flat timing script's failure on a partially annotated driver (commit
9c82e41) was seen to fail on run top-r7 with a bad input: a copy of the
NACK partition's sign-off SPEF at SS with the ``*D_NET`` of ``tx_ready``
taken out, given as ``FLAT_SPEF_rrt_nack`` to a func SS run
(``MODE=func CORNER=SS``) with a report folder of its own. The script
joined 1,449 boundary nets instead of 1,450, and printed "FAIL: 1
partially annotated drivers" (``port_buffer_6/Y``, whose load
``u_nack/port_buffer_96/A`` had no parasitics) and ended with
"flat_timing rrt_top func_ss: FAIL (2 problems)", exit status 1; the
second problem was the run's setup WNS. The copy was made with::

    id=$(awk '$2=="tx_ready" && $1 ~ /^\*[0-9]+$/ {print $1; exit}' SS.spef)
    awk -v id="$id" '$1=="*D_NET" && $2==id {skip=1} !skip {print} skip && $1=="*END" {skip=0}' \
        SS.spef > nack_SS_no_tx_ready.spef

Two checks of commit 6c96d66 were seen to fail once on bad inputs, on
the databases of runs nack-r8 and top-r7 (record: Derated check arcs,
the budgets' reference in flat timing, and tx_ready):

- The view stage's check that its margins without derates equal the
  arcs of ``write_timing_model``: a NACK view at SS whose ``tx_ready``
  rising setup arc was lowered from 8.22968 to 5.22968 ps by ``sed``
  stopped the step with "tx_ready rise setup: view 5.23 ps, found 8.23 ps
  without derates", exit status 1.
- The flat script's check of the budgets' reference: a copy of sign-off's
  func SS record of run top-r7 with ``hdr_data1[1]$_DFF_P_/CLK`` replaced
  by ``u_nack/u_tx_buffer.loaded[4]$_SDFFE_PN0P_/CLK``, given through
  ``SIGNOFF_OUT``, gave "FAIL: reference register pin ... of clk_core lies
  inside partition u_nack" and "flat_timing rrt_top func_ss: FAIL (1
  problems)", exit status 1.
