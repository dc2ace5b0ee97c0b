=========================================
Woodlark-MSR reply processor interface
=========================================

This is what software and the neighbouring blocks see of ``msr_top``: its ports, their timing, the reply
stream, the registers, and the outcome wherever two requests meet on one address or resource. The function
behind it is in the Woodlark-MSR reply processor specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - north
     - core clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low; also ARESETn of the reply stream
   * - ``smp_valid``
     - in
     - 1
     - core_clk
     - west
     - a snapshot is on ``smp_data``
   * - ``smp_data``
     - in
     - 128
     - core_clk
     - west
     - element e in bits 16e+15:16e, I in the low byte, Q in the high byte, two's complement
   * - ``smp_tsync``
     - in
     - 1
     - core_clk
     - west
     - time-sync pulse, clears the time base
   * - ``rpl_tvalid``, ``rpl_tdata``, ``rpl_tlast``
     - out
     - 1, 64, 1
     - core_clk
     - east
     - reply stream, AXI4-Stream
   * - ``rpl_tready``
     - in
     - 1
     - core_clk
     - east
     - reply stream ready
   * - ``irq``
     - out
     - 1
     - core_clk
     - east
     - interrupt, active high, level
   * - ``apb_clk``
     - in
     - 1
     - 
     - south
     - APB clock, 50 MHz, asynchronous to ``core_clk`` and at most 5/6 of its frequency
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - 
     - apb_clk
     - south
     - APB4 completer, 12-bit address, 32-bit data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - north
     - scan shift enable and test mode; held at 0 in functional use
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - 7, 7
     - core_clk
     - north
     - scan chains 0 to 6
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - 1, 1
     - apb_clk
     - south
     - scan chain 7

The sample port has no backpressure. ``smp_valid`` must not be high in two cycles fewer than 12 apart;
a snapshot that breaks this is lost and counted. ``smp_tsync`` may be high in any cycle.

Reply stream
============

Each reply is three beats, as the specification's reply format gives, with ``rpl_tlast`` on the third.
``rpl_tvalid`` and ``rpl_tdata`` stay stable until ``rpl_tready`` takes the beat. The sink may hold
``rpl_tready`` low for any time. Copies of one reply still leave as one reply, except that a copy reaching
the merge 2\ :sup:`28` snapshots (33.5 s at 8 MS/s) or more after its last chip, once its reply has left, is
sent again, and that last chips 2\ :sup:`29` snapshots apart look alike (specification, section
Signatures). The stream is reset by
``core_rst_n``: a reply cut by a core reset is not completed, and the sink must reset its side with the
same signal and discard the beats it holds.

Registers
=========

Registers are 32 bits wide and word aligned. Fields not listed read 0. No register has a field above bit 15,
so ``apb_pwdata[31:16]`` is never used, and no register is protected, so ``apb_pprot`` is not checked.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D535201
     - block identity and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``DET_EN``: the correlators report detections
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ACTIVE_BANK``; bit 1 ``MERGE_READY``, set once the merge table is cleared after reset
   * - 0x00C
     - ``COMMIT``
     - WO
     - 
     - writing 1 to bit 0 flips the weight tables; the write completes after the flip. Reads return 0
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - sticky events: 0 reply sent, 1 lost snapshot, 2 detection dropped (no slot or load bound),
       3 chunk overwritten, 4 late copy, 5 reply sent unmerged, 6 CRC failed
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit
   * - 0x018
     - ``DEADLINE``
     - RW
     - 72
     - bits 9:0, snapshots from a reply's last chip to its send
   * - 0x01C
     - ``CNT_CLEAR``
     - WO
     - 
     - any write clears every counter. Reads return 0
   * - 0x020 + 4b
     - ``THRESH[b]``
     - RW
     - 0
     - bits 11:0, detection threshold of beam b, b below ``NUM_BEAMS``
   * - 0x040
     - ``SNAPSHOTS``
     - RO
     - 0
     - accepted snapshots
   * - 0x044
     - ``LOST_SNAPSHOTS``
     - RO
     - 0
     - snapshots lost to the 12-cycle rule
   * - 0x048
     - ``DETECTIONS``
     - RO
     - 0
     - detections reported by the correlators
   * - 0x04C
     - ``DROPPED_NO_SLOT``
     - RO
     - 0
     - detections dropped with no free slot
   * - 0x050
     - ``DROPPED_LOAD``
     - RO
     - 0
     - detections dropped at a slicer's load bound
   * - 0x054
     - ``OVERWRITTEN``
     - RO
     - 0
     - candidates dropped because history overtook them
   * - 0x058
     - ``CRC_FAILED``
     - RO
     - 0
     - jobs rejected by the CRC rules
   * - 0x05C
     - ``CORRECTED``
     - RO
     - 0
     - replies accepted after one or two flips
   * - 0x060
     - ``MERGED``
     - RO
     - 0
     - copies merged into another copy of their reply
   * - 0x064
     - ``LATE_COPIES``
     - RO
     - 0
     - copies that arrived after their reply was sent
   * - 0x068
     - ``UNMERGED``
     - RO
     - 0
     - replies sent without a merge entry
   * - 0x06C
     - ``REPLIES_SENT``
     - RO
     - 0
     - replies sent on the stream
   * - 0x100 + 0x20b + 4e
     - ``WEIGHT[b][e]``
     - RW
     - 0
     - bits 7:0 I and 15:8 Q of the weight of beam b, element e, two's complement, b below ``NUM_BEAMS``.
       Writes go to the inactive table and reads return it

Counters are 16 bits and stop at 0xFFFF. Interrupt ``irq`` is high while any bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``; it is registered, so it follows them by one core cycle.

Errors
------

An access completes with ``apb_pslverr`` high and has no effect when:

* its address is not in the table above, or ``apb_paddr[1:0]`` is not zero,
* it writes a read-only register,
* it writes with ``apb_pstrb`` other than 4'b1111,
* the core domain is in reset when it starts, or enters reset before it completes.

A read that fails returns 0.

Access phases
-------------

The bridge starts an access in its setup phase (``apb_psel`` high, ``apb_penable`` low) and captures the
address, data, strobes and direction there. The AMBA APB Protocol Specification (section Operating states)
keeps the setup phase to exactly one cycle, always followed by the access phase, and has the requester hold
the address, control and write data stable from the setup phase to the end of the access phase. The values
taken in the setup phase are therefore those of the access, and starting there saves one ``apb_clk`` cycle
on every access. ``apb_pready`` and ``apb_pslverr`` are registered and are high only in an access phase, for
one cycle per access.

``apb_penable`` matters in two cases:

* An access whose setup phase came while the bridge was still in reset is started in its access phase.
  The bridge leaves reset two ``apb_clk`` cycles after ``apb_rst_n`` rises, so an access whose setup phase
  is the last cycle of an APB reset completes normally.
* Once an access phase has had its ``apb_pready``, the bridge starts nothing more while that access phase
  is held. A requester that keeps ``apb_psel`` and ``apb_penable`` high after ``apb_pready`` gets no second
  completion, and the access takes effect once.

Access timing
-------------

Every access crosses into the core domain. ``apb_pready`` rises after the request has passed two core
synchroniser stages and the acknowledge two APB stages. With ``apb_clk`` at 50 MHz and ``core_clk`` at
100 MHz, an access alone has four wait states, or five when a synchroniser takes an extra cycle. A
``COMMIT`` write has one more, and up to ten when its flip waits for a broadcast in progress (at most 9 core
cycles). An access that follows another at once has five more, since the bridge first sees the previous
acknowledge low for three cycles.

Conflicts
=========

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``CNT_CLEAR`` and a counter event in one cycle
     - the clear wins and the event is not counted
   * - ``IRQ_STATUS`` write and a new event on the same bit in one cycle
     - the event wins and the bit stays set
   * - counter read and a counter event
     - the order is free: the read returns the value before or after the event
   * - ``THRESH``, ``CTRL`` or ``DEADLINE`` write and a snapshot
     - the new value holds from the first magnitude or decision after the core applies the write; which
       snapshot that is, is free
   * - ``COMMIT`` and a snapshot
     - the flip waits for a cycle with no broadcast in progress; a snapshot uses one table for all its
       elements, the old one if its broadcast started before the flip
   * - ``WEIGHT`` write and ``COMMIT``
     - a write that completes before the ``COMMIT`` write starts goes to the table that goes live; one that
       starts after the ``COMMIT`` write completes goes to the new inactive table
   * - history write and slicer read on one macro
     - the write wins and the read is retried in the next cycle
   * - two copies on one merge entry
     - as the specification's merge rules give: the higher score is kept, the lower beam among equals
   * - two replies due in one cycle
     - the one in the lower pending position is sent first

Resets
======

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through a synchroniser in their
own domain. Each domain also receives the other's reset through a synchroniser of its own, followed by two
more stages, so that only a registered level reaches its handshake logic.

While the core domain is in reset:

* the sample port ignores ``smp_valid``,
* ``rpl_tvalid`` is low and a reply in progress is cut,
* every APB access completes with ``apb_pslverr`` and no effect, and an access waiting for the core is
  ended with ``apb_pslverr``,
* after the release, the bridge accepts new accesses once it has seen the core's acknowledge low for three
  cycles. The release reaches the bridge through four ``apb_clk`` stages, so an access whose setup phase
  is on one of the first four ``apb_clk`` rising edges after ``core_rst_n`` rises still completes with
  ``apb_pslverr`` and data 0. One set up on the sixth edge or later is taken, and on the fifth either
  outcome is allowed, since a synchroniser may take an extra cycle.

A snapshot on one of the first two ``core_clk`` rising edges after ``core_rst_n`` rises is ignored and not
counted, because the core's reset synchroniser releases on the second. One on the fourth edge or later is
taken, and on the third either outcome is allowed, since the synchroniser may take an extra cycle.

After a core reset the registers hold their reset values, both weight tables are zero and table 0 is
active, all candidates and pending replies are gone, and the merge table is cleared before the first reply
is taken.

While the APB domain is in reset, the core ignores the request line and keeps running on its last settings.
A request that had reached the core completes once, as written. After the release the core accepts a new
request once it has seen the request line low for three cycles. The bridge raises its first request on
the sixth ``apb_clk`` rising edge after ``apb_rst_n`` rises at the earliest, and the core counts those three
cycles up to its sixth ``core_clk`` rising edge. With ``apb_clk`` at most 5/6 of the frequency of
``core_clk``, as the port table requires, the request always comes later. A request raised sooner is never
taken, and its access never completes. The held address, data, strobe and
direction registers and the core's read data register have no reset, so a reset of one side never changes
a value that the other side is sampling.

Software
========

Typical start-up: write all 48 weights, write ``COMMIT``, write the thresholds, set ``CTRL.DET_EN``. To
change the weights, write all 48 again and commit: the inactive table still holds the weights of the
table before the last, since a flip copies nothing.
