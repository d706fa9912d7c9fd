Top placement on the stitched partition views (run top-p2)
==========================================================

The top was placed from commit c2c4594 with the constraint check on, in a
build folder of its own that took the slice's and the NACK partition's
views of run place-r1. Those views are written from the stitched
databases, so the partitions' scan ports carry arcs.

Two fixes led here from run top-p1:

- With arcs on the scan ports, ten partition scan inputs were unconstrained
  endpoints, because func mode false-pathed every scan port. Func mode now
  false-paths only the chain outputs, whose wires cross the die to the south
  edge and carry no data while ``scan_en`` is low. The chain inputs keep
  their 500 ps budget, the fabric chain's ports (bit 12) are timed against
  ``clk_fabric``, and sign-off's early run still passes.
- One repair buffer landed over a partition, and legalization failed with
  DPL-0036. The legalizer may now move a cell up to 1,500 sites and 200
  rows.

.. list-table::
   :header-rows: 1

   * - 
     - top-p1
     - top-p2
   * - Constraint check
     - off
     - on, clean
   * - WNS / TNS (ps)
     - +60.2 / 0
     - +46.4 / 0
   * - Placed cells
     - 24,297
     - 27,631
   * - SLVT
     - 1.1%
     - 1.0%
   * - Floorplan check
     - 28 of 28
     - 28 of 28

The worst paths now run from the chain inputs on the south edge to the
NACK partition's scan pins (+46.4 ps and +66.5 ps), then ``tx_ready`` into
the NACK partition (+112.1 ps). The die is 453.9 x 244.1 um. The partition
views are placement estimates without a clock tree, and the top has not
been taken further.
