Clock tree: the trunk, the tree builder below it, and scan_en
=============================================================

Run ``clock-tree-trunk``, stage ``clock``, on the placed design of run ``placement-without-regions``.

The trunk runs from the ``core_clk`` pin at the north-east corner to the middle of the 13,792 registers
and macros that ``core_clk`` reaches, at about (1,251, 824) um, as five ``sg13g2_buf_16`` over 2,050 um of
Metal4 and Metal5 at double width and spacing. The tree builder works below the last of them.

Gated branches
--------------

We first gave the tree builder the tap net and, separately, the output net of every clock gate, since a
net behind a gate that is not listed gets no tree. Each net then got a tree of its own, and the trees
behind the gates were not balanced against the tap's. At the slow corner, on placement estimates::

    macros     1.508 to 1.537 ns
    registers  1.649 to 2.562 ns, median 2.180 ns

The registers behind gates came about 0.5 ns late, a skew of over 1 ns.

For the build alone, ``core_clk`` is now defined at the output of the last trunk buffer, so that the tree
builder sees the tap as the clock's source and builds through the gates, balancing them against the rest.
Reading the constraints again puts the clock back on its port with the trunk in front of the tree.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement estimates
     - Gate nets listed apart
     - Clock defined at the tap
   * - earliest sink (ns)
     - 1.508
     - 1.974
   * - latest sink (ns)
     - 2.562
     - 2.264
   * - spread (ns)
     - 1.054
     - 0.290

scan_en
-------

Timing-driven placement had buffered ``scan_en`` as a chain 30 cells deep, since functional timing holds
it at 0 and nothing else looks after it. The clock stage now takes those cells out and builds a tree of at
most eight loads a driver: 2,340 ``sg13g2_buf_4`` for 14,279 pins. Hold repair later adds a few cells
to it, and the routed tree has a largest fanout of 8 and a depth of 12.

After routing
-------------

``scripts/clock_report.tcl`` on routed layouts with extracted parasitics, midway between early and late
arrival at each sink, against the specification's 2.7 ns and 0.6 ns, and 0.2 ns for port registers. In
run ``full-signoff-2`` one leaf cluster held five reply registers below the merge macro and three above it;
its net went round the macro, and sign-off read 318 ps of clock slew at the typical corner against 150.
Since then a leaf cluster spans at most 100 um (run ``full-signoff-4``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns), before / after
     - Skew (ns), before / after
     - Farthest port register (ns), before / after
   * - slow
     - 2.357 / 2.291
     - 0.450 / 0.375
     - +0.189 / -0.082
   * - typical
     - 1.538 / 1.493
     - 0.318 / 0.270
     - +0.148 / -0.061
   * - fast
     - 1.074 / 1.031
     - 0.240 / 0.198
     - +0.126 / -0.047

The SRAMs' clock pins are the earliest sinks, 0.19 to 0.27 ns before the registers' mean at the slow
corner, and set most of the skew. The report reads the extracted parasitics at their nominal values at
every corner, where sign-off scales them by 1.12 and 0.88. Sign-off's own figures for the final layout are
a latency of 2.341 ns, a skew of 0.338 ns among the registers, 0.094 ns at the port registers and a
clock-pin slew of 57 ps at the typical corner.
