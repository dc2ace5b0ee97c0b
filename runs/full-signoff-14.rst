Sign-off of releases 1.3 and 1.4 together, from a clean clone
=============================================================

Run ``full-signoff-14`` is ``make signoff SIGNOFF_CORES=7 G125LP_SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 5b7abeb, with an empty HOME, started at 21:31 and ended at 22:29 (58 minutes). Each sign-off run
had seven of the machine's fifteen cores, and the extra DRC deck of run ``extra-drc-g125-lp`` kept one core
beside them. Release 1.4's run had the release bars on.

It rebuilt both layouts from committed files, each with its GDS and views, in about 12 minutes:

- release 1.3 (``GRADE=lp``): DEF sha256 c11e633c..., the same as in runs ``lp-signoff-1``, ``release-1.3``
  and ``full-signoff-13``;
- release 1.4 (``GRADE=g125-lp``): DEF sha256 f8b2e207..., the same as in run ``g125-lp-signoff-1``.

With 37 GB of memory and 104 GB of disk free, the two sign-off runs went side by side (about 21:43 to
22:19), and then the own checks of each layout. The verdict lines, in the order the make log prints them::

    SIGNOFF PASS msr_top_lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.3: 0 of 11 parts failed
    SIGNOFF PASS msr_top_g125-lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.4: 0 of 11 parts failed
    signoff: 0 of 22 parts failed

Release 1.4's run was at the release bars (``"release": true`` in its report): mutants 28 of 30 and 20 of
20, all eleven faults caught, and the record of run ``g125-lp-signoff-1`` met (``record 19 of 19 items
passed``). Release 1.3's run met its record too. The figures of both equal the recorded ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - power on the workload, typical corner
     - 17.419 mW (10.0 ns)
     - 20.739 mW (8.0 ns)
   * - worst setup slack, slow corner
     - +1.880 ns
     - +0.118 ns
   * - worst hold slack, fast corner
     - +0.076 ns
     - +0.078 ns
   * - cells after synthesis
     - 62,492
     - 62,475
   * - bench: decode latency, lost, late
     - 921 cycles, 0, 0
     - 921 cycles, 0, 0

Own checks of each layout in this run, the same for both: clock report ``9 passed, 0 failed``, gated share
97.1%, scan shift through all eight chains, floorplan 786 passed, targets 11 passed, four-state reset, timing
views 0 of 3 corners failed, rail gaps, drop-in (same outline, 310 pins and 65 supply shapes as release
1.1's LEF), and ``check_spares: 162 groups and 8 gates, 1490 cells listed``, 0 failed.

In another fresh clone of the same commit, ``make g125-layout`` rebuilt release 1.2 in 6 minutes and ``make
gds eco-gds`` releases 1.0.1 and 1.1 in 2 (run ``rebuild-14``), with their DEFs unchanged: c02f4ddb,
40cbd610 and a38b239d.

In that clone ``make signoff-1.2 SIGNOFF_CORES=8`` then signed off release 1.2 on its rebuilt layout in 36
minutes (run ``signoff-1.2-14``, 22:53 to 23:29)::

    SIGNOFF PASS msr_top_g125: 32 passed; not applicable: frozen, levels
    signoff-1.2: 0 of 10 parts failed

Not run here: ``make signoff-1.1``, and the kit's extra DRC rules, which have runs of their own
(``extra-drc-g125-lp`` for the 1.4 GDS).
