==========================================
Woodlark-MSR reply processor specification
==========================================

The reply processor ``msr_top`` takes one eight-element snapshot of 8-bit I/Q samples at a time, forms
``NUM_BEAMS`` beams from it, looks for Mode S preambles in every beam, and decodes each preamble's reply
from a history of beam magnitudes. Replies that pass the CRC rules of their downlink format, after at most
two bit corrections, and that are not duplicates of a copy from a neighbouring beam, leave on a 64-bit
AXI4-Stream. An APB4 port on its own clock sets the weights and thresholds and reads the counters.

The block is hardened flat in IHP SG13G2 and closes at 100 MHz at the slow corner (1.08 V, 125 C), with full
scan and clock gating. Ports, registers and what software sees are in the Woodlark-MSR interface
specification. This document gives the function exactly enough for the reference model and the testbench,
then the memories, the budgets, the floorplan and the clocking.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Beams (``NUM_BEAMS``)
     - 6; 5 is also legal, any other value stops elaboration
   * - Elements per snapshot
     - 8, each 8-bit signed I and Q
   * - Snapshot rate
     - 8 MS/s on average, never closer than 12 core cycles
   * - History
     - 1024 snapshots (128 us), three 1024x32 macros
   * - Candidate slots
     - 128, eight 64-bit words each, in two 512x64 macros
   * - Merge table
     - 256 entries of 64 bits, one 256x64 macro
   * - Slicers
     - 3, one per history macro, each serving two beams
   * - Load bound
     - 8 open candidates per slicer
   * - Merge deadline
     - 72 snapshots after the last chip (``DEADLINE`` register)

Time is counted in snapshots wherever the function depends on it. The snapshot number is the count of
accepted snapshots since the core reset, modulo 2\ :sup:`16`. The history address of a snapshot is its
number modulo 1024. The merge compares last chips as 29-bit snapshot numbers, the same count modulo
2\ :sup:`29`, which the capture keeps as the snapshot number and a 13-bit epoch that counts its wraps.

Capture and beam forming
========================

Capture
-------

``smp_capture`` registers ``smp_data`` when ``smp_valid`` is high. A snapshot that arrives fewer than 12
cycles after the last accepted one is lost: it is not registered and the ``LOST_SNAPSHOTS`` counter counts
it. Element e sits in ``smp_data[16e+15:16e]``, with I in the low byte. Every accepted snapshot gets the
next snapshot number and a time base value. A 13-bit epoch counts the wraps of the snapshot number and
reads 0 from the first snapshot after a core reset.

The time base is a 32-bit count of accepted snapshots that only stamps replies. A cycle with ``smp_tsync``
high clears it, so that the next accepted snapshot is stamped 0 (this includes a snapshot accepted in the
same cycle as the pulse). A pulse that comes with a lost snapshot still clears it. The first snapshot after a
core reset is also stamped 0. The time base plays no part in windows or deadlines.

Beam forming
------------

Each lane b holds an active table of eight complex weights ``w[b][e]`` (8-bit signed I and Q). For a
snapshot x the lane computes

.. code-block:: text

   acc_i = sum over e of ( x_i[e] * w_i[b][e] - x_q[e] * w_q[b][e] )     (20-bit signed, exact)
   acc_q = sum over e of ( x_i[e] * w_q[b][e] + x_q[e] * w_i[b][e] )
   s_i   = saturate_12( acc_i >>> 4 )                                     (floor, then clamp to -2048..2047)
   s_q   = saturate_12( acc_q >>> 4 )
   hi    = max(|s_i|, |s_q|),  lo = min(|s_i|, |s_q|)
   mag   = hi + ((3 * lo) >> 3)                                           (0 to 2816, 12 bits)

The elements reach the lanes one per cycle (``bcast_seq``), and each lane accumulates one product per cycle
in a single-cycle loop. A weight commit never splits a snapshot between two tables.

Weights
-------

``weight_bank`` keeps two tables per lane. APB writes go to the inactive table. A commit flips the active
table at the first cycle with no broadcast in progress, and the commit's APB write completes only after the
flip. The inactive table is not copied at a flip, so every commit needs a full table. After a core reset
both tables are zero and table 0 is active, so nothing is detected until weights are written and committed.

Preamble detection
==================

Each beam has a ``preamble_corr``. For every magnitude it forms ``m8 = min(255, (mag + 8) >> 4)`` and
shifts it into a 64-entry delay line ``D[0..63]``, where ``D[63]`` is the newest and ``D[0]`` the oldest. For
the line after snapshot n (an alignment whose first sample is snapshot n - 63):

.. code-block:: text

   P(n) = sum of D[i] for i in 0..3, 8..11, 28..31, 36..39     (the four 0.5 us pulses)
   N(n) = sum of D[i] for i in 12..27                          (the quiet gap between pulses 2 and 3)
   S(n) = P(n) - N(n)                                          (signed)
   C(n) = S(n) >= THRESH[b]                                    (THRESH is 12-bit unsigned)

An alignment is valid once 64 magnitudes have entered the line since the core reset. When the magnitude of
snapshot n arrives, the correlator reports a detection of alignment n - 1 if alignments n - 2, n - 1 and n
are valid, ``CTRL.DET_EN`` is set, and

* C(n - 1) holds,
* S(n - 1) > S(n - 2) and S(n - 1) >= S(n) (a peak, the first of a flat top), and
* no detection was reported for the magnitudes of snapshots n - 7 to n - 1 (a hold-off of 8 alignments).
  Only reported detections start a hold-off, so a peak masked by a clear ``DET_EN`` starts none.

The detection gives the snapshot number of its first sample, ``first = n - 64``, and the preamble level
``level = P(n - 1) >> 4`` (8 bits, at most 176). The candidate's time tag is the time base of snapshot n.
The delay line and the peak state run whether or not ``DET_EN`` is set.

History
=======

``hist_writer`` packs beams 2m and 2m + 1 into one 32-bit word of history macro m, beam 2m in bits 15:0 and
beam 2m + 1 in bits 31:16, each magnitude zero-extended to 16 bits. With five beams the upper half of macro
2 is zero. All three macros are written at the snapshot's history address on the edge that ends cycle 13
after the capture. Writes win over slicer reads in the same cycle. The writer publishes the number of the
last snapshot written, which sets when a chunk is ready.

Candidates
==========

Admission
---------

Detections from all beams in one snapshot are taken in beam order, one per cycle, and each counts in
``DETECTIONS``. A detection in beam b belongs to slicer m = b / 2. It is dropped and counted in
``DROPPED_LOAD`` when slicer m already has 8 open candidates, and dropped and counted in
``DROPPED_NO_SLOT`` when no slot is free. When both hold, it counts as a load drop. Otherwise it takes the
lowest free slot, and its header goes to record word 7.

Each slicer keeps its open candidates in 8 entries of the candidate manager (slot, beam, first snapshot
and its epoch, next chunk, level and mode), so a slicer with all 8 entries taken is at the load bound. A candidate leaves
its entry when its last job enters the job queue to ``crc_fix`` (4 jobs deep), normally in the cycle after
its last chunk. The slot stays taken, with only a busy bit, until the job is rejected, the reply is sent,
or its copy loses in the merge.

Slot occupancy
--------------

At most 45 of the 128 slots are busy at once. A busy slot always sits in one of these places, and each has
its own bound:

.. list-table::
   :header-rows: 1

   * - Place
     - Slots
   * - candidate entries, 8 per slicer
     - 24
   * - job queue to ``crc_fix``
     - 4
   * - the job in ``crc_fix``, whose accepted copy it holds until ``merge_out`` has placed it
     - 1
   * - pending replies, the one being sent included
     - 16

A rejected job and a copy that loses a merge free their slot at once, and the merge takes no copy while all
16 pending places are taken. Since a detection takes the lowest free slot, slots 45 to 127 are never used
and ``DROPPED_NO_SLOT`` cannot count. The memory still holds the 128 records that the requirements give.
An assertion beside the slot table checks the bound of 45 at every clock edge out of reset, in every
simulation run. It is not synthesized.

Record layout
-------------

Slot s owns words ``8s`` to ``8s + 7`` of the candidate memory. Words 0 to 3 of every slot are in
``u_cand0`` and words 4 to 7 in ``u_cand1``, at macro address ``4s + (word mod 4)``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0 to 6
     - 31:0 and 63:32
     - chunk 2w and chunk 2w + 1; in each half, bits 7:0 hold the hard bits (reply bit 8c + j in bit j) and
       bits 31:8 the confidences (bit 8c + j in bits 8 + 3j + 2 to 8 + 3j)
   * - 7
     - 63:32
     - time tag
   * - 7
     - 31:16
     - snapshot number of the first preamble sample
   * - 7
     - 15:8
     - preamble level
   * - 7
     - 7:5
     - beam
   * - 7
     - 4:0
     - zero

Reply bit 0 is the first bit on the air, the most significant bit of the downlink format.

Chunks
------

A reply is sliced in chunks of 8 bits (64 snapshots). For a candidate whose first preamble sample is f,
bit k has chip A on snapshots ``f + 64 + 8k`` to ``f + 64 + 8k + 3`` and chip B on the next four. Chunk c
covers snapshots ``f + 64 + 64c`` to ``f + 127 + 64c`` and is ready once the writer has written snapshot
``f + 127 + 64c``. Chunks of one candidate are sliced in order.

Slicer passes
-------------

A pass of slicer m reads 72 consecutive history words and serves up to four ready candidates of beams 2m
and 2m + 1. The candidate manager visits each slicer's 8 entries in a round of 10 cycles, judging
readiness, staleness and age against the last snapshot written at the start of the round. At the end of a
round, if that slicer has no pass waiting, it picks the ready chunk whose first snapshot ``g`` is oldest
(earliest deadline first), adds up to three other ready chunks whose first snapshot lies in ``g`` to
``g + 8``, oldest first and then by slot, and issues a pass that reads history from snapshot g on. A chunk
that becomes ready while the pass waits for its slicer does not join it. Copies of one reply in the two
beams of a slicer so cost one pass, and a pass repeats at most every 84 cycles with the writer taking one
cycle in 12.

A chunk whose first snapshot is more than 1000 snapshots older than the last written one is overwritten:
its candidate is dropped, counted in ``OVERWRITTEN``, and never decoded. Chunks already in a pass are not
checked again; the oldest read then lies about 1,015 snapshots back, inside the history. A candidate with a
weak bit 0 that goes stale while its 56-bit job is out stops slicing and is counted, but its short reply is
still sent if that job is accepted. Such a candidate holds chunk 13 back until its 56-bit job has been
judged. The slicer writes each member's chunk into its record with a bit mask.

Bit decision and confidence
---------------------------

For bit k, the slicer sums the four magnitudes of each chip from the candidate's beam: ``EA`` and ``EB``
(14 bits). The bit is 1 when ``EA > EB``. With ``d = |EA - EB|`` and the candidate's preamble level L, the
confidence is the number of j in 1..7 for which ``d >= 8 * j * L`` (so 7 when L is 0). A clean chip pair
is about ``64 * L`` apart and reads 7.

Short and long replies
----------------------

After chunk 6, a candidate whose bit 0 is 0 sends a 56-bit job to ``crc_fix``. A candidate whose bit 0 is 1
goes on to bit 111 and sends a 112-bit job. A candidate whose bit 0 is 0 with a confidence of 1 or less
also goes on to bit 111, in case bit 0 is wrong: if its 56-bit job is accepted it stops there, and
otherwise it sends an extended 112-bit job at bit 111. An extended job is accepted only as DF 17 or 18.

A candidate's slot is free again once its last job is rejected, once its reply is sent, or once its copy
loses to another in the merge.

CRC check and correction
========================

``crc_fix`` takes one job at a time, at least one every 64 cycles. It reads the record, computes the
syndrome and applies the rules below. The syndrome of an n-bit reply is the remainder of
``sum of bit[i] * x^(n-1-i)`` divided by the generator 0x1FFF409 (x^24 + x^23 + ... + x^12 + x^10 + x^3 + 1). An
undamaged DF 17 reply has a syndrome of zero. For the address/parity formats the syndrome is the aircraft
address.

.. list-table::
   :header-rows: 1

   * - DF
     - Length
     - Accepted when
     - Address
   * - 0, 4, 5
     - 56
     - always
     - syndrome
   * - 11
     - 56
     - syndrome bits 23:7 are zero (bits 6:0 may hold an interrogator code)
     - bits 8 to 31
   * - 16, 20, 21
     - 112
     - always, unless a correction to DF 17 or 18 exists
     - syndrome
   * - 17, 18
     - 112
     - syndrome zero, after at most two flips
     - bits 8 to 31
   * - any other
     - 
     - never
     - 

A 112-bit job (long or extended) is judged in this order:

#. DF 17 or 18 with a zero syndrome is accepted as it is.
#. Otherwise the five least confident bits are taken (ordered by confidence, then by bit number), and every
   single and every pair of them is tried, singles first and then pairs in order. A trial that gives a zero
   syndrome and DF 17 or 18 is a solution. The solution with the lowest summed confidence of its flipped
   bits wins, and the first tried among equals. The reply is accepted with those flips.
#. Otherwise a long job of DF 16, 20 or 21 is accepted as it is, with the syndrome as address.
#. Otherwise the job is rejected and counted in ``CRC_FAILED``.

``CRC_FAILED`` counts rejected jobs, so a candidate whose 56-bit job fails and whose extended job passes
counts once there. ``CORRECTED`` counts every accepted job with flips, whether or not its copy is sent.

A 56-bit job is judged by the table alone, with no correction. The syndrome of one flipped bit comes from a
constant table. ``crc_fix`` writes corrected hard bits back into the record.

An accepted reply goes to the merge with its address, a content hash, its score, the number of flips and
the 29-bit snapshot number of its last chip (``f + 64 + 8n - 1`` for n bits). The score is the sum of the
confidences of all n bits. The content hash is the XOR of the seven 16-bit groups of the corrected reply
padded with zeros to 112 bits, each group with its first bit as the most significant.

Merge and output
================

Signatures
----------

Two copies are the same reply when their addresses and hashes are equal and their last chips are at most 4
snapshots apart, as 29-bit snapshot numbers. The merge table has 256 entries. A reply's index is
``address[7:0] ^ hash[7:0] ^ hash[15:8]``, and it may sit at that index or at the index with bit 0
inverted.

.. list-table:: Merge table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62
     - sent
   * - 61:46
     - address bits 23:8
   * - 45:30
     - hash
   * - 29
     - way, 1 when the entry sits at the reply's index with bit 0 inverted
   * - 28:0
     - the first copy's last chip, 29-bit snapshot number

Address bits 7:0 follow from the entry's index, its way and its hash. The table is cleared after the core
reset, before the first reply is taken.

An entry is pending from the time a reply takes it until that reply starts to leave, and sent from then
on. A reply on its way out owns no entry, so a copy never merges into it. A sent entry matches only a copy
whose last chip is less than 2\ :sup:`28` snapshots (33.5 s at 8 MS/s) old, and it is cleared
2\ :sup:`28` snapshots after its own last chip. When bit 5 of the snapshot number changes, once every 32
snapshots, the merge reads the next entry in index order and clears it if it is sent and that old, so each
entry is visited once every 8,192 snapshots. A reply that starts to leave 2\ :sup:`28` snapshots or more
after its last chip clears its entry instead of marking it sent. A sweep step takes 6 cycles of the merge's
main sequence, which runs it ahead of a due reply and of a new copy.

Copies of one reply therefore stay one reply however long the formatter holds the stream, and a new
transmission matches no entry of an older reply, within two limits that the 64-bit entry sets:

* A copy that reaches the merge 2\ :sup:`28` snapshots or more after its last chip, once its reply has left,
  is sent again.
* Last chips 2\ :sup:`29` snapshots (67 s) apart look alike. A reply held pending that long can take a new
  transmission of the same bits for a copy, and a copy held that long can merge into a newer reply.

Rules
-----

A copy that arrives from ``crc_fix``:

* matches a pending entry: the copy with the higher score is kept, and the lower beam among equal scores.
  The other copy's slot is freed and ``MERGED`` counts it. The entry keeps the first copy's last chip, so the
  deadline does not move. A pending match wins over a sent match in the other way.
* matches a sent entry: the copy is late. ``LATE_COPIES`` counts it and its slot is freed.
* matches nothing: it takes the first of its two entries that is invalid, else the first that is sent, and
  becomes pending. If both entries hold pending replies, it becomes pending without an entry, and
  ``UNMERGED`` counts it.

A pending reply becomes due when 72 snapshots (the ``DEADLINE`` register) have passed since its last chip,
on the ``core_clk`` edge that accepts that snapshot, or when it has been pending for 1,024 cycles, which
covers a stopped sample stream. A first copy that arrives after its deadline is therefore due at once, and
its entry still catches the copies that follow. At most 16 replies are pending. When all 16 are taken the
merge takes no new copy until one is sent. Due replies are sent lowest pending position first.

While ``rpl_tready`` is high, a due reply's first beat is on the stream within 50 cycles of its becoming
due, unless another due reply goes first, and between the last beat of one due reply and the first beat of
the next ``rpl_tvalid`` is low for at most 50 cycles. Without other work in the merge both figures are 16
cycles, or 11 for a reply without a merge entry. The rest covers a copy that the merge has already begun (8
cycles), a step of the table sweep (6) and the five other clients of the candidate memory, which can delay
each of the four reads of the first beat by up to 5 cycles.

Reply format
------------

Each reply is three beats on ``rpl_tdata``, with ``rpl_tlast`` on the third.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - 0
     - 63:0
     - reply bits 0 to 63, bit 0 in bit 63
   * - 1
     - 63:16
     - reply bits 64 to 111, bit 64 in bit 63; zero for a 56-bit reply
   * - 1
     - 15
     - 1 for a 112-bit reply
   * - 1
     - 14:12
     - beam of the copy sent
   * - 1
     - 11:10
     - bits flipped by correction
   * - 1
     - 9:0
     - score
   * - 2
     - 63:32
     - time tag
   * - 2
     - 31:8
     - address
   * - 2
     - 7
     - 1 when sent without a merge entry
   * - 2
     - 6:5
     - zero
   * - 2
     - 4:0
     - downlink format after correction

Budgets
=======

Broadcast timing
----------------

The capture register loads in cycle 0. Elements 0 to 7 are in the lane operand registers in cycles 1 to 8
and in the product registers in cycles 2 to 9. The accumulator holds the full sum in cycle 10 and the
magnitude register in cycle 11. The writer's register holds the packed word in cycle 12 and the history
wrapper's input register in cycle 13, and the macro writes on the edge that ends cycle 13, within the 14
cycles that the requirements allow. Cycle 0 is the cycle in which the capture register holds the snapshot. Snapshots
come at least 12 cycles apart, so one broadcast never overlaps the next.

Load bound and deadline
-----------------------

A pass costs 72 reads, the writer's cycle in every 12, and the record writes, about 84 cycles. One chunk
period is 64 snapshots, at least 768 cycles, so a slicer with 8 open candidates at different alignments
spends at most 8 x 84 = 672 cycles of every 768 and never falls behind the history. The load bound is 8.

For an isolated reply, the last chunk's pass starts within one pass of its last chip being written. With
``crc_fix`` taking each copy within 64 cycles, two replies seen in all six beams and ending together reach
the merge within about 84 + 12 x 64 = 852 cycles. The deadline of 72 snapshots is 900 cycles at the mean
rate of 12.5 cycles a snapshot, so a reply leaves about 900 cycles after its last chip, within the 1,200
that the requirements allow. While the stream stops, the 1,024-cycle pending limit bounds the wait.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_hist0``, ``u_hist1``, ``u_hist2``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - magnitudes of two beams per snapshot, 1024 snapshots
   * - ``u_cand0``, ``u_cand1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 128 candidate records, words 0 to 3 and 4 to 7
   * - ``u_merge``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - merge table

Each macro sits behind a wrapper (``sram_hist``, ``sram_cand``, ``sram_merge``) with a register stage in front
of its pins and a register right behind its data output, because the clock-to-output at the slow corner is
7.3 ns (1024x32), 6.4 ns (512x64) and 5.2 ns (256x64) and leaves no room for logic. ``A_DLY`` is tied to 1
and the BIST pins are tied off. The candidate macros are shared by the candidate manager, the three slicers,
``crc_fix`` and ``merge_out`` through a round-robin arbiter, one access per cycle. A candidate costs about
35 accesses over its life, so the arbiter is never busy for long.

Clocks, resets and test
=======================

``core_clk`` (10 ns) clocks everything but the APB bridge, which runs on ``apb_clk`` (20 ns). The two are
asynchronous. The only crossing is the APB request and acknowledge, each through a two-flop synchroniser,
with the address, data, strobe, direction and read data held stable around them, and the two reset
indications. The reset behaviour of each domain is in the interface specification.

Clock gates (sg13g2_slgcp_1 behind ``clock_gate``, test enable on ``scan_en``) sit on each lane's datapath,
each 8-entry segment of each delay line, and each word of each weight table, at most 64 flops each.
Synthesis infers gates with the same cell for the other enabled registers. Port registers (capture,
reply stream, ``irq``) are never gated in releases 1.0 to 1.2, so that their clock arrivals stay close to the
mean. Release 1.3 gates the capture and reply data registers as well (see Release 1.3, the low-power base).

The ``core_clk`` pin sits on the north edge within 50 um of the north-east corner, while most sinks (lanes,
correlators, history) are in the west. A trunk on Metal4 and Metal5 with double width and spacing carries the
clock from the pin toward the west half, and the tree builder works below its taps with a skew bound,
balancing gated against ungated branches. The requirements allow 2.7 ns of insertion delay and 0.6 ns of
skew at every corner; we aim at 2.3 ns and 0.4 ns, measured by our own script at every ``core_clk`` sink,
macros included. Sign-off holds the registers on port paths within 0.3 ns of their mean arrival, and we aim at
0.2 ns there at the slow and fast corners. The sample enable and the broadcast operands reach every lane
register, delay-line flop and clock gate, so a copy of each is registered for every lane, placed at the lane,
and kept from being merged in synthesis. They close as single-cycle paths, with no multicycle exception.
``apb_clk`` has a small local tree at the bridge.

Full scan uses sg13g2_sdfrbpq_1 in eight chains: 0 to 6 on ``core_clk``, balanced within 5%, and 7 on
``apb_clk`` for the bridge. No chain crosses a domain or ends on a synchroniser's first stage. In
``scan_mode`` the reset synchronisers are bypassed, so the reset ports control every flop. The scan ports
stand in the RTL with the outputs tied low; the flow swaps the flops after the floorplan, stitches the
chains by placement, and drives each ``scan_out`` through an AND with ``scan_mode``.

Size
====

The architecture plan estimated about 32,000 placed cells, 8,600 of them flops, and sized the first
floorplan from that. The frozen RTL is about twice as large, and the plan is corrected to what it
synthesizes to: 62,462 standard cells with 13,866 flops, which placement brings to 76,259 with the clock
tree, the scan control trees and the port, repair and hold buffers (run ``full-signoff-5``). The outline in
the next section was recomputed from the cells of the frozen RTL. Nothing was padded or cut to reach either
figure.

.. list-table:: Planned and measured size
   :header-rows: 1

   * -
     - Flops
     - Cells after synthesis
     - Cells placed
   * - architecture estimate
     - 8,600
     -
     - 32,000
   * - corrected plan and measurement (run ``full-signoff-5``)
     - 13,866
     - 62,462
     - 76,259

Synthesis flattens the block, so the table below counts each cell with the unit named in its instance
name. A cell that synthesis or layout named after no unit is counted with the unit of the net it drives,
or else with the unit of most of its loads. The table and its mapping from instance names to units are
generated by ``scripts/unit_table.py`` (``make unit-table RUN=NAME``) from the synthesized netlist and the
final layout.

.. include:: tables/units.rst

The datapath of the west half (lanes, correlators, weight banks and capture) holds 6,540 flops and 26,755
cells, and the 64-sample delay lines alone are 3,072 of the correlators' flops. Most of the excess over the
estimate lies behind it. The candidate manager, the CRC unit and the merge hold 5,163 flops and 25,187 cells,
40% of the block, because the estimate left out the candidate manager's entry table, the merge's pending list
of 16 replies and the CRC unit's record buffer. The logic per flop is also higher than planned, 3.5 other
cells per flop against 2.7, most of it in the lanes' multipliers and adders at about 20 cells per flop.

Layout adds 13,797 cells (22%): 3,848 in the clock tree, 1,755 in the scan control trees, and the port,
repair and hold buffers, which the last column counts with the unit that they serve.

``NUM_BEAMS`` stays 6. The history memory map serves five or six beams, and five would save only 5.2% of
the cells (run ``num-beams``) for one beam less of the panel's coverage. The locked limits set 64,000 cells,
twice the estimate. Sign-off's size check allows 1.5 times that after synthesis and counts 59,953 cells
without buffers and ties, so it passes (run ``full-signoff-5``).

Floorplan
=========

The outline follows from the synthesized cells after the scan swap plus the macros at a starting
utilization of 53%, in 3:2 with the long side east-west. The RTL is frozen at commit 2a6d338. Its cells
take 1.356 mm2 after the swap and the macros 0.814 mm2, which gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - 
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - core
     - 2,478.24
     - 1,655.64
     - 4.103
   * - die
     - 2,498.40
     - 1,678.32
     - 4.193

The margin from core to die is 10.08 um east and west and 11.34 um north and south (whole sites and rows).
Later RTL changes need a reason from a report, a review or a failing test, and keep this outline.

.. list-table::
   :header-rows: 1

   * - Object or region
     - Place
     - Density at the first placement
   * - ``u_hist0`` to ``u_hist2``
     - north edge from the north-west corner, R0 (pins face south), 20 um apart
     - 
   * - ``u_cand0``, ``u_cand1``
     - south edge, flush east, MX (pins face north), 20 um apart
     - 
   * - ``u_merge``
     - east side at mid-height, 20 um off the core's east edge, R0 (pins face south)
     - 
   * - history band: wrappers, writer, slicers
     - under the history keep-out, as wide as the history row, at least 120 um high
     - 60%
   * - lanes, weights, correlators, capture
     - west, below the history band
     - 60%
   * - APB bridge and ``csr``
     - south-west corner, by the APB pins
     - 24%
   * - candidate manager
     - centre, between the lanes and the candidate row
     - 57%
   * - ``crc_fix``, ``merge_out``, arbiter
     - between the candidate row and ``u_merge``, and around ``u_merge``
     - 55%
   * - north-east corner
     - free of macros, for the clock pin, the clock root and the test pins
     - 

Each macro has a 40 um keep-out in front of its pin face and 20 um on its other sides. The merge macro
stands 20 um off the core's east edge, so its east keep-out and the die margin form a routing channel of
30 um, and a further 20 um west of its west keep-out is kept free of cells. The wires between the upper and
lower halves of the east side pass round the macro there. With the macro flush on the edge the global
route overflowed by 42 tracks (run ``merge-channel``).

The reply pins and ``irq`` sit on the east edge below the merge macro, between the keep-out of the
candidate macros and the one in front of the merge macro's pins, where the output registers are placed.
With these pins above the macro, placement drew reply data registers north of it, and their wires filled
the channel east of the macro.

The regions in the table were the first placement's guides and gave the densities shown. They are no longer
applied: with them the global route needed 1.36 million tracks and detailed routing did not converge, and
without them it needed 0.68 million and routed clean, with the placed setup slack up from 1.13 to 1.71 ns
(run ``placement-without-regions``). Pins sit on Metal2 (north and south edges) and Metal3 (east and west
edges).

The closing layout has 1.490 mm2 of cells (run ``full-signoff-5``) against the 1.356 mm2 that the outline
was sized from, because layout adds the trees and buffers of the size table.

.. list-table:: Closing layout (run ``full-signoff-5``)
   :header-rows: 1

   * - Figure
     - Value
   * - utilisation, cells and macros over the core
     - 56.2%
   * - global route overflow
     - 0 tracks
   * - wire length
     - 4.58 m
   * - setup slack, slow corner
     - +1.680 ns
   * - hold slack, fast corner
     - +0.074 ns

Placement by unit
-----------------

The picture shows where each unit of the size table ended up in the final layout, with the macros
outlined. It is drawn by ``scripts/unit_picture.py`` (``make unit-picture``), which colours every placed cell
by the same mapping from instance names to units as the size table. The distances below are between the
centres of the units' placed cells in the same layout.

.. figure:: images/units.png
   :width: 100%

   Placed cells by unit, run ``full-signoff-5``

The front end follows the data flow from the west edge. The capture's sample registers line the west edge
by the sample pins. The lanes lie round the weight banks in the west half, lane 0 to the south-west of the
banks, lanes 1 and 2 along the west edge and lanes 3 to 5 to the north and north-east, each with its
operand registers from the broadcast. The CSR lies among the weight banks, and the APB bridge at the south
edge by the APB pins. The correlators take the room round the lanes: beams 0 and 1 along the south edge,
beam 2 in the band under the history row, and beams 3 to 5 in the middle of the core, on the way to the
candidate manager. Each correlator's centre lies 320 to 620 um from its own lane's. The registers of the
history wrappers line the pin faces of the three history macros, and the writer sits at the east end of
the row.

The back end fills the east half. The candidate manager keeps the entries of each slicer 160 to 270 um
east of that slicer. The CRC unit lies between ``u_cand1`` and ``u_merge``, and the registers of the merge
wrapper line the pin face of ``u_merge``. The merge and output take the strip along the east edge from the
candidate row to the north edge, with the pending list in the north-east corner and the reply registers
at the east edge by the reply pins. The capture's snapshot counter and time base are placed with their
readers rather than with the capture. The counter sits in the north-east corner beside the correlators'
``first_q`` registers, and the time base north of ``u_cand0`` beside the candidate manager's
``tag_latch``.

The readers of the history do not follow the plan. The three slicers are stacked from south to north east
of the history row's east end, in the reverse order of their macros. Slicer 2 lies about 480 um east of
``u_hist2``, slicer 1 about 700 um east of ``u_hist1``, and slicer 0 about 1,200 um east and 570 um south
of ``u_hist0``. The candidate manager's own logic lies about 930 um north of the pin face of the candidate
macros that hold its records. The wrappers register both sides of every macro, so each of these long runs
has a whole cycle. The worst setup path of the closing layout runs from lane 0's operand register in the
broadcast to the lane's ``product_q``, not along one of these runs (run ``full-signoff-5``). With the region
guides of the table, which held these units under the history row and in the centre, detailed routing did
not converge (run ``placement-without-regions``).

Spare cells (release 1.3)
-------------------------

The low-power base carries spare cells, so that a later change of logic can be made in metal alone. They
stand in 162 groups on a grid of 132.5 um over the core (18 columns by 12 rows), and a grid point is left
out where its group would touch a macro's keep-out or a placement blockage. Each group is one row of
cells 35.52 um long. In an early routed layout of the base, half of the core outside the keep-outs lies
within 71 um of a group and 99% within 161 um, measured along the routing directions.

.. list-table:: Spare cells
   :header-rows: 1

   * - Spare
     - Cell
     - In the block
   * - two-input NAND
     - sg13g2_nand2_1
     - 162
   * - two-input NOR
     - sg13g2_nor2_1
     - 162
   * - inverter
     - sg13g2_inv_1
     - 162
   * - buffer
     - sg13g2_buf_2
     - 162
   * - multiplexer
     - sg13g2_mux2_1
     - 162
   * - AND-OR-invert
     - sg13g2_a21oi_1
     - 162
   * - scan flop
     - sg13g2_sdfrbpq_1
     - 162
   * - tie low and tie high, one each per group
     - sg13g2_tielo, sg13g2_tiehi
     - 324
   * - clock gate, with its enable flop and two ties
     - sg13g2_slgcp_1
     - 8

The 1,134 spares are 1.43% of the 79,521 placed cells of release 1.3, fill excluded (run ``lp-signoff-1``), and the groups and gates add 1,490
cells in all. Every input of a logic spare sits on its group's tie-low net, and every output is left open.
The logic spares and all the ties are marked dont_touch, so that repair does not remove them as dead
logic, and filler and routing leave them in place.

The spare flops are added after global placement and before the chains are stitched, and they are
stitched into the ``core_clk`` chains like any other scan flop. They carry no dont_touch, because the tree
builder must drive their clock pins. Each flop has its data input tied low, its reset tied high and its
scan enable on ``scan_en``. The flops take their clock from a spare clock gate (sg13g2_slgcp_1) in each
of 4 x 2 regions of the core, 12 to 27 flops per gate, since one gate for the whole core would hang a
single subtree over 2.5 mm. ``scan_en`` opens the gates for shift. In function every gate is shut, so the
spare flops draw no clock power, and only the eight gates' clock pins switch at full rate. A gate's
enable comes from an enable flop of its own, a scan flop behind the same gate with its data input tied
low, which loads 0 at its first clock edge at the latest and keeps the gate shut from then on. We do not
tie the enable low directly. With ``scan_en`` held at 0 the timer then reads the gate's output as a
constant, and the checks of the first placement failed on every spare flop unclocked and on the scan
inputs after them unconstrained.

The spares count in the block's power and in its gated share like every other cell. In the committed
layout of release 1.3 (run ``lp-signoff-1``) 13,629 of the 14,036 flops (97.1%) are behind a clock gate, the spare and enable flops included.
On the workload the spare cells draw 0.014 mW, and the tree below their gates 0.012 mW (run record
``power-1.3-changes``).

A metal-only change takes the nearest group that has the cells it needs. ``make GRADE=lp check-spares``
lists every spare with its type and position. In the database the spare and its tie lose their
dont_touch first, because the layout tool does not connect a pin of a dont_touch cell. The inputs are
then moved from the tie net to the new signals and the output is connected to its loads, so that only
wires and vias change. A spare flop gets its data and reset the same way. Its clock stays on the
region's spare gate, and the change moves that gate's enable from the enable flop to the gate's own
tie-high net (which opens the gate for every spare flop of the region) or to an enable of the new logic.
The scan connections stay, so the chains keep their order and length.

The check fails when the count of any spare type differs from 162, when a group lacks a member, when an
input of a logic spare is on anything but a spare tie or its output drives a load, and when a spare flop
is connected to anything beyond its ties, its place in a chain, its gate's clock and ``scan_en``. A
gate must take its clock from the ``core_clk`` tree and its enable from its own enable flop. After a
metal-only change the check fails on the spares that the change used, which lists them.

Power grid
==========

Metal1 rails follow the rows. Metal5 straps run east-west, 2 um wide at a pitch of 52.92 um (14 rows), each
on a rail of its own net. TopMetal1 straps run north-south, 4 um wide at a pitch of 75.6 um, and are the
block's power pins. Over each SRAM a macro grid of Metal5 straps (2 um at 20 um) crosses the macro's
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4, and ``VDDARRAY!`` joins ``VDD``. TopMetal2 is left to
the payload top. The static drop must stay within 3% on each rail when the grid is fed at the crossings
of the top's TopMetal2 straps with our TopMetal1 pins, at the pitch given in the integration notes.

Rails under the Metal5 straps (release 1.1)
-------------------------------------------

The grid generator joins a rail to a TopMetal1 strap of its net by a stack of Via1 to TopVia1 at each
crossing, except where a Metal5 strap lies on the rail. There the Metal5 strap takes the crossing, and the
rail under it keeps only the four-cut via to that strap that the generator places at the middle of each
rail segment. In release 1.0 that leaves 31 VDD and 32 VSS rails, one in every 14 rows of each net,
hanging up to 1,239 um from a single via. Those rails carry the block's worst static drop at their ends.

Release 1.1 mends this with a metal-only ECO on the routed 1.0 database (``eco/msr_top/rail_vias.tcl``).
At each crossing of such a rail with a TopMetal1 strap of its net it places the stack that the other rails
have there below TopVia1: Via1 to Via4, 1 x 10 cuts each, with 4.0 x 0.44 um plates on Metal1 to Metal4.
The stack lands on the Metal5 strap, which already meets the TopMetal1 strap at that point through its
own TopVia1. That makes 776 stacks on VDD and 831 on VSS, 11 to 33 on a rail depending on how the SRAMs
cut it, and the longest stretch of any rail between two vias falls to one TopMetal1 pitch (75.6 um).
No cell is added, moved or resized, and the pins and the outline stay.

The plates on Metal2 to Metal4 go into columns that already hold the stacks of the other rails of the
same net, six in every 14 rows, so signal routing there already steps round plates of this size, and the
ECO adds one more in each band. Wires that cross the new plates must move. With the stacks in place, the
router's check of the 1.0 database marks 3,017 spacing faults and shorts on 2,046 signal nets (2.7% of
the nets), mostly short Metal2 and Metal3 runs and their vias over the rail. Those nets lose their
wiring and are routed again from new global routes. The router may also move a neighbouring wire by a
track to make way, which sign-off counts among the rerouted nets. The power-grid report of the views
measures the longest stretch of each net's rails between two vias to the grid, and from the last via to
a rail's end, against the limit of one TopMetal1 pitch.

The 125 MHz grade
=================

The grade is the same block with ``core_clk`` at 8.0 ns at the slow corner, built from the same RTL in the
same outline, with the same pins, TopMetal1 straps and rail stacks, so that the payload top can take
either without a change to its floorplan. Every other limit holds as for 100 MHz: uncertainties, hold at
the fast corner, ``apb_clk`` at 20 ns, scan shift at 40 ns, the port budgets in nanoseconds, the
throughput figures in cycles, the drop per rail and the cell ceiling. Crossings and the reset inputs are
bound by 8.0 ns. The grade has its own design file (``design_g125.json``), constraints for both modes,
settings over the block's (``flow/msr_top_g125/setup.tcl``) and build folder, chosen by ``GRADE=g125``.
Its floorplan takes every signal pin from release 1.1's abstract (``views/eco/msr_top.lef``) instead of
placing the pins afresh, since the grade's own netlist would otherwise order them differently, and
``make check-drop-in`` compares the grade's abstract with that one.

Synthesis maps the grade against its own constraints. The lane's complex multiply, the worst path of
release 1.1 (31 to 34 cells), then meets 8.0 ns with 0.3 ns to spare after routing, so the RTL is the
same for both grades and no pipeline stage is added. A stage in the lane would also move the history
write from the edge that ends cycle 13 to the one that ends cycle 14 (see Broadcast timing), one cycle
past the 14 cycles that the requirements allow, unless a register were taken out further on.

History reads
-------------

A history read is the one path that cannot meet 8.0 ns by logic. The macro's clock to ``A_DOUT`` is 7.25
to 7.55 ns at the slow corner (7.31 ns at the load of one flop, 7.68 ns with the late derate), the scan flop
that captures it needs 0.33 ns of setup, and uncertainty takes 0.3 ns. With both clocks arriving together
the read misses by 0.28 ns, although the data runs from the macro pins straight into the register. Reading
history only every other cycle would stretch each slicer pass, whose 72 reads set the decode latency
(921 cycles against the bound of 1,200), so the grade gives the read more of the cycle instead:

* the tree builder first clocks the macros like any register;
* the registers that capture each history macro's read data are behind one clock gate, and a buffer in
  front of that gate clocks them about 0.1 ns later (``capture_clock_delay``);
* each history macro's clock pin is then taken off its leaf and driven by a cell of its own from a net
  higher up the same branch, chosen with its drive strength so that the macro is clocked about 0.5 ns
  ahead of its capture registers and never more than 0.53 ns (``macro_clock_lead``).

The tree builder is not asked for this skew: it ignores latencies set on pins, so the clock stage builds
it after the tree and before timing repair, and measures each step on the placement estimate. Only
differences along one branch are used, because the estimate's absolute arrivals differ from the routed
ones by up to 0.3 ns while those differences stay within 0.03 ns.

Routed, the macros lead their capture registers by 0.50 to 0.53 ns at the slow corner and 0.20 to 0.22 ns
at the fast one, and the clock stays within the 0.6 ns skew target at every sink (0.568 ns at the slow
corner in our clock report, 0.584 ns on the views' slow SPEF), with the macros the earliest sinks and the
delayed capture registers the latest. The lead costs the macros' inputs as much
of their cycle, out of more than 5 ns to spare, and only adds hold margin there, since the macro is now
clocked before the registers that launch into it. The read data has no hold concern (2.66 ns from clock
to output at the fast corner). The candidate and merge macros (6.42 to 6.56 and 5.15 to 5.29 ns) keep
their places in the tree.

Core reset
----------

At 8.0 ns the release of the synchronised core reset becomes a path to watch. Placement repair leaves it
as a chain of about 40 buffers and inverters to the 2,846 reset pins, which misses recovery by up to
0.48 ns once the tree is built. In the grade the clock stage takes that chain out and builds a tree of at
most eight loads a buffer from the synchroniser's bypass mux, as it does for ``scan_en``.

Release 1.3, the low-power base
===============================

Release 1.3 is a new base of the block at 100 MHz that draws less power on the same workload, in the outline,
pins and TopMetal1 straps of release 1.1, with spare cells for later metal-only changes (see Spare cells
under Floorplan). Its function, registers, constraints and port timing are those of release 1.1. It has its
own design file (``design_lp.json``), RTL file list (``rtl/lp/files.f``), settings over the block's
(``flow/msr_top_lp/setup.tcl``) and build folder, chosen by ``GRADE=lp``. Each module that it changes is a
copy under ``rtl/lp/`` with the same module name, so that synthesis, the equivalence proof, the testbench,
the four-state runs and sign-off all read the same sources, while release 1.1 and the 125 MHz grade keep
theirs. Faults that undo a review fix in a changed module have their own patches under ``tests/faults/lp``.
Like the grade, the base takes its pins from release 1.1's abstract and builds the rail stacks with the
grid.

Where the power goes
--------------------

Release 1.1 draws 23.32 mW on the workload at the typical corner (run ``full-signoff-12``), and the run
record ``power-1.1-breakdown`` splits it by class, unit, clock gate and register. Two findings dominate.
1,595 of the 13,866 flops have no clock gate and draw 6.47 mW, 57% of the registers' power, although most of
them hold the same value for thousands of cycles (finding B5). The clock tree above the gates runs at full
rate and draws 5.93 mW, and about half of its sinks are those ungated flops (B2). The gated flops draw
only 0.40 uW each against 4.1 uW for an ungated one.

Synthesis infers a clock gate only for a set of enough bits with one enable. Registers written bit by bit or
entry by entry (slot flags, ages of pending replies) and registers loaded in a block with others that load
every cycle therefore stay ungated, and so do the registers that the specification kept ungated on purpose
(the capture and reply-stream registers, see Clocks, resets and test).

Clock enables
-------------

Release 1.3 puts those registers behind explicit ``clock_gate`` instances. Each gate's enable is the OR of
the conditions under which the old code could change the register, and the code behind the gate keeps its
own conditions unchanged, so the register holds exactly the values that it held before, and a gate left
open behaves as release 1.1 did. The testbench, the model's outputs and the decode latency are unchanged
(921 cycles, 0 lost, 0 late).

.. list-table:: Clock enables of release 1.3, with the power of their registers on the workload (sign-off
   runs ``full-signoff-12`` and ``lp-signoff-1``)
   :header-rows: 1

   * - Unit
     - Registers
     - Gate open when
     - 1.1 (mW)
     - 1.3 (mW)
   * - capture
     - sample register, snapshot number, time tag and time base
     - a snapshot is accepted, or ``smp_tsync``
     - 0.754
     - 0.094
   * - lanes and correlators
     - magnitude, oldest snapshot number, fill count
     - a sum is ready, a magnitude arrives (and the line is not full)
     - 0.787
     - 0.074
   * - history writer
     - published snapshot number
     - a write lands
     - 0.056
     - 0.005
   * - candidate manager
     - slot flags, entry and list flags, detection flags
     - an admission, a release, or a change of that slicer's entries or list
     - 1.253
     - 0.016
   * - slicers and CRC unit
     - read counts and addresses, decision flags, trial outcome and flips
     - a command or read, a decision, a state of the CRC unit
     - 0.678
     - 0.021
   * - merge
     - ages of pending replies, due and list flags, staging and reply data
     - a place takes a reply or counts its age, a list change, a fill, a beat put on the stream
     - 1.472
     - 0.029

The registers of the table drew 5.00 mW and draw 0.24 mW, with 0.1 mW in their 59 new gates. With about
1,200 fewer sinks, the clock tree above the gates needs 420 buffers instead of 527 and draws 4.50 mW instead
of 5.77 mW. In all the block draws 17.42 mW on the workload against 23.32 mW (run record
``power-1.3-changes``), and 97.1% of its flops are behind clock gates.

The port registers are now gated too. The tree builder balances the gated capture and reply-stream
registers against the others, and sign-off's clock check holds them near the mean arrival like any port
register: sign-off places the port registers within 0.069 ns of the mean arrival (run ``lp-signoff-1``).

Left as in release 1.1
----------------------

* The correlator delay lines (3,072 flops, 1.40 mW, finding B9) shift on every snapshot. A write pointer
  would clock one entry instead of 64, but the correlator reads 32 taps of the line in every alignment,
  so each tap would need a 64-way multiplexer of 8 bits, and per-entry gates would put 64 gate clock pins
  per lane on the full-rate tree. Neither is smaller than the shift.
* The lane arithmetic (B10) is clocked in the eight element cycles of each snapshot and its data change in
  a quarter to a third of them, so its gates are already as narrow as the data.
* The clock tree keeps the block's settings, and shrinks with the ungated flops that left it.
* The 96 weight word gates (B3) never open in the workload and cost 0.15 mW with their buffers. A gate per
  bank above them would save about 0.1 mW. The candidate arbiter's return registers (about 0.05 mW) would
  need a scan enable port on the arbiter. Both are left for a later release.

Glitch power is not in sign-off's figure, since its activity comes from a simulation without delays. None
of these changes trades counted power for glitches: they change clocks, not data paths.

Routing
-------

The netlists of the base left global routes a track over capacity in single gcells at the merge macro's
north-west corner and along the 20 um channel east of it, where the router reports free tracks on every
such edge. The base places with routability-driven global placement, keeps back fewer Metal2 and Metal4
tracks (30% and 10% instead of 40% and 15%), and starts detailed routing from a global route with at most
20 tracks of such overflow, where the block accepts none. Detailed routing must still end without a
violation.

Release 1.4, the 125 MHz grade of the low-power base
====================================================

Release 1.4 is release 1.3 with ``core_clk`` at 8.0 ns: the same RTL, clock gates and spare cells, the
constraints and clock schedule of the 125 MHz grade, and the outline, pins and TopMetal1 straps of release
1.1. Every limit of the grade holds for it. It has its own design file (``design_g125-lp.json``), settings
(``flow/msr_top_g125-lp/setup.tcl``), build folder and sign-off configuration (``msr_top_g125-lp``), chosen
by ``GRADE=g125-lp``, and reads release 1.3's file list, so that the inputs and layouts of releases 1.1 to
1.3 do not change.

Timing at 8.0 ns
----------------

The first timing of 1.3's RTL at 8.0 ns (run record ``g125-lp-first-timing``) leaves the history reads as
the one class that needs the clock schedule, as in the grade (see History reads). The snapshot counter,
which limited release 1.2 at +0.095 ns, sits behind its own clock gate in 1.3, so ``smp_valid`` reaches it
only as the gate's enable and its data pin sees the increment alone. It keeps more than 0.5 ns, so the RTL
is not changed for it. The clock-gate enables that 1.3 added show only once the tree is built, where each
gate is clocked ahead of its registers. The worst, the candidate manager's flag gates, keep 0.38 ns after
the clock stage.

The clock stage is the grade's: the history macros lead their capture registers by about 0.5 ns, the
capture registers are clocked about 0.1 ns late, and the core reset is built as a tree. The lead is derived
on this layout's tree, as for the grade, from arrivals along each macro's own branch. The history reads then
bound setup (+0.118 ns at the slow corner in run ``g125-lp-signoff-1``), and the same lead bounds the skew
(0.574 ns at the slow corner in our clock report, 0.584 ns on the views' slow SPEF), whose earliest sink is
a history macro and whose latest is a delayed capture register. On the routed layout the three history
branches lie up to 0.08 ns apart, which the placement estimate does not show, so a longer lead for the
slowest read would widen the skew as much.

Merge channel
-------------

Release 1.3 put each of the merge unit's 16 pending places behind a clock gate of its own. The places'
registers lie on both sides of the merge macro, next to their readers, so each gated tree crosses the
macro's height, and in 1.3's floorplan they filled the 20 um channel east of it (run record
``g125-lp-channel``). Release 1.4 stands the merge macro 40 um off the core's east edge and takes the rows
out of the whole channel, so global routing ends without overflow and the block's limit of none holds.

Release 1.7, the merge and candidate fixes
==========================================

Release 1.7 is release 1.3's design with four faults of its RTL mended and laid out again by release
1.3's flow and settings, in the same outline, pins and grid (``GRADE=lp``, ``rtl/lp/files.f``,
``signoff/msr_top_lp.toml``). The faults are FR-1 to FR-3 and RV-1 of the design review, and the integration
notes (section Errata) say what each does at the ports of earlier releases.

* FR-1, in ``cand_mgr``: an entry that a slot free hits does not leave in that cycle. It leaves one cycle
  later, through the path that releases its slot, so every free reaches the slot table once.
* FR-2, in ``merge_out``: a copy that matches nothing tests both of its ways for invalid before either for
  sent, as the section Rules states.
* FR-3, in ``smp_capture``, ``cand_mgr``, ``crc_fix`` and ``merge_out``: last chips reach the merge as
  29-bit snapshot numbers, which the entry holds whole, no entry goes stale while its reply is pending, and
  sent entries are cleared by the sweep 2\ :sup:`28` snapshots after their last chip (section Signatures).
* RV-1, in ``merge_out``: a reply on its way out owns no entry, so a copy never merges into it.

Each of the 24 candidate entries keeps the 13-bit epoch of its first sample, taken when the detection is
admitted, a few snapshots after its first sample, and the job queue and ``crc_fix`` carry the 29-bit last
chip. The merge table entry keeps its 64 bits: address bits 7:0 give way to the way bit and 13 more bits of
the last chip. The width is what the entry holds.

Release 1.6 mended FR-1 and FR-2 and, while the stream flowed, FR-3. Release 1.5 mended FR-1 and FR-2 in
metal alone, with 39 spare cells on release 1.3's routed database. Its patch, ECO stage, netlist patch,
lists and make rules stay in ``eco/msr_top_lp``, ``eco/lp_eco.mk`` and ``eco/lp_eco_tests.mk``, outside the
build, and run at commit 9064ed3 (tag ``v1.5``). Releases 1.6 and 1.7 need none of them.

Tests of the findings
---------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Fault that it catches
   * - ``make fr1-test``
     - a unit testbench of the candidate manager (``tb/cand_mgr_free_tb.sv``) that places the FR-1
       coincidence once in each slicer and checks that each slot is released and taken again
     - ``fr1_fix_undone``
   * - ``make epoch-test``
     - a unit testbench of the candidate manager (``tb/cand_mgr_epoch_tb.sv``): every job's last chip is the
       29-bit snapshot number, for detections on either side of the 16-bit and the 29-bit wrap and for jobs
       that wait 70,000 snapshots before they leave
     - ``copy_last_16_bits``
   * - ``make fr2-test``
     - the locked testbench's merge run on ``tests/cases/late-copy`` (``python3 model/gen_cases.py --set
       late-copy``), FR-2 twice on fresh indexes at a zero deadline, two late copies and four replies sent
     - ``fr2_fix_undone``
   * - ``make repeat-test``
     - the same run on ``tests/cases/repeat`` (``--set repeat``): one DF11 reply five times with last chips
       611, 4,707, 8,807, 12,899 and 17,000, all sent and none late, then a late copy that is caught and the
       reply again 8,192 snapshots later, sent
     - ``entry_last_12_bits``
   * - ``make held-copy-test``
     - the locked testbench's backpressure run on the held-copy cases, which the target generates into
       ``build/findings/cases/held-copy`` (``--set held-copy``; 2.5 MB, so not committed): in each of
       the two holds of the stream, fifteen pending replies and a reply X on two beams, whose second copy
       waits for a pending place and reaches the merge about 17,700 snapshots after X's last chip; 32
       replies, ``MERGED`` 2, ``LATE_COPIES`` 0
     - none in sign-off; release 1.6 fails it
   * - ``make sender-entry-test``
     - the same run on ``tests/cases/sender-entry`` (``--set sender-entry``): twice, a reply A held on the
       stream while reply R takes A's sent entry and a stronger copy R' of R follows from another slicer; 6
       replies, each with its own fields, ``MERGED`` 2
     - none in sign-off; release 1.6 fails it
   * - ``make merge-age-test``
     - a unit testbench of the merge with the real table (``tb/merge_age_tb.sv``) in eight runs, each from a
       core reset, with every reply checked beat by beat against the copy that should win and every slot
       free against the slots in use: the repeats and late copies with the stream flowing over 78,000
       snapshots across the wrap; a reply held on the stream while the same replies come again 65,535 to
       65,538 snapshots later; a copy held back 17,500 snapshots while its reply is pending or leaving; a
       copy merging into a reply whose entry the reply on its way out had; and, with jumps of the epoch,
       late copies up to a sent entry's life and past it, replies held pending or on the stream for
       2\ :sup:`28` to 2\ :sup:`29` snapshots, and the 29-bit wrap, with the two limits of section
       Signatures asserted as designed
     - ``entry_never_stale``, ``pending_entry_ages``, ``sweep_spares_sender``, ``mark_keeps_old_entry``,
       ``sender_owns_entry``

The locked testbench takes only its twelve test names and sign-off runs no more, so these seven run as own
parts of ``make signoff`` and in CI (``make findings-tests``). Each fault above is in sign-off with the
test as its command. On release 1.6's RTL the held-copy and sender-entry tests fail (a reply that the case
does not expect), and so do the held-stream runs of the merge unit test. Tests of the model (``make
ci-model``) check the three held-stream cases and a late copy on either side of a sent entry's life.

Left as in release 1.3
----------------------

The outline, the pins, the power grid with its TopMetal1 straps, the spare cell groups, the clock gates,
the constraints and the port budgets are those of release 1.3, and the flow's settings are the same.
Placement, clock tree and routing are new, since the netlist changed.

The functional review also checked the CRC unit, which keeps the first trial that reaches a zero syndrome
without comparing the confidences of later ones (see CRC check and correction). That gives the same result,
because each of the 6,328 one- and two-bit error patterns of the 112-bit code (112 single and 6,216 pairs) has
its own non-zero syndrome, so at most one of the fifteen trials can reach zero. A test of the model checks
this (``make ci-model``) and fails for the generator without its x^17 term.

Verification
============

The reference model (``model/``) implements this specification bit for bit, without cycle timing, and
writes the scenario files that the testbench ``msr_tb`` replays. The testbench matches every reply by
content, checks the latency of isolated replies against 1,200 cycles, reads the counters and the interrupt
state at the end of every case, and runs the directed tests of the reset and register behaviour. Its runs
are listed in the design review table against the findings they cover. The workload run prints the
figures ``decode_latency_cycles``, ``lost_snapshots`` and ``late_copies`` that the specification's goals
bound.
