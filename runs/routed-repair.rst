Slew and load repaired on the extracted routes
==============================================

Run ``routed-repair``, stages ``droute`` to ``gds`` and ``signoff run --only electrical,slack,routing``,
on the flow of run ``full-signoff-3`` with the RTL frozen at 2a6d338.

Cause
-----

Run ``full-signoff-3`` kept one slew and two load misses at the slow corner, all on nets that run from
below the merge macro to above it and go round its west end. The net ``u_merge_out.staging[57]`` is
2,112 um long and reaches x = 1,620 um, west of the macro, from a flop at (2,408, 625) um. Our own
extraction gives it 273 fF, under the limit of 300, but sign-off takes the slow corner's RC at 1.12 times
the nominal rules and reads 306.9 fF. The repair on the global routes keeps 15% in hand, yet it had seen
these nets lighter than the detailed routes came out, so it left them alone.

Fix
---

The detailed route stage now extracts the routed design, repairs slew and load with the same 15% margin,
places the new cells and routes the changes again. That took 6 buffers and 7 resized cells, and the
router ended with no violation.

.. list-table::
   :header-rows: 1

   * -
     - ``full-signoff-3``
     - After the repair on extracted routes
   * - slew misses, slow corner, each mode
     - 1 (2.535 ns against 2.507)
     - 0
   * - load misses, slow corner, each mode
     - 2 (306.9 and 304.4 fF against 300)
     - 0
   * - setup slack (ns)
     - 0.855
     - 0.851
   * - hold slack (ns)
     - 0.040
     - 0.040
   * - router violations
     - 0
     - 0

Only the electrical, slack and routing checks were run on this layout. The whole run that follows the fix
is run ``full-signoff-4``.
