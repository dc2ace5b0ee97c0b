ECO of release 1.5 on release 1.3's routed database
===================================================

Run ``lp-eco-1`` is the ECO stage (``eco/msr_top_lp/fixes.tcl``, ``make lp-eco``) at commit 9a89d32 on release
1.3's routed database (``build/msr_top_lp/final``, DEF sha256 c11e633c, rebuilt unchanged by make), with the
views and the equivalence proofs that followed at commit d953744. The RTL change is
``eco/msr_top_lp/fixes.patch`` (specification, section Release 1.5, the functional ECO of release 1.3).

The patch and the nets that it reads
------------------------------------

FR-1 gives each candidate entry's valid register the rule that it does not clear while a free hits the
entry. In 1.3's netlist the register's next state is one net (the output of an OAI that combines the
entry's release with its admission), and the free hit is one net too, a NOR4 over the slot compare, the
free's valid and the entry's valid bit, which feeds the entry's ``frees_slot`` logic. Since the hit implies
that the entry is valid, the new next state is the old one ORed with the hit, one OR for each of the 24
entries. The stage finds the hit as the net among the ``frees_slot`` register's next-state nets whose only
inputs are ``u_merge_out.free_valid``, ``u_merge_out.free_slot[*]``, the entry's ``valid_q`` and its seven
``slot_q`` bits, and the next state as the net on the valid register's D pin.

FR-2 only moves the chosen way of a copy that matches nothing when way 0 is sent and way 1 invalid, so only
``u_merge_out.action_index[0]`` changes. 1.3's netlist forms "way 0 may be taken" as
``_055336_ = nand(way_valid[0], _006352_)`` with ``_006352_ = !way_sent[0]``, and reads it both in the choice
of way 1 and, ORed with "way 1 may be taken", in the choice of a new entry. Feeding ``_055336_`` with
``nand(way_valid[1], way_sent[0])`` in place of ``_006352_`` gives way 0 when it is invalid or sent while
way 1 is valid, which is the specified order, and leaves the OR (and so the action) as it was. That is one
spare NAND.

Spares and routing
------------------

Each OR comes from the spare group nearest to the centre of the valid register's D pin and the drivers of
its two inputs that still has one: a mux with the group's tie-high on A1, else a NOR and an inverter, else
an AOI with A2 tied high and a NAND with B tied high. 24 ORs took 38 cells from 10 groups (10 muxes, 7 NORs
with inverters, 7 AOIs with NANDs) and FR-2 took the NAND of group ``spare_15_7``, 39 cells in all
(``eco/msr_top_lp/spares_used.txt``). Each used spare and its group's ties lost their dont_touch; no cell was
added, removed, moved or resized. The stage's log::

    FR-2: way 0 free test _055336_, its !way_sent[0] input A
    eco: 39 spare cells used, 111 nets routed again
    eco: global route of the changed nets, 0 congestion markers on them, 2 in the report
    detailed route: 0 violations

The 111 nets are the 24 next-state, 24 free-hit and 24 new OR nets, the 14 nets inside the two-cell ORs,
``way_valid[1]``, ``way_sent[0]``, ``_006352_``, the new ``eco_way0_kept``, and the tie nets of the 11 groups.
They lost their wires between ``global_route -start_incremental`` and ``-end_incremental``, and were routed
again by the global router and then by the detailed router with metal bridges for antennas. Release 1.3's
database comes from a global route accepted with overflow (18 gcell edges). This session does not carry
that allowance, and the router stored no congestion marker of its own (GRT-1279); the report that it wrote
holds only release 1.3's two old markers, and neither names a changed net. The detailed router's first pass
left 4 Metal2 shorts and its second none. The nets take 12,884.9 um of wire, the longest 300.5 um (the free
hit of slicer 2, entry 7). FR-2's nets are ``eco_way0_kept`` 88.7 um,
``way_valid[1]`` 105.5 um and ``way_sent[0]`` 88.1 um after routing, at +7.683 ns setup and +0.436 ns hold
through the NAND.

.. list-table:: FR-1, one OR for each entry: 1.3's nets read, the spares, and the lengths of the next-state,
   free-hit and new nets after routing (slack through the spare's output, from the stage's extraction)
   :header-rows: 1

   * - Slicer, entry
     - next state
     - free hit
     - spares (group)
     - lengths (um)
     - setup, slow (ns)
     - hold, fast (ns)
   * - 0, 0
     - ``_043588_``
     - ``_023737_``
     - mux (spare_13_8)
     - 107.5, 152.1, 111.9
     - +3.977
     - +0.410
   * - 0, 1
     - ``_043589_``
     - ``_014883_``
     - NOR and inverter (spare_13_8)
     - 114.5, 153.9, 112.7
     - +3.727
     - +0.422
   * - 0, 2
     - ``_043478_``
     - ``_014873_``
     - AOI and NAND (spare_13_8)
     - 84.7, 142.3, 61.5
     - +3.598
     - +0.370
   * - 0, 3
     - ``_043479_``
     - ``_018333_``
     - mux (spare_12_8)
     - 80.3, 209.5, 63.9
     - +3.916
     - +0.452
   * - 0, 4
     - ``_043480_``
     - ``_029764_``
     - mux (spare_13_7)
     - 119.2, 155.2, 114.7
     - +3.735
     - +0.468
   * - 0, 5
     - ``_043590_``
     - ``_014910_``
     - NOR and inverter (spare_13_7)
     - 79.1, 152.5, 70.2
     - +3.752
     - +0.406
   * - 0, 6
     - ``_043591_``
     - ``_015131_``
     - AOI and NAND (spare_13_7)
     - 101.4, 140.8, 85.2
     - +3.529
     - +0.471
   * - 0, 7
     - ``_043399_``
     - ``_014895_``
     - mux (spare_14_7)
     - 214.3, 255.1, 207.6
     - +3.454
     - +0.397
   * - 1, 0
     - ``_043340_``
     - ``_018301_``
     - NOR and inverter (spare_12_8)
     - 100.8, 226.5, 79.6
     - +3.372
     - +0.448
   * - 1, 1
     - ``_043341_``
     - ``_017616_``
     - AOI and NAND (spare_12_8)
     - 70.5, 222.7, 79.3
     - +3.642
     - +0.488
   * - 1, 2
     - ``_043342_``
     - ``_017606_``
     - mux (spare_13_9)
     - 166.3, 211.3, 167.4
     - +3.530
     - +0.473
   * - 1, 3
     - ``_043343_``
     - ``_018291_``
     - NOR and inverter (spare_13_9)
     - 120.7, 210.0, 123.2
     - +3.063
     - +0.450
   * - 1, 4
     - ``_043344_``
     - ``_017626_``
     - AOI and NAND (spare_13_9)
     - 187.6, 235.7, 201.1
     - +3.543
     - +0.586
   * - 1, 5
     - ``_043345_``
     - ``_018324_``
     - mux (spare_12_9)
     - 49.0, 257.3, 51.3
     - +3.823
     - +0.485
   * - 1, 6
     - ``_043346_``
     - ``_023743_``
     - NOR and inverter (spare_12_9)
     - 152.6, 258.6, 178.3
     - +3.726
     - +0.465
   * - 1, 7
     - ``_043347_``
     - ``_025566_``
     - mux (spare_14_8)
     - 240.5, 261.8, 251.4
     - +3.043
     - +0.591
   * - 2, 0
     - ``_043405_``
     - ``_017585_``
     - AOI and NAND (spare_12_9)
     - 50.9, 181.5, 60.1
     - +3.726
     - +0.477
   * - 2, 1
     - ``_043608_``
     - ``_025422_``
     - mux (spare_13_10)
     - 206.8, 241.9, 209.9
     - +3.480
     - +0.526
   * - 2, 2
     - ``_043609_``
     - ``_025199_``
     - NOR and inverter (spare_13_10)
     - 184.4, 238.9, 216.9
     - +3.688
     - +0.526
   * - 2, 3
     - ``_043406_``
     - ``_017092_``
     - AOI and NAND (spare_13_10)
     - 186.3, 235.2, 190.1
     - +3.339
     - +0.496
   * - 2, 4
     - ``_043610_``
     - ``_029950_``
     - mux (spare_14_9)
     - 218.7, 171.5, 234.4
     - +3.524
     - +0.511
   * - 2, 5
     - ``_043611_``
     - ``_023716_``
     - NOR and inverter (spare_14_9)
     - 211.4, 184.2, 229.9
     - +3.454
     - +0.488
   * - 2, 6
     - ``_043612_``
     - ``_031993_``
     - AOI and NAND (spare_14_9)
     - 209.6, 188.7, 229.3
     - +3.109
     - +0.570
   * - 2, 7
     - ``_043407_``
     - ``_023714_``
     - mux (spare_12_10)
     - 160.4, 300.5, 140.7
     - +3.405
     - +0.529

Worst slack of the whole block is release 1.3's, +1.895 ns setup (slow) and +0.095 ns hold (fast) in the
stage's own extraction, and the spares' paths keep at least +3.043 ns and +0.370 ns.

Equivalence
-----------

The checker proved the ECO's final netlist equal to release 1.5's RTL in functional mode (free registers,
``scan_en`` and ``scan_mode`` held at 0), once with release 1.3's synthesis stages as hints, in about 2.5
minutes, and once with the patched RTL's own stages, in 27 minutes::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0; ...

``make lp-eco-equiv`` takes 1.3's stages, because the netlist keeps 1.3's structure outside the spares.
Against release 1.3's final netlist, register by register (``make lp-eco-equiv-base``), the sweep of 72,967
compare points found 25 that differ and none undecided, exactly the registers of
``eco/msr_top_lp/changed_registers.txt``::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 25 compare points seem to differ and 0 are not decided
    equiv_points: 25 registers differ, 25 listed, 0 failed

They are the 24 entries' ``valid_q`` and ``u_merge_out.action_index[0]``. A run of the same comparison without
the sweep gave a one-cycle counterexample for 19 of them before it stopped at its report limit.
``make lp-eco-equiv-base-test`` shows the list check failing on a list without ``action_index[0]`` and on a
missing report. The checker's lines are in ``tools/logs/lp-eco-1.txt``.

Own checks on the ECO's layout
------------------------------

Release 1.3's own checks, run on the ECO's layout at commit d953744, all passed: clock report (insertion
2.275 ns slow, skew 0.361 ns slow), gated share 97.1%, scan shift through all eight chains, floorplan
(786 items), four-state reset, timing views (0 of 3 corners failed), rail gaps, drop-in against release
1.1's LEF (same outline, 310 pins and 65 supply shapes), and the spare check with the list of used spares
(162 groups and 8 gates, 1,490 cells, 0 failed). ``make check-spares-test`` with that list fails on a
missing spare, on a loaded spare output, on a missing layout and on a list without one used spare.

Not done
--------

The stage's congestion count was not seen failing on a layout with congestion on a changed net; it is a
figure of the record, not a check.
