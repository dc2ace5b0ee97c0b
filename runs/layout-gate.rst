===========================================
Layout gate: each fault it must catch, seen
===========================================

Run ``layout-gate``, target ``layout-ci``, on a scratch netlist with the block's ports and six
SRAMs. The gate runs the flow through global placement and scan stitching, then checks both
modes. Each fault below was seen to stop it.

Unconstrained endpoints
=======================

With the checks on the global placement, before stitching, every scan data pin was open::

    FAIL check_setup in func: Warning: There are 5163 unconstrained endpoints.

The gate now runs after the chains are stitched, which belong to the first placement, and
``check_setup`` is then clean in both modes.

Supply pins off the grid
========================

The scan-out gates and tree buffers that stitching adds had no supply connections::

    FAIL supply pin scan_out_2_gate/VDD is not on a supply net

Stitching and repair now end with ``global_connect``.

A constraint that matches nothing
=================================

A line naming ``smp_datum*`` was added to the functional constraints, then to the shift
constraints only. Synthesis stopped on the first, and the layout check on the second::

    [WARNING STA-0366] port 'smp_datum*' not found.
    a constraint matched nothing in shift

Overlapping macros
==================

With the macro gap set to -100 um the floorplan stopped at the second history macro::

    [ERROR MPL-0041] Couldn't place u_hist1.u_macro. Found overlap with other macros: u_hist0.u_macro.

The gate's own macro check (inside the core, on the grid, R0 or MX, fixed, no overlap) was not
reached in that run, since the floorplan stops first.
