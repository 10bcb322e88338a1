Choice of LANES
===============

LANES was chosen from the first syntheses of each level, at SS with the flow's cell set (LVT, RVT and
SLVT, flops mapped to the QN flops that have scan twins).

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Synthesized cells
     - Registers
     - Run
   * - ``pvb_bank``
     - 16
     - 25,952
     - 2,457
     - trial synthesis of the partition RTL, 714 ps met by the synthesis estimate
   * - ``pvb_bank``
     - 8
     - 15,952
     - 1,777
     - the same RTL and script with LANES 8
   * - ``pvb_bank``
     - 16
     - 24,347
     - 2,457
     - ``make bank-synth``, run ``bank-place-4``
   * - ``pvb``
     - 16
     - 47,264
     - 13,851
     - ``make top-synth``, run ``top-place-8`` (partitions as hardened blocks)

The partition grows by about 1,250 cells a lane, almost all of it the shared multiplier array. Even at the
largest accepted value, 16, it stays under the estimate of 36,000 cells, so LANES is set to 16, the value
nearest the estimate. It also gives the full rates (BEATS = 1). The design is then about 8 x 24,347 +
47,264 = 242,040 synthesized cells, and 8 x 27,269 + 55,971 = 274,123 placed cells with scan flops, taps
and repair buffers, against the estimate of about 320,000. The top is larger than its estimate of 33,000,
mostly through the feature queue (about one devoxelization loop of 256-bit beats) and the request and
response registers of the column slices. The specification's planned sizes were corrected to these
figures; nothing was added or removed to approach the estimate.
