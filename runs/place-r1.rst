Placement of the committed design (run place-r1)
================================================

``make top-place`` from commit 17d56d4 placed the slice and the NACK
partition with the committed flow. The top's floorplan waits for the
partitions' routed views, so this run also takes both partitions through
the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - ``rrt_slice``
     - 21,936
     - 25,983
     - 142.7 x 102.9
     - 52.07%
     - +43.2
     - 0
     - 1.2%
   * - ``rrt_nack``
     - 13,867
     - 17,224
     - 34.2 x 230.6
     - 53.96%
     - +91.6
     - 0
     - 1.2%

The slice's worst path is the merge loop, ``m_psn[3]`` into the cache
contexts (+43.2 ps). The NACK partition gained about 48 ps over run nack-p1
because the pacing lane update is now four compares instead of a
variable-offset part-select. Hold reads -4.1 ps with ideal clocks at both
levels. The floorplan check passed on both levels (24 of 24 and 20 of 20
items).

Pictures: ``pictures/rrt_slice_place.png``,
``pictures/rrt_nack_place.png``.
