Sutri-PFU specification
=======================

Sutri-PFU fills vector paths by stencil and cover. The path front end sends
a path as fan triangles. Each of the four stencil banks owns one of the four
samples of a pixel, and for each fan the banks add the fan's winding sign to
an 8-bit count at their samples of the pixels that the fan covers. After the
last fan of the path, a cover pass reads those counts back, turns them into
coverage, paints the covered pixels and sends premultiplied pixels to the
blend unit. The unit works on one 64 x 64 pixel
tile at a time and runs at 1.0 GHz in ASAP7.

We harden it in three levels: the top ``sutri_pfu``, the bank partition
``sutri_bank`` (placed four times) and the cover partition ``sutri_cover``.
What is seen at the ports and registers is defined in *Sutri-PFU
interface*. This page explains how the unit does it and why it is built
the way it is.

Data flow
---------

A fan enters on the west edge, is queued, set up and walked at the top, and
is broadcast to the four banks at the centre of the die. Coverage leaves the
banks eastward to the cover partition, which sends pixels out on the east
edge.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Level
     - Work
   * - fan queue
     - top
     - 64 fans of 128 bits in two ``fakeregfile_64x64`` macros, filled from
       the fan link
   * - edge setup
     - top
     - vertices relative to the tile, orientation, three edge functions with
       the top-left bias, bounding box and the first block's edge values, one
       fan per cycle in three stages
   * - walker
     - top
     - steps the fan's box in 8 x 4 blocks, one block per cycle, and after
       the last fan of a path walks the path's box again as a cover pass
   * - broadcast hub
     - top
     - one register stage that forks at the crossing of the four banks, so
       all four banks get the same word in the same cycle
   * - config registers
     - top
     - AXI4-Lite slave on ``cfg_clk``, four paint slots with staging and
       commit, and status. The counters are kept on ``clk``.
   * - layer pipe
     - top
     - the compositor bus, 544 bits through three register stages
   * - bank
     - ``sutri_bank``
     - edge tests at its sample for 32 pixels, read-modify-write of the
       counts, and resolve and clear in the cover pass
   * - cover
     - ``sutri_cover``
     - coverage FIFO with credits, merge of the four sample bits, solid or
       linear gradient paint, 8 pixels per beat to the blend unit

Fan word
--------

The fan word, its fields and the rasterisation rules are defined in *Sutri-PFU
interface*, sections "Fan link" and "Rasterisation rules". Fill rule, paint
slot, tile and tag are taken from the fan that ends the path. The count
delta is the winding sign alone, because edge setup orients each triangle so
that its inside is positive.

Fan coordinates are unsigned 12.4 fixed point, from 0 to 4095.9375 pixels.
There is no sign bit, so a vertex cannot lie left of or above the canvas. A
front end whose path reaches outside the canvas must clip the path itself to
the canvas before it fans it, so that each sample on the canvas keeps its
winding number. Clamping single vertices is not enough, because it moves
edges across samples that lie inside the canvas. Vertices at 0 and at
4095.9375 are legal, and the bench uses both.

Edge setup and the walker
-------------------------

Edge setup works in integer units of 1/16 pixel relative to the tile origin.
It computes the doubled signed area and swaps ``v1`` and ``v2`` when the
area is negative. For each edge from ``a`` to ``b`` it forms ``A = ya - yb``,
``B = xb - xa`` and ``C = xa * yb - xb * ya``. Samples lie on the same 1/16
grid as the vertices, so a sample exactly on an edge is common. To count such
a sample exactly once, we apply a top-left rule. An edge that does not own
its boundary gets a bias of 1 subtracted from its value, and the banks test
``E >= 0``. Without it, the two fans of a quad both count, or both miss, the
samples on their shared diagonal.

The box of a fan is the pixel range of its vertices, clipped to the tile.
The walker sends the blocks of that box in row-major order. For each block it
broadcasts ``A`` and ``B`` of the three edges and ``E`` at the block's origin
corner ``(128 * bx, 64 * by)``. It gets the next origin value by adding
``128 * A`` along a row and ``64 * B`` down a column. Each bank adds
``A * (16 * col + sx) + B * (16 * row + sy)`` for its sample ``(sx, sy)``
and its lane. A bank takes its sample offset from its ``bank_id`` input,
which is tied at the top, because a hardened block is instantiated without
parameters.

A fan of zero area, or one whose box misses the tile, walks no block but
still counts for its path. A path's box is the smallest block rectangle that
holds the boxes of its fans that walk blocks. When the fan with ``end`` has
been walked, the walker walks that rectangle again as a cover pass.

Example
~~~~~~~

Take one fan in tile (1, 0), sent with the vertices (68.5, 2.25),
(72.0, 7.75) and (76.75, 6.5) and ``sign`` 0. The tile origin is x = 64
pixels, so relative to the tile in 1/16 pixel the vertices are (72, 36),
(128, 124) and (204, 104). The doubled area is
``56 * 68 - 88 * 132 = -7808``, so edge setup swaps the last two vertices
and works with (72, 36), (204, 104), (128, 124) and an area of 7808.

==========  ===========================  =====  =====  ======  ====
Edge        From, to                     A      B      C       bias
==========  ===========================  =====  =====  ======  ====
0           (72, 36) to (204, 104)       -68    132    144     1
1           (204, 104) to (128, 124)     -20    -76    11984   1
2           (128, 124) to (72, 36)       88     -56    -4320   0
==========  ===========================  =====  =====  ======  ====

Only edge 2 has ``A > 0``, so only edge 2 owns its boundary. The pixel box
is x from 4 to 12 and y from 2 to 7, so the walker sends blocks ``bx`` 0 to 1
and ``by`` 0 to 1, that is block indices 0, 1, 8 and 9 in four cycles. The
table gives the broadcast origin values and what each bank finds. A mask bit
``8 * row + col`` is set for a covered lane.

=====  ========  ====================  ====================================  =========
Block  (bx, by)  E0, E1, E2 at origin  Covered lanes, banks 0 to 3           Samples
=====  ========  ====================  ====================================  =========
0      (0, 0)    143, 11983, -4320     20000000 20000000 c0200000 e0200000   1 1 3 4
1      (1, 0)    -8561, 9423, 6944     none                                  0 0 0 0
8      (0, 1)    8591, 7119, -7904     0080c0c0 8080c0e0 000080c0 008080c0   5 7 3 4
9      (1, 1)    -113, 4559, 3360      030f0300 010f0300 011f0701 00070701   8 7 10 7
=====  ========  ====================  ====================================  =========

As a check, lane 9 of block 9 in bank 0 (row 1, column 1) has its sample at
(150, 82) in the tile. Edge 0 gives
``-113 + (-68) * 22 + 132 * 18 = 767``, and edges 1 and 2 give 2751 and 4288,
so the lane is covered and its count goes from 0 to 1. The 60 covered
samples agree with the area, 15.25 pixels times four samples. Block 1 is
inside the box but covers no sample, and in the cover pass it sends no beat.
If this fan were the whole path, its cover pass would walk the same four
blocks and send 10 beats (rows 2 and 3 of block 0 and all four rows of
blocks 8 and 9).

Bank pipeline
-------------

The bank is never stalled. A block enters at S0 and its counts are written at
the end of S2.

=====  ==================================================================
Stage  Work
=====  ==================================================================
S0     broadcast word registered at the partition boundary
S1     read address to the four macros, lane edge tests give 32 covered
       bits, S1 address compared with the S2 address
S2     count from the forward register on a hit, otherwise from the macro,
       plus or minus one on covered lanes (stencil) or resolve and zero
       (cover), written to the macros at the end of S2 and kept in the
       forward register
S3     coverage bits and block index registered on the ``cov_`` outputs,
       cover blocks only
=====  ==================================================================

Ordering is strict. A fan that touches a sample still being updated by the
previous block must see that update. A macro read of the word being written
at the same edge returns the old data, so a block one cycle behind a block on
the same word would read stale counts. The forward register holds the word
written at the end of the previous cycle, and that block takes it instead. A
block two or more cycles behind reads the new data from the macro. The
forward register is the only bypass, and it works the same way between
stencil and cover blocks. A cover block right after a stencil block gets the
updated count, and a stencil block right after a cover block gets zero.

The loop from the forward register through the select and the 8-bit add back
to the forward register must close in one cycle. The slower path starts at
the macro read data. With the 10% derate on the macro and hold buffers, it
is estimated at about 715 ps.

Example at 32 lanes
~~~~~~~~~~~~~~~~~~~

Blocks X and Y both fall on word 9, Y one cycle behind X, and both add one
to lane 5, whose count starts at 0.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 18 34 18

   * - Cycle
     - S0
     - S1
     - S2
     - At the end of the cycle
     - Forward register
   * - 1
     - X
     -
     -
     -
     -
   * - 2
     - Y
     - X
     -
     - X reads word 9 (count 0)
     -
   * - 3
     -
     - Y, compare hits
     - X: 0 + 1 = 1
     - X writes 1, Y reads the old 0
     -
   * - 4
     -
     -
     - Y: 1 + 1 = 2
     - Y writes 2
     - 1, from X
   * - 5
     -
     -
     -
     -
     - 2, from Y

Without the forward register Y would have used the 0 it read at the end of
cycle 3 and written 1, losing X's update. Now suppose the block right behind
Y is on another word and a block Z on word 9 follows it, entering S0 in cycle
4. Z reads at the end of cycle 5 and gets 2 from the macro, because Y's write
is complete by then, and its compare does not hit.

Sixteen lanes
~~~~~~~~~~~~~

``BANK_LANES`` in the package is 32 or 16. It is set after the first
synthesis to bring the bank closest to its 20,000-cell estimate. At 16 lanes
each bank takes two cycles for a block, first rows 0 and 1 (macros 0 and 1),
then rows 2 and 3 (macros 2 and 3), and the walker sends a block every second
cycle. Both halves of a block carry the same word address, so the S1 to S2
compare includes the half. Without it, the second half would take the first
half's rows from the forward register. A half is next read two cycles after
it was written, so at 16 lanes the forward register never hits.

Clearing after reset
--------------------

The macros hold unknown data at power-up, so after a core reset each
bank writes zero to all 128 words, one word per cycle in all four macros at
once. The bank holds ``cov_clearing`` at 1 until it is done, and the top keeps
``fan_ready`` at 0 and shows ``clearing`` in ``STATUS`` meanwhile.

Cover pass and flow control
---------------------------

The cover partition's coverage FIFO holds 8 blocks. The walker starts with 8
credits after a core reset, sends a cover block only while it holds one, and
gets one back on each ``crd_return``. Credits return when the FIFO entry is
taken by the paint pipeline, before the pixels leave. A cover block gives up
to four beats, one per row, and a beat whose 8-pixel mask is empty is not
sent. The stencil blocks of later paths follow the cover walk in the same
broadcast, so they see the cleared counts.

Back-pressure on ``pix_ready`` stalls the paint pipeline. The FIFO then fills,
the credits run out and the walker waits, and the fan queue fills until
``fan_ready`` falls. No beat is dropped or reordered.

Pass start and the next-pass register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits come back before the painted beats leave, so the walker can start the
next pass while beats of the previous one are still held by ``pix_ready``.
We keep the two passes apart with a pass-start bit and a second paint
register in the cover partition:

1. The walker starts a pass only while ``crd_next_free`` is 1.
2. At the start it pulses ``pnt_load``, and the top copies the live paint
   slot named by the path, the tile position and the tag into the cover's
   next-pass register in that cycle.
3. The first cover block carries ``pass_start`` through the broadcast, the
   bank's ``cov_`` outputs and the FIFO.
4. The cover moves the next-pass register to its current paint when it takes
   that FIFO entry, and ``crd_next_free`` rises in the next cycle.

The tail of the previous pass keeps its paint and tile even under long
stalls.

Staging and commit
~~~~~~~~~~~~~~~~~~

A gradient slot spans six registers, so software cannot update a live slot
in one write. Software writes the staging registers, then writes ``COMMIT``
with the slot number, and all six words are copied to the live slot at one
``cfg_clk`` edge. A pass takes the live slot at one ``clk`` edge, so it sees
the slot entirely before or entirely after a commit. The exact edges are
given in *Sutri-PFU interface*, section "Registers".

Status and slot reuse
~~~~~~~~~~~~~~~~~~~~~

Passes start and finish in path order. The top counts them in
``PASS_STARTED`` and ``PASS_DONE`` and keeps the tags of the newest pass
started and finished in ``STATUS``. Software may commit new contents to a
slot once ``PASS_STARTED`` has reached the number of the last pass that uses
the old contents, counted from core reset. Tags alone cannot tell this,
because a path that spans tiles is sent once per tile with the same tag. For
example, if slot 2 is used by a path sent for three tiles as passes 5, 6 and
7, the tag shows up as started already at pass 5, but the slot is free only
when ``PASS_STARTED`` reads 7 or more (compared modulo 2^32).

Empty paths
~~~~~~~~~~~

A path whose fans all walk no block has an empty box. It issues no cover
block and leaves the next-pass register alone. Its pass starts and finishes
together, once every earlier pass has finished (``PASS_DONE`` equal to
``PASS_STARTED``), and at that edge both counters step and both tags take
the path's tag. The walker holds the following fans until then, so the
counters and tags advance in path order. The wait costs at most the drain of
the pass that is still open, which we accept for a path that draws nothing.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Clock
     - Source
     - Functional
     - Shift
   * - ``clk``
     - north pin, core clock
     - 1.0 ns
     - 10 ns
   * - ``cfg_clk``
     - north pin, ``clk`` divided by two in the chip's clock controller,
       rising edges aligned
     - 2.0 ns
     - 10 ns

The two clocks are related and timed together, so there is no synchronizer
between them. ``cfg_clk`` enters on a separate pin so that the AXI4-Lite
ports are timed on it at the boundary. Each rising edge of ``cfg_clk`` is
also a rising edge of ``clk``, so a path from one clock to the other is timed
over one ``clk`` period, 1.0 ns, in either direction. The crossings are the
paint words from the live slots into the cover, ``pnt_load`` and the commit,
and the counters and status read over AXI.

The counters run on ``clk`` and are read across. A counter on ``cfg_clk``
that samples one-cycle core strobes would miss every second one.

``clk`` enters on the north edge above the channel between the bank
columns. Its trunk runs down that channel to the crossing and branches from
there to the four banks, the cover and the top's regions. The branches are
balanced against the partitions' insertion delays from its timing view.
``cfg_clk`` has a small separate tree, balanced to ``clk`` at the registers
that cross between them. Partitions see only ``clk``.

Resets
------

``rst_n`` belongs to ``clk`` and ``cfg_rst_n`` to ``cfg_clk``. Each pin is
asynchronous and active low, and passes a two-stage synchronizer in its
domain. Every other register resets synchronously, because the ASAP7 scan
flop has no asynchronous reset. A register behind a closed clock gate would
then keep its old value through reset, so every clock gate is forced open
while its domain's reset is asserted. The partitions get ``rst_n`` as a
synchronous signal registered at the top.

Either reset can be asserted alone. A core reset clears the queue, the
pipeline, the counters and the counts, and drops ``fan_ready`` and
``pix_valid``. The paint slots and the AXI4-Lite port keep working. A
configuration reset returns the registers to their defaults and holds the
AXI4-Lite ready signals low, while a pass that has already started keeps its
paint. No fan and no AXI4-Lite request is taken while the reset of its domain
is asserted. Each ready register clears only at the edge after its reset is
asserted, so the top also gates each ready pin with that reset (releases 1.4
and 2.2). The layer pipe has no reset, no clock gate and no stall, because
its bits belong to the display and mean nothing to us, so its traffic passes
through both resets. The full outcome of each reset, and of an access in the
first cycle after it, is given in *Sutri-PFU interface*, section "Resets".

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns. The flow's constraints
leave ``scan_en`` and ``test_mode`` free, so that shift paths are timed and
get hold repair during the build. The sign-off modes fix them by case
analysis. Clock gates are the kit's ICG behind ``sutri_clock_gate``, with the
test enable on ``test_mode``.

Scan is full. Each chain keeps to one level and one clock domain and holds at
most 400 flops.

=============================  ======  ===========
Level and domain               Chains  Flop limit
=============================  ======  ===========
``sutri_bank`` (each of four)  4       1,600
``sutri_cover``                12      4,800
top, ``clk``                   18      7,200
top, ``cfg_clk``               6       2,400
=============================  ======  ===========

That makes 52 chains at the top pins. The top's ``clk`` chains carry, among
others, the layer pipe's 1,632 flops. The ``cfg_clk`` chains carry the paint
slots, 1,288 flops for the staging and live copies of four slots of 161 bits.
The ASAP7 scan flop has only a QN output, so chains invert. No chain ends on
the first stage of a synchronizer, and any flop left off a chain is listed
with its reason.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 14 36

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Organisation
   * - fan queue
     - ``fakeregfile_64x64``, two
     - 64 x 64
     - 8.36 x 28.0
     - one fan across both macros
   * - bank counts
     - ``fakeregfile_128x64``, four in each bank
     - 128 x 64
     - 8.36 x 33.6
     - the word is the block index, macro r holds row r of the block as 8
       counts of 8 bits

All 18 macros sit behind the wrappers ``sutri_sram_64x64`` and
``sutri_sram_128x64``. We wrote the simulation model ourselves on the LEF's
pin names, because the kit's model has other ports and ORs its writes. A read
of the word written at the same edge returns the old data. The Liberty view
of the macros is typical only, so sign-off derates it by 10% and any figure
that depends on it is an estimate.

Floorplan
---------

The outline is 2:1 with the long side east to west, and data flows from west
to east. The picture shows the plan's first estimate. The sizes fixed at
RTL freeze are in `Outlines at RTL freeze`_, and *Sutri-PFU top floorplan*
places each unit in them.

.. code-block:: text

            north edge: AXI4-Lite, clk (middle), cfg_clk, resets, scan
   +--------------------------------------------------------------------------+
   | north strip, 18 um: compositor bits 0 to 271                             |
   | stage 1 at the west pins, stage 2 at the middle, stage 3 at the east     |
   +-----------+-------------------+---+-------------------+---+--------------+
   |           | macros            |   | macros            |   | config       |
   | fan pins  | bank0, R0         |   | bank1, MY         |   | registers    |
   | fan queue |                   |   |                   |   |              |
   | edge setup|          [bc, cov]|   |[bc, cov]          |   |              |
   | walker    +-------------------+   +-------------------+   +--------------+
   |            ==== broadcast ===> hub === coverage =========>| cover        | pixel
   |           +-------------------+   +-------------------+   |              | pins
   |           |          [bc, cov]|   |[bc, cov]          |   |              |
   |           | bank2, MX         |   | bank3, R180       |   |              |
   |           | macros            |   | macros            |   |              |
   +-----------+-------------------+---+-------------------+---+--------------+
   | south strip, 18 um: compositor bits 272 to 543, same stages              |
   +--------------------------------------------------------------------------+
       82 um          104 um        12        104 um        12      62 um

   heights, north to south: strip 18, bank row 70, channel 12, bank row 70, strip 18 um

The fan link and both halves of the compositor input are on the west edge,
and the pixel link and the compositor output on the east edge. AXI4-Lite,
clocks, resets and scan are on the north edge.

Bank placement
~~~~~~~~~~~~~~

The bank is hardened once. Its master has the ``bc_`` and ``cov_`` pins at its
south-east corner, which is the inner corner, and its four macros along its
north edge. The macros stand in two pairs. In each pair one macro is
unmirrored with its pins west and one is mirrored with its pins east, and
the two pin edges face each other across a gap through which the logic
reaches them. The top places the four copies so that all four inner
corners meet the crossing.

========  ========  ===================  ============  ==============  =========
Instance  Quadrant  Orientation          Inner corner  Macro edge      ``bank_id``
========  ========  ===================  ============  ==============  =========
bank0     NW        R0                   SE            north           0
bank1     NE        MY (about y axis)    SW            north           1
bank2     SW        MX (about x axis)    NE            south           2
bank3     SE        R180                 NW            south           3
========  ========  ===================  ============  ==============  =========

The broadcast therefore forks at the crossing into four equal short branches.
The hub register sits at the crossing if its flops fit there, and otherwise
at the channel's west mouth with the fork at the crossing. They did not fit,
so the hub stands at the west mouth. Coverage, about
140 nets, leaves the crossing eastward to the cover, whose coverage pins face
west and pixel pins east. The config registers sit in the east band above the
cover, so the paint words do not cross the die. The fan queue macros stand at
the west edge, mirrored so that their pins face east.

Channels and strips
~~~~~~~~~~~~~~~~~~~

Over a partition only M7 is free, and it runs north-south. Every east-west
net of the top must therefore use a channel or a strip on M2, M4 and M6. The
channels between the bank columns, between the bank rows and between the
banks and the cover are plain, at most 12 um wide, and hold only repeaters.
West of the crossing the central channel carries the 232 broadcast nets and
a few control nets, such as the credits and the pass start.

The compositor bus takes half its bits through each strip. Each half has its
stage 1 at the west pins, stage 2 at the middle and stage 3 at the east pins,
so it keeps exactly three cycles. Each half's 272 pins are given 40 um of
edge on M4 and M6, and in the frozen layout they take about 19.5 um of it
beside their strip.

Power grid
~~~~~~~~~~

The top's grid is M8 and M9 over the whole die, joined to the partitions' M6
straps through M7. Partitions and the top's regions use M1 and M2 rails
with M5 and M6 straps joined up to M8. M5 straps also cross the fan queue
macros, whose supply pins are on M4. The strips' track budget below already
allows for the straps and their vias.

Sizes and margins
-----------------

The areas and outlines in this section are the plan's first estimates,
apart from `Outlines at RTL freeze`_. The routed areas of the first full
pass replaced them at RTL freeze, and the outline was fixed then. We take
0.12 um2 per cell with scan, 15% growth from synthesis to the routed layout,
and the utilization targets below.

Areas
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 18 20 12

   * - Level
     - Cells and macros (um2)
     - Needed (um2)
     - Outline (um)
     - Utilization
   * - bank
     - cells 20,000 x 0.12 x 1.15 = 2,760, macros 4 x 8.36 x 33.6 = 1,124
     - 3,884 / 0.54 = 7,192
     - 104 x 70 = 7,280
     - 53.4%
   * - cover
     - cells 18,000 x 0.12 x 1.15 = 2,484
     - 2,484 / 0.58 = 4,283
     - 62 x 70 = 4,340
     - 57.2%
   * - top logic
     - cells 17,000 x 0.12 = 2,040, macros 2 x 8.36 x 28.0 = 468
     - 2,508 / 0.50 = 5,016
     - west band, strips and east band
     - about 50%

The bank outline is rounded to 104 x 70 um. The four macros take 33.4 um of
its north edge plus the pin gaps, and the 70 um height leaves about 36 um of
logic below them. Both partitions land within two points of their targets. The die height is
``18 + 70 + 12 + 70 + 18 = 188`` um (strip, bank row, channel, bank row,
strip). The 2:1 outline then sets the width at 376 um, of which the banks,
the channels and the cover take ``104 + 12 + 104 + 12 + 62 = 294`` um. The
remaining 82 um form the west band. The die is 70,688 um2, so the top's
logic has room to spare, and the strips and channels are set by wiring, not
by area.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of the first full pass, which took every level to GDS
and through sign-off. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit, and line and branch
coverage of the bench is held in CI. The first full pass also replaced the
estimates above with the routed areas, and the outlines below are fixed. Each partition's core is the
routed cells, taps and macros (fill left out) over its utilization target,
rounded to whole rows and to widths that keep M4 tracks and pins aligned in
every mirrored copy. The derivation is in *Partition budgets*, section Outlines.

.. list-table::
   :header-rows: 1
   :widths: 16 28 22 18 16

   * - Level
     - Routed cells, taps and macros (um2)
     - Core (um)
     - Die (um)
     - Utilization
   * - bank
     - 2,757 (1,123.6 of macros)
     - 90.72 x 58.32
     - 92.88 x 60.48
     - 52.1%
   * - cover
     - 4,033
     - 81.216 x 84.24
     - 83.376 x 86.4
     - 58.9%
   * - top
     - partitions as blocks
     - 1.08 um margin
     - 337.872 x 168.936
     - 63%

The top is exactly 2:1. Its height is ``18 + 60.48 + 11.976 + 60.48 + 18 =
168.936`` um, with channels of 12 um less half an M4 pitch so that a
mirrored bank's pins stay on the top's tracks, and the west band takes what
the width leaves after the east band, the cover, two channels and two
bank columns (36.144 um). *Sutri-PFU top floorplan* gives the placement of
each unit.

Tracks
~~~~~~

The ASAP7 technology LEF gives an M4 pitch of 0.048 um and an M6 pitch of
0.064 um. We count 75% of the tracks as usable, to allow for the M5 and M6
straps, their vias and the local wiring of the flops in the strip.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 10 14 10

   * - Route
     - Width
     - M4 + M6 tracks
     - Usable
     - Nets
     - Use
   * - strip, one half of the compositor bus
     - 18 um
     - 375 + 281 = 656
     - 492
     - 272
     - 55%
   * - strip at 12 um, for comparison
     - 12 um
     - 250 + 187 = 437
     - 328
     - 272
     - 83%
   * - central channel, west of the crossing
     - 12 um
     - 250 + 187 = 437
     - 328
     - 232 and a few control nets
     - 71% and up

The central channel is the tighter route. Its control nets add a few points
to the 71%, and M2 in the channel (333 tracks at a 0.036 um pitch) is the
reserve. The top's global route with no overflow is the check.

At the west and east edges we keep one free track between pins, so that
each pin can be reached and the stage 1 and stage 3 flops can sit beside
them. On 18 um of edge that gives 187 M4 positions, fewer than 272 pins. On
40 um it gives 416 M4 and 312 M6 positions, 728 in all, and the 272 pins use
37% of them. Each bank's corner has 275 pins. On M4 with the same spacing,
the 232 broadcast inputs need ``232 x 0.096 = 22.3`` um of the master's
east edge, and the 43 coverage outputs need about 4 um of its south edge on
M5.

Budgets
-------

================  =====================================================================
Item              Budget
================  =====================================================================
timing            1.0 ns at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold uncertainty
                  and 5% OCV, hold met at FF too, a partition's worst placed slack no
                  worse than -50 ps before routing (the top is timed with ideal clocks
                  until its tree is built, so its placed slack is no guide)
port delays       fan 400 ps, pixel 450 ps, compositor 350 ps, AXI4-Lite 1.0 ns on
                  ``cfg_clk``, each on inputs and outputs of its link
partition ports   registered on both sides, budgets derived from the floorplan and
                  closed by each partition alone
IR drop           3% per rail, 1% in a partition and 2% at the top, macros at 5 mW
                  (128 x 64) and 3 mW (64 x 64)
layers            partitions M1 to M6, top M1 to M7, power on M8 and M9
Vt                SLVT at most 35% of cells at every level, LVT unrestricted
utilization       bank 54%, cover 58%, as (cells + macros) / core area at the final
                  routed layout without fill, within two points
throughput        one block per cycle at 32 lanes
latency           15 cycles from fan accepted to first block written in every bank
================  =====================================================================

The partition port budgets follow from the floorplan. Because every
partition port is registered inside the partition, each boundary path is one
register-to-register hop from the top to the partition or back, and the
budget gives each side its share of the cycle.

IR drop
~~~~~~~

At the nominal 0.7 V, the 3% is 21 mV per rail, of which 7 mV belongs to a
partition and 14 mV to the top. A partition's drops and the top's drops add,
so they are analysed together. The top's IR-drop analysis draws each
partition's full power, cells and macros, at that partition's supply
connections. The power comes from the partition's power run at the top's
workload. Each partition's drop is then added to the top's worst drop,
rail by rail, and the sum is held to 3%.

Power windows
~~~~~~~~~~~~~

Power, and so the static drop, is taken over the part of the workload run in
which a level works hardest, because an average over the whole run would
hide a level that idles through most of it. The run marks two windows with
``FIGURE`` lines:

=============  ==========================================  ===================================
Window         Limits (``FIGURE``, ns)                     Used by
=============  ==========================================  ===================================
stencil burst  ``stencil_start_ns`` to ``stencil_end_ns``  ``sutri_bank``, the top's own logic
cover section  ``cover_start_ns`` to ``cover_end_ns``      ``sutri_cover``
=============  ==========================================  ===================================

The stencil burst is the window of the throughput figure below. Every bank
then updates a block each cycle, and the fan queue, edge setup, walker and
hub run at their full rate. The cover section follows the ordinary paths at
the end of the run. It holds twelve full-tile paths of one fan each, painted
with steep two-stop gradients and with ``pix_ready`` high, so the cover
sends a beat in most cycles (``FIGURE cover_beats_per_kcycle``, at least 800
per thousand at 32 lanes and 666 at 16). In the cover section the banks do one cover block in four
cycles and the cover is idle through the stencil burst, so each level's
other window gives less power. The top counts every partition at the power
of the partition's own window, so its figure is the sum of busiest cases
that never happen at once.

Throughput
~~~~~~~~~~

The workload run prints ``FIGURE stencil_blocks_per_kcycle`` and
``FIGURE bank_lanes``. The figure is the number of blocks of the fans accepted
in a window of steady acceptance, divided by the window's cycles. It is
measured in the workload's stencil burst, a path of several thousand blocks
fed with the queue kept full and ``pix_ready`` high. Scaled to 32 lanes it
must reach 950 blocks per thousand cycles. A cover pass runs at the pixel
port's rate of 8 pixels per cycle and is not part of the figure. Counting
all cycles of a stream with cover passes in it would give about 350 for a
full-tile rectangle, which measures the pixel port rather than the stencil
path.

Latency
~~~~~~~

With an empty queue, a fan accepted on the link has its first block written
in every bank 11 cycles later, against the limit of 15.

=================================  ======
Step                               Cycles
=================================  ======
input register                     1
queue write and read               2
edge setup                         3
walker                             1
broadcast hub                      1
bank S0 to S2                      3
total                              11
=================================  ======

Verification
------------

The specification and a reference model come before the RTL. The top-level
testbench is self-checking and is written from this specification
independently of the RTL. The partitions are tested where they stand,
through the top's bench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - What
     - Where
   * - ports, registers, counters and pixels against the reference model
     - bench runs ``test=workload`` and ``test=random`` (seeds 1 and 2)
   * - vertices at 0 and at 4095.9375
     - ``test=shared_edge``
   * - stencil throughput and the activity for power
     - ``test=workload``
   * - shared edges on the sample grid of each bank
     - ``test=shared_edge``
   * - forwarding at distances 1, 2 and 3, stencil and cover
     - ``test=forward``, and at 16 lanes the 16-lane bench run
       (``tests/run_lanes16.sh``)
   * - passes with different paints under ``pix_ready`` stalls
     - ``test=backpressure``
   * - staging, commit and slot reuse
     - ``test=commit``
   * - each reset alone in mid-traffic, and the first access after it
     - ``test=core_reset``, ``test=cfg_reset``
   * - ``FAN_STALL_COUNT`` with the fan link held back, across a core reset
       (release 1.1)
     - ``test=core_reset`` of the patched bench, and the counter check at
       the end of every run
   * - empty paths alone and between non-empty ones, one path sent for two
       tiles, slot release by ``PASS_STARTED``
     - ``test=empty_path``
   * - gradient paint
     - ``test=gradient``
   * - bank pipeline ordering at both lane counts, walker-to-cover flow
     - the bank pipeline model and the pass flow model, outside CI
   * - scan shift through all chains, four-state reset, flat timing
     - the project's scripts
   * - utilization, channel widths, pin placement, Vt mix, latency, the
       layer pipe's three cycles, the summed IR drop
     - the project's scripts
   * - timing in every mode and corner, equivalence, clock-domain
       crossings, power grid, IR drop, DRC and LVS, coverage and mutants
     - the sign-off command

The model checks, with what they found and what had to be decided for them,
are described in *Sutri-PFU model check*, and the bench and its runs in
*Sutri-PFU verification*. CI runs the bench with mutants and coverage at
every level and on the patched design of release 1.1, the bench at 16 lanes,
the bank's flow through detailed placement with its floorplan check, the
equivalence check of that netlist, and the early sign-off check of each
level. The model checks and the full sign-off run outside CI.

Release 1.1: the fan stall counter
----------------------------------

Release 1.1 adds one read-only register, ``FAN_STALL_COUNT`` at 0x024, which
counts the cycles with ``fan_valid`` 1 and ``fan_ready`` 0. Read beside
``STALL_COUNT``, it tells software whether a frame was held up by the front
end or by the blend unit. It is a seventh counter of the counter block and is
built like the other six. The event is registered once, so the count trails
the ports by one cycle, it is counted through its own clock gate, it is reset
by the core reset, and ``cfg_clk`` reads it across. *Sutri-PFU interface*
defines it.

The register was asked for after release 1.0 had been signed off, so it came
as a functional ECO on the routed 1.0 top, the way a released block is
changed. The 1.0 RTL and bench stay as they are. The layout scripts gained
only a variable for the build folder, which 1.0 leaves unset, and ``make``
still rebuilds the 1.0 databases exactly. The change itself is two patches in
``eco/``, one for the RTL and one for the bench and reference model, which
the build applies to a copy in ``build/eco/src/``. The ECO then works on the
rebuilt 1.0 top:

1. The patched RTL is synthesized with the 1.0 top's script and settings.
2. ``flow/eco/cone_patch.py`` simulates that netlist and the routed 1.0
   netlist on the same 65,536 random patterns, applied at the outputs of their
   registers, macros and ports. Synthesis restructures the whole netlist
   after any change, so gates can't be matched by name, only registers. A
   register whose inputs compute another function, or depend on a register
   that only the patched netlist has, takes the patched cone. The cone is
   copied gate by gate until it meets a net whose function the routed netlist
   already carries, and routed gates left without a load are removed.
3. ``flow/eco/patch.tcl`` places only the new cells, with every 1.0 cell
   locked. It hangs the new clock gate on the clock net of the nearest old
   register, stitches the 33 new flops into the nearest top ``clk`` chain with
   room for them, repairs only the nets that the edits touched, routes those
   nets again and fills.

The partitions are not touched. The random patterns only decide what is
copied. A difference that they never excite would leave a register with its
old cone, and the equivalence check of the sign-off, which proves the final
netlist against the resynthesized patched RTL, would then fail. The sign-off
of the ECO (``signoff/sutri_pfu_eco.toml``) also compares the final layout
with the 1.0 top and allows no moved cell. Run r14 records the ECO.

The 1.1 GHz grade (release 1.2)
-------------------------------

The grade is release 1.1's function built again for a faster part of the
same chip. Its RTL is the frozen RTL with the patches of ``eco/`` applied to
a copy, as for the ECO, and its bench is release 1.1's. Everything that
changes is in the implementation, so the grade is a second build of the
same design, in ``build/1100/``, beside the 1.0 GHz one.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
   * - ``clk``
     - 0.909 ns
     - 10 ns
   * - ``cfg_clk``
     - 1.818 ns, ``clk`` divided by two with rising edges aligned
     - 10 ns

Uncertainty stays at 30 ps for setup and 8 ps for hold, OCV at 5%, and the
port delays at their absolute values in ns, so each port's outside share is
as at 1.0 GHz and the inside share is 91 ps shorter. Outlines, layers, Vt
cap, utilization, channel widths, scan limits, the layer pipe's three cycles,
the 15-cycle latency and the IR shares are those of 1.0 GHz. Register file
power for analysis scales with the clock, to 5.5 mW for a 128x64 macro and
3.3 mW for a 64x64 macro.

``constraints/clock_periods.sdc`` sets the periods of each grade, and the
variable ``GRADE`` chooses one, so no period is written twice. The layout
scripts read each level's ``flow/LEVEL/grade_1100.tcl`` after its 1.0 GHz
settings, and every setting there gives its reason. The grade differs from
1.0 GHz in these points:

* Synthesis and repair work to 0.909 ns. At that clock both partitions and
  the top close with the 1.0 GHz scripts, with a few tens of ps to spare in
  the flow's own timing.
* Scan chains take the flops of one clock net after another, instead of by
  location alone. A shift step then stays inside one branch of the clock
  tree, where the two flops are clocked within a few ps of each other. At
  1.0 GHz a step between a gated and a free branch saw up to 25 ps of skew
  and needed hold cells, 2,378 of them in the cover alone.
* The bank's M6 supply straps, which are also its supply pins, are twice as
  wide. The top's sign-off takes each bank's current at the middle of its
  pins, and at 1.0 GHz most of the top's drop (1.93% of its 2%) lay in those
  pins between two of the top's M7 straps. With 10% more power it would have
  been about 2.1%.
* The top keeps cells out of the first columns of each compositor strip next
  to the bank beside its west pins, where the bus wires turn into the strip,
  and holds the plain channels to a quarter full in global placement, so
  that the west band's logic does not spread into the row channel.

The partitions' port budgets are derived again for 0.909 ns in *Partition
budgets*, section "The 1.1 GHz grade". Runs r15 and r16 record the
grade's closure and its release.

Release 1.3: spares and a metal-only change
-------------------------------------------

Release 1.3 makes the 1.1 GHz grade's database a base that can take a
change in the metal layers alone, and shows that it does with one change
made by rewiring spare cells. Its configurations keep the grade's names and
limits: ``sutri_bank_1100``, ``sutri_cover_1100`` and ``sutri_pfu_1100`` for
the spared base, and ``sutri_pfu_1100_metal`` for the changed top, which
includes the top's ``_1100`` limits.

The spared base is the grade laid out again with two additions. Every level
carries clusters of spare gates and a scan flop, 2% of its cells, placed by
the floorplan's plan (*Sutri-PFU top floorplan*, section "Spare cells
(release 1.3)"). The top's scan chains get a lock-up latch wherever they
step from one clock net to another. Everything else, the RTL and its
release 1.1 patches included, is as in release 1.2. The spared base replaces
release 1.2 as the grade's database. Release 1.2 stays buildable from its
release commit, ``0641624``.

The change is the register interface's, on release 1.1's function
(*Sutri-PFU interface*, section "Registers"):

* A ``COMMIT`` write with ``s_axi_wstrb[0]`` at 0 still copies nothing, and
  is now answered SLVERR.
* ``STATUS`` bit 2 reads 1 while the fan queue holds 64 fans.

Its RTL and bench changes are patches in ``eco/metal/``, which make applies
after the release 1.1 patches to a copy in ``build/1100/metal/src/``. The
patched top is synthesized as the base top was, and the synthesized
netlist is what the change must equal.

The change on the routed base top is a scripted stage in ``flow/metal/``:

#. The patched synthesis and the routed base are simulated on the same
   random values at their registers, macros and ports. The register inputs
   whose function differs are the changed pins.
#. For each changed pin, the stage searches the base for existing nets
   from which a fix of at most two levels of spare gates gives the new
   function, and takes the fix with the fewest spares, then the least new
   wire. Each gate is mapped onto a free spare of its kind, the nearest
   first. A source net more than 40 um from its spare gate is isolated by a
   spare buffer beside its driver, so that the long wire does not load the
   driver's own paths. A buffered wire longer than 160 um is repeated at
   the free spare buffer within that length that is nearest its end, the
   strongest first, such as the ``BUFx6f`` of the clusters in the north and
   south strips. The rewired netlist is then simulated again against
   the patched synthesis at every register input and output.
#. The spares' inputs are taken off their tie nets and joined to the
   fix's nets, and the changed cell inputs move to the spares' outputs. No
   cell is added, removed, moved or resized, and fill stays where it was.
#. Only the changed nets are routed, on M2 to M5, while every other wire
   of the base is held as it is, and their wires are spliced into the base
   DEF. Nine masks change, M1 to M5 and V1 to V4: the vias at the spares'
   and the moved pins lie on M1 and V1, the new branches on M2 and M3, and
   two of the changed nets, which give up a pin to a spare, are routed
   partly on M4 and M5 in the base, so their old branches come out there.
   M6 to M9 and V5 to V8 stay as they are.

The change's sign-off configuration has a ``[frozen]`` table that keeps
the base layers, ports, pins, pin order, outline and clock tree of the base
top's routed DEF, and every layer from V5 up. Its goals were set from the patch
before sign-off: no cell added, removed, moved or resized, and at most 15
nets rerouted. Run r18 records the change and run r19 its first release,
in which a ``BUFx2`` alone drove the change's 276 um wire and missed the
slew limit at its far end. The strip clusters' repeater closed that item,
and run r20 is the release.

The 3:2 derivative (release 2.0)
--------------------------------

A second chip gives the unit a slot of 292.6 x 195.1 um, a 3:2 rectangle
with the long side east to west, on the same edges as release 1.3: fan link
and compositor bus in on the west, pixels and the bus out on the east, AXI4-Lite,
clocks, resets and scan on the north. Release 2.0 is the unit built for that
slot at the 1.1 GHz grade, with release 1.3's function. Both releases are
current, since they serve different slots, and both are built from main:
release 1.3 in ``build/1100/`` and release 2.0 in ``build/3x2/``.

What is reused and what is laid out again:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - function
     - release 1.3's, with its register change synthesized in: the RTL with
       the patches of ``eco/`` and then ``eco/metal/`` applied to a copy in
       ``build/3x2/metal/src/``
   * - bank, ``sutri_bank_1100``
     - reused as release 1.3 signed it off: its layout, abstract, timing
       views and port budgets, read from ``build/1100/sutri_bank/``
       (``build/3x2/sutri_bank`` links to it), and one sign-off for both
       releases
   * - cover, ``sutri_cover_1100_3x2``
     - the same RTL laid out again in a 45.36 x 158.76 um outline at 58%
       utilization, with pins for its new neighbours and spares by the
       grade's plan; port budgets derived from the derivative's floorplan
       (*Partition budgets*, section "The 3:2 derivative")
   * - top, ``sutri_pfu_1100_3x2``
     - floorplanned anew from the same data flow (*Sutri-PFU top
       floorplan*, section "The 3:2 derivative"), with spares, strip
       repeaters, lock-up latches and chains in clock-leaf order
   * - constraints, clocks, modes, port budgets of the top
     - the grade's, unchanged

The derivative's differences are settings files of their own,
``flow/sutri_cover/derivative_3x2.tcl`` and
``flow/sutri_pfu/derivative_3x2.tcl``, read after the grade's by the same
layout steps. The top's limits hold the die within the slot by goals on its
width (292.3 to 292.6 um), height (194.9 to 195.1 um) and area (57,030 to
57,090 um2). The cover's outline was frozen after its first routed layout
and is held by goals on its width, height and area in its sign-off
configuration.

Three flow settings are new in the derivative's top and do not change what
the unit does. The scan chains are put in order of their clock leaf once
the tree is built, so that a shift step rarely crosses between leaves, the
placement and global-route estimates of wire resistance and capacitance
are fitted to sign-off's extraction of release 1.3's top, and the buffer on
each compositor input joins its first stage's fence, beside its pin.

Release 2.1: register file clock gating
---------------------------------------

Release 2.1 is release 2.0 with the register files clocked only in the
cycles that use them. The Liberty views of the register files charge
1.345 pJ on each edge of ``rclk`` and ``wclk`` whether or not the port is
enabled, so in release 2.0 a bank's four macros drew about 24 mW of its
52.20 mW in the stencil burst, and the fan queue's two macros drew the same
per macro while they are used once per fan. Nothing changes at the ports of
the unit or of the bank (*Sutri-PFU interface*), and the bank keeps its
outline, pins and port budgets. Its configurations are
``sutri_bank_1100_lp`` and ``sutri_pfu_1100_3x2_lp``, with the cover
``sutri_cover_1100_3x2`` reused as release 2.0 signed it off.

The RTL change is a patch of its own, ``eco/gating/rtl.patch``, which make
applies after the patches of ``eco/`` and ``eco/metal/`` to a copy in
``build/lp/gating/src/``. The added tests are in ``eco/gating/bench.patch``
and change no line of the released bench. The build runs in ``build/lp/``.

Clock gates of the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each wrapper (``sutri_sram_128x64``, ``sutri_sram_64x64``) has two
``sutri_clock_gate`` instances, one for ``rclk`` and one for ``wclk``. The
read gate is enabled by the wrapper's ``read_en`` and the write gate by its
``write_en``, which also drive ``ren_in`` and ``wen_in``. Like every other
gate, both are held open while their domain's reset is asserted and while
``test_mode`` is 1. The enables are low in reset, so the macros see clock
edges but neither read nor write, and the counts stay unknown until the
post-reset clear has written every word.

With the reset released and ``test_mode`` at 0, ``rclk`` of a macro rises at
the end of exactly the cycles in which its ``read_en`` is 1, and ``wclk`` at
the end of exactly the cycles in which its ``write_en`` is 1. A test can
therefore count gated clock pulses and accesses as the same events.

The fan queue reads and writes as before: both macros are written on a push
(the cycle after a fan is taken on the link) and read on a pop (when the
queue holds a word and its output is free or taken).

Row accesses in the bank
~~~~~~~~~~~~~~~~~~~~~~~~

Macro r holds row r of every block (8 lanes, lanes 8r to 8r+7). A row is
used by a block when:

=============  ==========================================================
Block          Rows used
=============  ==========================================================
stencil        each row of the block's half in which at least one lane is
               covered at the bank's own sample, by the lane tests of the
               S1 stage (E >= 0 on all three edges, after the top-left rule)
cover          every row of the block's half
clear          every row, one word a cycle after a core reset (writes only)
=============  ==========================================================

At 32 lanes the half is the whole block. At 16 lanes a block takes two
cycles, rows 0 and 1 and then rows 2 and 3, and each cycle uses rows of its
own half only.

A used row is written at the end of S2, with its count plus or minus one on
its covered lanes (stencil) or zero (cover and clear). A used row is read in
S1 unless it is forwarded. A row that is not used is neither read nor
written, and its counts are unchanged. A stencil block that covers no sample
of a bank therefore leaves that bank's macros unclocked, while it still
passes every stage of the pipeline.

The forward register keeps one row per macro row. Row r of the forward
register is loaded at the end of S2 only when the block in S2 writes row r,
and then holds what was written. A row of the block in S1 is forwarded when
the block in S2 writes the same row at the same word, and only then: that
row is not read from the macro, and S2 takes the forward register's row. A
row written two or more cycles earlier is read from the macro, including
when the block between the two skipped it. At 16 lanes the block in S2
always works on the other half, so no row is ever forwarded.

Per block and bank, the number of ``wclk`` pulses is the number of used
rows, and the number of ``rclk`` pulses is the number of used rows less the
number of forwarded rows.

Example
~~~~~~~

Blocks X, Y and Z fall on word 9 in consecutive cycles at 32 lanes, and each
adds one. X covers lanes 5 and 13 (rows 0 and 1), Y covers lane 20 (row 2)
and Z covers lanes 5 and 21 (rows 0 and 2).

=====  ===============  ======================  =========================
Block  Rows used        Forwarded rows          Pulses (``rclk``, ``wclk``)
=====  ===============  ======================  =========================
X      0, 1             none                    2, 2
Y      2                none (X wrote 0 and 1)  1, 1
Z      0, 2             2, from Y               1, 2
=====  ===============  ======================  =========================

Z's row 0 was last written by X two cycles earlier, so Z reads it from the
macro and gets X's count of lane 5. Row 0 of the forward register still
holds what X wrote, but Z never takes it, because Y did not write row 0. A
cover block right after Z uses all four rows. It takes rows 0 and 2 from the
forward register and reads rows 1 and 3.

Latency
~~~~~~~

The latency limit of 15 cycles counts to the cycle in which the fan's first
block leaves S2 in every bank, whether or not that block uses a row there.
A first block that covers no sample of a bank writes nothing in it, so a
measure taken at the macros' write enables would wait for a later block.
For the fan (0, 32), (64, 0), (64, 32) pixels in the tile, blocks 0 to 6
cover no sample and the first write comes 18 cycles after the fan is taken,
while its first block leaves S2 at 11, as every fan does at 32 lanes.

Cost
~~~~

The row enable is the OR of the row's eight lane tests, which already exist
for the count update. It lies on the S1 path ahead of the read enable and of
the read gate's enable, which must settle before the gate's clock edge. The
bank's synthesis met that path with the lane tests left in S1 (run r28), so
the lane tests did not have to move into S0. A row test of its own from the
edge values at the row's ends is not used: it would take about 24 sums of
37 bits, which the bank's outline at 54% cannot hold, and it is exact only
at the bank's own sample positions. Each bank gets 8 clock gates for its
macros and three more for the forward register's rows, and the top 4 for
the fan queue. The revision adds 745 cells to the bank's synthesis (9,738
to 10,483) and takes its routed utilization from 53.7% to 54.8%, inside
its 54% (+-2) and frozen outline (run r28).

Releases 1.4 and 2.2: ready pins in reset
-----------------------------------------

Releases 1.0 to 2.1 drive ``fan_ready``, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` straight from registers that clear
one edge after their synchronized reset is asserted. For that one cycle a
ready can be 1 while the logic behind it is in reset, and a transfer
handshaken at the next edge is lost: an AXI4-Lite request gets no
``bvalid`` or ``rvalid``, so the master waits for ever, and a fan is
neither stored nor counted. Releases 1.4 and 2.2 hold each ready pin low
while its reset is asserted, by an AND of the ready register and the
synchronized reset of its domain at the top. Nothing else changes at the
ports (*Sutri-PFU interface*, section "Resets"). Release 1.4 serves the
first chip and release 2.2 the second, in place of releases 1.3 and 2.1.

Both releases also correct the flow's multicycle from ``scan_en`` and
``test_mode``. It counts periods of the capturing clock, and ten periods
of ``cfg_clk`` let a ``cfg_clk`` register's setup fall 17.3 ns after the
launch at the 1.1 GHz grade, against the 10 ns shift period that is its
reason. The counts are now ten and nine for paths captured by ``clk`` and
five and four for paths captured by ``cfg_clk``. Both sign-off modes hold
the two inputs by case analysis, so this exception is the only timing
that their nets get.

The RTL change, the added tests and the constraint change are three
patches in ``eco/ready/``, which make applies to a copy after each
release's own patches (in ``build/1100/ready/src/`` and
``build/lp_ready/ready/src/``). The released constraints stay as they are,
because the released layouts depend on their text: with the corrected
multicycle in place, global placement of the 1.0 and 1.1 GHz tops came out
differently and their global route ended 6 and 5 tracks over capacity
(run r33).

Release 1.4 is a second metal-only change, made on release 1.3's changed
top as release 1.3's change was made on its spared base. For each ready
pin, ``flow/ready/gates.tcl`` takes the free ``AO22`` spare nearest the
pin's port buffer and puts it in front of that buffer: one input of the
first pair takes the buffer's old input net, the other the synchronized
reset, and the second pair stays on the cluster's tie net. The reset is
taken from the net of its buffer tree, in its own polarity, that reaches
the gate first among those within 50 um of it, so that no long unbuffered
branch breaks the slew limit. The changed nets are routed on M2 to M5 with
every other wire held, and M6 to M9 and V5 to V8 stay as release 1.3 has
them. The configuration ``sutri_pfu_1100_ready`` includes the grade's top
limits, and its ``[frozen]`` table starts from release 1.3's changed top.
Its goals were set from the patch before sign-off: no cell added, removed,
moved or resized, and at most 16 nets rerouted, four for each gate.

Release 2.2 synthesizes release 2.1's top again from its patched copy and
lays it out on release 2.1's settings in ``build/lp_ready/``. The gated
bank and the cover are release 2.1's, linked from ``build/lp/`` and
``build/3x2/``. The configuration is ``sutri_pfu_1100_3x2_ready``, which
includes release 2.1's top limits.
