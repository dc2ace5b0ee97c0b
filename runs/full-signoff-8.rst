Release 1.0.1: the whole run with the timing views rebuilt
==========================================================

Run ``full-signoff-8`` is ``make signoff`` in a fresh clone of commit 3d0853b, which rebuilds the Liberty
views with each gate input timed on its own (run ``views-inputs-alone``) and empties ``signoff/pending``.
The layout is that of release 1.0: the flow rebuilt the same DEF, and the LEF came out unchanged. The run
took 81 minutes beside two other runs, and ended::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    clock_report: 9 passed, 0 failed
    gated_share: 1 passed, 0 failed
    SCAN PASS
    check_floorplan: 786 passed, 0 failed
    check_targets: 11 passed, 0 failed
    bench4 reset: pass
    check_views: 0 of 3 corners failed
    signoff: 0 of 8 parts failed

``lock`` passed, ``record`` compared every figure with ``runs/signoff.csv`` of run ``full-signoff-5`` and
found them within 2%, and ``rebuilt`` held the new Liberty views equal to the committed ones. ``faults``
caught all eleven planted faults. The figures are those of release 1.0: setup +1.680 ns, hold +0.074 ns,
static drop 1.55%, 62,462 cells after synthesis and 76,259 placed.

The view check at each corner::

    check_timing_views: slow, 550 figures, the worst differs by +1.4 ps (apb_penable setup apb_clk), 0 over the margin
    check_timing_views: typical, 550 figures, the worst differs by +1.0 ps (apb_penable setup apb_clk), 0 over the margin
    check_timing_views: fast, 550 figures, the worst differs by +1.0 ps (apb_penable setup apb_clk), 0 over the margin

The pending row and the release bars
------------------------------------

Before the cause was found, the failing view check stood in ``signoff/pending`` as the row ``check_views``
(commit 5d12b3e). Run ``release-with-row``, ``signoff run signoff/msr_top.toml --release`` in a fresh clone of
that commit, ended::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels

with ``release: true`` in its report and no word of the row. The command judges only rows of its own keys, so
a row of one of our own checks does not stop a release. Whether the block is signed off then rests on our own
checks, which ``make signoff`` runs. In run ``full-signoff-8`` all of them pass.

Left out, as in release 1.0: the kit's extra DRC rules (run ``extra-drc``), its density rules, glitch power
and the inside of the SRAM macros.
