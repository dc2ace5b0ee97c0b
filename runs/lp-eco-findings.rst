Findings FR-1 and FR-2 seen on release 1.3, and mended in release 1.5
====================================================================

Run ``lp-eco-findings`` ran the two tests of the functional review's findings on release 1.3's RTL
(``rtl/lp/files.f``) and on release 1.5's (the same list with ``cand_mgr.sv`` and ``merge_out.sv`` taken from
the patched copy that ``make lp-eco-rtl`` writes), at commit d953744 with the tests of commit f282497. The
locked testbench and its cases are unchanged: FR-2's case is a folder of the ECO's own, and FR-1's test is a
unit testbench of the candidate manager.

FR-1: a slot lost when its entry leaves in the cycle of the free
-----------------------------------------------------------------

The block-level path to the coincidence needs the pending places full, a weak bit 0 and a pass in flight in
one exact cycle, which no stimulus from the ports places reliably. The unit testbench
(``eco/msr_top_lp/tb/cand_mgr_free_tb.sv``) drives the candidate manager's ports instead: a stand-in slicer
holds a chunk pass in flight while the candidate's 56-bit job is accepted, and a stand-in merge frees the
candidate's slot in the cycle after the pass ends, which is the cycle in which the entry leaves. It does this
once for each slicer, counts the coincidences (an entry leaving with ``frees_slot`` still 0 while the free
hits its slot) and fails if any is missing, then checks that the freed slot is taken by the next detection
and that ``DETECTIONS`` and ``DROPPED_NO_SLOT`` count as the specification says. A watchdog fails a run in
which a step is never reached.

FR-2: a sent entry overwritten while the other way is empty
------------------------------------------------------------

``python3 model/gen_cases.py --set lp-eco`` writes ``eco/msr_top_lp/cases/merge``: after a core reset, reply
R1 takes its way and is sent at once (deadline 0), reply R2 on the same merge index ends 1.5 samples later
and overwrites R1's entry, and R1's second copy arrives 3 samples after its first from another direction.
The case runs twice on fresh indexes, and the model expects ``LATE_COPIES`` 2, ``MERGED`` 0 and
``REPLIES_SENT`` 4. The generator checks in the model's trace that the steps come in this order. The
testbench reads the folder through its own ``merge`` run with ``+cases=eco/msr_top_lp/cases``.

Results
-------

``make lp-eco-findings-on-1.3`` passes only when each test fails on release 1.3 at its fault::

    FR-1 on release 1.3: fails as expected, FR1 FAIL: slot 0 never released, the next detection took slot 1
    FR-2 on release 1.3: fails as expected, BENCH FAIL merge at 93945.0 ns, core cycle 9394: a reply that case merge does not expect

On release 1.3 the late copy of R1 goes out on the stream a second time, where the testbench stops; the
counters that would also differ are not reached. On release 1.5::

    lp-eco-fr1-test: FR1 PASS: 3 entries left in the cycle that the merge freed their slot, every slot taken again
    lp-eco-fr2-test: BENCH PASS, run merge on eco/msr_top_lp/cases

Release 1.5's whole bench passes its twelve runs (``12 passed, 0 failed``, 31.0 s of the 40 s allowed), and
the model's tests pass 13 of 13.

The CRC unit's first successful trial
--------------------------------------

``model/test_model.py`` now computes the syndrome of every one-bit error (112) and every two-bit error
(6,216) of the 112-bit code under the model's generator, and requires all 6,328 to be non-zero and distinct,
which is why the CRC unit may keep the first trial that reaches a zero syndrome. The same test requires the
check to fail for the generator without its x^17 term (0x1FDF409), under which 111 syndromes are shared (for
example bits {0, 42} and {57, 75}).

Weaknesses
----------

* The FR-1 testbench reads three internal signals of the candidate manager by name to count the
  coincidence. A rename stops it compiling, so it cannot pass silently.
* The FR-2 case relies on the order of R1's copies that the model's timing gives; the timing variants of
  the case generator may swap the copies, with the same counts. In RTL the order rests on last chips at
  snapshots 611, 612 and 614, checked at the 10 ns period only.
* FR-1 is shown at unit level, not through the ports of the block.
