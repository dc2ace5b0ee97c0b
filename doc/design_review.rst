=============
Design review
=============

The architecture plan was reviewed against the requirements alone by reviewers who had no part in it. They
worked concrete cases through the plan and reported only faults they could show. A second review of the plan
added the cases R2-1 to R2-4, and the review of the plan for release 1.3, the low-power base with spare cells,
the cases PR-1 to PR-5, and the review of the plan for release 1.4, the 125 MHz grade of that base, the
cases GR-1 to GR-5. A functional review of release 1.3's RTL, which releases 1.0 to 1.4 share, then found
the faults FR-1 and FR-2, where the RTL departs from the specification and the model, and the review of the
plan for release 1.5, the metal-only ECO that mends them, added the cases EC-1 to EC-3. FR-3, a repeated
reply taken for a late copy, was in the specification, the model and the RTL of releases 1.0 to 1.5, and
the review of its fix in release 1.6 added the cases RV-1 to RV-3. Release 1.6 still failed FR-3 with the
reply stream held, and release 1.7 mends that and RV-1. Each row gives the failing case, its severity, the
fix now in the specification and in release 1.7's RTL, or the reason for none, and the test or run that
covers it. Tests are runs of the testbench ``msr_tb`` (``+test=NAME``) or make targets.
A fault named beside a test is a patch in ``tests/faults/`` that undoes the fix, and the sign-off faults
check requires that test to fail with the patch applied.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An APB access started during a long core reset waits for an acknowledge that never comes, and a core
       reset shorter than an APB cycle can slip past a plain synchroniser.
     - serious
     - Each domain sees the other's reset through its own reset synchroniser. While the core is in reset the
       bridge drops its request and ends every access with ``apb_pslverr``.
     - ``reset``: core reset before, during and after each phase of an access, and an access in the first cycle
       after the release (fault ``dr1_bridge_ignores_core_reset``)
   * - DR-2
     - A one-sided reset clears the crossing's held fields while the other side samples them, so a read
       returns 0 with no error or a write lands half cleared.
     - serious
     - The held address, data, strobe and direction registers and the core's read data register have no reset.
       A request that reached the core completes once, as written.
     - ``apb_reset``: APB reset swept across the acknowledge window and the capture edge, register contents
       checked afterwards; ``reset``: reads swept across a core reset (fault ``dr2_crossing_fields_reset``)
   * - DR-3
     - A core reset in mid-reply leaves a reply without ``rpl_tlast``, and the sink joins it to the next one.
     - serious
     - ``core_rst_n`` is the stream's ARESETn; the sink resets with it and discards the cut reply (integration
       notes).
     - ``backpressure``: core reset in mid-reply under backpressure, then a whole reply (fault
       ``dr3_stream_kept_in_reset``)
   * - DR-4
     - With 7 beams, beam 6 has no history macro; with 4, one macro and slicer serve nothing.
     - serious
     - The memory plan serves 5 or 6 beams, and elaboration stops on any other ``NUM_BEAMS``.
     - CI: elaboration passes with 5 and 6 beams and stops with 4 and 7; cell counts of the first synthesis
       (run records)
   * - DR-5
     - Under sustained load a slicer reads chunks after the history has overwritten them, and replies are lost
       without a count.
     - serious
     - Shared passes of up to four candidates, earliest deadline first, a load bound of 8 per slicer, ages in
       16-bit snapshot numbers, and an overwritten chunk counted and never decoded.
     - ``load``: candidates beyond the bound dropped and counted, every admitted reply decoded (fault
       ``dr5_no_load_bound``)
   * - DR-6
     - Six copies of one reply through one serial CRC unit reach the merge after the deadline, so a sidelobe copy
       can be sent.
     - serious
     - ``crc_fix`` takes a job at least every 64 cycles; the deadline (72 snapshots, about 900 cycles) covers two
       replies' twelve copies; late copies are counted.
     - ``merge``: two replies in every beam ending together; ``workload``: ``late_copies`` figure
   * - DR-7
     - A DF17 reply with its weakest bit among the DF bits reads as another format and is dropped; a weak bit 0
       makes a long reply look short.
     - serious
     - Correction trials run on every 112-bit candidate and accept only DF 17 or 18; a weak bit 0 continues
       to bit 111.
     - ``correct``: an error in each DF bit, alone and paired (fault ``dr7_trials_on_df17_only``)
   * - DR-8
     - A weight write just after a commit lands in the table about to go live.
     - serious
     - The flip happens at the first cycle with no broadcast, the commit's write completes only after it, and
       every commit needs a full table.
     - ``registers`` and ``commit``: commit then an immediate weight write, stream running and paused (fault
       ``dr8_commit_before_flip``)
   * - DR-9
     - The west region holds lanes, weights, correlators, the APB block and the history logic at well over 60%.
     - serious
     - A 120 um band under the history for its wrappers and slicers, and the lane region widened.
     - density per region at the first placement; regions later dropped for routability (run
       ``placement-without-regions``)
   * - DR-10
     - Port registers may sit 0.5 ns apart on the tree, and functional budgets on the test ports make every flop
       a port register.
     - serious
     - ``scan_en`` and ``scan_mode`` held by case analysis, ``scan_out`` gated by ``scan_mode``, port registers
       ungated, and our clock script holds them within 0.2 ns of their mean.
     - clock script on the first tree; sign-off clocks check
   * - DR-11
     - The plan's cell area was 0.77 mm2 for 0.81 counted, and scan flops were not defined in the utilization.
     - minor
     - Corrected figures; starting utilization counts cells after the scan swap plus macros.
     - floorplan utilization line (run records)
   * - DR-12
     - Chain 7 holds only the bridge's flops and cannot be balanced with the others.
     - minor
     - Chains 0 to 6 are balanced within 5%; chain 7 sits on the south edge.
     - floorplan and scan check in CI
   * - DR-13
     - With I and Q saturated at -2048 the magnitude is 2816, not 2815.
     - minor
     - Corrected.
     - reference model self-test at full saturation
   * - DR-14
     - Two pending replies whose hashes collide in a direct-mapped table let duplicates out.
     - minor
     - Two-way probing; a reply that finds both entries pending is sent unmerged and counted.
     - ``merge``: two replies forced onto one index
   * - DR-15
     - ``smp_tsync`` clears the time base used for windows, so copies that straddle it both go out.
     - minor
     - Windows and deadlines use snapshot numbers; the time base only stamps replies.
     - ``merge``: ``smp_tsync`` during a reply
   * - DR-16
     - Inferred clock gates had no test enable, so their registers would not shift.
     - minor
     - Inferred gates use sg13g2_slgcp_1 with ``scan_en`` on its test enable.
     - scan shift simulation through every chain
   * - R2-1
     - The other domain's reset, asserted at once by its synchroniser, reaches handshake flops inside their
       setup window, so a request can drop without its error completion.
     - serious
     - Each cross-domain reset synchroniser feeds a two-stage synchroniser on the receiving clock, and only
       that registered level reaches the handshake logic.
     - ``reset`` and ``apb_reset``, with the refused and taken accesses after a core reset's release timed to
       the apb_clk edge (fault ``r2_1_raw_reset_levels``); crossing check at sign-off
   * - R2-2
     - The plan accepts only a zero syndrome, so an error-free DF4 reply from 0x4840D6 is dropped.
     - serious
     - A table per downlink format gives length, accepted syndrome and address source.
     - ``formats``: DF4 from 0x4840D6 leaves with that address (fault ``r2_2_zero_syndrome_only``)
   * - R2-3
     - A DF11 reply with a weak bit 0 is read to bit 111 and misses the 1,200-cycle limit by thousands of cycles.
     - serious
     - A reply whose bit 0 is 0 is checked as 56 bits at bit 55; a weak bit 0 also continues to bit 111, used
       only if it corrects to DF 17 or 18.
     - ``formats``: DF11 with a weak bit 0 (fault ``r2_3_weak_bit0_long_only``)
   * - R2-4
     - A reply whose first copy reaches the merge after its deadline is discarded.
     - serious
     - A copy is discarded only if its reply was already sent; a first copy after its deadline is sent at once.
     - ``merge`` with a short deadline (fault ``r2_4_late_first_copy_dropped``)
   * - PR-1
     - A rewritten module behind a define in the new design file never reaches synthesis, the equivalence
       proof, the testbench or the four-state runs, which read one file list without defines, and a fault
       patch shared by several configurations would patch code that the other builds compile out.
     - serious
     - Release 1.3 has its own file list (``rtl/lp/files.f``) with each changed module in a file of its own
       under ``rtl/lp/``, read by synthesis, equivalence, both benches and ``design_lp.json``; its physical
       changes sit in ``flow/msr_top_lp/setup.tcl``, and its faults have their own patches in
       ``tests/faults/lp``.
     - sign-off's rtl check and the four-state reset run of release 1.3; the DEFs of releases 1.1 and 1.2
       rebuilt unchanged from the same commit
   * - PR-2
     - The locked bench catches 27 of 30 mutants against a bar of 26, extra benches do not count at the
       release bars, and a power-saving enable stuck open changes no output, so one more survivor whose
       proof does not settle blocks the release.
     - serious
     - The mutation check on the locked bench runs on every RTL change before its layout, and each new
       clock gate keeps the register's own conditions behind it, so that an enable left open is provably the
       old behaviour.
     - the mutation figures of each RTL change in the run record ``power-1.3-changes``
   * - PR-3
     - Spare scan flops cannot be both stitched and unloaded, and a dont_touch flop stops the tree builder.
     - serious
     - Spare flops are created after global placement and before stitching, without dont_touch, and
       stitched; the spare check accepts scan connections as their only ones.
     - ``make GRADE=lp check-spares`` (and ``check-spares-test``) and the scan shift through every chain
   * - PR-4
     - About 160 spare scan flops clocked in every cycle would cost about 0.35 mW, a tenth of the saving.
     - minor
     - Spare flops sit behind spare clock gates that ``scan_en`` opens for shift and that are shut in
       function. Each gate's enable comes from a flop behind it whose data input is tied low, since a gate
       tied shut makes the timer read its flops as unclocked.
     - the power by unit of the closing run, spares as a unit
   * - PR-5
     - Placement cannot judge changes to the clock tree, its gates or its leaves, the largest class, nor
       their skew and fast-corner hold.
     - minor
     - Changes to the tree are judged after the clock stage or at global route with the workload's
       activity; changes to enables alone at placement. Release 1.3 changes enables and adds gates only, and
       its power was judged on routed layouts with sign-off's power.
     - the run records ``power-1.3-changes`` and the closing run
   * - GR-1
     - Placement times with ideal clocks, but the built tree clocks a gate about 0.5 ns before its
       registers, and release 1.3 put whole enable cones (30 cells and more) in front of gates, so an enable
       at +0.1 ns at placement would miss by about 0.4 ns after the tree.
     - serious
     - The first timing by class is written after the clock stage as well as at placement, with a class of
       its own for clock-gate enables, and enables are judged after the clock stage.
     - run record ``g125-lp-first-timing`` (enables at +0.381 ns after the clock stage, none within 0.5 ns
       at placement)
   * - GR-2
     - The plan carried the grade's macro clock lead and capture delay but not the core reset tree, without
       which recovery missed by up to 0.48 ns at 46 endpoints once the tree was built.
     - serious
     - Release 1.4 carries the grade's whole clock stage, the reset tree included
       (``flow/msr_top_g125-lp/setup.tcl``).
     - run record ``g125-lp-first-timing`` (no reset endpoint within 0.5 ns after the clock stage);
       sign-off's slack check of the closing run (recovery +0.296 ns)
   * - GR-3
     - The snapshot counter's fault patches release 1.3's copy of the module and runs at 10 ns, so a 1.4
       copy of that module would go untested.
     - serious
     - Every fault of a module that release 1.4 copies gets a patch on that copy, run on 1.4's build at 8.0
       ns. Release 1.4 copies no module, since the counter does not bind, so its configuration runs 1.3's
       patches, and ``cap_snap_not_reset`` runs the four-state reset at 8.0 ns in 1.4's build folder.
     - sign-off's faults check of ``msr_top_g125-lp``
   * - GR-4
     - The global route stage stops on overflow above its limit, so a limit of 0 leaves no routed database
       to judge after a miss.
     - minor
     - The limit stayed at release 1.3's 20 until a layout reached 0, then was set to 0.
     - run record ``g125-lp-channel`` (19, 1 and 0 tracks)
   * - GR-5
     - A ``tb/pending`` row for a surviving mutant, while the bars are met, fails the whole run and the
       release.
     - minor
     - Survivors go into the run record with the case that would catch them, and a row is added only for a
       missed bar.
     - sign-off's mutants check of the closing run with ``tb/pending`` empty
   * - FR-1
     - The merge frees the slot of a candidate whose entry, ready to leave without freeing a slot, leaves in
       that cycle. The free only marks the entry, which is gone on the same edge, so the slot stays busy
       until the next core reset. Case: the reply stream held until the 16 pending places fill, a candidate
       with a weak bit 0 whose 56-bit job is accepted during a chunk pass, its entry leaving in the cycle
       after the pass ends, and its copy sent, merged away or late in that cycle. After about 84 losses
       (128 - 45 + 1) detections are dropped and counted in ``DROPPED_NO_SLOT``, which cannot count.
     - serious
     - An entry that a free hits does not leave in that cycle, and leaves one cycle later through the path
       that frees its slot (release 1.5 in metal, release 1.6 in the RTL).
     - ``make fr1-test``, a unit testbench of the candidate manager that places the coincidence once in each
       slicer (fault ``fr1_fix_undone``), which failed on release 1.3 (run ``lp-eco-findings``)
   * - FR-2
     - For a copy that matches nothing, the merge takes way 0 when it is invalid or sent before it looks at
       way 1. After a core reset R1 takes way i and is sent, R2 on the same index overwrites it while way i^1
       is empty, and a late copy of R1 takes way i^1 and is sent again: ``REPLIES_SENT`` one high,
       ``LATE_COPIES`` one low, interrupt bit 4 not set. Possible until both ways of an index have been used
       after a reset.
     - serious
     - Both ways are tested for invalid before either is tested for sent, as the specification states
       (release 1.5 in metal, release 1.6 in the RTL).
     - ``merge`` on the cases ``tests/cases/late-copy``, FR-2 twice on fresh indexes (``make fr2-test``, fault
       ``fr2_fix_undone``), which failed on release 1.3 (run ``lp-eco-findings``)
   * - EC-1
     - Four of release 1.3's faults (``dr3`` and ``r2_4`` on ``merge_out.sv``, ``dr5`` and ``r2_3`` on
       ``cand_mgr.sv``) patch files that release 1.5 compiles from a patched copy, so they would go where the
       bench does not read them and the faults check would fail. ``cap_snap_not_reset`` would run 1.3's
       four-state run and pass whatever 1.5 holds, and ``r2_4`` overlaps the FR-2 edit.
     - serious
     - Those faults are cut again against release 1.5's RTL (``tests/faults/lp-eco``), each with a build step
       that writes the patched copy again with the fault, ``r2_4`` against the mended ``M_DECIDE``.
       ``cap_snap_not_reset`` runs 1.5's four-state reset (``make lp-eco-bench4-reset``).
     - sign-off's faults check of ``msr_top_lp-eco``, in a whole run and with ``--release`` (runs
       ``lp-eco-signoff-1`` and ``full-signoff-15``)
   * - EC-2
     - The locked testbench takes only its twelve test names and sign-off allows no more runs, so a
       thirteenth run for FR-2 fails the design check, and an extra bench does not count at the release bars.
     - minor
     - Release 1.5's sign-off bench stays the locked testbench's twelve runs. The FR-2 case runs through the
       locked testbench with ``+cases=`` on the ECO's case folder, and FR-1's unit test beside it, each as an
       own check of 1.5 with a command fault that undoes its fix.
     - the design and faults checks of ``msr_top_lp-eco`` (faults ``fr1_fix_undone`` and ``fr2_fix_undone``)
   * - EC-3
     - A finding parked in ``tb/pending`` cannot be released: a row under a sign-off key with nothing failing
       under it must be removed, and a row under an own key leaves the run open, which ``--release`` refuses.
     - minor
     - The release is cut only with both findings mended, and ``tb/pending`` stays empty.
     - sign-off of ``msr_top_lp-eco`` with ``--release`` and ``tb/pending`` empty (run ``full-signoff-15``)
   * - FR-3
     - A merge table entry kept bits 11:0 of its last chip and stayed valid once sent until another reply took
       its way. An unchanged DF11 reply with last chips 611, 4,707, 8,807, 12,899 and 17,000 (4,096, 4,100,
       4,092 and 4,101 apart) was sent twice: ``REPLIES_SENT`` 2, ``LATE_COPIES`` 3, interrupt bit 4 set.
       Release 1.6's entries held 16 bits, went stale 16,384 snapshots after their last chip, and a sweep
       cleared stale sent entries, except the entry of the reply on its way out. That failed with the stream
       held. A copy kept out of a full pending list for 16,384 snapshots or more no longer matched its pending
       entry and was sent again, and the entries of a held reply and of those pending behind it matched a
       transmission 65,536 snapshots later, which was dropped or merged away.
     - serious
     - Last chips travel from the candidate manager to the merge as 29-bit snapshot numbers, which the entry
       holds whole. No entry goes stale while its reply is pending. A sent entry matches only copies younger
       than 2\ :sup:`28` snapshots and is cleared by the sweep 2\ :sup:`28` snapshots after its last chip,
       the entry of the reply on its way out too (specification, section Signatures). A late copy older than
       that is sent again, and last chips 2\ :sup:`29` snapshots apart look alike: stated limits of over half
       a minute of holding.
     - ``merge`` on ``tests/cases/repeat`` (``make repeat-test``, fault ``entry_last_12_bits``);
       ``backpressure`` on the held-copy cases (``make held-copy-test``), which release 1.6 fails;
       ``make merge-age-test``, a unit testbench of the merge with held-stream cases and jumps of the epoch
       (faults ``entry_never_stale``, ``pending_entry_ages``, ``sweep_spares_sender``,
       ``mark_keeps_old_entry``); ``make epoch-test``,
       a unit testbench of the candidate manager (fault ``copy_last_16_bits``); tests of the model
   * - RV-1
     - Two pending places own one entry. Reply A is on its way out with ``rpl_tready`` low, so its place is
       still valid when reply R takes A's sent way (the other way also sent). A higher-scoring copy R' of R
       then matches both places: the freed slot is the OR of both slots, both places are overwritten, A's
       last beats carry R''s fields, R' is sent twice and two slots are never freed. With the stream running
       the same needs R and R' within a few cycles. Releases 1.0 to 1.6 share it.
     - serious
     - A place that is being sent owns no entry, in the owner match of a merge and in the probe's.
     - ``backpressure`` on ``tests/cases/sender-entry`` (``make sender-entry-test``), which release 1.6
       fails, and two runs of ``make merge-age-test`` (fault ``sender_owns_entry``)
   * - RV-2
     - In the first version of release 1.6's sweep it ran only while no reply was on its way out, and
       requests that came meanwhile merged into one. With the stream held 40,000 of every 40,500 cycles it
       made about 150 steps in 77,000 snapshots instead of 2,400.
     - serious
     - The sweep runs whenever the merge's main sequence is idle. A sent entry lives 2\ :sup:`28` snapshots
       in 29 bits, so a late or missed visit costs nothing.
     - ``make merge-age-test``
   * - RV-3
     - A sweep step takes 6 cycles of the merge's main sequence (idle, read, three waits, write), ahead of
       a due reply and of a new copy, at most once every 32 snapshots.
     - note
     - The specification gives 6 cycles and the bounds on a reply's first beat count them.
     - the workload's latency figure (bound 1,200 cycles)
