=================================================
Placement: unit regions held through legalisation
=================================================

Run ``regions-legalisation``, stages ``global`` to ``report``, on a scratch netlist with the
block's ports, six SRAMs and the unit instance names of ``msr_top`` (22,141 cells after
synthesis; the RTL was not complete yet).

Cause
=====

The floorplan gives each unit group an inclusive region from the data flow (lanes in the west, the
history band under the SRAMs, APB in the south-west, the candidate manager in the centre, CRC and
merge around the merge macro). With the regions kept for repair and detailed placement, the repair
found the rows it needed over full, about 52,000 sites short, and left its cells to the legaliser,
which then moved cells by 66 um on average and up to 1,850 um. The reset tree came
apart into long unbuffered wires, and the worst path was a recovery check on a correlator flop::

    g_beam[5].u_corr.line[57][4]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    8.54   15.69   -7.15 (VIOLATED)

Repair buffers join no region, so every buffer that a unit's nets needed had to fit in the unit's
boxes as well, which its density left no room for.

Fix
===

The regions guide global placement only. The detailed placement stage removes them before it places
the scan cells and repairs, so the cells start where the regions put them and buffers go where
there is room.

.. list-table::
   :header-rows: 1

   * -
     - Regions kept
     - Regions removed before repair
   * - worst setup slack
     - -7.150 ns
     - +0.682 ns
   * - total negative slack
     - -2651.6 ns
     - 0
   * - largest legalisation move
     - 1,850 um
     - 296 um
   * - instances
     - 29,671
     - 28,989

The figures come from a netlist that is not the design, with ideal clocks and placement wire
estimates at the slow corner. Hold was not checked.
