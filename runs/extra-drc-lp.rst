The kit's extra DRC rules on the GDS of release 1.3: no marker
==============================================================

Run ``extra-drc-lp`` is ``make lp-extra-drc``: ``signoff run signoff/msr_top_lp.extra.toml --only drc`` on
release 1.3's GDS, in the configuration of runs ``extra-drc``, ``extra-drc-1.1-alone`` and ``extra-drc-g125``,
with ``msr_top``'s limits and ``patience = 3``. It ran in a fresh clone of commit d469e73 with an empty HOME,
started at 10:07 and ended at 13:58. The make call first rebuilt the layout from committed files (DEF sha256
c11e633c..., the same as in runs ``lp-signoff-1``, ``release-1.3`` and ``full-signoff-13``; GDS at 10:10).
Sign-off's verdict on its one part::

    PASS  drc          3 of 3 items passed, 13637 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck's own log ends::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 13043.69 seconds

Its report database holds the 272 categories of the extra rules with no marker (no item) in any, beside the
main rules (front end, back end and wells), whose logs show no error either. The extra deck ran on one core for
217 minutes; for the first two hours run ``full-signoff-13`` (two sign-off runs of seven cores each) went
beside it, and nothing else.

Not run: the kit's density rules (fill is left to the top). The SRAM macros are the kit's and are not checked
inside, as in every DRC run of the project.
