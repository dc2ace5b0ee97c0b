Release 1.4: the grade's clock schedule on the low-power tree
=============================================================

Run ``g125-lp-clock-schedule``: the clock stage of release 1.4's final layout (commit aac3f49, DEF
f8b2e207), our clock report on the flow's extracted parasitics (``make GRADE=g125-lp clock-report``) and the
sinks of the views' slow, typical and fast SPEF (``views/clock_sinks.txt``).

What the stage does
-------------------

Release 1.4 carries the grade's whole clock stage: the trunk and tree of the block, the core reset rebuilt
as a tree (review finding GR-2), a delay cell in front of the gate of each history macro's capture
registers (``capture_clock_delay`` 0.1 ns) and a lead buffer for each history macro's clock
(``macro_clock_lead`` 0.5 ns). The tree of release 1.3 above the gates differs from the grade's (fewer
buffers, more gates), so the stage derives each cell afresh on this tree, from arrivals along the macro's
own branch, as the specification's section History reads describes. The stage printed::

    clock: the core reset drives 1 pins, and 2846 inverted, through 584 buffers
    clock: the registers that capture u_hist0.u_macro move from 2.481 to 2.577 ns behind sg13g2_buf_1
    clock: u_hist0.u_macro clocked at 2.078 ns by sg13g2_dlygate4sd1_1, its capture registers from 2.577 ns, lead 0.499 ns (planned 0.500)
    clock: the registers that capture u_hist1.u_macro move from 2.506 to 2.604 ns behind sg13g2_buf_1
    clock: u_hist1.u_macro clocked at 2.134 ns by sg13g2_buf_1, its capture registers from 2.604 ns, lead 0.470 ns (planned 0.500)
    clock: the registers that capture u_hist2.u_macro move from 2.496 to 2.603 ns behind sg13g2_buf_2
    clock: u_hist2.u_macro clocked at 2.097 ns by sg13g2_buf_4, its capture registers from 2.603 ns, lead 0.506 ns (planned 0.500)

The grade's stage had chosen ``sg13g2_buf_4`` for all three lead buffers on its tree (run record
``g125-clock-schedule``). On this tree the closest leads came from weaker cells and, for ``u_hist0``, a
delay cell.

Routed
------

.. list-table::
   :header-rows: 1

   * - History macro
     - Macro clock, slow (ns)
     - Capture registers, slow (ns)
     - Lead, slow (ns)
     - Lead, fast (ns)
     - Worst read setup slack (ns)
   * - ``u_hist0``
     - 1.887
     - 2.390 to 2.394
     - 0.503 to 0.507
     - 0.206 to 0.208
     - 0.129
   * - ``u_hist1``
     - 1.931
     - 2.445 to 2.447
     - 0.514 to 0.516
     - 0.212
     - 0.158
   * - ``u_hist2``
     - 1.944
     - 2.465 to 2.472
     - 0.521 to 0.528
     - 0.210 to 0.212
     - 0.183

Clock arrivals are from the views' SPEF, the read slacks from the flow's extraction
(``make GRADE=g125-lp timing-classes CLASS_STAGE=final``); sign-off's timing gives +0.118 ns on
``u_hist0.u_macro/A_DOUT[25]`` (run ``g125-lp-signoff-1``). Our clock report gives 2.398 ns of insertion
and 0.574 ns of skew at the slow corner over all 13,962 ``core_clk`` sinks, the six macros, the 162 spare
flops and the 8 spare gates' enable flops included (0.584 ns on the views' slow SPEF). The earliest sink
is ``u_hist0.u_macro``, the latest ``u_hist2.rd_data[27]``. The spare flops lie between 2.227 and 2.396 ns
and are neither.

What limits setup and skew
--------------------------

The skew is the lead plus the spread between the three history branches: the capture registers of
``u_hist2`` sit 0.08 ns after those of ``u_hist0`` on the routed tree, where the estimate that the stage
works on put them 0.026 ns apart. A longer lead for ``u_hist0`` would give its reads more
setup margin and move the earliest sink earlier by as much, so the aims of +0.15 ns and 0.55 ns cannot both
be reached by the lead. Aligning the branches would need the delay cells chosen on the routed layout, an
ECO that this release does not make. Both targets themselves are met: +0.118 ns against +0.10 ns, and 0.574
ns against 0.6 ns.

The core reset's recovery path to ``u_merge_out.action_index[5]`` read -0.201 ns on the placement estimate
after the clock stage (51 cells, most of them the reset tree's and repair's buffers) and +0.296 ns in
sign-off's timing of the routed layout, where the flow's extraction gives +0.421 ns.
