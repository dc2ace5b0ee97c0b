Timing views with each gate input timed on its own
==================================================

Run ``views-inputs-alone`` rebuilt the Liberty views of the release 1.0 layout (commit 7f85ea2, DEF and GDS
unchanged) and ran ``make check-views`` on them. It is the third attempt at the one figure that the view
check failed on in runs ``full-signoff-5`` and ``full-signoff-7``: the ``smp_valid`` hold, where the views
asked 37.9, 25.7 and 16.4 ps more hold than flat timing gave.

Cause
-----

The first record blamed the when-conditions of ``sg13g2_a22oi_1``. The kit's Liberty rules that out. Each
arc of that cell carries a default table equal to its first conditional one, so a timer that takes every arc
and one that takes only the default give the same minimum for the ``B2`` to ``Y`` arc on this path.

The difference comes from the writer's timer itself. By default it times two inputs of one gate whose edges
come from the same clock edge as switching together. On the worst hold path of ``smp_valid`` the gate
``_072199_`` has ``smp_valid`` (through ``remap14845``) on ``B2`` and ``smp_data[78]`` (through a delay
cell) on ``B1``. Both are inputs on ``core_clk``, so the writer let them fall together and gave the rising
output the strength of both p-channel devices. Flat timing by the check's timer, like sign-off's, takes one
arc at a time from the Liberty tables. At the fast corner, with the same slew (52.9 ps) and load (4.8 fF),
the arc reads:

.. list-table::
   :header-rows: 1

   * - Reading
     - ``_072199_`` B2 to Y
     - hold slack of the path (view constraints)
   * - writer, inputs switching together (1.0 views)
     - 33.6 ps
     - 0.1607 ns
   * - writer, each input on its own
     - 48.2 ps
     - 0.1769 ns
   * - flat timing, the check's timer
     - 48.2 ps
     - 0.1924 ns

The slacks differ by the clock network's reading as well, which the check compares as latency in both
sides. The tool's lines are in the tools' log excerpts, under this run's name.

Fix
---

The Liberty sessions now time each input of a gate on its own, through a layout hook, so the views read the
cells as Liberty, sign-off and the top's timer read them. No figure of a view is edited, and the margin of the
check (10 ps or 1%) is unchanged.

Which reading is right for a minimum-delay check: physically, two inputs of an AOI that fall at the same
instant do pull its output up faster than one alone, so the joint reading is the cautious one for hold. The
kit's Liberty has no table for it, and the payload top is timed with sign-off's timer, which reads the block
flat from the same Liberty arcs. The views exist so that the top sees the block as that timer does, so they
now take its reading. The joint case stays a weakness that no Liberty timer shows: at ``smp_valid`` it is
worth the 16 to 38 ps above, which the top's hold uncertainty of 50 ps covers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - ``smp_valid`` hold, flat (ns)
     - 1.0 view, difference
     - 1.0.1 view, difference
     - worst of 550 figures, 1.0.1
   * - slow
     - -1.3673
     - -1.4052, -37.9 ps
     - -1.3672, +0.1 ps
     - +1.4 ps (``apb_penable`` setup)
   * - typical
     - -0.8587
     - -0.8845, -25.7 ps
     - -0.8589, -0.1 ps
     - +1.0 ps (``apb_penable`` setup)
   * - fast
     - -0.5856
     - -0.6020, -16.4 ps
     - -0.5858, -0.2 ps
     - +1.0 ps (``apb_penable`` setup)

::

    check_timing_views: slow, 550 figures, the worst differs by +1.4 ps (apb_penable setup apb_clk), 0 over the margin
    check_timing_views: typical, 550 figures, the worst differs by +1.0 ps (apb_penable setup apb_clk), 0 over the margin
    check_timing_views: fast, 550 figures, the worst differs by +1.0 ps (apb_penable setup apb_clk), 0 over the margin
    check_views: 0 of 3 corners failed

Between the 1.0 and 1.0.1 views only hold figures move, and all toward less hold: beside ``smp_valid``, 12,
7 and 11 figures at slow, typical and fast move by 0.5 to 7 ps (the most, ``apb_paddr[3]`` at slow, 7.0 ps).
No setup or clock-to-output figure moves by more than 0.5 ps, the LEF is unchanged, and the view's
minimum period of ``core_clk`` at the fast corner moves from 3.457 to 3.456 ns. The figures of the 1.0 views come from
the same check run on the committed 1.0 Liberty files against the same flat tables.

The second writer of the first record (OpenSTA's model writer) was not tried again, since the cause lay in
the first one.
