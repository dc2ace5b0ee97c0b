Power recovery of release 1.3, change by change
===============================================

Release 1.3 puts clock gates on the registers that the breakdown of release 1.1 (run record
``power-1.1-breakdown``, findings B1 to B11) found clocked in every cycle while their data hardly change. We
changed enables and added gates only, so placement could judge each change (review finding PR-5). In
practice the flow of the base runs from synthesis to a routed layout in about five minutes on six threads,
so each step was judged on sign-off's own power of a routed layout, with the workload's activity from a
simulation of that layout's netlist.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Power on the workload
   * - ``full-signoff-12`` (1.1 part)
     - release 1.1, the reference
     - 23.318 mW
   * - ``lp-power2``
     - first routed layout of the base with every enable below (``--only power``, a working tree over commit
       8a5f01c, before the last edits to the candidate manager and the routing settings)
     - 16.949 mW
   * - ``lp-signoff-1``
     - the committed base (commit 11daf10, DEF sha256 c11e633c), whole sign-off in a fresh clone
     - 17.419 mW

The last two layouts differ by their placements more than by their RTL. The figures below are from
``lp-signoff-1`` against the 1.1 part of ``full-signoff-12``.

Changes and their gains
-----------------------

Each change names the finding that gave its reason. A gate's enable is the OR of the conditions under which
the old code could change the register, and the register's own conditions stay behind the gate, so a gate
left open gives the old behaviour. The figures are sign-off's power of the registers named, at the typical
corner on the workload. A gate draws about 1.8 uW on its full-rate clock pin.

.. list-table::
   :header-rows: 1

   * - Registers (flops)
     - Finding
     - Gate enable
     - 1.1 (mW)
     - 1.3 (mW)
   * - ``u_merge_out.pend_age`` (176), now an age per pending place
     - B7
     - the place takes a reply, or its age is not yet saturated (one gate per place)
     - 0.755
     - 0.019
   * - ``u_merge_out.staging`` (64)
     - B8
     - a fill, or a clear while the register is not yet clear (it was cleared in every idle cycle)
     - 0.276
     - 0.001
   * - ``u_merge_out.rpl_tdata`` (64)
     - B7
     - a beat is put on the stream
     - 0.235
     - 0.000
   * - ``u_merge_out.due`` (16)
     - B6
     - any place is pending or any flag is set
     - 0.069
     - 0.009
   * - ``u_merge_out.pend_valid``, ``pend_sending`` (32)
     - B6
     - an insert, a send start or a release
     - 0.137
     - 0.000
   * - ``u_capture.cap_data`` (128)
     - B7
     - a snapshot is accepted
     - 0.450
     - 0.067
   * - ``u_capture.cap_snap``, ``cap_tb``, ``time_base`` (80)
     - B6
     - a snapshot is accepted, or ``smp_tsync``
     - 0.304
     - 0.027
   * - ``g_beam[*].u_lane.mag`` (72)
     - B7
     - the lane's sum is ready
     - 0.272
     - 0.041
   * - ``g_beam[*].u_corr.first_q`` (96)
     - B7
     - a magnitude arrives
     - 0.333
     - 0.032
   * - ``g_beam[*].u_corr.fill_count`` (42)
     - B7
     - a magnitude arrives while the line is not yet full
     - 0.182
     - 0.001
   * - ``u_hist_writer.written_snap`` (16)
     - B6
     - a write lands
     - 0.056
     - 0.005
   * - ``u_cand_mgr.slot_busy`` (128)
     - B7
     - an admission or any slot release (one gate: the lowest free slot is always taken, so per-group
       gates would stay idle)
     - 0.547
     - 0.000
   * - candidate entry flags ``valid``, ``slicing``, ``in_flight``, ``job_due``, ``frees_slot`` (120)
     - B6
     - any condition that changes an entry of that slicer's list
     - 0.511
     - 0.006
   * - pass list flags ``list_valid``, ``list_usable`` (24)
     - B6
     - an insert, an admission, or the start of a round
     - 0.095
     - 0.010
   * - ``cmd_member``, ``flight_count``, slicer ``member_valid``, ``wb_valid`` (42)
     - B6
     - moved behind the gates of the registers that they load with
     - 0.172
     - 0.000
   * - ``held_pending`` (6)
     - B6
     - a detection or a take
     - 0.026
     - 0.000
   * - slicer ``issue_count``, ``return_count``, ``read_addr`` (72)
     - B6
     - a command, an issued read or a returned read
     - 0.279
     - 0.019
   * - slicer ``pair_pending``, ``wb_pending`` (24)
     - B6
     - a pair ends, a decision, an armed write-back or its grant
     - 0.103
     - 0.002
   * - CRC unit ``solution``, flips, ``select_start``, ``result``, word counts (50)
     - B6
     - each in its own state of the unit
     - 0.198
     - 0.000

The candidate-path figures in 1.3 are from run ``lp-power2``, whose netlist has the same changes. The
registers above drew 5.00 mW in release 1.1 and draw about 0.24 mW in 1.3, with about 0.1 mW more in their
59 new gates. The clock tree above the gates lost 107 buffers with the sinks that left it (finding B2), and
its power fell from 5.767 to 4.496 mW.

By class and unit
-----------------

.. list-table:: Power by class in mW, typical corner, on the workload
   :header-rows: 1

   * - Class
     - Release 1.1 (``full-signoff-12``)
     - Release 1.3 (``lp-signoff-1``)
     - Change
   * - clock network
     - 7.815
     - 6.679
     - -1.136
   * - sequential
     - 11.339
     - 6.587
     - -4.752
   * - combinational
     - 3.898
     - 3.886
     - -0.012
   * - macros
     - 0.266
     - 0.266
     - 0.000
   * - all (leakage 0.021 in both)
     - 23.318
     - 17.419
     - -5.899 (-25.3%)
   * - energy of the workload
     - 30,298 nJ
     - 22,633 nJ
     -

.. list-table:: Power by unit in mW, clock gates and tree in their own row
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.3
     - Change
   * - input capture
     - 0.978
     - 0.279
     - -0.699
   * - broadcast and weights
     - 0.805
     - 0.798
     - -0.007
   * - lanes
     - 5.232
     - 5.010
     - -0.222
   * - correlators
     - 2.694
     - 2.196
     - -0.498
   * - history writer and readers
     - 0.597
     - 0.551
     - -0.046
   * - candidate manager
     - 2.268
     - 1.059
     - -1.209
   * - slicers
     - 0.612
     - 0.153
     - -0.459
   * - CRC and correction
     - 0.297
     - 0.100
     - -0.197
   * - merge
     - 1.809
     - 0.368
     - -1.441
   * - CSR and bridge
     - 0.212
     - 0.211
     - -0.001
   * - spare cells (170 flops behind their own gates, 1,352 other cells)
     -
     - 0.014
     - +0.014
   * - clock tree (gates and buffers)
     - 7.815
     - 6.679
     - -1.136

Ungated flops fell from 1,595 to 407 (13,459 of the 13,866 functional flops and all 170 spare and enable
flops are now behind a gate). What stays ungated is registers whose data change in most cycles
(``u_capture.spacing_count``, the candidate manager's ``scan_select`` and ``stale_entry``), counters that
count in every cycle, single pipeline flags and event pulses, and the reset synchronisers.

Function, mutants and faults
----------------------------

Each RTL change passed the twelve runs of the locked testbench with the workload's figures unchanged (921
cycles of decode latency, no lost snapshot, no late copy), the four-state reset run, and the mutation check
on the locked bench before its layout (review finding PR-2). On the final RTL (run ``lp-c``, ``signoff run
signoff/msr_top_lp.toml --only design,bench,coverage,mutants``) the bench catches 28 of 30 mutants and 20
of 20 in control logic, against 27 and 20 in release 1.1. The two survivors are in unchanged text of the
candidate manager and survived in 1.1 too. Four mutants fell in the new enables and all were caught or
proved equal. Coverage is 98.6% of lines and 95.6% of branches (97.7% in 1.1): the register conditions kept
behind each gate add branches that an open gate alone would reach. The review's seven fault patches for
changed modules have copies for 1.3 in ``tests/faults/lp``, and all eleven faults are caught in
``lp-signoff-1``.

Not changed
-----------

* The correlator delay lines (B9): a write pointer would need a 64-way multiplexer of 8 bits for each of the
  32 taps that the correlator reads, or per-entry gates on the full-rate tree. Neither is smaller than the
  shift.
* The lane arithmetic (B10), already gated as narrowly as its data change.
* The weight word gates (B3), which never open but cost 0.15 mW on their clock pins and buffers. A gate per
  bank above them would save about 0.1 mW.
* The candidate arbiter's return registers (12 flops, about 0.05 mW): the change needs a scan enable port
  on the arbiter, and it was left out of the committed base.
* The clock tree's own settings (B2, B4): the tree shrank with its sinks, and no tree setting changed.

Routing
-------

Every netlist of the base placed with the block's settings left global routes over capacity in single
gcells: 1 to 3 tracks at the merge macro's north-west corner and up to 18 gcell edges of one track each
along the 20 um channel east of the macro, at 22% use of the die's tracks and with free tracks on every
such edge by the router's own count. Keeping back fewer Metal2 and Metal4 tracks (30% and 10% instead of
40% and 15%) and routability-driven global placement moved the overflow but did not remove it for every
netlist. The base therefore starts detailed routing from a global route with at most 20 tracks of overflow
(``route_overflow_limit`` in its settings), where the block accepts none. The committed base had 18, and the
detailed router ended with no violation, as it must in every layout.
