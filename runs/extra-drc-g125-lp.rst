The kit's extra DRC rules on the GDS of release 1.4: no marker
==============================================================

Run ``extra-drc-g125-lp`` is ``make g125-lp-extra-drc``: ``signoff run signoff/msr_top_g125-lp.extra.toml
--only drc`` on release 1.4's GDS, in the configuration of the earlier extra DRC runs, with the grade's
limits and ``patience = 3``. It ran in the work tree of commit c28c68a on the layout of commit aac3f49 (DEF
sha256 f8b2e207..., the same as in runs ``g125-lp-signoff-1`` and ``full-signoff-14``), started at 20:51 and
ended at 22:47. Sign-off's verdict on its one part::

    PASS  drc          3 of 3 items passed, 6941 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck's own log ends::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 6528.22 seconds

Its report database holds the 272 categories of the extra rules with no marker (no item) in any, and the
logs of the main rules (front end, back end and wells) show no error. The extra deck ran on one core for
109 minutes, half the time of release 1.3's run. More than one other run went beside it at times: runs
``g125-lp-signoff-1`` and ``full-signoff-14`` (two sign-off runs of seven cores each), our own checks, and
the layout rebuilds of release 1.3 and of run ``rebuild-14``.

Not run: the kit's density rules (fill is left to the top). The SRAM macros are the kit's and are not checked
inside, as in every DRC run of the project.
