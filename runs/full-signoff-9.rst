Release 1.1: the whole run of both layouts, with the ECO's figures recorded
===========================================================================

Run ``full-signoff-9`` is ``make signoff ECO_SIGNOFF_FLAGS=--record`` in a fresh clone of commit 98f4a6f. It
rebuilt the layout of release 1.0.1 (the same DEF as before), the ECO of release 1.1 on it, the GDS and the
views of both, ran the two sign-off configurations side by side and then our own checks of each layout, in
74 minutes at six threads a run and at most 9 GB. It ended::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    signoff of release 1.0: 0 of 8 parts failed
    SIGNOFF PASS msr_top-eco: 32 passed; not applicable: levels, record
    signoff of the 1.1 ECO: 0 of 9 parts failed
    signoff: 0 of 17 parts failed

The ECO's run wrote its 17 figures to ``runs/signoff.csv`` as the record of ``msr_top-eco``, and the base
run compared its figures with the record of run ``full-signoff-5``. Both caught the eleven planted faults.

Our own checks of the ECO layout::

    clock_report: 9 passed, 0 failed
    core_clk insertion, slow (ns)              at most 2.7      2.209      pass
    core_clk skew, slow (ns)                   at most 0.6      0.425      pass
    gated_share: 1 passed, 0 failed
    SCAN PASS
    check_floorplan: 786 passed, 0 failed
    check_targets: 11 passed, 0 failed
    bench4 reset: pass
    check_views: 0 of 3 corners failed
    VDD   219 rails,  5424 vias, 0 rails without one; between vias 75.600 (...); to an end 75.600 (y = 1315.440); limit 75.6: PASS
    VSS   220 rails,  5668 vias, 0 rails without one; between vias 75.600 (...); to an end 46.120 (y = 865.620); limit 75.6: PASS
    check_rail_gaps: pass

The ECO's figures equal those of run ``eco-trial`` and are given with their cause in ``runs/eco-rail-vias.rst``:
setup +1.573 ns, hold +0.074 ns, static drop 0.053% on VDD and 0.030% on VSS, 2,081 nets rerouted and no cell
added, removed, moved or resized. The goals of the ECO pass::

    ir_drop_pct      0.05275 (at most 1.546)
    cells_added      0 (at most 0)
    cells_removed    0 (at most 0)
    cells_moved      0 (at most 0)
    cells_resized    0 (at most 0)
    nets_rerouted = 2081, with no bound

Left out by both runs: the kit's extra DRC rules (the ECO's GDS was not run through them), its density rules,
glitch power and the inside of the SRAM macros.
