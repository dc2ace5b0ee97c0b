The kit's extra DRC rules on the GDS of the 125 MHz grade: no marker
====================================================================

Run ``extra-drc-g125`` is ``make g125-extra-drc``: ``signoff run signoff/msr_top_g125.extra.toml --only drc``
on the grade's GDS (DEF sha256 c02f4ddb..., the layout of runs ``full-signoff-12`` and ``release-1.2``), in
the configuration that runs ``extra-drc`` and ``extra-drc-1.1-alone`` used for releases 1.0 and 1.1, with
the grade's limits and ``patience = 3``. It was the first run of the session, started at 02:05 from the
working tree over commit 8a5f01c (the configuration and target land with commit 11daf10), and ended at
07:03::

    PASS  drc          3 of 3 items passed, 17877 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck's own log ends::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 17018.87 seconds

Its report database holds the 272 categories of the extra rules with no marker in any, beside the main
rules (front end, back end and wells), which pass in every whole run. The GDS held every shape of the
database. The deck ran on one core for 284 minutes. For most of that time one or two other runs went beside
it (layouts, mutation runs and the sign-off runs ``lp-signoff-1`` and ``release-1.3`` of release 1.3, a rebuild
of release 1.1 and a CI run), at times three, and it still ended well inside its nine hours.

Not run: the kit's density rules (fill is left to the top), and the extra rules on the GDS of release 1.3.
