The first synthesis of the RTL
==============================

Run ``first-synthesis``, target ``synth``, on the RTL of commit 69caf28 with the working copies of
``cand_mgr``, ``crc_fix`` and ``merge_out`` that were being written at the time, at the slow corner
with the functional constraints. It sets the outline and the cell figures for the choice of
``NUM_BEAMS`` (6 here).

Results
-------

The counts come from the netlist, by ``scripts/cell_counts.py``. Flops are counted before the scan
swap, and area is the slow-corner Liberty area.

.. list-table::
   :header-rows: 1

   * - Kind
     - Plan
     - Cells
     - Area (um2)
   * - logic
     -
     - 47,300
     - 489,629
   * - flops
     - 8,600
     - 13,625
     - 667,472
   * - clock gates
     -
     - 197
     - 6,076
   * - buffers and inverters
     -
     - 13,957
     - 93,846
   * - standard cells
     - 32,000
     - 75,081
     - 1,257,039
   * - without buffers, inverters and ties
     -
     - 61,122
     -

Most flops are in the lanes and correlators (4,608), the candidate manager (2,184), the weight
tables (1,545), the merge (1,526) and the slicers (1,293). Of the flops, 50.1% sit behind a clock
gate, all of them behind the gates that the RTL places: synthesis inferred none, because every
register is kept and a kept register keeps its enable multiplexer.

After the scan swap the cells take 1,455,310 um2 and the SRAMs 813,933 um2. At a starting
utilization of 53% and 3:2 this gives a core of 2,534.40 x 1,689.66 um, against the plan's
2,140 x 1,425 um.

An earlier build, with the first candidate manager, had 92,360 cells and 17,475 flops, 6,034 of
them in the candidate manager, and only 39.2% of the flops behind a gate.

What follows
------------

* The cell count is 2.3 times the plan and above the specification's ceiling of 64,000 cells.
* 50.1% of the flops are gated, against the 75% that the requirements ask. The enabled registers
  of the candidate manager, merge, slicers and CRC are ungated.
* The latest path of the estimate runs from a lane's copy of the element index in ``bcast_seq``
  through the weight selection and the multiplier into ``product_q`` of that lane.
