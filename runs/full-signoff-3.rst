The third whole sign-off run, on the frozen outline
===================================================

Run ``full-signoff-3``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f1b998d, which
holds the RTL frozen at 2a6d338, the outline fixed in the flow's settings, and the layout fixes of commit
ce2054d (leaf clusters held to 100 um, slew and load repaired again on the final global routes, scan outputs
buffered). It ended::

    SIGNOFF FAIL msr_top (not signed off): 27 passed; failed: electrical; open: structure;
    not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-signoff-2`` (bc98147)
     - ``full-signoff-3`` (f1b998d)
   * - setup slack (ns)
     - 1.204
     - 0.855
   * - hold slack (ns)
     - 0.059
     - 0.040
   * - clocks check
     - fail, 3 clock pins over 150 ps at typical
     - pass; latency 2.343 ns, skew 0.340 ns, port skew 0.095 ns
   * - electrical check
     - fail, 2 slews, 2 loads, 8 scan outputs without a buffer
     - fail, 1 slew and 2 loads
   * - mutants
     - 24 of 30, fail
     - 26 of 30 and 20 of 20, pass
   * - IR drop
     - lost with the build folder
     - 1.73% (20.7 mV)
   * - placed cells
     - 
     - 77,080
   * - power on the workload (mW)
     - 23.4
     - 23.95

The remaining misses, at the slow corner in both modes::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst remap15253/A1 2.535 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_merge_out.staging[57]$_DFFE_PP_/Q 306.9 fF
         (at most 300), rebuffer6987/X 304.4 fF (at most 300)

All three sit on nets that go round the merge macro, as in run ``full-signoff-2``: the extra margin on the
final global routes took the count from four to three, and the clock fix cleared the clock slews. The
misses stand in ``signoff/pending``. ``runs/signoff.csv`` holds this run's figures. The setup slack fell by
0.35 ns with the tighter leaf clusters, and stays well positive.

Not checked in this run: the kit's extra DRC rules, the density rules, glitch power, and the inside of the
SRAMs. The bench's twelve runs took 48.6 s inside the run on a loaded machine, over the 40 s guide.
