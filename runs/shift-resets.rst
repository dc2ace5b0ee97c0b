Shift mode: unconstrained synchroniser inputs
=============================================

Run ``shift-resets``, target ``layout-ci``, on the netlist of ``first-synthesis``.

Cause
-----

The layout gate failed in shift mode on two endpoints::

    FAIL check_setup in shift
      u_apb_bridge.u_core_reset_sync.first_stage$_DFF_PP0_/D
      u_csr.u_apb_reset_sync.first_stage$_DFF_PP0_/D

Each is the first stage of a synchroniser that samples the other domain's reset. In shift mode the
reset synchronisers are bypassed, so these inputs come straight from a reset port, which has a
delay bound but no clock, and nothing times them.

Fix
---

The tester holds both resets inactive while it shifts, since an active reset would clear every
chain. The shift constraints now hold ``core_rst_n`` and ``apb_rst_n`` at 1 by case analysis and
drop their bounds there. The functional constraints still bound the resets and time their recovery.

.. list-table::
   :header-rows: 1

   * - Mode
     - Unconstrained endpoints before
     - After
   * - func
     - 0
     - 0
   * - shift
     - 2
     - 0
