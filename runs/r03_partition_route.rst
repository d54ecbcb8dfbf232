r03: partitions routed to GDS
=============================

Clock tree, repair at SS and FF, global and detailed route on M2 to M6,
fill, extraction and views (``make LEVEL=... final views``).

The bank's first detailed route left 532 violations, all at the west-edge
pins of the two unmirrored register files. An M3 track lay 3 nm past the
macro's pin, so the via's metal came within spacing of the macro's M4
obstruction. The macros now sit 1 nm inside an M3 track, as the mirrored
ones already did, and the route came out clean.

The advice to take the register files off the tree and hang them on a leaf
afterwards did not suit the bank, where nearly every flop sits behind a clock
gate: the nearest ungated leaf was 75 um away, the macro clock came 245 ps
late, and hold at FF fell to -152 ps. Left on the tree, the macros land
within 3 ps of the flops' mean, and the clock step stops if one lands more
than 30 ps away.

The cover's first outline routed at 54.6%, under its 58% target, so its core
was cut from 42 to 39 rows (*Partition budgets*).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS SS
     - Hold WNS FF
     - Overflow
     - Router violations
     - Utilization
     - SLVT
   * - ``sutri_bank``
     - +34.2 ps
     - +10.0 ps
     - 0
     - 0
     - 52.1%
     - 15.5%
   * - ``sutri_cover``, first outline
     - +43.6 ps
     - +8.4 ps
     - 0
     - 0
     - 54.6%
     - 2.3%
   * - ``sutri_cover``, 39 rows
     - +50.4 ps
     - +7.4 ps
     - 0
     - 0
     - 58.9%
     - 2.3%

TNS is 0 at both corners in every row. The clock latency at SS is 166 ps
(bank) and 178 ps (cover) at the registers' mean.
