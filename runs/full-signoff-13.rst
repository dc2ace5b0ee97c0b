Sign-off of release 1.3 and the 125 MHz grade together, from a clean clone
==========================================================================

Run ``full-signoff-13`` is ``make signoff SIGNOFF_CORES=7`` in a fresh clone of commit d469e73, with an
empty HOME, started at 10:07 and ended at 12:13 (126 minutes). ``SIGNOFF_CORES=7`` gave each of the two
sign-off runs seven of the machine's fifteen cores, so that the extra DRC deck of run ``extra-drc-lp`` kept a
core of its own beside them (the default is eight each).

It rebuilt both layouts from committed files, each with its GDS and views:

- release 1.3 (``GRADE=lp``): DEF sha256 c11e633c..., the same as in runs ``lp-signoff-1`` and ``release-1.3``;
  GDS at 10:10;
- the 125 MHz grade: DEF sha256 c02f4ddb..., the same as in runs ``full-signoff-12`` and ``release-1.2``;
  GDS at 10:23, views at 10:29.

With 37 GB of memory and 114 GB of disk free, the two sign-off runs went side by side (about 10:30 to 11:49),
and then the own checks of each layout. The verdict lines, in the order the make log prints them::

    SIGNOFF PASS msr_top_lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.3: 0 of 11 parts failed
    SIGNOFF PASS msr_top_g125: 32 passed; not applicable: frozen, levels
    signoff of the 125 MHz grade: 0 of 10 parts failed
    signoff: 0 of 21 parts failed

Both sign-off runs met the record of their layout (``record 19 of 19 items passed``). Their figures
(``figures:`` lines of the two logs) equal the recorded ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - 125 MHz grade
   * - power on the workload, typical corner
     - 17.419 mW (10.0 ns)
     - 29.15 mW (8.0 ns)
   * - worst setup slack, slow corner
     - +1.880 ns
     - +0.095 ns
   * - worst hold slack, fast corner
     - +0.076 ns
     - +0.081 ns
   * - cells after synthesis
     - 62,492
     - 62,667
   * - bench: decode latency, lost, late
     - 921 cycles, 0, 0
     - 921 cycles, 0, 0

Own checks of release 1.3 in this run: clock report (core_clk at 13,962 sinks, insertion 2.275 ns and skew
0.361 ns at the slow corner; ``clock_report: 9 passed, 0 failed``), gated share 13,629 of 14,036 flops
(97.1%), floorplan 786 passed, targets 11 passed, timing views 0 of 3 corners failed, rail gaps, drop-in
(same outline, 310 pins and 65 supply shapes as release 1.1's LEF), scan shift, four-state reset, and
``check_spares: 162 groups and 8 gates, 1490 cells listed``, 0 failed.

Not run here: ``make signoff-1.1`` (release 1.1's layouts were rebuilt unchanged at commit db3b8d2, run
``rebuild-1.1``), and the kit's extra DRC rules, which have runs of their own (``extra-drc-lp`` for this GDS).
