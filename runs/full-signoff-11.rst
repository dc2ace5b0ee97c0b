The whole run of both layouts at the last commit of release 1.1
===============================================================

Run ``full-signoff-11`` is ``make signoff`` in a fresh clone of commit 0eecc2c, which holds release 1.1
(commit 7510b50) with run records and the ``make eco-extra-drc`` target added. It is the run that run
``full-signoff-10`` could not finish cleanly, because three runs side by side filled the disk there. It
rebuilt the layout of releases 1.0 and 1.0.1 (DEF sha256 40cbd610..., as in runs ``full-signoff-8`` to
``-10``), the ECO on it (DEF sha256 a38b239d..., the same as the layout that the extra DRC rules read in
run ``extra-drc-1.1``), the GDS and views of both, ran both sign-off configurations side by side and then our
own checks of each layout. It took 118 minutes at six threads a run, with the extra DRC run going on one
core beside it; the free disk never fell below 60 GB. It ended::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    signoff of release 1.0: 0 of 8 parts failed
    SIGNOFF PASS msr_top-eco: 33 passed; not applicable: levels
    signoff of the 1.1 ECO: 0 of 9 parts failed
    signoff: 0 of 17 parts failed

Both runs caught the eleven planted faults (``faults 11 of 11``), and both compared their figures with their
records in ``runs/signoff.csv`` (``record 19 of 19``: release 1.0 against run ``full-signoff-5``, the ECO
against run ``full-signoff-9``).

Figures, the same as in runs ``full-signoff-8`` (1.0) and ``full-signoff-9`` (1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 / 1.0.1 layout
     - Release 1.1 (ECO)
   * - worst setup slack
     - +1.680 ns
     - +1.573 ns
   * - worst hold slack
     - +0.074 ns
     - +0.074 ns
   * - core_clk insertion and skew, slow corner (own report)
     - 2.206 / 0.421 ns
     - 2.209 / 0.425 ns
   * - power on the workload
     - 23.307 mW
     - 23.318 mW
   * - view check, worst of 550 figures (slow, typical, fast)
     - +1.4, +1.0, +1.0 ps
     - +1.4, +1.0, +1.0 ps
   * - longest Metal1 rail stretch to a via (own report)
     - not run (the 1.0 layout misses it, run ``full-signoff-9``)
     - VDD 75.6 um, VSS 75.6 um between vias; limit 75.6: pass
   * - ECO goals
     - not applicable
     - ``goals 10 of 10``, nets_rerouted = 2081

Our own checks of each layout, in both: clock report 9 of 9, gated share, scan shift (SCAN PASS), floorplan
786 of 786, targets 11 of 11, bench4 reset, the views at three corners, and for the ECO the rail gaps.

Left out by both runs: the kit's extra DRC rules (run on their own, ``extra-drc`` for 1.0 and
``extra-drc-1.1`` for the ECO), its density rules, glitch power and the inside of the SRAM macros.
