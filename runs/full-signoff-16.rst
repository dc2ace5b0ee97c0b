Release 1.6 signed off by make signoff in a clean clone, at the release bars
===========================================================================

Run ``full-signoff-16`` cloned commit 3037d83 afresh, linked ``build/`` to an empty cache folder and ran,
with an empty HOME::

    make signoff SIGNOFF_CORES=8 LP_SIGNOFF_FLAGS=--release

It started at 21:13 and ended at 23:07 (114 minutes), with the CI run of the same commit (``ci-30``) and the
kit's extra DRC rules (``extra-drc-lp16``) beside it for most of that time, so the figures of time are
longer than alone. The layout came out byte-identical to run ``lp16-signoff-1``'s (DEF sha256 25ca72fa).

::

    PASS  faults       15 of 15 items passed, 1358 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS msr_top_lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.6: 0 of 15 parts failed

The report has ``"release": true``, ``tb/pending`` is empty, and the record of run ``lp16-signoff-1`` was
met (19 of 19 figures): setup +1.275 ns, hold +0.073 ns, 17.245 mW, 921 cycles of decode latency, no lost
snapshot and no late copy on the workload.

Own parts, each passed:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - clock report
     - slow corner: 13,992 sinks, insertion 2.265 ns, skew 0.366 ns
   * - gated share
     - 13,649 of 14,066 flops (97.0%)
   * - scan shift
     - ``SCAN PASS``, all eight chains
   * - floorplan
     - 786 passed, 0 failed
   * - targets
     - 11 passed, 0 failed
   * - four-state reset
     - ``bench4 reset: pass``
   * - timing views
     - 0 of 3 corners failed
   * - rail gaps
     - pass
   * - drop-in against release 1.1's LEF
     - same outline, 310 pins and 65 supply shapes
   * - spare cells
     - 162 groups and 8 gates, 1,490 cells, 0 failed
   * - ``fr1-test``, ``fr2-test``, ``merge-age-test``, ``repeat-test``
     - all four pass, as in run ``lp16-findings``

Not run here: the kit's extra DRC rules (run ``extra-drc-lp16``) and density.
