Release 1.6: layout and first whole sign-off
============================================

Run ``lp16-signoff-1`` laid out release 1.6's RTL (commit 405254f) with release 1.3's flow and settings
(``make lp-layout``) and ran ``signoff run signoff/msr_top_lp.toml --record -j 8`` on the result in the
same checkout, with the own checks of the layout beside it. The layout's final DEF has sha256 25ca72fa.

The first layout of the change (DEF 08245d7f) ran the sweep only while no reply was on its way out. The
merge unit's test with a held stream showed the sweep falling behind (run record ``lp16-findings``), so the
sweep was changed before any sign-off ran and the layout was made again.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``lp-signoff-1``)
     - Release 1.6
   * - standard cells after synthesis
     - 62,492
     - 62,533
   * - global route overflow
     - 18 tracks
     - 4 tracks
   * - detailed route violations
     - 0
     - 0
   * - worst setup slack, flow's extraction
     - 
     - +1.700 ns
   * - worst hold slack, flow's extraction
     - 
     - +0.096 ns

Global routing again ends with a few tracks of overflow beside the merge macro, as release 1.3's did, for
the cause given in ``g125-lp-channel`` (the gated trees of the merge's pending places cross the 20 um
channel east of the macro). Release 1.6 keeps release 1.3's floorplan, and its detailed route ends without
a violation.

Sign-off
--------

::

    PASS  faults       15 of 15 items passed, 857 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS msr_top_lp: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``lp-signoff-1``)
     - Release 1.6
   * - worst setup slack, slow corner
     - +1.880 ns, history read
     - +1.275 ns, ``u_csr.access_addr[6]`` to ``u_csr.rdata[13]``
   * - worst hold slack, fast corner
     - +0.076 ns
     - +0.073 ns, ``scan_in[5]`` to a scan input in ``u_cand_mgr``
   * - power on the workload, typical corner
     - 17.42 mW
     - 17.24 mW (clock 6.46, sequential 6.62, combinational 3.90, macros 0.27, leakage 0.02)
   * - static IR drop, VDD and VSS
     - 0.028% and 0.022%
     - 0.028% and 0.024%
   * - port registers from their mean, slow corner
     - 0.069 ns
     - 0.074 ns
   * - lines and branches covered
     - 98.6% and 95.6%
     - 98.4% and 95.5%
   * - mutants caught
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - decode latency, lost snapshots, late copies on the workload
     - 921, 0, 0
     - 921, 0, 0

All 15 faults were caught, among them the four of the findings: ``fr1_fix_undone`` ("never released"),
``fr2_fix_undone`` ("a reply that case merge does not expect"), ``entry_last_12_bits`` (``BENCH FAIL`` in
the repeat case) and ``entry_never_stale`` (``MERGE AGE FAIL``). The two surviving mutants are release 1.3's
slot-table cases above slot 45 (``rtl/lp/cand_mgr.sv`` lines 178 and 1053), which the design never reaches
(design review, GR-5).

Own checks
----------

The ten own checks of the layout passed: clock report (slow corner: insertion 2.265 ns, skew 0.366 ns over
13,992 sinks, macros and spare flops included), gated share (97.0%, 13,649 of 14,066 flops), scan shift
through all eight chains (1,998 flops in each core chain, 80 on ``apb_clk``), floorplan (786 items), the
targets summary (11 of 11), the four-state reset run, the timing views (all 550 figures a corner within 2.8
ps), the rail gaps (75.6 um), the drop-in check against release 1.1's LEF (310 pins and 65 supply shapes)
and the spare cells (162 groups). The four tests of the findings passed (``lp16-findings``).

Not run here: the kit's extra DRC rules (a run of their own) and density.
