Equivalence of the stitched netlist
===================================

Run ``layout-equivalence``, target ``layout-ci``, on the netlist that scan stitching writes after
the first global placement: the swapped scan flops, the chains, the scan-out gates and the buffers
and sizes of timing-driven placement.

The check proves that netlist equal to the RTL in functional mode, with ``scan_en`` and
``scan_mode`` held at 0, which also holds every scan output at 0 as in the RTL. Registers are free
rather than paired, because the RTL leaves a few values open (reads past the end of an array in
``cand_arb`` and ``cand_mgr``) that the netlist may fill either way, and glitches on clocks and
resets are not looked for.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - stitched, as the flow wrote it
     - proved equal
     - 18 s
   * - the same with one NAND2 changed to a NOR2
     - no proof (the check fails)
     - 11 min 44 s

Only a proof passes, so the changed netlist fails the gate, though it fails by running out of a
relation rather than with a counterexample, and it takes much longer than a pass.
