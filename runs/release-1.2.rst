Release 1.2: the 125 MHz grade at the release bars
==================================================

Run ``release-1.2`` is ``signoff run signoff/msr_top_g125.toml --release -j 6`` in a fresh clone of commit
b64d4e9, which holds the grade's record figures of run ``full-signoff-12`` in ``runs/signoff.csv``. In the
clone, ``make g125-layout`` first built the grade's layout, GDS and views in 14 minutes (DEF sha256
c02f4ddb..., as in runs ``full-signoff-12`` and ``g125-clock-schedule``). The release run started at 00:09
and took 75 minutes; for its first hour the extra DRC deck of run ``extra-drc-1.1-alone`` ran beside it on
one core. It ended::

    PASS  faults       11 of 11 items passed, 574 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_decode_latency_cycles=921 bench_lost_snapshots=0 bench_late_copies=0 ... synth_cells=62667 ...
             power_mw=29.15 period_ns=8 setup_slack_ns=0.095072 hold_slack_ns=0.081408 ...
    SIGNOFF PASS msr_top_g125: 32 passed; not applicable: frozen, levels

with ``release: true`` in its report and no check left out or not run. Among the 32 passed checks are
lock, rebuilt (4 of 4 committed views equal to the ones just built), bench (16 of 16 at 8.0 ns), coverage,
mutants, faults (11 of 11 planted faults caught), record (19 of 19 figures within the record of run
``full-signoff-12``), goals, slack (36 of 36), clocks, drc, lvs, antenna, power and ir. ``frozen`` is not
applicable (the grade is a new layout, not an ECO) and ``levels`` neither (no macro is a hardened block).
The run's notes are those of the whole runs: among them the kit's extra DRC rules are not run at this size,
density is not checked, the SRAM macros are black boxes, and 677 of 43,023 compare points of ``rtl`` rest
on random cycles instead of a proof.

Figures of the run, equal to those of run ``full-signoff-12``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, slow corner, 8.0 ns
     - +0.095 ns, ``smp_valid`` (input, 4.0 ns budget) to ``u_capture.cap_snap[15]``
   * - next setup class, history reads
     - +0.165 ns, ``u_hist0.u_macro`` to ``u_hist0.rd_data[26]``
   * - worst hold slack, fast corner
     - +0.081 ns, ``u_hist1.data_q[18]`` to ``u_hist1.u_macro``
   * - core_clk latency / skew at the registers (sign-off), port skew
     - 2.430 / 0.315 ns, 0.184 ns
   * - clock slew at typical
     - 64 ps
   * - power on the workload, typical corner
     - 29.15 mW (clock 9.82, sequential 14.14, combinational 4.86, macros 0.33)
   * - static drop, worst rail
     - 0.058% (0.697 mV)

Own checks of the grade
-----------------------

The same clone ran the grade's own checks of ``make signoff`` (``make GRADE=g125 ...``), one after the other,
in 12 minutes beside the release run::

    clock_report: 9 passed, 0 failed
    gated_share: 1 passed, 0 failed
    SCAN PASS
    check_floorplan: 786 passed, 0 failed
    check_targets: 11 passed, 0 failed
    bench4 reset: pass
    check_views: 0 of 3 corners failed
    check_rail_gaps: pass
    compare_lef: PASS, same outline, 310 pins and 65 supply shapes
    own checks of the grade: 0 of 9 failed

The clock report gives core_clk an insertion of 2.436 ns and a skew of 0.568 ns at every sink, macros
included, at the slow corner (history macros' clock pins from 1.869 ns, registers' mean 2.261 ns), and
88.5% of the flops (12,271 of 13,866) are behind clock gates.

The whole ``make signoff`` of the three layouts, with the grade's sign-off and own checks among them, is
run ``full-signoff-12`` (commit 215649e; b64d4e9 adds only documents, the record file, the grade's layout
picture and its file name in ``make picture``): ``signoff: 0 of 27 parts failed``.

Release 1.2 is commit b64d4e9, tagged ``v1.2``.
