=================
Integration notes
=================

``msr_top`` is delivered as a hard block with its GDS, LEF, Liberty views at the slow, typical and fast
corners, the final netlist, SPEF and the SDC of each mode. This page lists what the payload top has to do to
use it. Figures that come from a run name it, and the README gives the current state.

Placement and pins
==================

The block is a rectangle of about 3:2, long side east-west. The sample bus enters on the west edge and must
face the DDC, which abuts it. The reply stream and ``irq`` leave on the east edge, APB and scan chain 7 are
on the south edge, and ``core_clk``, ``core_rst_n`` and the other scan pins are on the north edge. The
``core_clk`` pin is within 50 um of the north-east corner, under the payload clock generator.

Signals are routed on Metal1 to Metal5 inside the block. The block grid uses Metal5 and TopMetal1, and its
power pins are the TopMetal1 straps. TopMetal2 is free for the payload top, which is expected to cross the
TopMetal1 straps with its own TopMetal2 straps and drop vias at each crossing. Sign-off feeds the grid at
those crossings, at the pitch assumed under Power below.

Power
=====

The block's supply pins are its TopMetal1 straps, 4 um wide and 75.6 um apart for each net, VDD and VSS
alternating. The top's TopMetal2 grid is not drawn yet, so we assume horizontal TopMetal2 straps, VDD and
VSS alternating, each net every 100 um (a strap every 50 um), the first VDD strap 25 um above the core's
lower edge, with a via stack at every crossing of like nets. That gives about 540 feed points on each net,
and sign-off takes the block's static drop from them. A top grid with a wider pitch or without a via at
every crossing must be checked again, because the block's drop adds to the top's own within the 3% budget.

Clocks and resets
=================

``core_clk`` runs at 100 MHz and ``apb_clk`` at 50 MHz, asynchronous to each other. The block's insertion
delay on ``core_clk`` is at most 2.7 ns and its skew within 0.6 ns, so that the top can balance it against
the DDC and formatter clocks.

``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low, and released inside the block through
synchronisers. ``core_rst_n`` is also ARESETn of the reply stream: the formatter must reset its receiving
side with the same signal and discard a reply that a reset cut, because the block does not finish it. A
core reset alone leaves the APB side running: accesses during it complete with ``apb_pslverr``. An APB reset
alone leaves the core running on its last settings.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget inside the block
   * - ``smp_*``
     - func
     - 4.0 ns of 10 from the mean clock arrival, inputs
   * - ``rpl_*``, ``irq``
     - func
     - 4.5 ns of 10, inputs and outputs
   * - ``apb_*``
     - func
     - 10 ns of 20, inputs and outputs
   * - ``scan_*``
     - func
     - 2 ns; ``scan_en`` and ``scan_mode`` are 0
   * - every port
     - shift
     - 10 ns of 40, both clocks at 25 MHz

Every input is assumed driven by sg13g2_buf_4. Loads are 10 fF on the sample bus and 20 fF elsewhere.

Test
====

Eight scan chains: chains 0 to 6 on ``core_clk`` from ``scan_in[6:0]`` to ``scan_out[6:0]``, and chain 7 on
``apb_clk`` from ``scan_in[7]`` to ``scan_out[7]``. Shift with ``scan_mode`` and ``scan_en`` high and both
clocks at 25 MHz. In ``scan_mode`` the reset synchronisers are bypassed, so the reset ports control every
flop. Keep ``scan_mode`` and ``scan_en`` low in functional use; ``scan_out`` is then held low.
