First timing at 8.0 ns, by path class
=====================================

Run ``g125-first-timing`` timed the layouts of release 1.1 at the 125 MHz grade's period before anything was
changed for it. The grade's functional constraints (core_clk at 8.0 ns, 0.3 ns setup uncertainty, 5% OCV,
port budgets in nanoseconds as for msr_top) were read on three databases, with scan flops and clock gates
in place:

* the placed database of release 1.0 and 1.1 (they share it), with placement estimates and ideal clocks;
* the routed database of release 1.1 (the ECO), with the flow's extracted parasitics and the built tree;
* the grade's own first placement, from synthesis against 8.0 ns, with ideal clocks.

Every endpoint whose worst path has less than 0.5 ns of slack was written out by
``scripts/timing_classes.tcl`` and sorted into classes by ``scripts/timing_classes.py``, which generated
the tables below, with ``make timing-classes`` (``CLASS_STAGE=place`` or ``final``, ``BLOCK_DIR`` naming
the layout's folder).

Results
-------

Release 1.1, placed, ideal clocks

.. list-table::
   :header-rows: 1

   * - Class
     - Units
     - Failing endpoints
     - Worst slack (ns)
     - Cells on the worst path
   * - macro reads
     - u_cand0, u_cand1, u_hist0, u_hist1, u_hist2
     - 72
     - -0.293
     - 1
   * - lane complex multiply
     - g_beam
     - 22
     - -0.202
     - 34
   * - lane magnitude
     - g_beam
     - 3
     - -0.121
     - 37
   * - CRC and correction
     - u_crc_fix
     - 0
     - 0.023
     - 31
   * - port paths
     - u_capture
     - 0
     - 0.100
     - 14
   * - other logic
     - g_slicer, u_cand0, u_cand1, u_cand_mgr, u_csr
     - 0
     - 0.138
     - 32

No endpoint within the listed slack: reset release, crossings, lane accumulator, correlator sums.

Release 1.1, routed, with its clock tree

.. list-table::
   :header-rows: 1

   * - Class
     - Units
     - Failing endpoints
     - Worst slack (ns)
     - Cells on the worst path
   * - lane complex multiply
     - g_beam
     - 5
     - -0.253
     - 31
   * - macro reads
     - u_cand0, u_hist0, u_hist1, u_hist2
     - 72
     - -0.111
     - 1
   * - lane magnitude
     - g_beam
     - 0
     - 0.004
     - 39
   * - port paths
     - u_capture, u_merge_out
     - 0
     - 0.075
     - 11
   * - other logic
     - g_slicer, u_cand_mgr
     - 0
     - 0.146
     - 30
   * - CRC and correction
     - u_crc_fix
     - 0
     - 0.335
     - 31

No endpoint within the listed slack: reset release, crossings, lane accumulator, correlator sums.

The grade's own synthesis at 8.0 ns, placed, ideal clocks

.. list-table::
   :header-rows: 1

   * - Class
     - Units
     - Failing endpoints
     - Worst slack (ns)
     - Cells on the worst path
   * - macro reads
     - u_hist0, u_hist1, u_hist2
     - 72
     - -0.282
     - 1
   * - lane complex multiply
     - g_beam
     - 0
     - 0.135
     - 34
   * - port paths
     - u_capture
     - 0
     - 0.411
     - 16

No endpoint within the listed slack: reset release, crossings, lane accumulator, lane magnitude, correlator sums, CRC and correction, other logic.

One class shows only once the tree is built: the release of the synchronised core reset. Placement
repair leaves it as a chain of about 40 buffers and inverters from the synchroniser to the 2,846 reset pins,
and with the tree in place that chain missed recovery by up to 0.482 ns at 46 endpoints (counters, the
correlators' fill counts, the lanes' control) in the grade's first clock stage. At 10 ns it had 1.45 ns to
spare.

No crossing, correlator sum or accumulator path came within 0.5 ns, and the port paths keep at least
0.1 ns at placement. CRC and slicer logic stay above zero in every database.

Diagnosis
---------

The history reads are the hard class. The kit's slow Liberty gives the 1024x32 macro 7.31 ns from clock to
``A_DOUT`` at the load of one flop, 7.68 ns with the late derate. The capture register is a scan flop,
whose data pin needs 0.33 ns of setup through its scan mux, and 0.3 ns of uncertainty leaves 7.37 ns. The
read data already goes straight from the macro pins into the register, so no logic can be taken out. Only
the clock schedule can give the path more of the cycle.

The lane's complex multiply (the operand select on ``op_elem_q``, two 8x8 products and their sum, 31 to 34
cells) and the magnitude after it miss in the 1.1 netlist, which synthesis mapped for 10 ns. Mapped for 8.0
ns they meet at placement with 0.135 ns, and routed with 0.296 ns in the grade's final layout, so the grade
needs no new pipeline stage there. A stage would also cost a cycle on the way to history, whose write
already comes on the edge that ends cycle 13, the last within the 14 cycles that the requirements allow.

The reset chain is a structure fault of placement repair, which treats the reset as any slow net.

Fixes, in the grade's settings and the shared clock stage
---------------------------------------------------------

* The clock stage rebuilds the core reset's fanout as a tree of at most eight loads a buffer, as it does
  for ``scan_en``.
* The history macros' clocks lead their capture registers (run ``g125-clock-schedule``).
* Synthesis maps the grade against its own constraints, at 8.0 ns.
