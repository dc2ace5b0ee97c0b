===========================================
Layout gate: each fault it must catch, seen
===========================================

Run ``layout-gate``, target ``layout-ci``, on a scratch netlist with the block's ports and six
SRAMs. The gate runs the flow through global placement and scan stitching, then checks both
modes. Each fault below was seen to stop it.

Unconstrained endpoints
=======================

With the checks on the global placement, before stitching, ``check_setup`` found all 5,163 scan
data pins unconstrained, since nothing drove them yet.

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
constraints only. Synthesis stopped on the first, since its run record fails on a constraint it
cannot apply. The layout check stopped on the second::

    a constraint matched nothing in shift

Overlapping macros
==================

With the macro gap set to -100 um the floorplan stopped at the second history macro, which
``place_macro`` refused to put over the first.

The gate's own macro check (inside the core, on the grid, R0 or MX, fixed, no overlap) was not
reached in that run, since the floorplan stops first.
