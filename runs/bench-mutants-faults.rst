Bench, mutants and review faults after the APB bridge change
=============================================================

Runs ``rtl-mut`` (``signoff run --only bench,coverage,mutants``) and ``rtl-faults`` (``--only
bench,faults``), both on the tree of commit 75551c5, and ``base-mut``, the same mutant run on commit
9b18535 before any of this work. ``rtl-mut`` ended::

    PASS  mutants      2 of 2 items passed, 1021 s
    SIGNOFF PARTIAL msr_top (not signed off): 3 passed; not run: lock, design, gatesim, ...

and ``rtl-faults``::

    PASS  faults       10 of 10 items passed, 444 s
    SIGNOFF PARTIAL msr_top (not signed off): 2 passed; not run: lock, design, coverage, mutants, ...

The bridge now reads ``apb_penable`` (structure report of run ``full-signoff-4``). The mutant draw did not
move, and the same three mutants survive. We found no test that can catch any of them, because none of
the three changes an output in any reachable state.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it
   * - 10
     - ``u_capture.cap_snap`` is never reset
     - Snapshot numbers are only compared with each other, modulo 2\ :sup:`16`, and the history address is
       the number modulo 1024. No port or register shows a number. Without the reset every number is
       shifted by the same amount, which changes no output. In the four-state simulator the number would
       stay unknown, but the mutation check simulates in two states from zeros.
   * - 24
     - the full-group test of slots 48 to 55 compares with 0xF7 in place of 0xFF
     - The test only matters once slots 0 to 47 are busy. At most 45 slots can be busy (specification,
       section Slot occupancy).
   * - 30
     - the merge's free of slot 86 is stuck at 0
     - Slot 86 is never taken, for the same reason.

The testbench cannot check the occupancy itself, since it sees only the ports and also runs on the
netlists. What it does check is ``DROPPED_NO_SLOT`` at zero at the end of every case.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-mut`` (9b18535)
     - ``rtl-mut``, ``rtl-faults`` (75551c5)
   * - mutants: all, control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage: lines, branches
     - pass
     - 98.6%, 97.7%
   * - review faults caught
     - none listed
     - 10 of 10
   * - bench runs together, inside sign-off
     - 
     - 47 s and 50 s (guide 40 s), on a machine shared with other runs; 34.3 s alone (``make bench-all``)

Each fault failed the bench run that the review table names, and several failed others too. R2-1 (the two
stages behind each cross-domain reset synchroniser removed) passed every run until the reset run checked
the exact ``apb_clk`` edge from which a core reset's release lets an access through. It then stopped with
"write set up on apb_clk edge 3 after a core reset ended with pslverr 0". The bench catches DR-2 only
through the core's read data register, which a core reset then clears while the bridge samples it. The
reset added to the bridge's held fields by the same patch changes no outcome in zero-delay simulation: with
that part alone applied, all 12 runs passed. Its hazard, fields cleared bit by bit while the core samples
them, needs real delays, and no check of ours covers it.

The APB monitor's rule that ``apb_pslverr`` is high only in an access phase was also seen to fail: with
a bridge that leaves ``apb_pslverr`` set after ``apb_pready`` falls, the registers run stopped with
"apb_pready 0, apb_pslverr 1 outside an access phase (psel 0, penable 0)".

Structure was run on a DEF written from the synthesized netlist of commit 47e839a (run
``rtl-structure-2``): 19 unread inputs, ``apb_pprot`` and ``apb_pwdata[31:16]``, all allowed. Its only
other misses were the scan ports, which are stitched after placement. The final netlist, gate-level
simulation, crossings and equivalence with the new bridge register were not run here.

Mutant 10 in four states
------------------------

The mutation check simulates in two states from zeros, where a counter without its reset value behaves as
one that is reset. The four-state reset run does not: with ``cap_snap <= '1`` taken out of the reset branch
the first snapshot number after a reset stays unknown, and the run fails::

    BENCH FAIL reset at 415883.7 ns, core cycle 41588: case reset: CRC_FAILED reads 0, expected 1

So the reset value now has a test. The fault ``cap_snap_not_reset`` plants that change and expects the
four-state reset run (``make bench4-reset``) to fail. Run ``cap-fault`` (``signoff run --only faults``,
commit e522967's tree) caught all 11 faults. Mutant 10 still counts as a survivor of the mutation check,
whose draw and simulator are sign-off's.

Occupancy assertion
-------------------

The bench sees only the ports, so the bound of 45 busy slots is checked by an assertion in the candidate
manager, beside the slot table, in every simulation run (commit 1cd47ff). Synthesis ignores it, and the
netlist is byte-identical to that of run ``full-signoff-5``. With the bound set to 8 in a scratch copy the
four-state load run failed::

    ERROR: rtl/cand_mgr.sv:1002: cand_mgr: 9 candidate slots busy, more than 45

Run ``occ-mut`` (``signoff run --only design,bench,coverage,mutants`` on commit 1cd47ff) drew the same
mutants and left the same three: 27 of 30 and 20 of 20, coverage 98.6% of lines and 97.7% of branches. The
two slot-table mutants (24 and 30) stay unreachable, since the assertion holds in every run and they act
only above 47 busy slots.

