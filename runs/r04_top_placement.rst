r04: top through placement
==========================

The top was placed on the partitions' routed views, at SS with ideal clocks
(``make top``).

The first placement missed by 93.8 ps, all on scan chain ends: the cover's
chains leave its south edge and run to the north scan pins, and both levels
had kept a 400 ps budget outside for the chain ends, which left the top's
route no time at all. The partitions now keep 500 ps outside and the top's
scan pins 200 ps (*Partition budgets*).

The next placement missed by 51.7 ps on a functional path:

::

   u_cover/crd_next_free (sutri_cover)            131.4
   ... 14 repeaters across the die ...            597.6
   _20119_/Y (AND5x1_ASAP7_75t_SL)                644.2
   ... walker's pass counter (FAx1 chain) ...     993.6
   u_walker.open_count[3]/D                 slack -51.7

The cover's credit outputs cross the die to the walker, and the walker's
counters used them directly. The top now registers them where they arrive,
which adds one cycle to the credit loop and none to the stencil path.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Hold
   * - first placement
     - -93.8 ps
     - -543 ps
     - -7.3 ps
   * - scan budgets shared
     - -51.7 ps
     - -70.6 ps
     - -7.3 ps
   * - credit register
     - +2.9 ps
     - 0
     - -7.3 ps

Hold at placement is repaired after the clock tree (r06). The three channels
are 11.976 um wide.
