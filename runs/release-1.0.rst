Release 1.0: the whole run and the release bars
===============================================

Runs ``full-signoff-7`` and ``release-1.0``, both in one fresh clone of commit 7f85ea2, which adds the
assertion on the candidate slots (commit 1cd47ff) to the tree of run ``release-candidate-1``. ``make gds
views`` rebuilt the layout and the views: synthesis gave the same netlist, and the DEF, the LEF and the three
Liberty files came out byte for byte as in run ``full-signoff-5``, the GDS with the same content. Then ``make
signoff`` (``full-signoff-7``) and ``signoff run signoff/msr_top.toml --release`` (``release-1.0``) ran side by
side on that build, in 50 and 43 minutes. ``make signoff`` ended::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    signoff: 1 of 8 parts failed

and the release run::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels

The release report has ``release: true`` and nothing open, pending or left out. The clone lay beside the
locked limits, so ``lock`` passed, and ``record`` compared every figure with ``runs/signoff.csv`` of run
``full-signoff-5`` (19 of 19 within 2%). ``faults`` caught all eleven planted faults, the review's ten and
``cap_snap_not_reset``. The figures are those of run ``full-signoff-5``, as the record check shows.

Our own checks in ``make signoff``, on the same layout::

    clock_report: 9 passed, 0 failed
    gated_share: 1 passed, 0 failed
    SCAN PASS
    check_floorplan: 786 passed, 0 failed
    check_targets: 11 passed, 0 failed
    bench4 reset: pass
    check_views: 3 of 3 corners failed

The timing-view check fails on the ``smp_valid`` hold figure alone, as in run ``full-signoff-5``, whose
record gives the cause. It stays in ``make signoff`` as a listed miss.

Left out by both runs: the kit's extra DRC rules (run on their own in run ``extra-drc``, no marker), its
density rules, glitch power and the inside of the SRAM macros.
