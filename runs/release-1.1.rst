Release 1.1: the whole run and the release bars
===============================================

Runs ``full-signoff-10`` and ``release-1.1``, in one fresh clone of commit 7510b50, which holds the ECO's record
figures of run ``full-signoff-9``.

``make signoff`` (``full-signoff-10``) rebuilt the layout of release 1.0.1 (the same DEF), the ECO on it (the
same DEF as in runs ``eco-trial`` and ``full-signoff-9``), the GDS and views of both, and ran both sign-off
configurations side by side. A first release run of the ECO configuration ran beside them on the same
build. Three runs at once copied the project for their planted faults together and filled the disk::

    SIGNOFF PASS msr_top: 32 passed; not applicable: frozen, levels
    ERROR faults       1 of 11 items passed, 50 s
            error dr1_bridge_ignores_core_reset: the project could not be copied: [Errno 28] No space left on device: ...
    SIGNOFF FAIL msr_top-eco (not signed off): 32 passed; failed: faults; not applicable: levels

The first release run lost one fault the same way (``dr2_crossing_fields_reset``: the simulator's build
could not write its objects). Every other check of both ECO runs passed, and ``record`` held every figure of
the ECO within 2% of run ``full-signoff-9``. After old build folders were removed (93 GB free), the release
run was made again alone on the same clone (``release-1.1``)::

    SIGNOFF PASS msr_top-eco: 33 passed; not applicable: levels

in 31 minutes, with ``release: true`` in its report and nothing open, pending or left out: lock,
frozen, goals, rebuilt, record (19 of 19 within 2%) and faults (11 of 11) among its 33 passed checks.

Our own checks in ``full-signoff-10`` all passed on both layouts, and its verdicts were::

    signoff of release 1.0: 0 of 8 parts failed
    signoff of the 1.1 ECO: 1 of 9 parts failed
    signoff: 1 of 17 parts failed

the one failed part being the ECO's sign-off run, on the full disk. For the ECO layout::

    clock_report: 9 passed, 0 failed
    gated_share: 1 passed, 0 failed
    SCAN PASS
    check_floorplan: 786 passed, 0 failed
    check_targets: 11 passed, 0 failed
    bench4 reset: pass
    check_views: 0 of 3 corners failed
    check_rail_gaps: pass

The base configuration of release 1.0.1 passed at this commit, with its record compared. The ECO's own
``make signoff`` verdict with every fault caught is that of run ``full-signoff-9`` (commit 98f4a6f, which
differs from 7510b50 only in documents and the record file).

Left out: the kit's extra DRC rules (run on the 1.0 GDS in run ``extra-drc``, not on the 1.1 GDS), its
density rules, glitch power and the inside of the SRAM macros.
