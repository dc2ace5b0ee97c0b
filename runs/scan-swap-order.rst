==============================
Scan swap after the power grid
==============================

Run ``scan-swap-order``, stages ``floorplan`` and ``power``, on a scratch netlist with the block's
ports and six SRAMs.

The stock scan replacement is known to crash on this kit once the power grid is built, so the swap
was first placed ahead of the grid. Our swap is an odb script that makes each flop anew as
``sg13g2_sdfrbpq_1`` under its old name, which the stock command does not do. We ran it after
``pdngen`` on the same floorplan::

    scan: 5163 flops swapped to sg13g2_sdfrbpq_1, 19 clock gates on scan_en, 0 tie cells removed

and ``check_power_grid`` then found every shape of VDD and VSS connected.

Nothing crashed and the grid stayed whole, so the stages run in the planned order: floorplan,
power grid, scan swap, global placement. The swapped flops join the supplies through the grid's
connection rules.

.. list-table::
   :header-rows: 1

   * -
     - Swap before the grid
     - Swap after the grid
   * - crash
     - no
     - no
   * - grid check
     - connected
     - connected
