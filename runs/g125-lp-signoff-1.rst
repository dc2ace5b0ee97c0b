Release 1.4: sign-off of the closing layout
===========================================

Run ``g125-lp-signoff-1``: ``signoff run signoff/msr_top_g125-lp.toml --record -j 8`` on the layout of
commit aac3f49 (DEF sha256 f8b2e207, built by ``make GRADE=g125-lp gds views`` in the work tree of that
commit), with its LEF and Liberty committed in c28c68a. Our own checks ran on the same layout, one after the
other (``make GRADE=g125-lp ... CHECK``, as ``make signoff`` runs them). The kit's extra DRC rules ran beside
it on one core (run ``extra-drc-g125-lp``).

Verdict
-------

::

    SIGNOFF PASS msr_top_g125-lp: 31 passed; not applicable: frozen, levels, record
    figures: ... power_mw=20.739 period_ns=8 setup_slack_ns=0.11845 hold_slack_ns=0.078383 ...

The run wrote its 17 figures to ``runs/signoff.csv`` for the release run to compare against. All eleven
faults were caught, ``cap_snap_not_reset`` by the four-state reset run at 8.0 ns in 1.4's build folder. Our
own checks: ``own checks of release 1.4: 0 of 10 failed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Target
   * - worst setup slack, slow corner
     - +0.118 ns, ``u_hist0.u_macro/A_DOUT[25]`` to ``u_hist0.rd_data[25]``
     - at least +0.10 ns (goal), aim +0.15 ns
   * - worst hold slack, fast corner
     - +0.078 ns, ``spare_16_4_flop/Q`` to the scan input of ``u_merge_out.g_place[3].score_q[8]``
     - at least 0
   * - recovery, slow corner
     - +0.296 ns, core reset to ``u_merge_out.action_index[5]``
     - at least 0
   * - ``core_clk`` insertion and skew, our clock report at every sink
     - 2.398 ns and 0.574 ns (slow corner, 13,962 sinks); 0.584 ns on the views' slow SPEF
     - at most 2.7 ns and 0.6 ns, aim 0.55 ns
   * - port registers, sign-off
     - within 0.150 ns of the mean
     - at most 0.5 ns
   * - flops behind clock gates
     - 97.1% (13,629 of 14,036)
     - at least 75%
   * - static drop, sign-off
     - VDD 0.038% (0.45 mV), VSS 0.030% (0.36 mV)
     - at most 3%
   * - power on the workload, typical corner
     - 20.74 mW, 21,604 nJ
     - at most 22.5 mW (goal)
   * - mutants on the locked bench
     - 28 of 30 and 20 of 20
     - at least 26 of 30 and 14 of 20
   * - cells
     - 62,475 after synthesis, 79,496 placed
     - ceiling 64,000 logic cells

Power by class
--------------

Sign-off's power on the testbench's workload at the typical corner (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (``full-signoff-12``)
     - Release 1.3 (``lp-signoff-1``, 100 MHz)
     - Release 1.4
   * - clock network
     - 9.82
     - 6.679
     - 7.565
   * - sequential
     - 14.14
     - 6.587
     - 8.171
   * - combinational
     - 4.86
     - 3.886
     - 4.672
   * - macros
     - 0.33
     - 0.266
     - 0.331
   * - leakage
     - included above
     - 0.021
     - 0.021
   * - total
     - 29.15
     - 17.419
     - 20.739

Release 1.4 draws 28.9% less than release 1.2 on the same workload, and 19.1% more than release 1.3 at
100 MHz, which is below the 21.8 mW that 1.3's figure gives scaled to 125 MHz. The workload's energy is
21,604 nJ against 22,633 nJ for release 1.3. This run does not break the difference down further.

Mutants
-------

Two mutants survive, the same two slot-table cases as in release 1.3 (survivors 25 and 31 of the
candidate manager's slot table: a constant bit of the group-free test inverted, and the slot release
stuck at 0). Each needs more than 45 busy candidate slots to change an output, which the design never
has (specification, Candidates). A case that holds 46 slots busy at once would catch both, and the
assertion beside the slot table checks the bound in every simulation run. No ``tb/pending`` row is added,
since both bars are met (review finding GR-5).

Not run here
------------

The release bars (``--release``) were not on in this run. They were on in the clean-clone ``make signoff``
of run ``full-signoff-14`` (commit 5b7abeb), which passed them on the same DEF. The
kit's extra DRC rules are a run of their own, and density rules are left to the top.
