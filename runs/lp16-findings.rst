Finding FR-3 seen on release 1.5, and FR-1 to FR-3 mended in release 1.6
========================================================================

Run ``lp16-findings`` ran the tests of the three findings on release 1.6's RTL (``rtl/lp/files.f`` at
commit 405254f) and, for FR-3, on release 1.5's (the same list with ``cand_mgr.sv`` and ``merge_out.sv`` of
release 1.3 with the patch ``eco/msr_top_lp/fixes.patch`` applied, written to a build folder). The locked
testbench and its cases are unchanged.

FR-3: a repeated reply taken for a late copy
--------------------------------------------

A merge table entry kept bits 11:0 of its last chip, and a sent entry stayed valid until another reply took
its way. An unchanged reply that came again a multiple of 4,096 snapshots after a sent one, within 4
snapshots, therefore matched the sent entry and was counted as a late copy instead of being sent. The
specification's entry table and the model shared the 12 bits, so the locked cases, which never repeat a
reply that far apart, expect the same as before. Widening the field alone would still drop a repeat exactly
65,536 snapshots later, when the snapshot number has wrapped.

The mend keeps the whole 16-bit snapshot number in the entry, makes an entry stale 16,384 snapshots after
its last chip (a stale entry matches nothing, and a stale sent entry counts as empty when a new reply takes
a way), and sweeps the table, one entry every 32 snapshots, to clear stale sent entries before their last
chip can look recent again. The first version ran the sweep only while no reply was on its way out. The
unit testbench with the stream held low for 40,000 of every 40,500 cycles showed that the sweep then made
about 150 steps in 77,000 snapshots instead of about 2,400, and the repeat 65,536 snapshots later was
dropped. The sweep now runs whenever the merge's main sequence is idle and skips the entry of the reply on
its way out, whose place still refers to it; in the same held-stream run it made 2,441 steps and the repeat
was sent. The independent review of the change also found a fault that releases 1.0 to 1.6 share (design
review, RV-1), which release 1.6 does not mend.

Tests
-----

``tests/cases/repeat/merge`` (``python3 model/gen_cases.py --set repeat``) plays one clean DF11 reply with
first preamble samples at snapshots 100, 4,196, 8,296, 12,388 and 16,489, so last chips 611, 4,707, 8,807,
12,899 and 17,000, after the standard start-up with ``THRESH`` 350 and ``DEADLINE`` 72, and expects five
replies and ``LATE_COPIES`` 0. ``tests/cases/repeat/collide`` sends a reply at a zero deadline, catches its
copy from another direction as late, and sends the same reply again 8,192 snapshots later. The unit
testbench ``tb/merge_age_tb.sv`` runs the merge with the real table from snapshot 57,344 on, across the wrap,
with about 130 other replies around the repeats, and checks each copy's outcome and one slot free per copy.

Results
-------

On release 1.6 (``make findings-tests``)::

    fr1-test: FR1 PASS: 3 entries left in the cycle that the merge freed their slot, every slot taken again
    merge-age-test: MERGE AGE PASS: 131 replies sent (131 third beats), 5 of them the repeated reply, 2 late copies, 33 merged, over 78371 snapshots
    fr2-test: BENCH PASS, run merge on tests/cases/late-copy
    repeat-test: BENCH PASS, run merge on tests/cases/repeat
    findings-tests: 4 passed, 0 failed

On release 1.5's RTL, the bench's merge run and the unit testbench::

    repeat: BENCH FAIL merge at 2193503.7 ns, core cycle 219350: case merge: LATE_COPIES reads 3, expected 0
    late-copy: BENCH PASS
    MERGE AGE FAIL: (c) the reply repeated 4092 snapshots after the previous one was dropped as a late copy, not taken as a new reply, at snapshot 61756

With the last chip widened to 16 bits and no staleness or sweep::

    MERGE AGE FAIL: (d) the reply repeated 65536 snapshots after a sent one was dropped as a late copy, not taken as a new reply, at snapshot 4416

The model's test of the repeats (``python3 model/test_model.py``, 15 of 15) fails on the 12-bit rule with
``AssertionError: 4092`` and on the widened rule without staleness with ``AssertionError: 65536``. FR-1's
and FR-2's tests failed on release 1.3 in run ``lp-eco-findings``; FR-2's case passes on release 1.5, which
mended it.

What was not run: no block-level case repeats a reply 65,536 snapshots later, because a case folder holds
at most 65,536 snapshots; the unit testbench covers that distance. The held-stream run is a scratch variant
of the unit testbench and is not committed.
