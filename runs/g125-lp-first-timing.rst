First timing of release 1.4 at 8.0 ns, by path class
====================================================

Run ``g125-lp-first-timing`` timed release 1.3's RTL at the 125 MHz grade's period before anything was
changed for release 1.4. Synthesis mapped the 1.3 file list against the grade's constraints (62,475 cells,
13,866 flops, 97.1% of them behind 443 clock gates), and the layout used 1.3's floorplan, grid and spare
cells with the grade's clock stage: the macro clock lead, the delayed capture registers and the core reset
built as a tree. The work tree was commit f7e7a7c with the release 1.4 settings added, and
``scripts/timing_classes.tcl`` wrote every endpoint within 0.5 ns of failing (``make GRADE=g125-lp
timing-classes CLASS_STAGE=place``, then ``CLASS_STAGE=clock``). After the clock stage the clocks are
propagated through the built tree and wires are estimated from the placement.

Results
-------

Release 1.3's RTL at 8.0 ns, placed, ideal clocks

.. list-table::
   :header-rows: 1

   * - Class
     - Units
     - Failing endpoints
     - Worst slack (ns)
     - Cells on the worst path
   * - macro reads
     - u_cand0, u_hist0, u_hist1, u_hist2
     - 72
     - -0.293
     - 1
   * - lane complex multiply
     - g_beam
     - 0
     - 0.297
     - 32
   * - port paths
     - u_capture
     - 0
     - 0.337
     - 15

No endpoint within the listed slack: reset release, clock-gate enables, crossings, lane accumulator, lane magnitude, correlator sums, CRC and correction, other logic.

The same layout after the clock stage, with the grade's schedule and placement parasitics

.. list-table::
   :header-rows: 1

   * - Class
     - Units
     - Failing endpoints
     - Worst slack (ns)
     - Cells on the worst path
   * - macro reads
     - u_cand0, u_hist0, u_hist1, u_hist2
     - 0
     - 0.135
     - 1
   * - lane complex multiply
     - g_beam
     - 0
     - 0.315
     - 35
   * - clock-gate enables
     - u_cand_mgr
     - 0
     - 0.381
     - 32
   * - lane magnitude
     - g_beam
     - 0
     - 0.397
     - 37

No endpoint within the listed slack: reset release, port paths, crossings, lane accumulator, correlator sums, CRC and correction, other logic.

Fast-corner hold after the clock stage was +0.100 ns, the repair margin. The clock stage put the history
macros 0.486, 0.493 and 0.505 ns ahead of their capture registers (planned 0.5) and moved those registers
0.110 to 0.112 ns later, and rebuilt the core reset as a tree of 584 buffers to its 2,847 pins.

Beside the grade's first timing
-------------------------------

Against the grade's own first placement of release 1.1's RTL (run ``g125-first-timing``):

* Macro reads are unchanged: the same 72 history read endpoints miss by up to 0.293 ns at placement, and
  the clock schedule takes them to +0.135 ns.
* The lane multiply keeps more margin (+0.297 ns against +0.135 ns at placement), since 1.3's lanes hold
  their operands behind gates and synthesis mapped the shorter cone.
* Port paths: the worst is now the time base (``smp_tsync`` to ``u_capture.time_base[31]``, 15 cells,
  +0.337 ns). The snapshot counter, which limited release 1.2 at +0.095 ns, has no endpoint within 0.5 ns in
  either database: 1.3 moved ``cap_snap`` behind its own clock gate, so ``smp_valid`` reaches it only as the
  gate's enable and its data pin sees the increment alone. No RTL change is made for it.
* Clock-gate enables are new. They show only after the clock stage, where the gates are clocked ahead of
  their registers: the candidate manager's per-slicer flag gates at +0.381 ns (from
  ``u_cand_mgr.g_slicer[2].g_item[2].entry_q[0]`` through 32 cells to ``g_slicer[2].u_flags_gate``).
* Reset release, which missed recovery by 0.482 ns in the grade's first clock stage, has no endpoint within
  0.5 ns, because the core reset tree is in place from the start.

Nothing in either table fails after the clock stage, so the release keeps the RTL of 1.3 and the grade's
clock schedule. Its global route, however, ended with 19 tracks of overflow (run ``g125-lp-channel``).
