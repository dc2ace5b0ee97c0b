The kit's extra DRC rules on the GDS of release 1.1: no marker
==============================================================

First attempt
-------------

Run ``extra-drc-1.1``: ``make eco-extra-drc``, which runs ``signoff run signoff/msr_top.extra.toml --only drc``
on the GDS of the 1.1 ECO (DEF sha256 a38b239d..., the layout of runs ``full-signoff-9`` and ``-11``), in the
same configuration that run ``extra-drc`` used on the 1.0 GDS. It was started from the files of commit 0eecc2c,
which adds the target, and ran from 10:40 to 13:51, while run ``full-signoff-11`` took twelve
of the machine's fifteen cores beside it. It ended::

    ERROR drc          2 of 3 items passed, 11466 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF FAIL msr_top (not signed off): 0 passed; failed: drc; not run: ...

The two items that passed compare the GDS with the database (no shape missing, no cell different). The
deck run itself timed out, so this run says nothing about the extra rules on the 1.1 GDS: it is not a pass.
The main rules (front end, back end, wells) are part of every whole run and passed on the same GDS in
runs ``full-signoff-9`` and ``-11``.

The extra rules run flat on one core. On the 1.0 GDS they took 9,757 s (163 minutes, run ``extra-drc``), under
the default time-out of 180 minutes; the 1.1 GDS has 1,607 more via stacks of ten cuts on four cut layers,
and the machine was loaded. ``signoff/msr_top.extra.toml`` now sets ``patience = 3``, which gives the deck
nine hours. A run with it (``make eco-extra-drc``, output in ``build/signoff/extra-drc-eco2``) was started at
13:45 and had not ended when this record was written; a stop of the session ends it.

Open: the kit's extra DRC rules on the 1.1 GDS, about three hours on a quiet machine.

Second attempt
--------------

Run ``extra-drc-1.1-patience``: ``make eco-extra-drc`` with ``patience = 3``, started at 14:25 as the first
run of the next session, on the same GDS (the ECO's DEF rebuilt as sha256 a38b239d..., its build reused).
It was not alone on the machine for long: from 14:35 the 125 MHz grade's layouts ran beside it at six
threads, and from 16:30 a whole ``make signoff`` of three layouts and a grade sign-off run. The wells,
front-end and back-end decks of the same run passed with no marker (655, 1,041 and 967 s). The extra deck
(``sg13g2_maximal.drc``, one core) started at 14:36 and had written no line of its log when the session
had to end, after more than five hours of run time, so the stop ended it without a verdict.

The deck runs on one core and slows down with every run beside it, so the next attempt was made with the
machine to itself.


Third attempt
-------------

Run ``extra-drc-1.1-alone``: ``make eco-extra-drc`` (``patience = 3``) in the working tree at commit b64d4e9,
started at 20:28 as the first run of a session. The target first rebuilt the layout of release 1.0 and the
ECO on it (DEF sha256 40cbd610... and a38b239d..., as in every run since ``full-signoff-8``), and wrote the
ECO's GDS afresh. The deck runs began at 20:43. The wells, front-end and back-end decks ran beside the extra
deck and ended by 21:22; from then on the extra deck ran alone on the machine until 00:09, when the grade's
run at the release bars (run ``release-1.2``) was started beside it, so its last hour shared the machine. It
ended::

    PASS  drc          3 of 3 items passed, 16822 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

and the extra deck's own log::

    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 16078.59 seconds

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules (categories in its report)
     - Markers
   * - wells
     - 9
     - 0
   * - front end
     - 41
     - 0
   * - back end
     - 540
     - 0
   * - extra rules (maximal set)
     - 272
     - 0

The extra deck took 268 minutes and 8.2 GB, against 163 minutes on the 1.0 GDS (run ``extra-drc``); the
1.1 GDS has the 1,607 via stacks more, and the deck shared the machine for its last hour. No marker was
found on any deck, so nothing needed a fix: the kit's extra rules pass on the GDS of release 1.1. As on
1.0, the SRAM macros are the kit's and were not checked inside, and the density rules were not run (the
block leaves fill to the top).
