Release 1.7 by make signoff in a clean clone, at the release bars
=================================================================

Run ``full-signoff-17`` cloned commit d7bb4bb afresh and ran, with an empty HOME and ``build/`` in the
clone::

    make signoff SIGNOFF_CORES=8 LP_SIGNOFF_FLAGS=--release

It started at 05:31 and ended at 07:34 (123 minutes), with the CI run of the same commit (``ci-32``) and the
kit's extra DRC rules (``extra-drc-lp17``) beside it for most of that time, so the figures of time are
longer than alone. The layout came out byte-identical to run ``lp17-signoff-1``'s (DEF sha256 0ed4e13e).

::

    PASS  faults       20 of 20 items passed, 1416 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS msr_top_lp: 31 passed; not applicable: lock, frozen, levels
    signoff of release 1.7: 0 of 18 parts failed

The report has ``"release": true``, ``tb/pending`` is empty, and the record of run ``lp17-signoff-1`` was
met (19 of 19 figures): setup +1.236 ns, hold +0.065 ns, 16.894 mW, 63,877 cells after synthesis, 921
cycles of decode latency, no lost snapshot and no late copy on the workload. All 20 faults were caught.
``lock`` was not applicable in the clone's folder, which has no locked files beside it; ``signoff lock``
in the working checkout gives ``LOCK PASS`` at the same commit.

Own parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - clock report
     - slow corner: 14,382 sinks, insertion 2.145 ns, skew 0.360 ns
   * - gated share
     - 14,006 of 14,456 flops (96.9%)
   * - scan shift
     - ``SCAN PASS``, all eight chains
   * - floorplan
     - 786 passed, 0 failed (starting utilization 53.8%)
   * - targets
     - 11 passed, 0 failed
   * - four-state reset
     - ``bench4 reset: pass``
   * - timing views
     - 0 of 3 corners failed
   * - rail gaps
     - pass (75.6 um)
   * - drop-in against release 1.1's LEF
     - same outline, 310 pins and 65 supply shapes
   * - spare cells
     - 162 groups and 8 gates, 1,490 cells, 0 failed
   * - the seven tests of the findings
     - all seven pass, as in run ``lp17-findings``

Not run here: the kit's extra DRC rules (run ``extra-drc-lp17``) and density.
