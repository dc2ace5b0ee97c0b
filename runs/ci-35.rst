CI jobs side by side
====================

Run ``ci-34`` ran ``.ci/run`` in a clean clone of commit 907e6e2 with an empty HOME, and passed in 40.6
minutes. Its function job ran four parts one after the other: release 1.0's ``--only
lock,design,bench,coverage,mutants``, the bench at the 125 MHz grade's period, release 1.7's ``--only
design,bench,coverage,mutants`` and ``make findings-tests``. The layout job beside it was done after 9
minutes, so for the other 31 minutes the function job ran alone on its eight threads.

Commit ba3e0f3 splits the function job in three, so that ``make ci`` runs four jobs side by side: release 1.0
with the grade's bench after it, release 1.7, the findings' tests, and the layout. Each sign-off run keeps its
own ``--out`` folder and the findings' tests build in ``build/findings``, so the jobs share no files. Run
``ci-35`` is ``.ci/run`` in a clean clone of ba3e0f3 with an empty HOME, on this machine's 15 cores, with the
extra DRC rules of run ``extra-drc-lp17-2`` on one core beside it::

    findings-tests: 7 passed, 0 failed
    PASS  mutants      2 of 2 items passed, 1059 s      (release 1.7)
    PASS  mutants      2 of 2 items passed, 1075 s      (release 1.0)
    PASS  bench        16 of 16 items passed, 134 s     (125 MHz grade)
    ci: 6 passed, 0 failed
    real	20m29.003s

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Jobs side by side
     - Mutation runs (1.0, 1.7)
     - Wall time
   * - ``ci-34``
     - 907e6e2
     - 2
     - 851 s, 783 s
     - 40.6 min
   * - ``ci-35``
     - ba3e0f3
     - 4
     - 1,075 s, 1,059 s
     - 20.5 min

Each mutation run takes about a quarter longer when the two share the cores, and they now set the time, half
a minute over the aim of 20 minutes. Run ``ci-36``, the same in a clean clone of commit ba0f925 with nothing
beside it, passed in 19.4 minutes (``real 19m21.448s``). On a machine with fewer cores the four jobs would compete more, and that
has not been run. In both runs the lock check of release 1.0 was not applicable, since it had nothing to
compare in the clone's folder. ``signoff lock`` in the working checkout passes.
