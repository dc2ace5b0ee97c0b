The first placement of the RTL
==============================

Run ``first-placement``, target ``place``, on the netlist of the run ``first-synthesis``: floorplan,
power grid, scan swap, global placement, scan stitching, repair and detailed placement, then the
timing report at the slow corner with 5% derates and the setup uncertainty, on placement wire
estimates and ideal clocks. The whole flow took 76 s on 6 threads.

Floorplan and regions
---------------------

The floorplan derived the core from the netlist and sized the regions by the cell area of their
units, the logic between registers included.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Region (um2)
     - Density
   * - history band
     - 12,411
     - 203,336
     - 338,894
     - 60.0%
   * - APB and registers
     - 2,683
     - 48,464
     - 214,091
     - 22.6%
   * - lanes
     - 25,805
     - 609,704
     - 977,655
     - 62.4%
   * - candidate manager
     - 16,082
     - 269,819
     - 432,653
     - 62.4%
   * - CRC and merge
     - 15,352
     - 298,128
     - 512,348
     - 58.2%

The history band grew from the planned 120 um to 263 um to hold the slicers and wrappers at 60%.

Scan
----

Chains 0 to 6 hold 1,935 or 1,936 flops each (within 0.1%), and chain 7 holds the 79 flops of the
``apb_clk`` domain. The floorplan check passed all 788 of its items.

Timing
------

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ns)
     - Total negative slack (ns)
   * - core_clk
     - 1.116
     - 0
   * - apb_clk
     - 6.776
     - 0
   * - reset recovery
     - 2.723
     - 0
   * - crossing and reset bounds
     - 8.506
     - 0

The worst ``core_clk`` paths start at a lane's copy of the element index in ``bcast_seq``::

    u_bcast.g_lane[4].op_elem_q[1]  ->  g_beam[4].u_lane.product_q[15]   29 logic cells   slack 1.116
    u_hist1.u_macro                 ->  u_hist1.rd_data[19]               2 logic cells   slack 1.152

Clocks are ideal here, so the tree's latency and skew still have to come out of these figures.
Hold, congestion and the fast corner were not checked.
