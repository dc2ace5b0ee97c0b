The fifth whole sign-off run: SIGNOFF PASS
===========================================

Run ``full-signoff-5``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3393662, which
holds the APB bridge that reads ``apb_penable``, the routing channel and passage round the merge macro, the
reply pins below it, hold repair on the extracted routes, the hand-off views with their committed LEF and
Liberty, the review's faults and the unread APB inputs allowed with their reasons. It rebuilt the block from
synthesis to GDS and the views (the LEF and the three Liberty files came out byte-identical to the committed
ones), ran the sign-off command and our own checks in 61 minutes, and ended::

    SIGNOFF PASS msr_top: 30 passed; not applicable: lock, frozen, levels, record
    signoff: 1 of 8 parts failed

``lock`` had nothing to compare in a clone outside the project's folder, and ``record`` wrote
``runs/signoff.csv`` instead of comparing. The part that failed is our own check of the timing views (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-signoff-4``
     - ``full-signoff-5``
   * - slack: setup (slow), hold (fast) (ns)
     - 0.851, 0.040
     - 1.680, 0.074
   * - clocks: latency, skew, port skew (ns), clock slew (ps)
     - 2.341, 0.338, 0.094, 57
     - 2.278, 0.300, 0.143, 67
   * - ir: static drop, VDD and VSS
     - 1.73%
     - 1.51% (18.2 mV), 1.55% (18.6 mV)
   * - power on the workload (mW)
     - 23.95
     - 23.31
   * - global route overflow (tracks)
     - 42
     - 0
   * - routing, drc, lvs, antenna
     - pass
     - pass, no marker
   * - structure
     - 20 unread inputs, open
     - pass, 19 unread inputs allowed with reasons
   * - placed cells, cell area (um2), wire (m)
     - 77,086, 1,501,935
     - 76,259, 1,489,965, 4.58
   * - cells after synthesis, flops
     - 62,240, 13,865
     - 62,462, 13,866
   * - mutants: all, control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - faults of the review, rebuilt views
     - none listed
     - 10 of 10 caught, 4 of 4 equal

Our own checks, on the same layout:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - core_clk insertion, slow / typical / fast (ns)
     - 2.7
     - 2.206 / 1.416 / 0.960
   * - core_clk skew at every sink, macros included, slow / typical / fast (ns)
     - 0.6
     - 0.421 / 0.255 / 0.164
   * - port registers from the mean, slow / fast (ns)
     - 0.2
     - 0.151 / 0.051
   * - flops behind a clock gate
     - 75%
     - 88.5% (12,271 of 13,866)
   * - starting utilization
     - 53%
     - 52.9%
   * - scan shift, eight chains at 25 MHz, fast-corner delays
     - every chain
     - 256 bits through each, none wrong
   * - floorplan, pin sides and chains
     - no fault
     - 786 checks, none failed
   * - four-state reset run
     - no unknown control output
     - pass
   * - timing views against flat timing, slow / typical / fast
     - 10 ps or 1%
     - fail on one figure at each corner

The timing-view check compares 550 figures at each corner. All but one agree within the margin, most within
2 ps. The hold figure of ``smp_valid`` does not: the views ask 37.9, 25.7 and 16.4 ps more hold at the slow,
typical and fast corners than flat timing of the routed block gives::

    smp_valid        hold  core_clk   -1.3673   -1.4052    -37.9   13.7
    FAIL slow: smp_valid hold core_clk differs by -37.9 ps, over 13.7 ps

The worst hold path from ``smp_valid`` runs through ``_072199_`` (``sg13g2_a22oi_1``) to
``u_capture.cap_data[78]``. The timer that writes the views gives that cell 0.102 ns on the path, and
sign-off's timer 0.135 ns, with the same input slew (0.137 ns) and load (5 fF); the cell's arcs carry
when-conditions, the likely source of the difference. The view errs on the safe side, since a top that
times with it asks for 38 ps more hold at that pin than the block needs. A second writer, OpenSTA's
``write_timing_model`` from the same layout, gave scalar checks that missed flat timing by over 200 ps on
setup, so the views stay as written and the check stays failed, as a listed miss.

The power-grid report of the views shows the drop at vectorless power (227 mW); its map shows that the rails
under the Metal5 straps carry the worst drop at their west ends, since each joins the grid only through its
strap's one four-cut via at the core's centre. Sign-off's drop at the workload's power stays at 1.51%.
