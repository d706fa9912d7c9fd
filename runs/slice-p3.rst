Slice placement after the merge-loop restructure (run slice-p3)
===============================================================

The restructured slice (commit a46e553) was placed with the same flow as
slice-p2.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - WNS (ps)
     - TNS (ps)
   * - slice-p2, before
     - 21,039
     - -179.5
     - -318,207
   * - context register and bypass in M
     - 22,017
     - +31.0
     - 0
   * - 13-bit range compares
     - 21,872
     - +44.0
     - 0
   * - slice-p3, after lint clean-up
     - 21,764
     - +51.4
     - 0

The worst path is now into the cache contexts:

.. code-block:: text

   m_psn[4] -> low_borrow -> in_window / merged -> selects -> write bus
   arrival 999.7 ps, required 1,051.1 ps, slack +51.4 ps

The next endpoints are the bypass into ``m_context`` (+70.8 ps), queue
entries (+76.7 ps), the store scanner (+81.4 ps) and ``vd_data``
(+96.6 ps). Hold reads -4.1 ps with ideal clocks, which the clock tree stage
repairs. The unit benches at 8, 16 and 24 entries passed, and a lockstep
comparison against the previous RTL over about a million cycles found no
output difference. The restructure cost about 700 cells.

The cell counts at 20 and 24 entries were 24,198 and 25,896, so
``CACHE_ENTRIES`` stays at 16 (21,764 cells, nearest the planned 22,000).

Not checked here: timing after the clock tree and routing, and any formal
equivalence between the two RTL versions.
