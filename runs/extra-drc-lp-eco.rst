The kit's extra DRC rules on the GDS of release 1.5: no marker
==============================================================

Run ``extra-drc-lp-eco`` is ``make lp-eco-extra-drc``: ``signoff run signoff/msr_top_lp.extra.toml --only
drc`` on release 1.5's GDS (``-D block=build/msr_top_lp-eco``), in the configuration of release 1.3's extra
DRC run. It ran in the work tree of commit 9a89d32 with the views of d953744 on the ECO's layout of run
``lp-eco-1`` (DEF sha256 451a7590, the DEF of runs ``lp-eco-signoff-1`` and ``full-signoff-15``), started at
01:19 and ended at 03:13. Sign-off's verdict on its one part::

    PASS  drc          3 of 3 items passed, 6834 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck's own log ends::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 6517.56 seconds

Its report database holds the 272 categories of the extra rules with no item in any, and the logs of the
main rules (front end, back end and wells) show no error.

It started early in the session. For its first eight minutes the ECO's own checks, the mutation run of the
patched RTL and a short probe of the frozen check went beside it, more than the plan's one run; after that,
one run at a time: the whole sign-off run ``lp-eco-signoff-1``, the equivalence probe
``lp-eco-equiv-probe``, and the checks of the new reference netlist (run ``lp-eco-equiv-2``). The GDS was streamed again at 03:04 from the same
DEF while the deck read its own copy.

Not run: the kit's density rules (fill is left to the top). The SRAM macros are the kit's and are not checked
inside, as in every DRC run of the project.
