Whole sign-off of release 1.5, and the reference netlist of its equivalence check
================================================================================

Run ``lp-eco-signoff-1`` is ``signoff run signoff/msr_top_lp-eco.toml --record`` on the ECO's layout of run
``lp-eco-1`` (DEF sha256 451a7590), with the configuration of commit b11f756 and views of commit d953744, with
``-D base=build/msr_top_lp -D block=build/msr_top_lp-eco``, 8 jobs, 42 minutes, beside the extra DRC deck of
run ``extra-drc-lp-eco`` on one core. It failed on one check::

    SIGNOFF FAIL msr_top_lp-eco (not signed off): 31 passed; failed: equiv; not applicable: levels, record
    ERROR equiv        5 of 6 items passed, 841 s
            error registers: 56 of 13866 registers' next states are undecided: g_beam[4].u_lane.product_i[10], ...

Cause
-----

The reference of ``equiv`` was then a fresh synthesis of the patched RTL. Synthesis builds each lane's
signed 8 x 8 products from timing estimates, and that run built the products of lanes 4 and 5 in another
form than release 1.3's, whose gates the ECO keeps. The 56 undecided bits are those products (14 bits each
of ``product_i`` and ``product_q`` in both lanes), two unlike multipliers that the check's solver could not
match. With ``patience = 4`` in a probe (run ``lp-eco-equiv-probe``) 52 were still open after 1,200 s, so
more time does not settle it. The RTL of those lanes is unchanged from release 1.3, and the equivalence
checker had proved the same layout netlist equal to the patched RTL (run ``lp-eco-1``).

Fix
---

The reference is now release 1.3's synthesized netlist with the same two edits, 24 OR cells and one NAND on
the nets that the ECO finds there too (``eco/msr_top_lp/synth_patch.tcl``, sharing its net finder with the
ECO stage). The equivalence checker proves it equal to the patched RTL (``make lp-eco-equiv-synth``), and
sign-off's ``equiv`` against it passed at commit 3db9ee1 (run ``lp-eco-equiv-2``)::

    PASS  equiv        6 of 6 items passed, 33 s

The closing run with the release bars is part of ``full-signoff-15``.

Figures of the whole run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (``lp-signoff-1``)
     - release 1.5 (``lp-eco-signoff-1``)
   * - power on the workload (typical corner)
     - 17.419 mW
     - 17.421 mW: clock 6.680, sequential 6.587, combinational 3.888, macros 0.266, leakage 0.021
   * - workload energy
     -
     - 22,635 nJ
   * - worst setup slack, slow corner
     - +1.880 ns
     - +1.880 ns, ``u_hist2.u_macro/A_DOUT[27]`` to ``u_hist2.rd_data[27]``
   * - worst hold slack, fast corner
     - +0.076 ns
     - +0.076 ns, ``u_cand_mgr.g_slicer[0].g_entry[3].level_q[0]`` to the scan input of
       ``g_slicer[0].u_slicer.member_beam_sel[0]``
   * - clock insertion and skew (sign-off)
     - 2.337 and 0.217 ns
     - 2.338 and 0.217 ns
   * - static drop, VDD and VSS
     - at most 0.028%
     - 0.028% and 0.022%
   * - frozen
     -
     - 11 of 11: 0 changes in ports, clock tree, placement, base layers, pins, pin order, outline and
       TopVia1 to TopMetal2; cells added, removed, moved and resized 0; nets rerouted 115
   * - mutants
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20 (survivors 25 and 31, both in the slot table above slot 45)
   * - coverage
     - 98.6% of lines, 95.6% of branches
     - 98.4% of lines (1,400 of 1,423), 95.4% of branches (520 of 545)
   * - faults
     - 11 of 11
     - 13 of 13, among them the four re-cut on 1.5's sources, ``cap_snap_not_reset`` on 1.5's four-state
       run, and ``fr1_fix_undone`` and ``fr2_fix_undone``

Sign-off counts 115 rerouted nets against the ECO's 111: four neighbours that the detailed router moved by
a track. The two surviving mutants are release 1.3's: bit 3 of the group-full constant in
``slot_busy[8*g +: 8] != 8'hFF`` (line 178 of the patched ``cand_mgr.sv``) and the direct free of slot 86
stuck at 0 (line 1053). Only more than 45 busy slots, which the design never holds and an assertion checks
in every run, would show either, so no case of the locked testbench can catch them (review finding GR-5).

Not done
--------

The record check had nothing to compare in this first run; the run wrote 17 figures to
``runs/signoff.csv``.
Its ``synth_cells`` (62,350) counts the fresh synthesis that was the reference then; the present reference
holds 62,517 cells (release 1.3's 62,492 and the 25 cells of the fixes), within the record's 2%.
