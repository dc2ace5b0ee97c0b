The fourth whole sign-off run: open on the RTL alone
====================================================

Run ``full-signoff-4``: ``make signoff`` in a fresh clone of commit 8a81a44, which adds the repair on
extracted routes of run ``routed-repair`` to the flow of run ``full-signoff-3``. It rebuilt the block from
synthesis to GDS, ran the sign-off command and our own checks, and ended::

    SIGNOFF OPEN msr_top (not signed off): 29 passed; open: structure; not applicable: frozen, rebuilt, levels, faults
    signoff: 0 of 7 parts failed

The one open item is the RTL's 20 unread APB inputs, in ``signoff/pending``. The record check passed
against ``runs/signoff.csv`` of run ``full-signoff-3``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-signoff-3``
     - ``full-signoff-4``
   * - slack: setup, hold (ns)
     - 0.855, 0.040
     - 0.851, 0.040
   * - electrical
     - 1 slew and 2 loads over, fail
     - pass
   * - clocks: latency, skew, port skew (ns), clock slew (ps)
     - 2.343, 0.340, 0.095, 57
     - 2.341, 0.338, 0.094, 57
   * - ir: static drop
     - 1.73%
     - 1.73% (20.7 mV)
   * - power on the workload (mW)
     - 23.95
     - 23.95
   * - routing, drc, lvs, antenna
     - pass, no marker
     - pass, no marker
   * - placed cells, cell area (um2)
     - 77,080
     - 77,086, 1,501,935
   * - mutants: all, control
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20

Our own checks, on the same layout:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - core_clk insertion, slow / typical / fast (ns)
     - 2.7
     - 2.291 / 1.493 / 1.031
   * - core_clk skew, slow / typical / fast (ns)
     - 0.6
     - 0.375 / 0.270 / 0.198
   * - port registers from the mean, slow / fast (ns)
     - 0.2
     - 0.082 / 0.047
   * - flops behind a clock gate
     - 75%
     - 88.3%
   * - starting utilization
     - 53%
     - 52.9%
   * - scan shift, eight chains at 25 MHz, fast-corner delays
     - every chain
     - 256 bits through each, none wrong
   * - floorplan, pin sides and chains
     - no fault
     - 786 checks, none failed

The global route ended with 42 tracks of overflow in the 10 um between the merge macro and the die's
east edge, and the detailed route with no violation.

Not checked: the kit's extra DRC rules and density rules, glitch power, and the inside of the SRAMs. Our
clock report takes the extracted parasitics at nominal at every corner.
