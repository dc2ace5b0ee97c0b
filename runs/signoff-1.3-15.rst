Release 1.3 signed off alone at release 1.5's head
==================================================

Run ``signoff-1.3-15`` is ``make signoff-1.3 SIGNOFF_CORES=7`` in a fresh clone of commit ca9c243 with an
empty HOME, from 04:17 to 05:05 (48 minutes). It built release 1.3's layout from its sources (DEF sha256
c11e633c, unchanged), ran its sign-off configuration whole and then its own checks::

    SIGNOFF PASS msr_top_lp: 32 passed; not applicable: frozen, levels
    signoff-1.3: 0 of 11 parts failed

For its first minutes the own checks of run ``full-signoff-15`` went beside it, and the CI run of commit
ca9c243 for 20 minutes. Its figures are those of run ``lp-signoff-1``: worst setup slack +1.880 ns, worst
hold slack +0.076 ns, 17.42 mW on the workload.
