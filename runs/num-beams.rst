Beam count at the first synthesis
=================================

Runs ``num-beams-6`` and ``num-beams-5``: the same synthesis script on the RTL of the same working
tree (before the candidate manager was reworked), once as written and once with ``NUM_BEAMS = 5``
given to the elaboration. The architecture plan accepts 5 or 6 beams with three history macros.

.. list-table::
   :header-rows: 1

   * - Beams
     - Standard cells
     - Registers
     - Area (um2)
   * - 6
     - 91,880
     - 17,274
     - 2,363,270
   * - 5
     - 87,141
     - 16,361
     - 2,282,732

Five beams take 5.2% fewer cells. The plan's estimate of about 32,000 placed cells is missed by
more than a factor of two at either count, and the lanes are not where the excess lies: the
estimate left out the candidate table, the merge's pending list and the CRC unit's record buffer,
and counted 8,600 flops where the first full synthesis has 13,625. We keep ``NUM_BEAMS = 6``, the
planned count, since five beams would leave one beam of the panel's coverage for 5% of the cells
and would not bring the block near the estimate. The figure stays open in the README against the
estimate; the specification's ceiling of 64,000 cells and the sign-off size bar (1.5 times that,
buffers and ties aside) are met.

Later rework of the candidate manager and the weight tables brought the same design to 65,840
standard cells (run ``first-placement`` and later synthesis counts).
