r06: top routed to GDS
======================

The top's clock tree was balanced against the partitions' insertion delay
from their timing views, ``cfg_clk`` was delayed by a buffer chain to meet
``clk`` at the crossing registers, and the top was routed on M2 to M7 and
merged with the partitions' GDS (``make LEVEL=sutri_pfu final``).

Global routing first overflowed at the row channel's west mouth, where the
hub's 232 outputs turn east, and in the south strip, where repeaters, output
inverters and hold cells piled up along the closed fences of the layer pipe.
The fences were opened to other cells, the pipe fences filled to 45%, and
the routing reserve set to 10% of each layer, since the straps already
stand as obstructions. After the cover's outline shrank, one gcell edge at
the mouth was again one track over, under an M7 strap and its M6 via arrays
at x = 35.5 um; the strap offset now keeps it out of the mouth. Moving the
compositor pins and an M5 strap were tried and did not help, and were
taken back. With the denser M7 to M9 grid of r07 the route after repair had
no overflow. Only that route is held to the limit, since the first route
only gives repair its wires.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS
     - Hold WNS FF
     - Overflow before detailed route
     - Router violations
   * - first route (cover 42 rows)
     - +46.7 ps
     - +6.9 ps
     - 0
     - 0
   * - cover 39 rows, M7 moved
     - +31.1 ps
     - +8.6 ps
     - 3
     - 0
   * - denser M7 to M9 (r07)
     - +37.6 ps
     - +9.8 ps
     - 0
     - 0

Every partition's clock pin arrival plus its view's insertion delay lies
within 12 ps of the top's mean register arrival at SS and FF, and every
port register within 12.3 ps of its clock's mean. Flat timing of the top
with all five partition instances, each with its own SPEF, passed in both
modes at SS (setup +26.9 ps) and FF (hold +7.4 ps), and no boundary path
that passes in a partition's own run fails flat (``make flat-timing``).
