========================================
Power grid: Metal5 straps over the rails
========================================

Run ``power-grid-channels``, stage ``power``, on a scratch netlist with the block's ports and six
SRAMs (the RTL was not complete yet).

Cause
=====

The first grid had Metal1 rails, Metal5 straps at a pitch of 50.4 um and TopMetal1 straps, with
connections from Metal1 and Metal5 to TopMetal1. The grid generator stopped with 51 unrepaired
channels on Metal1, each a strip of rails between two Metal5 straps, for example from
(10.08, 608.36) to (1129.92, 623.92) on VSS.

Metal5 runs parallel to the rails. A strap that lies over a rail of the other net covers that rail
along its whole length, so the rail can reach no TopMetal1 strap, and the generator saw every gap
between two Metal5 straps as a channel to repair. Without the Metal5 straps the same grid built
cleanly.

Fix
===

Each Metal5 strap now lies exactly on a rail of its own net. The rails alternate every row
(3.78 um), so the pitch is an even number of rows (14 rows, 52.92 um), the second net's strap
comes 7 rows above the first, and the first strap sits two rows above the core's lower edge. The
grid also connects Metal1 to Metal5 where they overlap. Both nets then passed the grid check
(``check_power_grid``), with every shape connected.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Metal5 pitch
     - 50.4 um
     - 52.92 um, on same-net rails
   * - grid built
     - no, 51 channels left
     - yes
   * - VDD and VSS connected
     - not checked
     - yes

Static drop was not analysed in this run.
