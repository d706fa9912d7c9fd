First synthesis and the cache size (run synth-1)
================================================

Each level was synthesized with the project's script at the first complete
RTL (commit 102d635), mapped at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Cells
     - Flops
     - Clock gates
   * - ``rrt_slice`` (16 cache entries)
     - 22,000
     - 19,685
     - 4,792
     - 16
   * - ``rrt_nack``
     - 19,000
     - 13,408
     - 2,922
     - 32
   * - ``rrt_top`` (own logic)
     - 10,000
     - 15,760
     - 3,934
     - 142

The slice was then restructured for timing (run slice-p3) and the
synthesis script changed (run slice-p2), so the cache size was set on the
final slice RTL and script. At 16, 20 and 24 entries the slice synthesized
to 21,764, 24,198 and 25,896 cells, so ``CACHE_ENTRIES`` stays at 16,
nearest the planned 22,000.

The NACK partition is about 30% below its estimate and the top 60% above.
Neither was padded or cut. The design plan (section Sizes) records the
corrected estimates and the reasons. Together the levels come to about
117,000 synthesized cells.
