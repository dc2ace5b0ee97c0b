The kit's extra DRC rules on the release GDS
============================================

Run ``extra-drc``: ``signoff run signoff/msr_top.extra.toml --only drc`` (``make signoff-extra-drc``) on
the GDS of the release layout. The whole run leaves the kit's extra rules out at this size, so this second
configuration turns them on and runs the drc check alone. It read the GDS that the flow wrote at commit
eeca87f; the same layout rebuilt at commits bc25a1c and 7f85ea2 (release 1.0) has a byte-identical DEF and
a GDS of identical content (compared shape by shape with KLayout's layout diff; only the file's time stamp
differs).

It took 2 hours 51 minutes, most of it in the extra rules, which run flat on one core (9,757 s and 8.3 GB).
It ended::

    PASS  drc          3 of 3 items passed, 10234 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

and the deck's own log::

    Number of DRC errors for maximum rule set: 0

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
   * - main rules (front end, back end, wells)
     - 590
     - 0
   * - extra rules (maximal set)
     - 272
     - 0

Nothing was found, so nothing needed a fix. The SRAM macros are the kit's and were not checked inside, and
the density rules were not run.
