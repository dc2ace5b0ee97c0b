Early sign-off: the views of the placed DEF
===========================================

Run ``early-signoff-views``, the early sign-off run on the placed DEF of ``first-placement``.

Cause
-----

The first early run stopped in every check before it judged anything::

    ERROR sdc          0 of 1 items passed, 2 s
            error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow had read the kit's technology LEF, and the grid's TopMetal1 vias used its generate rule
``viaTop1Array``. Sign-off reads the technology and cells of the flow platform, whose LEF names
that rule ``viagen56``, with other enclosures and a TopMetal1 pitch of 2.28 um in place of
3.28 um.

Fix
---

Synthesis and layout now read the platform's technology, cell and SRAM views, and the kit's only
for the 1024x32 SRAM, which the platform lacks. The TopMetal1 tracks follow the platform's pitch.

.. list-table::
   :header-rows: 1

   * - Check
     - Kit's views
     - Platform's views
   * - sdc
     - error
     - 23 of 23 passed
   * - constrained
     - error
     - 19 of 19 passed
   * - exceptions
     - error
     - 3 of 3 passed

The run counted 58,789 timed endpoints, 16 exceptions covering 296 endpoints, and no set_max_delay
over 10 ns. It notes that the reset ports are timed by their delay bound alone, with no port
budget, as planned.
