r21: floorplan trials of the 3:2 derivative's top
================================================

The derivative's top was laid out again and again from the floorplan to
global route in ``build/3x2``, on the grade's bank and the new cover, to
find a floorplan whose global route, repaired, ends with no track over
capacity. Each trial below changed what the one before it showed; the
figures are the tracks over the adjusted capacity at the first global route
and after repair, from ``reports/groute_overflow_first.txt`` and
``groute_overflow.txt``, and the area is where the route report put them.
Trials 1 to 8 ran at commits before ``fda8f22``, trials 9 to 22 between
``fda8f22`` and the release commit.

First, with a fenced configuration block
----------------------------------------

The plan puts the configuration registers, the AXI4-Lite slave and the
counters in the north strip over bank 1 and the cover channel (finding D1).
The first trials held their registers in a fence there.

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 34

   * - Trial
     - Floorplan
     - Overflow, first / repaired
     - What it showed
   * - 1
     - strips 31 um, fence 70 x 29 um, AXI4-Lite pins over it
     - (stopped at the tree)
     - ``cfg_clk`` registers 86 ps apart, one on a port path 40.2 ps from
       the mean against the flow's 30 ps window
   * - 2
     - fence 45 x 29 um
     - 25,658 / 131,637
     - north strip, east band and cover channel; the block's own wiring
   * - 3
     - fence 80 x 29 um, ``cfg_clk`` pin in the middle of the AXI4-Lite pins
     - 33,409 / 197,353
     - a longer block is worse
   * - 4 to 7
     - north strip 44 um and south strip 18 um, fences of 56 x 42 and
       85 x 42 um, paint pins on the cover's west edge
     - 14,480 to 48,276 / over 130,000
     - the fence, not the strip, is at fault: only the registers keep their
       names in the netlist, and a fence round them stretches the logic
       between them
   * - 8
     - 44 and 18 um strips, no fence
     - 0 / 1
     - the block settles under its pins; ``cfg_clk``'s worst port register
       5.6 ps from the mean

The strips went back to the plan's 31 um each, and the block stays
unfenced.

Then with the plan's arrangement
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 34

   * - Trial
     - Change
     - Overflow, first / repaired
     - Where, and what it showed
   * - 9
     - strips 31 um, no fence, bus pins over 30 um, stages at 40%, a
       1.3 um keep-out along the west edge of each strip
     - 0 / 12
     - east edge of the south first stage, among its input hold cells
   * - 10
     - every stage at 30%
     - 67 / 867
     - the wider third stage crowds the east band
   * - 11
     - east bus pins over 16.5 um, every stage at 40%
     - 0 / 70
     - first stages' edges and the south third stage
   * - 12
     - first stages at 30%, others at 40%
     - 0 / 18
     - east edge of the south first stage: the lower queue macro, right
       above the strip, walls the fence in
   * - 13
     - bus pins over 40 um, as in the grade
     - 0 / 35
     - the same, and bits beside the cover climbing the east band
   * - 14
     - the kit's wire values in place of the fitted ones
     - 1 / 134
     - east band at the cover's north-east corner
   * - 15 to 16
     - east bus pins over 16.5 um, keep-out over the cover narrowed to
       8 um
     - 1 / 18 to 59
     - still the cover's north-east corner
   * - 17
     - fitted wire values again, lower queue macro at 42.16 um as in the
       grade
     - 0 / 101
     - south strip clear; the cover's north-east corner remains
   * - 18
     - top pixel pins level with the cover's own (42.6 to 152.6 um)
     - 0 / 70
     - at the corner, vertical wires of ``cmp_out`` and of cells named
       only by number: the third stage's output inverters, which stood in
       the east band beside the cover
   * - 19
     - the stages' output inverters join their fences
     - 0 / 0
     - routed with no violations, setup +13.1 ps and hold +10.4 ps in the
       flow's extraction; sign-off's crossing check then found the
       ``cfg_clk`` reset synchronizer's first stage feeding a lock-up
       latch, where the chain reorder had ended a segment on it
   * - 20 to 22
     - no segment ends on a synchronizer's first stage; the keep-out over
       the cover's corner from its first row, 8 or 32 um east
     - 1 to 2 / 1 to 2
     - one track over at the corner where the north strip narrows over
       the cover's west edge, and at the south first stage's east edge
   * - 23
     - the cover's paint pins from 6 um east of its corner
     - 0 / 3
     - the corner clear; the south first stage's east edge remains
   * - 24
     - first stages at 25%
     - 2 / 2
     - one track at the south first stage's east edge and one in the
       north strip over the cover; kept (run r23)

Trial 24 first ended with no track over, in a run made while another
layout ran beside it. Run again alone with the same settings, and at 4
and at 6 threads, it ended with two every time, byte for byte the same;
the first result could not be repeated and is not counted. With each of
trials 20 to 24 moving a single track rather than removing it, the
derivative's settings let detailed routing start from up to two tracks
over (``route_overflow_allowed``), and the target of no overflow is
listed as missed. Run r25 later found the two causes, the configuration
block spreading over the cover and the first stages' port buffers
legalized at their fences' far edge, and its global route ends with none.
