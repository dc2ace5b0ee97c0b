A routing channel east of the merge macro
=========================================

Run ``merge-channel``: stages ``floorplan`` to ``final`` with the RTL frozen at 2a6d338, then
``signoff run --only slack,electrical,clocks``, then the same stages again with hold repaired on the
extracted routes and ``signoff run --only slack,electrical``.

Cause
-----

Run ``full-signoff-4`` ended global routing with 42 tracks of overflow on 25 gcell edges. All but three of
them lay in the strip x = 2,484 to 2,498 um, y = 770 to 893 um, that is between the east end of the merge
macro and the die edge. The macro is 784 um wide and was placed flush with the core's east edge, so its
obstructions on Metal2 to Metal4 left the vertical wires between the north-east and the south-east of the
block (clock branches to the candidate macros and the merge logic, reply data to the east pins) only the
10 um die margin to pass in. The congestion report lists 20 nets on each of those edges, 15 of them clock
nets, against a capacity of 21 tracks::

    comment: capacity:21 usage:24 congestion:3
    bbox = (2491.2000, 777.6000) - (2498.4000, 784.8000) on Layer -

The detailed router cleared the overflow, but the flow must not rely on that.

Fix
---

The merge macro now stands 20 um off the core's east edge (``merge_east_channel`` in the floorplan
settings). The 20 um side keep-out removes the rows in that strip, so it is a routing channel of 30 um with
the die margin, and the macro stays on the east side at mid-height by the reply pins. The floorplan check
holds the channel. The global route stage now stops on any overflow.

Extraction then took the hold slack into the SRAMs' data pins to 0.025 ns at the fast corner
(``u_cand0.data_q[11]`` to ``u_cand0.u_macro/A_DIN[11]``), so the detailed route stage repairs hold on the
extracted routes as well, to 0.05 ns. A margin of 0.1 ns there took 1,930 buffers for 58 endpoints, and
0.05 ns took 134.

.. list-table::
   :header-rows: 1

   * -
     - ``full-signoff-4``
     - channel
     - channel and routed hold repair
   * - global route overflow (tracks)
     - 42
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
     - 0
   * - setup slack, slow corner (ns)
     - 0.851
     - 1.737
     - 1.733
   * - hold slack, fast corner (ns)
     - 0.040
     - 0.025
     - 0.080
   * - electrical, clocks
     - pass, pass
     - pass, pass
     - pass, not run

Setup and hold are sign-off's figures. The worst setup path of run ``full-signoff-4`` ran from the
``rpl_tready`` pin to ``u_merge_out.rpl_tdata[15]``; with the channel that path keeps 4.0 ns at the fast
corner and the worst at the slow corner is now an SRAM read (``u_hist2.u_macro/A_DOUT[27]``). Routing, DRC, LVS and the rest of sign-off were not
run on this layout; the RTL change that follows puts a new layout through the whole run.

After the APB change
--------------------

The same floorplan with the RTL of commit bbb35ec (the APB bridge reads ``apb_penable``; one register more,
62,462 cells after synthesis) ended global routing 90 tracks over, again in the channel east of the merge
macro. The reply pins then sat on the east edge above the macro, and the placer had split the 64
``u_merge_out.rpl_tdata`` registers between the output logic at the macro's pin face (36 of them, y = 605 to
730 um) and the pins (28, y = 922 to 990 um), so their wires and the gated clocks of their branches crossed
the macro's height in the channel. With the reply pins below the macro, at its pin face, the overflow fell to
one track at the macro's west end, and keeping 20 um more west of the west keep-out free of cells cleared it.
That layout, with global route overflow 0 and no detailed route violation, is the one of run
``full-signoff-5``.
