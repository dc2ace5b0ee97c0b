Hand-off views of the fourth sign-off layout
============================================

Run ``hand-off-views``: ``make views``, ``make check-views`` and ``make check-views-test`` at commit
806ee33, on a copy of the routed layout of run ``full-signoff-4``, then ``signoff run --only rebuilt``.
The views are the ones that ``views/`` holds. Each step ran on 4 threads.

Views
-----

``make views`` took 6 minutes 32 seconds from an empty views folder, of which the clock report took about
2 minutes and the power-grid report about 3.5, both in OpenROAD. The Liberty and abstract sessions take a
few seconds each, and two runs wrote the same bytes. ``signoff run --only rebuilt`` passed, 4 of 4 items.

The abstract has 308 signal pins, each with its antenna figures, and 65 TopMetal1 supply pins. The figures
that the abstract writer gave equal our own sums from the cells' LEF on every pin. The blockages have a hole
for each of the 373 pin shapes, as wide as the pin and its layer's spacing.

Timing views against flat timing
--------------------------------

The check compares input setup and hold and the latest and earliest clock to output of every timed port,
with the margin of 10 ps or 1% of the figure, whichever is more.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures
     - Worst difference (ps)
     - Where
     - Worst at an output (ps)
   * - slow
     - 548
     - -7.3
     - ``apb_pwdata[10]`` hold
     - +1.0
   * - typical
     - 548
     - -1.6
     - ``apb_paddr[4]`` hold
     - +1.3
   * - fast
     - 548
     - -1.8
     - ``apb_paddr[4]`` hold
     - +1.3

The large differences are all at APB inputs' hold checks, where the view's figure is the smaller one, so
the top reads a little less hold margin there than the layout has. Setup and clock to output agree within
1.3 ps at every corner. ``make check-views-test`` moved every arc of ``rpl_tvalid`` in a
copy of the fast view by 50 ps, and the check failed with::

    FAIL fast: rpl_tvalid early core_clk differs by +47.6 ps, over 11.1 ps
    FAIL fast: rpl_tvalid late core_clk differs by +53.0 ps, over 12.4 ps

With a missing view it failed as unable to run.

The resets are left out of the comparison. Our constraints bound ``core_rst_n`` and ``apb_rst_n`` by
``set_max_delay -ignore_clock_latency``, and the view carries each as a setup check against a clock pin,
which takes the capture register's clock latency off the path. At the top the view then shows more slack
than the layout has, and it keeps only the apb_clk check of ``core_rst_n``, where the layout also has a
core_clk one:

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` against its 10 ns bound
     - slow
     - typical
     - fast
   * - slack in the layout, apb_clk registers (ns)
     - 6.370
     - 7.775
     - 8.548
   * - slack in the view (ns)
     - 6.572
     - 7.904
     - 8.638
   * - slack in the layout, core_clk registers (ns)
     - 7.146
     - 8.251
     - 8.861

With more than 6 ns in hand this does not bind, but the top must not judge a tighter reset bound on the
views alone.

Clock report
------------

With the capacitance of each corner, the slow corner's core_clk insertion is 2.383 ns and its skew
0.404 ns, against 2.291 and 0.375 ns with nominal parasitics in the clock-report check of run
``full-signoff-4``. Both are within the specification's 2.7 and 0.6 ns. The typical figures are the same
(1.493 and 0.270 ns), the fast ones 0.988 and 0.180 ns. The apb_clk tree is two ``sg13g2_buf_16`` and
eleven ``sg13g2_buf_8`` over 79 registers, with 0.377 ns of insertion and 3 ps of skew at the slow corner.

Power grid
----------

The drop of the report comes from OpenROAD at the typical corner, fed at the 544 VDD and 528 VSS points of
``scripts/power_sources.py``. Without a workload its power is 205.6 mW, against 23.95 mW on the
testbench's workload in run ``full-signoff-4``, so its figures bound the drop from above.

.. list-table::
   :header-rows: 1

   * -
     - This run, no workload
     - Sign-off, run ``full-signoff-4``
   * - power (mW)
     - 205.6
     - 23.95
   * - worst drop on VDD
     - 117.2 mV (9.76%)
     - 20.7 mV (1.73%)
   * - worst drop on VSS
     - 94.5 mV (7.87%)
     -

The router's own drop analysis put the west ends of some rows below 0 V on this grid with any source
model, so it was not used.

Not checked
-----------

The shift mode has constraints but no timing view. The abstract was read only by OpenROAD, the netlists
were not simulated, and the SPEF files were read only by OpenROAD and the router. The drop at the
workload's power was not computed here. The GDS is the one of the gds stage and was not merged again.
