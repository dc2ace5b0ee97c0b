A release candidate: the whole run and the release bars
=======================================================

Runs ``full-signoff-6`` and ``release-candidate-1``, both in one fresh clone of commit bc25a1c, which adds the
record of run ``full-signoff-5`` and the fault ``cap_snap_not_reset`` to the tree of that run. ``make gds
views`` rebuilt the layout and the views, byte for byte the same DEF, LEF and Liberty as in run
``full-signoff-5`` (the GDS differs only in its time stamp). Then ``make signoff`` (``full-signoff-6``) and
``signoff run signoff/msr_top.toml --release`` (``release-candidate-1``) ran side by side on that build, in 53 and 47
minutes. Both ended::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels

The release report has ``release: true`` and nothing open, pending or left out. Here the clone lay beside
the locked limits, so ``lock`` passed, and ``record`` compared every figure with ``runs/signoff.csv`` of run
``full-signoff-5`` (19 of 19 within 2%). ``faults`` caught all eleven planted faults, the review's ten and
``cap_snap_not_reset``. The figures are those of run ``full-signoff-5``, as the record check shows.

``make signoff`` then ran our own checks on the same layout, with the same results as in run
``full-signoff-5``::

    clock_report: 9 passed, 0 failed
    gated_share: 1 passed, 0 failed
    SCAN PASS
    check_floorplan: 786 passed, 0 failed
    check_targets: 11 passed, 0 failed
    bench4 reset: pass
    check_views: 3 of 3 corners failed
    signoff: 1 of 8 parts failed

The timing-view check fails on the ``smp_valid`` hold figure alone, as in run ``full-signoff-5``, whose
record gives the cause. It stays in ``make signoff`` as a listed miss.

Left out by both runs: the kit's extra DRC rules (run on their own, see the README), its density rules,
glitch power and the inside of the SRAM macros.

The assertion that at most 45 candidate slots are busy (specification, section Slot occupancy) came after
this pair of runs (commit 1cd47ff), so release 1.0 was signed off again on the commit that holds it
(``runs/release-1.0.rst``).

