Release 1.7: layout and first sign-off
======================================

Run ``lp17-signoff-1`` laid out release 1.7's RTL (commit 35a5837) with release 1.3's flow and settings
(``make lp-layout``) and ran ``signoff run signoff/msr_top_lp.toml --record -j 8`` on the result in the same
checkout, every check but ``faults`` in one run and ``faults`` in a second (``lp17-signoff-1-faults``)
beside it, with the own checks of the layout beside them. The layout's final DEF has sha256 0ed4e13e.

The first layout of the change (commit 01c1d16, DEF 4c191351) carried 32-bit last chips and kept them in
every pending place. It had 66,262 cells after synthesis and a starting utilization of 55.0% in the frozen
outline, and the floorplan check and the targets summary failed on it (53% within 1.5). Its sign-off was
stopped, and the change now carries 29 bits, which the merge table entry holds (``runs/lp17-findings.rst``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``lp16-signoff-1``)
     - Release 1.7
   * - standard cells after synthesis
     - 62,533
     - 63,877 (14,286 flops)
   * - starting utilization
     - 
     - 53.8%
   * - global route overflow
     - 4 tracks
     - 1 track
   * - detailed route violations
     - 0
     - 0
   * - worst setup and hold slack, flow's extraction
     - +1.700 and +0.096 ns
     - +1.647 and +0.085 ns

Sign-off
--------

::

    SIGNOFF PARTIAL msr_top_lp (not signed off): 30 passed; not applicable: frozen, levels, record; not run: faults
    PASS  faults       20 of 20 items passed, 1794 s

The second run also asked for ``record`` and that item ended ``ERROR record: the checks that ran gave no
figure``, since the faults check writes none; the first run wrote the 17 figures of ``runs/signoff.csv``.
The project's copies for the faults lack 107 built files over 1 MB (the check's note), none of which a
fault's command reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``lp16-signoff-1``)
     - Release 1.7
   * - worst setup slack, slow corner
     - +1.275 ns
     - +1.236 ns, ``u_merge_out.free_slot[6]`` to ``u_cand_mgr.slot_busy[94]``
   * - worst hold slack, fast corner
     - +0.073 ns
     - +0.065 ns, ``u_cand0.data_q[22]`` to its macro's ``A_DIN[22]`` (shift mode)
   * - power on the workload, typical corner
     - 17.24 mW
     - 16.89 mW (clock 6.07, sequential 6.68, combinational 3.88, macros 0.27, leakage 0.02)
   * - static IR drop, VDD and VSS
     - 0.028% and 0.024%
     - 0.028% and 0.029%
   * - clock latency and skew (sign-off), port registers from their mean
     - 
     - 2.204 ns, 0.216 ns, 0.084 ns
   * - lines and branches covered
     - 98.4% and 95.5%
     - 98.3% and 95.2%
   * - mutants caught
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - decode latency, lost snapshots, late copies on the workload
     - 921, 0, 0
     - 921, 0, 0

All 20 faults were caught, among them the findings' nine: ``fr1_fix_undone``, ``fr2_fix_undone``,
``entry_last_12_bits``, ``entry_never_stale``, ``pending_entry_ages``, ``sweep_spares_sender``,
``mark_keeps_old_entry``, ``sender_owns_entry`` and ``copy_last_16_bits`` with their tests as commands
(``runs/lp17-findings.rst``). The two surviving mutants are release 1.3's slot-table cases above slot 45
(``rtl/lp/cand_mgr.sv`` lines 181 and 1069), which the design never reaches (design review, GR-5).

Power drops by 0.35 mW against release 1.6, mostly in the clock network (6.07 against 6.46 mW) with the new
tree; the workload's activity is the same.

Own checks
----------

The ten own checks of the layout passed: clock report (slow corner: insertion 2.145 ns, skew 0.360 ns over
14,382 sinks, macros and spare flops included; port registers within 0.083 ns of their mean), gated share
(96.9%, 14,006 of 14,456 flops), scan shift through all eight chains (2,053 or 2,054 flops in each core
chain, 80 on ``apb_clk``), floorplan (786 items, starting utilization 53.8%), the targets summary (11 of
11), the four-state reset run, the timing views (all 550 figures a corner within 1.2
ps), the rail gaps (75.6 um), the drop-in check against release 1.1's LEF (310 pins and 65 supply
shapes) and the spare cells (162 groups, 8 gates). The seven tests of the findings passed
(``lp17-findings``).

Not run here: the kit's extra DRC rules (a run of their own, ``extra-drc-lp17``) and density.
