make signoff of releases 1.5 and 1.4 from a clean clone, with release 1.5 at the release bars
============================================================================================

Run ``full-signoff-15`` is ``make signoff SIGNOFF_CORES=7 LPECO_SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 9064ed3 with an empty HOME, started at 03:19. It built release 1.3's layout from its sources, the
reference netlist of release 1.5 (release 1.3's synthesized netlist with the fixes), the ECO on release 1.3's
routed database, release 1.5's GDS and views, and release 1.4's layout, GDS and views; ran release 1.5's
sign-off with ``--release`` beside release 1.4's whole sign-off; then every own check of each.

.. list-table:: DEF sha256 of the rebuilt layouts
   :header-rows: 1

   * - Layout
     - DEF
   * - release 1.3 (the ECO's base)
     - c11e633c, unchanged
   * - release 1.5
     - 451a7590, as in runs ``lp-eco-1`` and ``lp-eco-signoff-1``
   * - release 1.4
     - f8b2e207, unchanged

The ECO stage printed, as in run ``lp-eco-1``::

    synth patch: 25 cells added to the synthesized netlist
    eco: 39 spare cells used, 111 nets routed again
    eco: global route of the changed nets, 0 congestion markers on them, 2 in the report
    detailed route: 0 violations

The verdicts::

    SIGNOFF PASS msr_top_lp-eco: 33 passed; not applicable: levels
    signoff of release 1.5: 0 of 16 parts failed
    SIGNOFF PASS msr_top_g125-lp: 32 passed; not applicable: frozen, levels
    signoff of release 1.4: 0 of 11 parts failed
    signoff: 0 of 27 parts failed

Release 1.5's run had the release bars on (``"release": true`` in its report), with ``tb/pending`` empty. It
caught all 13 faults (the four re-cut on release 1.5's sources, ``cap_snap_not_reset`` on its four-state
run, ``fr1_fix_undone`` and ``fr2_fix_undone`` among them), met the record of run ``lp-eco-signoff-1`` (19
of 19), and passed ``equiv`` against the new reference (6 of 6 items, 188 s) and ``frozen`` (11 of 11: no
change in ports, clock tree, placement, base layers, pins, pin order, outline and TopVia1 to TopMetal2;
cells added, removed, moved and resized 0; 115 nets rerouted). Its figures equal those of run
``lp-eco-signoff-1``: 17.42 mW on the workload, worst setup slack +1.880 ns (``u_hist2.u_macro`` into
``u_hist2.rd_data[27]``) and worst hold slack +0.076 ns (fast corner, ``u_cand_mgr.g_slicer[0].g_entry[3].level_q[0]``
into the scan input of ``g_slicer[0].u_slicer.member_beam_sel[0]``), mutants 28 of 30 and 20 of 20.

Release 1.5's 16 parts are its sign-off run, release 1.3's ten own checks on the ECO's layout (clock report:
insertion 2.275 ns and skew 0.361 ns at the slow corner over 13,962 sinks; gated share 97.1%; scan shift
through all eight chains; floorplan 786 items; targets 11 of 11; four-state reset; timing views 0 of 3
corners failed; rail gaps; drop-in, 310 pins and 65 supply shapes; spare check with the 39 used spares
listed, 0 failed), and five tests::

    lp-eco-fr1-test: FR1 PASS: 3 entries left in the cycle that the merge freed their slot, every slot taken again
    lp-eco-fr2-test: BENCH PASS, run merge on eco/msr_top_lp/cases
    lp-eco-equiv: the ECO's netlist is proved equal to release 1.5's RTL
    lp-eco-equiv-synth: the patched synthesized netlist is proved equal to release 1.5's RTL
    equiv_points: 25 registers differ, 25 listed, 0 failed

Release 1.4's run and own checks gave the figures of run ``g125-lp-signoff-1``.

The run took 81 minutes, from 03:19 to 04:39: layouts, reference netlist, ECO and views about 17, the two
sign-off runs side by side about 45 (release 1.4's ended six minutes before release 1.5's), and the own
checks of both about 18. The kit's
extra DRC deck (run ``extra-drc-lp-eco``) had ended before the sign-off runs began; the rebuild of releases
1.2 and 1.1 (run ``rebuild-15``) went beside the layout stages, and release 1.3's own sign-off (run
``signoff-1.3-15``) beside the last ten minutes of the sign-off runs and the own checks.
