Power grid: rail-to-strap vias that walled off vertical routes
==============================================================

Run ``power-grid-rail-vias``, stages ``clock`` to ``droute`` on the netlist of the day, with the unit
regions and a global placement density of 0.50.

Cause
-----

The first global route overflowed badly wherever nets ran north-south: 177,889 tracks in all, 102,241
of them on Metal4 and 64,244 on Metal2, with up to 56 tracks too many on one vertical gcell edge, while
Metal2 was only 37% used (the router's report is in the tools' log excerpts of this run).

The grid connected the Metal1 rails to the Metal5 straps wherever they overlap, and each Metal5 strap
lies on a rail of its own net along its whole length. The grid generator therefore placed one via stack
as long as the strap, 2,492.64 um of Metal1 to Metal5 (``via1_2_2492640_440_1_6079``, 6,079 cuts), under
every strap. Its Metal2, Metal3 and Metal4 plates are one unbroken wire across the core every 26.46 um,
and no vertical route on Metal2 or Metal4 can cross them.

Fix
---

The connection from the rails to the Metal5 straps is held to four cuts (``add_pdn_connect
-max_columns``). The rails still reach the TopMetal1 straps through their own via stacks every 75.6 um,
and the grid check passes for both nets. Without any Metal1 to Metal5 connection the grid generator
reported 63 unconnected channels, as in run ``power-grid-channels``.

.. list-table::
   :header-rows: 1

   * -
     - Via stack along each strap
     - Four cuts
   * - Metal2 capacity (gcell tracks)
     - 582,839
     - 823,594
   * - Metal4 capacity (gcell tracks)
     - 678,195
     - 959,196
   * - global route overflow (tracks)
     - 177,889
     - 41,180

The overflow left after this fix came from the placement, which run ``placement-without-regions``
records. Static drop was not analysed here.
