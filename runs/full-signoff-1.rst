The first whole sign-off run of the routed block
================================================

Run ``full-signoff-1``: ``signoff run signoff/msr_top.toml -j 8 --out build/signoff/full1`` on the layout
of commit f30b6b2 (the flow to GDS, with the clock stage of run ``clock-tree-trunk``), with the kit's extra
DRC rules left out. It took 42 minutes and ended::

    SIGNOFF FAIL msr_top (not signed off): 26 passed; failed: mutants, structure, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

The layout
----------

Floorplan to GDS took about two minutes on six threads. The global route ended with 72 tracks of
overflow, all over the east end of the merge macro, and the detailed route with no violation. The layout has 74,973 placed cells and 1.482 mm2 of cell area, at 56.1% of the core with the
SRAMs, and 4.65 m of signal wire on Metal2 to Metal5.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - slack
     - pass
     - setup 1.828 ns (func, slow), hold 0.018 ns (fast, both modes)
   * - clocks
     - pass
     - core_clk latency 2.229 ns, skew 0.337 ns, port registers 0.123 ns, clock slew 64 ps
   * - routing, antenna
     - pass
     - no router violation, no antenna violation
   * - drc, lvs
     - pass
     - no marker (extra rules and density not run), every pin on its net
   * - power, ir
     - pass
     - 24.2 mW on the workload, static drop 2.12% (25.4 mV)
   * - equiv, rtl
     - pass
     - 683 of 43,020 compare points rest on 20,000 random cycles
   * - crossings, sdc, constrained, exceptions
     - pass
     - 76 crossings, 16 exceptions over 296 endpoints
   * - bench, coverage, gatesim, goals
     - pass
     - decode latency 921 cycles, 98.6% of lines, 97.7% of branches
   * - mutants
     - fail
     - 26 of 30 and 18 of 20 caught, which meets the bar, but the pending row for it now covers nothing
   * - structure
     - fail
     - 20 unread inputs: ``apb_penable``, ``apb_pprot[2:0]``, ``apb_pwdata[31:16]``
   * - electrical
     - fail
     - 272 ports wired straight to logic, and ``rebuffer8831/X`` at 320.1 fF of 300 at the slow corner
   * - record
     - error
     - ``runs/signoff.csv`` does not exist yet

Diagnosis and fix
-----------------

The layout passes every physical check. The three failures that belong to it are electrical.

* Sign-off wants a buffer between each switching port and the logic, and the flow had put none. The
  placement stage now runs ``buffer_ports`` before repair: 174 input and 101 output buffers.
* One repair buffer from the global-route stage drove 320 fF once the routes were extracted, against
  about 300 on the estimate. Repair on the global routes now keeps 15% of each slew and load limit in hand.

The unread inputs are the RTL's: the bridge never reads ``apb_penable`` and ``apb_pprot``, and the
registers take only the low half of ``apb_pwdata``. They stand in ``signoff/pending``. The mutant row
was removed, and the run record starts with the next whole run (``--record``).

Not checked in this run: the kit's extra DRC rules, the density rules, glitch power, and the inside of
the SRAMs, which DRC and LVS take as the kit's black boxes.
