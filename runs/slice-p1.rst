Slice placement, first RTL (runs slice-p1 and slice-p2)
=======================================================

The first slice RTL (commit 102d635, 16 cache entries) was placed at SS with
scan flops, clock gates, 5% OCV and 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Cells
     - WNS (ps)
     - TNS (ps)
   * - slice-p1
     - first script, stock adder mapping, RVT and LVT
     - 19,685
     - -441.6
     - -926,445
   * - slice-p2
     - Kogge-Stone adders, LVT only, ABC delay target 1,000 ps
     - 21,039
     - -179.5
     - -318,207

In slice-p1 the adders were mapped as ripple chains, and the scanner path
from the timer bank's read data to its own enable missed by 280 ps. The
synthesis change of slice-p2 removed that, and left the merge loop:

.. code-block:: text

   m_entry[14] fanout tree (three buffers)         233 ps
   entry multiplexer                               338 ps
   merge logic and selects                       1,004 ps
   write-bus buffer to u_cache.contexts[64]/D
   arrival 1,212 ps, required 1,032 ps

Other failing groups were the event outputs (-150 ps), the entry dirty
bits (-143 ps), ``vd_data`` (-122 ps) and the event slot counter
(-115 ps).

The fix moved the tag compare and entry multiplexer into L, registered the
selected entry's contexts into M with a 160-bit bypass from the merge output
for a back-to-back op on the same connection, selected the merge results
one-hot from candidates computed in parallel, and registered the one-hot
write enable. Run slice-p3 records the result.
