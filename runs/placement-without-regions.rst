Placement without unit regions
==============================

Run ``placement-without-regions``, stages ``global`` to ``droute``, after the fix of run
``power-grid-rail-vias``, at a placement density of 0.50 and a global-route capacity reserve of 0.05 on
every layer.

Cause
-----

With the rail vias fixed, global routing still overflowed by about 40,000 tracks, and a detailed route
did not converge: 339,585 violations after the first pass, most of them shorts on every layer, and
522,304 before the second, which had not ended after 14 minutes, when we stopped it (the router's lines
are in the tools' log excerpts of this run). The congestion report put the overflow in three places: the
junction of the lane, candidate and history regions around (1,200, 1,100) um, where the candidate
manager's per-slicer job tables meet the slicers, the history band, and a strip over the merge macro,
which nets between the two boxes of the output region crossed. A map of cell area showed every region
at 60 to 65% while the north-east of the core, some 0.6 mm2, held no cell, since no region covered it.

Two changes to the regions did not help. A region density of 0.45 left 39,824 tracks of overflow, because
the lane and candidate regions had to share the same middle of the core and grew denser instead.
Extending the candidate and output regions into the free north-east corner left 42,556, with the wire
demand up from 1.36 to 1.65 million tracks.

Fix
---

Global placement places the cells freely. Macros, keep-outs, pins and the power grid are as before. The
placer puts the lanes west of the middle (their flops average about (810, 810) um), the weight tables in
the south-west, and the candidate manager and the slicers together east of the history row, at about
(1,800, 1,200) um, where the regions had kept them apart.

.. list-table::
   :header-rows: 1

   * -
     - Unit regions
     - No regions
   * - global route demand (tracks)
     - 1,356,636
     - 675,291
   * - global route overflow (tracks)
     - 37,194
     - 1
   * - detailed route violations
     - over 300,000, stopped
     - 0 (with the final capacity reserve)
   * - worst setup slack, placed, ideal clocks (ns)
     - 1.134
     - 1.711

The specification's floorplan section still describes the regions and has to follow. With the final
capacity reserve (0.4 on Metal2, 0.3 on Metal3, 0.15 above) the global route ends with about 70 tracks
of overflow, all over the east end of the merge macro, and detailed routing ends with none.
