The second whole sign-off run, from a clean checkout
====================================================

Run ``full-signoff-2``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit bc98147, which
adds port buffers and the repair margin on the global routes to the flow of run ``full-signoff-1``. The
flow rebuilt everything from synthesis to GDS, then ran the sign-off command and our own checks. It
ended::

    SIGNOFF FAIL msr_top (not signed off): 25 passed; failed: mutants, clocks, electrical; open: structure;
    not applicable: frozen, rebuilt, levels, faults, record

Of the six parts of ``make signoff`` only the sign-off command failed. Our own checks passed: insertion
2.357 ns and skew 0.450 ns at the slow corner, the farthest port register 0.189 ns from the mean, 88.3% of
the flops behind a clock gate, all eight chains shifted, and every floorplan and pin-side check met.

Failures
--------

::

    fail slew/func/typ_1p20V_25C: 318.06 ps (at most 150), u_merge_out.rpl_tdata[19]$_DFFE_PP0P_/CLK; 3 of 13865 pins over
    fail slew/func/slow_1p08V_125C: 2 pins over; worst remap15243/A1 2.725 ns (at most 2.507), _084359_/Y 2.695 ns
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer7053/Y 306.8 fF (at most 300),
         u_merge_out.staging[39]$_DFFE_PP_/Q 304.5 fF (at most 300)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Diagnosis
---------

Every net behind the slew and load misses runs from below the merge macro (y about 690 um) to above it
(y about 965 um) at x 2,290 to 2,370 um. The macro blocks Metal2 to Metal4, so the route goes round its
west end, some 1.3 mm out of the way, which the repair on the first global route had not seen. The
clock leaf of ``u_merge_out.rpl_tdata[19]`` is the same case: its cluster took in five reply registers
below the macro and three above it, 190 um apart.

``buffer_ports`` passes over the scan outputs, since ``scan_mode`` holds them at 0 in functional mode.

The mutant bar was met in run ``full-signoff-1`` on the working RTL of the time (26 of 30) and missed
here on the committed RTL (24 of 30). The survivors are in the candidate manager, the merge and the
slicers, and belong to the bench.

Fix
---

Commit ce2054d: leaf clusters span at most 100 um, slew and load are repaired once more on the final
global routes, and each scan output gets a buffer after its scan-mode gate. Run ``full-signoff-3``
checks it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (ns)
     - 1.204
   * - hold slack (ns)
     - 0.059
   * - cell area (um2)
     - 1,483,830
   * - signal wire (m)
     - 4.85
   * - power on the workload (mW)
     - 23.4

The run's other figures (IR drop, clock latency) were lost with its build folder, which was cleared for
the next run. The mutant row goes back into ``signoff/pending``.
