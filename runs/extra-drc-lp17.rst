The kit's extra DRC rules on the GDS of release 1.7: no marker
==============================================================

Run ``extra-drc-lp17-2`` is ``make lp-extra-drc``: ``signoff run signoff/msr_top_lp.extra.toml --only drc``
on release 1.7's GDS, in the configuration of the earlier extra DRC runs. It ran in the work tree of commit
e1ca363 on the layout of commit 35a5837 (DEF sha256 0ed4e13e, the DEF of runs ``lp17-signoff-1`` and
``full-signoff-17``), whose GDS was up to date, so make streamed none. It started at 14:44 and ended at
19:05. Sign-off's verdict on its one part::

    PASS  drc          3 of 3 items passed, 15660 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck's own log ends::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 14987.89 seconds

Its report database holds the 272 categories of the extra rules with no item in any, and the logs of the main
rules (front end 734 s, back end 768 s, wells 614 s) show no error.

The extra deck ran on one core for 250 minutes. CI runs ``ci-34`` and ``ci-35`` went beside it for its first
70 minutes, and nothing else after that. Release 1.5's GDS took 109 minutes in the same deck and release 1.3's
217. The first attempt on this GDS, ``extra-drc-lp17``, had not finished after three hours beside the
whole sign-off run ``full-signoff-17`` and CI, and was stopped.

Not run: the kit's density rules (fill is left to the top). The SRAM macros are the kit's and are not checked
inside, as in every DRC run of the project.
