r01: first synthesis of every level
===================================

The whole design was synthesized at full size from its first RTL, at SS with
LVT and SLVT cells and scan-capable flops only (``make LEVEL=... synth``).
The lane count was then set from the bank's size.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells
     - Registers
     - Area (um2, macros included)
   * - ``sutri_bank`` (32 lanes)
     - 20,000
     - 9,181
     - 1,511
     - 2,421
   * - ``sutri_cover``
     - 18,000
     - 20,944
     - 4,646
     - 3,227
   * - ``sutri_pfu`` own logic
     - 17,000
     - 17,285
     - 4,847
     - 3,173

A trial synthesis of the bank at both lane counts gave 10,105 cells at 32
lanes and 7,332 at 16, so ``BANK_LANES`` stays at 32, the nearer to the
planned 20,000. The bank is still at about half its estimate: the lane test
keeps only 26 bits of each edge value (the lanes add less than 2^25) and
shares per-row and per-column sums, which the plan's estimate did not
assume. The cover is 16% over its estimate, most of it in the eight pixel
lanes' colour mixing (12,670 cells in a hierarchical run). Neither was
padded or cut.

The fan-to-first-write latency counts 11 cycles by design (input register 1,
queue 2, edge setup 3, walker 1, hub 1, bank S0 to S2 3), which the latency
check later measured in simulation.
