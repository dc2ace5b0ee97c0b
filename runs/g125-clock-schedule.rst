Clock schedule of the history macros at 8.0 ns
==============================================

Run ``g125-clock-schedule`` is the series of grade layouts that took the history reads from failing to
closed without breaking the skew target. Each row is a full flow to the routed database of
``build/msr_top_g125``, at the working tree of the commit that followed (5f93bef), judged on the flow's
extracted parasitics and on the clock report of ``make clock-report`` (skew at every sink, macros
included, limit 0.6 ns).

The history read starts at the macro's clock pin and ends at a scan flop right at its pins. With ideal
clocks it misses by 0.28 ns (run ``g125-first-timing``). Its capture registers sit behind the wrapper's
output clock gate, so the tree builder balances them against the macro and leaves the macro only 0.05 ns
ahead.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Leads, routed (ns)
     - Skew (ns)
     - Setup / hold (ns)
   * - 1
     - each macro's clock pin taken off its leaf and hung, through a buffer of its own, on the first net up
       its branch that gives 0.45 ns of lead in the estimate; core reset rebuilt as a tree
     - 0.47, 0.50, 0.61
     - 0.691, fails
     - +0.131 / +0.092
   * - 2
     - as 1, with no macro clocked before the latest register less 0.55 ns in the estimate
     - not read
     - 0.566
     - +0.126 / +0.087
   * - 3
     - as 2, with the 1,607 rail stacks of release 1.1 in the grid from the start
     - 0.44, 0.48, 0.49
     - 0.609, fails
     - +0.091 / +0.088
   * - 4
     - as 3, with the floor at the latest register less 0.45 ns
     - about 0.31
     - not read
     - -0.044 / +0.094
   * - 5
     - capture registers clocked 0.1 ns later by a cell in front of their clock gate, and the macros
       0.5 ns ahead of them, both judged as differences in the estimate, with no floor
     - 0.44, 0.46, 0.44
     - 0.467
     - +0.075 / +0.089
   * - 6
     - as 5, with a delay cell among the macro clock drivers, so that the lead can fall between two
       levels of the tree
     - 0.46, 0.47, 0.47
     - 0.487
     - +0.069 / +0.080
   * - 7
     - as 6, with every pin where release 1.1's abstract has it (the earlier layouts placed the pins
       afresh, which put 277 of them elsewhere)
     - 0.50, 0.53, 0.52
     - 0.568
     - +0.124 / +0.095

Layout 1 also went through sign-off's timing checks (``--only parasitics,slack,clocks,electrical``): setup
+0.134 ns at the slow corner and hold +0.041 ns at the fast one, all 36 slack items passed, within 3 ps of
the flow's own figure.

Cause of the misses
-------------------

The placement estimate reads absolute clock arrivals 0.18 to 0.29 ns later than the routed layout, and not
by the same amount for the macros' new branches as for the registers. A floor taken from the latest
register in the estimate therefore moved with the layout: in layout 3 the third macro came out 0.609 ns
ahead of the latest register, and in layout 4 the tighter floor pushed every macro a level down and the
reads missed. Differences measured along one branch, on the other hand, came out within 0.03 ns of the
routed ones in every layout. Layouts 5 and 6 use only those.

The lead is worth less than its size in the setup check, because beyond the common point of the two clock
paths the launch side takes the late derate and the capture side the early one. In layout 6 a routed lead
of 0.46 ns gives 0.37 ns once derated (1.798 against 2.064 ns, with 0.108 ns of the pessimism given
back), so a longer lead taken higher in the tree gains little.

Result
------

Layout 7 is the grade's layout. Its clock stage prints::

    clock: the registers that capture u_hist0.u_macro move from 2.560 to 2.671 ns behind sg13g2_buf_2
    clock: u_hist0.u_macro clocked at 2.179 ns by sg13g2_buf_4, its capture registers from 2.671 ns, lead 0.492 ns (planned 0.500)
    clock: the registers that capture u_hist1.u_macro move from 2.552 to 2.663 ns behind sg13g2_buf_2
    clock: u_hist1.u_macro clocked at 2.160 ns by sg13g2_buf_4, its capture registers from 2.663 ns, lead 0.503 ns (planned 0.500)
    clock: the registers that capture u_hist2.u_macro move from 2.590 to 2.702 ns behind sg13g2_buf_2
    clock: u_hist2.u_macro clocked at 2.212 ns by sg13g2_buf_4, its capture registers from 2.702 ns, lead 0.490 ns (planned 0.500)

and ``make clock-report`` on its routed layout::

    slow     sinks 13792  insertion 2.436 ns (u_hist2.rd_data[26]$_DFF_P_/CLK)  earliest 1.869 ns (u_hist1.u_macro/A_CLK)  skew 0.568 ns
    slow     macros 1.869 to 2.032 ns  registers' mean 2.261 ns  356 port registers, the farthest -0.100 ns (u_capture.cap_data[106]$_DFFE_PP_/CLK)
    fast     sinks 13792  insertion 1.076 ns (u_hist2.rd_data[26]$_DFF_P_/CLK)  earliest 0.831 ns (u_hist1.u_macro/A_CLK)  skew 0.246 ns

The clock report of the views, on the slow corner's SPEF with 12% more capacitance, reads a skew of
0.584 ns. Both are within the 0.6 ns target, with little to spare: the delayed capture registers are now
the latest sinks, so the skew is the macros' lead plus about 0.05 ns. A smaller capture delay would give
the skew more room and the history reads less.

The leads in the table are those of the views' clock report at the slow corner. In layout 7 the history
reads keep +0.16 ns in the flow's timer, and the worst setup path is the sample
port's ``smp_valid`` into ``u_capture.cap_snap[15]`` (+0.124 ns), whose 4.0 ns input budget leaves 4.0 ns
of the 8.0 ns period inside the block. The macros' input pins lose the lead from their cycle, which they can spare: their address,
data and enables were more than 5 ns inside it. At the fast corner the lead is 0.20 to 0.22 ns, and it only adds
hold margin at the macros' inputs, since the macro is clocked before the registers that launch into it.
The macros' read data needs no hold margin against a lead (clock to output is over 2.6 ns at the fast
corner).

The candidate and merge macros keep their leaves: their reads have more than 0.5 ns at 8.0 ns.
