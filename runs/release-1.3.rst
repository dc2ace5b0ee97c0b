Release 1.3 at the release bars
===============================

Run ``release-1.3`` signs off release 1.3, the low-power base, at the release bars. In a fresh clone of
commit db3b8d2 with an empty HOME, ``make lp-layout`` rebuilt the base in 11 minutes (DEF sha256
c11e633c..., the layout of run ``lp-signoff-1``), and ``signoff run signoff/msr_top_lp.toml --release -j 8``
ended after 57 minutes::

    SIGNOFF PASS msr_top_lp: 32 passed; not applicable: frozen, levels
    figures: bench_decode_latency_cycles=921 bench_lost_snapshots=0 bench_late_copies=0 ...

Its report gives ``release: true`` and no check left out or not run. With the release bars on, the eleven
planted faults were all caught (``faults 11 of 11``, seven of them with the base's own patches), the run's
main figures met the record that run ``lp-signoff-1`` wrote into ``runs/signoff.csv`` (``record 19 of 19``),
the goals held the power on the workload at 17.419 mW against the bound of 18.6 mW (``goals 6 of 6``), and
the bench caught 28 of 30 mutants and 20 of 20 in control logic. The figures equal those of ``lp-signoff-1``:
setup +1.880 ns, hold +0.076 ns, power 17.419 mW.

The kit's extra DRC rules were left out, as sign-off leaves them out of a whole run of over 10,000 cells
(its note), and density was not checked. The kit's extra rules ran on the 125 MHz grade's GDS beside this
run (run ``extra-drc-g125``) and have not run on the GDS of release 1.3. The rtl check's proof is not full:
680 of 43,023 compare points rest on 20,000 random cycles, as in earlier releases. The whole ``make
signoff`` of release 1.3 and the grade together has not yet run from a clean clone.
