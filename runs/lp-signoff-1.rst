Whole sign-off of release 1.3, the low-power base
=================================================

Run ``lp-signoff-1`` is the release 1.3 part of ``make signoff``, run by hand in a fresh clone of commit
11daf10 with an empty HOME: ``make lp-layout`` (layout, GDS and views in 14 minutes on six threads, DEF
sha256 c11e633c..., the same as in the working tree that made the committed views), the supply feed points
from that DEF (``signoff/msr_top.power.toml`` unchanged), then ``signoff run signoff/msr_top_lp.toml -j 8
--record`` (54 minutes) and the base's own checks. The grade's half of ``make signoff`` did not run here,
because the kit's extra DRC rules were running on the grade's GDS on one core (run ``extra-drc-g125``)
and were to have at most one other run beside them.

Sign-off
--------

::

    SIGNOFF PASS msr_top_lp: 31 passed; not applicable: frozen, levels, record
    figures: ... synth_cells=62492 cell_area_um2=1.5361e+06 power_mw=17.419 period_ns=10
             setup_slack_ns=1.8798 hold_slack_ns=0.075706 timed_endpoints=60624 exceptions=16 ...

``record`` is not applicable in a run that writes the record: its 17 figures went into ``runs/signoff.csv``
as rows of ``msr_top_lp``. The bench caught 28 of 30 mutants and 20 of 20 in control logic, all eleven
planted faults were caught (seven with the patches of ``tests/faults/lp``), and the goals check held the
power at 17.419 mW against its bound of 18.6 mW.

.. list-table:: Main figures (run ``lp-signoff-1``) beside release 1.1 (run ``full-signoff-12``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - worst setup slack, slow corner
     - +1.573 ns
     - +1.880 ns, ``u_hist2.u_macro`` into ``u_hist2.rd_data[27]``
   * - worst hold slack, fast corner
     - +0.074 ns
     - +0.076 ns, ``u_cand_mgr.g_slicer[0].g_entry[3].level_q[0]`` into
       ``g_slicer[0].u_slicer.member_beam_sel[0]``
   * - ``core_clk`` latency and skew (sign-off)
     - 2.276 and 0.309 ns
     - 2.337 and 0.217 ns, port registers within 0.069 ns of the mean
   * - power on the workload, typical corner
     - 23.318 mW
     - 17.419 mW (clock network 6.679, registers 6.587, logic 3.886, macros 0.266)
   * - energy of the workload
     - 30,298 nJ
     - 22,633 nJ
   * - static drop, worst rail
     - 0.053%
     - 0.028% (0.34 mV)
   * - cells after synthesis, placed
     - 62,462 and 76,259
     - 62,492 and 79,521 (1,490 of them in the spare groups)
   * - cell area
     - 1,489,965 um2
     - 1,536,129 um2 (57.3% of the core with the macros)
   * - wire length
     - 4,581,690 um
     - 4,663,602 um

Own checks
----------

In the same clone, each own check of the base through ``make GRADE=lp`` (as ``make signoff`` runs them)::

    clock-report 142 s: clock_report: 9 passed, 0 failed
    gated-share 10 s: gated_share: 1 passed, 0 failed
    scan-shift 86 s: 8 chains shifted, 0 timing-check violations
    floorplan-final 27 s: check_floorplan: 786 passed, 0 failed
    check-targets 0 s: check_targets: 11 passed, 0 failed
    bench4-reset 3 s: bench4 reset: pass
    check-views 262 s: check_views: 0 of 3 corners failed
    check-rail-gaps 1 s: check_rail_gaps: pass
    check-drop-in 2 s: compare_lef: PASS, same outline, 310 pins and 65 supply shapes
    check-spares 12 s: check_spares: 162 groups and 8 gates, 1490 cells listed, 0 failed

So release 1.3 passed 11 of 11 parts: the sign-off run and the ten own checks. The clock report gives, at
the slow corner over all 13,962 ``core_clk`` sinks (macros and spare flops included), an insertion delay of
2.275 ns and a skew of 0.361 ns, with the farthest of the 356 port registers 0.071 ns from the registers'
mean. 13,629 of 14,036 flops (97.1%) are behind a clock gate. ``check-spares-test`` showed the spare check
failing on a missing spare, a loaded spare output and a missing layout in the working tree.

Release 1.1 at this release's head
----------------------------------

In another fresh clone, of commit db3b8d2, ``make eco-gds`` rebuilt the layout of releases 1.0 and 1.0.1 and
the ECO of release 1.1 in 3 minutes, with their DEFs unchanged (sha256 40cbd610... and a38b239d..., as in
run ``full-signoff-12``). The changes of release 1.3 leave the older layouts' inputs as they were.

Not run
-------

The kit's extra DRC rules (not in the whole run at this size) and its density rules were not run on this
GDS. The layout started detailed routing from a global route with 18 tracks of overflow, which the base's
settings allow (run record ``power-1.3-changes``, Routing); the detailed route ended with no violation.
