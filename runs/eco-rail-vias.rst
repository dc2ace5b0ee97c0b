ECO of release 1.1: via stacks on the rails under the Metal5 straps
===================================================================

The ECO (``eco/msr_top/rail_vias.tcl``, ``make eco``) starts from the routed database of release 1.0, which
``make`` still builds unchanged, and writes its own database, GDS and views to ``build/msr_top-eco``. Its
sign-off configuration is ``signoff/msr_top.eco.toml``. Run ``eco-trial`` was that configuration without the
faults and the record, on the ECO of commit 1b26784; run ``full-signoff-9`` is the whole ``make signoff`` of
both layouts from a fresh clone, and run ``release-1.1`` the release bars on the ECO.

Cause
-----

The grid generator gives the rail under each Metal5 strap no stack at the TopMetal1 straps, because the
strap takes the crossing. Such a rail reaches the grid only through the four-cut via to its strap at the
middle of the segment. The power-grid report of the 1.0 views now measures how far each rail runs from its
last via::

    VDD   219 rails,  4648 vias, 0 rails without one; between vias 75.600 (y = 1663.200 from x = 1370.880 to 1446.480); to an end 1239.120 (y = 1315.440); limit 75.6: FAIL
    VSS   220 rails,  4837 vias, 0 rails without one; between vias 75.600 (y = 1666.980 from x = 1333.080 to 1408.680); to an end 1239.120 (y = 1288.980); limit 75.6: FAIL
    Rail gaps: FAIL

Sign-off's worst VDD point in release 1.0 lies at the west end of the rail at y = 945 um, one of those rails.
``make check-rail-gaps`` holds each rail to one TopMetal1 pitch (75.6 um) from a via, and
``make check-rail-gaps-test`` shows it failing on this report and on a missing one::

    check_rail_gaps fails on the 1.0 layout and on a missing report, as it must

Change
------

At each crossing of such a rail with a TopMetal1 strap of its net, the ECO places the Via1 to Via4 stack
that the other rails have there, the same four vias of 1 x 10 cuts, landing on the Metal5 strap, which
already meets the TopMetal1 strap through its TopVia1::

    rail vias: 776 stacks added on VDD
    rail vias: 831 stacks added on VSS
    rail vias: 2046 signal nets in the way of the stacks
    detailed route: 0 violations

The 1,607 stacks sit on 31 VDD and 32 VSS rails, 11 to 33 on each. With the stacks in place the router's
check marked 3,017 faults (1,997 shorts, 374 metal and 545 cut spacings, 101 cut shorts), 1,842 of them on
Metal2, on 2,046 signal nets, 167 of them clock nets. Those nets lost their wiring and were routed again
from new global routes. The incremental global route left 30 tracks of overflow after its first pass and
cleared them by rerouting the nets around them, and the detailed router's first pass left 28 markers. In
clearing those, the routers also moved 33 neighbouring nets, each by a track or a short jog. Holding them
(dont_touch, and handing every other net to the router as one to route first) changed nothing, so they
stand among the rerouted nets. Antenna faults on the new routes
were cured by metal bridges only (2 jumpers). No cell was added, removed, moved or resized.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``full-signoff-8``)
     - release 1.1 (``full-signoff-9``)
   * - static drop on VDD, sign-off, workload power 23.3 mW
     - 1.514% (18.2 mV) at (18.3, 944.5) um
     - 0.053% (0.63 mV) at (34.8, 386.1) um
   * - static drop on VSS, sign-off
     - 1.547% (18.6 mV) at (34.8, 389.0) um
     - 0.030% (0.37 mV) at (2,482.1, 1,311.4) um
   * - static drop, power-grid report of the views, vectorless 227 mW
     - VDD 19.74%, VSS 8.40%
     - VDD 0.56%, VSS 0.57%
   * - longest rail stretch, between vias and to an end
     - 75.6 and 1,239.1 um
     - 75.6 and 75.6 um
   * - via stacks added
     - 
     - 1,607 (776 VDD, 831 VSS)
   * - nets rerouted (sign-off's ``nets_rerouted``)
     - 
     - 2,081: 2,046 in the way, 33 moved by the router, VDD and VSS
   * - worst setup slack, slow corner
     - +1.680 ns
     - +1.573 ns
   * - worst hold slack, fast corner
     - +0.074 ns
     - +0.074 ns
   * - ``core_clk`` latency and skew (sign-off)
     - 2.278 and 0.300 ns
     - 2.276 and 0.309 ns
   * - DRC markers, LVS, antenna
     - 0, pass, 0 nets
     - 0, pass, 0 nets
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0

The worst setup path is the same in both, from lane 0's broadcast operand ``op_elem_q[1]`` to
``product_q[15]``. Three of its nets were rerouted round the new plates and carry 3 to 6 fF more, so it
lost 107 ps of its 1.68 ns.

The drop maps of the power-grid report (vectorless power) show the change. Both share one linear scale,
from blue at 0 to red at the 3% limit (36 mV at 1.20 V), with any drop over the limit in magenta, and the
bar under them is labelled in mV. In 1.0 the worst drop lies along the rails under the Metal5 straps
(worst 236.9 mV on VDD, over the limit on those rails in this vectorless figure):

.. image:: ../doc/images/drop_map_1.0.png

In 1.1 it follows the power density of the lanes at the west side (worst 6.8 mV on VDD):

.. image:: ../doc/images/drop_map_1.1.png

Both pictures are written by ``scripts/drop_map.py`` from the voltages of ``make views`` and ``make
eco-views``, drawn again on this scale from the views of run ``full-signoff-12``, beside
``drop_map_g125.png`` for the 125 MHz grade and ``drop_map_1.3.png`` for release 1.3 (run ``lp-signoff-1``). The 1.0 and 1.1 layouts are the ones of the
releases (DEF sha256 40cbd610 and a38b239d).

The views
---------

The LEF of 1.1 equals that of 1.0 byte for byte. Against the 1.0.1 Liberty views, read on the ECO layout
by the view check, 347, 243 and 176 of the 552 figures at slow, typical and fast move by more than 0.5 ps,
because 167 clock nets and many port nets were rerouted. Two move by more than the check's margin, both at
the slow corner, on ``scan_in[1]``: it may arrive 16.7 ps later, and must be held 12.7 ps longer, than the
1.0.1 view says. The cause was not traced further. The 1.1 views agree with flat timing of the ECO layout within 1.4 ps.

Left out, as in release 1.0: the kit's extra DRC rules and its density rules, glitch power and the inside of
the SRAM macros.
