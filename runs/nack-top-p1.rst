NACK partition and top placement (runs nack-p1, top-p1)
=======================================================

The NACK partition placed at +41.7 ps with its first floorplan (run
nack-p1). The worst path is the TX port path, ``tx_ready`` into the output
buffer's load count, which the design keeps inside the partition on
purpose. The two pacing banks sit on the west edge with a 36 um band
between them, where the event pins enter at spine height, and the
descriptor queue sits by the east edge.

The top placed at +60.2 ps (run top-p1). The three worst paths:

.. code-block:: text

   tx_ready -> u_nack                     +60.2 ps
   u_nack -> tx_valid                    +203.5 ps
   vd0_ready -> vd0_data[20]             +211.6 ps

What failed or was not checked:

- The top's constraint check found 13 unconstrained endpoints. Three were
  the reset synchronizers' first stages: the reset pins had no input delay,
  so the bound on them reached nothing. The constraints now give them input
  delays on both clocks. The other ten were ``scan_out[9:0]``, driven by
  partition pins that had no arcs while the partitions' scan chains were
  not stitched. The partitions' views are now written from the stitched
  database, so the run was repeated with the check switched on in run
  place-r1.
- 22 nets at the top were above the flow's 110 ps transition target, the
  worst 228 ps inside the west block and 202 ps on ``ahb_hrdata``, whose
  output flops sit far from their pins.
- The top's standard cells are too small to show at the picture's size, so
  its picture shows the partitions and pins only.
