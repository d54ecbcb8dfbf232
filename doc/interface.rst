Sutri-PFU interface
===================

This page defines what is seen at the ports and in the registers of
Sutri-PFU and of its two hardened partitions. The bench, the reference
model and the RTL are written from it. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.

Conventions
-----------

Every transfer on a valid/ready link happens at a rising edge of its clock
where both signals are 1. A source holds its valid and data until the
transfer. All ports of the core domain are timed on ``clk`` and all AXI4-Lite
ports on ``cfg_clk``. ``cfg_clk`` is ``clk`` divided by two, with rising edges
aligned, so every rising edge of ``cfg_clk`` is also a rising edge of ``clk``.

Coordinates are pixels of a 4096 x 4096 canvas. A tile is 64 x 64 pixels,
addressed by ``tile_x`` and ``tile_y`` from 0 to 63. A block is 8 x 4 pixels.
The 128 blocks of a tile are numbered ``by * 8 + bx`` with ``bx`` from 0 to 7
(x) and ``by`` from 0 to 15 (y). Inside a block, lane ``8 * row + col``
is the pixel at ``(8 * bx + col, 4 * by + row)`` of the tile. The y axis
points down.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, ``clk`` / 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``fan_valid``, ``fan_ready``
     - in, out
     - 1
     - ``clk``
     - fan link handshake
   * - ``fan_data``
     - in
     - 128
     - ``clk``
     - fan word
   * - ``cmp_in_data``, ``cmp_in_side``
     - in
     - 512, 32
     - ``clk``
     - compositor bus in (west)
   * - ``cmp_out_data``, ``cmp_out_side``
     - out
     - 512, 32
     - ``clk``
     - compositor bus out (east), three cycles later
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1
     - ``clk``
     - pixel link handshake
   * - ``pix_data``
     - out
     - 256
     - ``clk``
     - 8 premultiplied RGBA8 pixels
   * - ``pix_x``, ``pix_y``
     - out
     - 12, 12
     - ``clk``
     - canvas position of pixel 0 of the beat
   * - ``pix_mask``
     - out
     - 8
     - ``clk``
     - bit k set where pixel k has coverage
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in/out
     -
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in/out
     -
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in
     -
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in/out
     -
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out/in
     -
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (clock gates open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52
     -
     - scan chains; see `Scan`_

Fan link
--------

A fan word is taken when ``fan_valid`` and ``fan_ready`` are both 1 at a
rising edge of ``clk``. ``fan_ready`` is 1 while the fan queue has room and
the unit is out of reset and has finished clearing its counts.

.. list-table:: Fan word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``v0x``
     - vertex 0 x, unsigned 12.4 pixels
   * - 31:16
     - ``v0y``
     - vertex 0 y
   * - 47:32, 63:48
     - ``v1x``, ``v1y``
     - vertex 1
   * - 79:64, 95:80
     - ``v2x``, ``v2y``
     - vertex 2
   * - 96
     - ``sign``
     - winding delta: 0 adds one, 1 subtracts one
   * - 97
     - ``end``
     - last fan of the path in this tile
   * - 98
     - ``even_odd``
     - fill rule: 0 nonzero, 1 even-odd
   * - 100:99
     - ``slot``
     - paint slot
   * - 108:101
     - ``tag``
     - path tag
   * - 114:109
     - ``tile_x``
     - tile column
   * - 120:115
     - ``tile_y``
     - tile row
   * - 127:121
     -
     - reserved, ignored

Coordinates are unsigned, from 0 to 4095.9375 pixels. A front end that has a
path reaching outside the canvas must clip the path to the canvas before it
fans it, so that the winding number of every sample on the canvas is kept.
Vertices at 0 and at 4095.9375 are legal. ``tile_x``, ``tile_y``,
``even_odd``, ``slot`` and ``tag`` are taken from the fan that has ``end``
set. All fans of a path carry the same tile. The unit renders a path in one
tile at a time: a path that spans several tiles is sent once for each tile,
each time ending with its own ``end`` fan, and each such sending is a separate
pass.

Rasterisation rules
-------------------

Each bank owns one sample of every pixel, at an offset of 1/16 pixels from
the pixel's top-left corner:

.. list-table::
   :header-rows: 1

   * - Bank
     - Sample (x, y) in 1/16 pixel
   * - 0
     - (6, 2)
   * - 1
     - (14, 6)
   * - 2
     - (2, 10)
   * - 3
     - (10, 14)

All edge arithmetic is exact on integers in units of 1/16 pixel, relative to
the tile origin ``(1024 * tile_x, 1024 * tile_y)``. For the triangle's
vertices ``p0, p1, p2`` the doubled signed area is
``(x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0)``. If it is 0 the fan walks
no block. If it is negative, ``p1`` and ``p2`` are swapped, so that the
inside of the triangle is positive for the three edges ``p0 -> p1``,
``p1 -> p2`` and ``p2 -> p0``. The winding delta is ``sign`` alone and does
not depend on the vertex order.

For an edge from ``a`` to ``b``:

* ``A = ya - yb``, ``B = xb - xa``, ``C = xa * yb - xb * ya``
* ``E(x, y) = A * x + B * y + C - bias``
* ``bias`` is 0 when the edge owns its boundary (``A > 0``, or ``A = 0``
  and ``B > 0``, which are the left and top edges), and 1 otherwise.

A sample is covered when ``E >= 0`` for all three edges. Because of the bias,
a sample exactly on an edge shared by two fans of opposite direction is
counted by exactly one of them.

A fan's block box is found from its vertices. In pixels relative to the tile,
``px_min = floor(min(x) / 16)`` and ``px_max = floor(max(x) / 16)``, and
likewise in y. The box is clipped to pixels 0 to 63. If it misses the tile,
the fan walks no block. Otherwise the fan walks blocks ``bx`` from
``px_min / 8`` to ``px_max / 8`` and ``by`` from ``py_min / 4`` to
``py_max / 4`` (integer division after clipping) in row-major order.
For every sample of a walked block with all three ``E >= 0``, the bank adds
``+1`` (``sign`` 0) or ``-1`` (``sign`` 1) to the sample's 8-bit count,
wrapping modulo 256.

A path's box is the smallest block rectangle that holds the boxes of its fans
that walk blocks. When the ``end`` fan has been walked, the path's box is
walked again as a cover pass. For each sample of each block of the cover pass,
the sample is inside the path when its count is nonzero (nonzero rule) or odd
(even-odd rule), and the count is then cleared to 0. A path whose fans all
walk no blocks has an empty box and no cover pass; see `Passes and status`_.

Pixel output
------------

The cover pass of one path sends the rows of each walked block in block
order, row 0 first, one row of 8 pixels per beat. A row whose 8 pixels all
have no covered sample is not sent. For a beat of block ``(bx, by)`` row
``r``:

* ``pix_x = 64 * tile_x + 8 * bx`` and ``pix_y = 64 * tile_y + 4 * by + r``
* pixel ``k`` is at ``(pix_x + k, pix_y)`` and stands in
  ``pix_data[32 * k + 31 : 32 * k]``
* ``n`` is the number of the pixel's four samples inside the path, and
  ``pix_mask[k]`` is 1 when ``n > 0``

A pixel with ``n = 0`` is sent as 0. Otherwise its paint colour ``c``
(straight RGBA8) is computed and premultiplied with coverage:

* ``div255(v) = (v + 128 + ((v + 128) >> 8)) >> 8``, exact rounding of
  ``v / 255`` for ``0 <= v <= 65025``
* solid paint: ``c = color0``
* linear gradient: ``t = base + dx * x + dy * y`` on signed integers of full
  width, with ``x``, ``y`` the pixel's canvas position and ``base``, ``dx``,
  ``dy`` the slot's signed 32-bit values (16.16 fixed point). ``f = 0`` if
  ``t < 0``, ``255`` if ``t >= 255 * 65536``, else ``t >> 16``. Each channel
  is ``div255(color0.ch * (255 - f) + color1.ch * f)``.
* ``alpha = (c.a * n + 2) >> 2``
* ``red = div255(c.r * alpha)``, and likewise green and blue
* the pixel is ``{alpha, blue, green, red}``, red in the low byte

Back-pressure on ``pix_ready`` never drops or reorders beats. It reaches the
fan link through the coverage credits, the walker and a full fan queue.

Passes and status
-----------------

Passes start and finish in the order of the paths' ``end`` fans. A pass
starts when the walker takes the path's paint: it copies the live paint slot
named by the ``end`` fan, the tile and the tag into the cover partition at
one rising edge of ``clk``. A pass finishes when its last beat has been taken
on the pixel link, or, when its last rows were all empty, when its last block
leaves the paint pipeline.

A path with an empty box starts and finishes together, once every earlier
pass has finished. It sends no beat and leaves the paint register in the
cover partition alone.

``PASS_STARTED`` and ``PASS_DONE`` count passes, empty ones included, from
core reset, modulo 2^32. ``STATUS.last_started`` and ``STATUS.last_done``
hold the tag of the newest pass started and finished. Staging registers may be written at any time, but a
paint slot may be committed only once ``PASS_STARTED`` has reached the number
of the last pass that uses its old paint, counted from core reset. A tag alone does not say
this when one path is sent for several tiles.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses. ``s_axi_wstrb``
selects bytes of a write. ``s_axi_awprot`` and ``s_axi_arprot`` are ignored.
An access to an address not listed or not 4-byte aligned, or a write to a
read-only register, is answered with SLVERR (``2'b10``), writes nothing, and
reads 0. A write to ``COMMIT`` copies a slot only when its
``s_axi_wstrb[0]`` is 1. Release 1.3 answers a ``COMMIT`` write without that
bit with SLVERR too, where releases 1.1 and 1.2 answer it OKAY. All other
accesses answer OKAY. A read of ``COMMIT`` returns 0, and ``SLOT_KIND`` holds
bit 0 alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x53504655
     - constant
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 idle, bit 1 clearing, bit 2 ``queue_full`` (release 1.3, 0 before), bits 15:8
       ``last_started``, bits 23:16 ``last_done``
   * - 0x008
     - ``PASS_STARTED``
     - RO
     - 0
     - passes started
   * - 0x00C
     - ``PASS_DONE``
     - RO
     - 0
     - passes finished
   * - 0x010
     - ``FAN_COUNT``
     - RO
     - 0
     - fans taken on the fan link
   * - 0x014
     - ``BLOCK_COUNT``
     - RO
     - 0
     - stencil blocks broadcast
   * - 0x018
     - ``BEAT_COUNT``
     - RO
     - 0
     - beats taken on the pixel link
   * - 0x01C
     - ``STALL_COUNT``
     - RO
     - 0
     - cycles with ``pix_valid`` 1 and ``pix_ready`` 0
   * - 0x020
     - ``COMMIT``
     - WO
     -
     - a write with ``s_axi_wstrb[0]`` at 1 copies the staging registers of slot
       ``wdata[1:0]`` to its live registers
   * - 0x024
     - ``FAN_STALL_COUNT``
     - RO
     - 0
     - cycles with ``fan_valid`` 1 and ``fan_ready`` 0
   * - 0x100 + 0x20 * s
     - ``SLOT_KIND``
     - RW
     - 0
     - staging, slot s: bit 0 is 0 for solid, 1 for linear gradient
   * - 0x104 + 0x20 * s
     - ``SLOT_COLOR0``
     - RW
     - 0
     - staging: RGBA8, red in bits 7:0, alpha in bits 31:24
   * - 0x108 + 0x20 * s
     - ``SLOT_COLOR1``
     - RW
     - 0
     - staging: second gradient stop
   * - 0x10C + 0x20 * s
     - ``SLOT_DX``
     - RW
     - 0
     - staging: gradient step per pixel in x, signed 16.16
   * - 0x110 + 0x20 * s
     - ``SLOT_DY``
     - RW
     - 0
     - staging: gradient step per pixel in y, signed 16.16
   * - 0x114 + 0x20 * s
     - ``SLOT_BASE``
     - RW
     - 0
     - staging: gradient value at pixel (0, 0), signed 16.16
   * - 0x200 to 0x214 + 0x20 * s
     - ``LIVE_*``
     - RO
     - 0
     - live copy of slot s, same layout as staging

A read returns a register as it stood just before the edge that takes its
address, and each counter steps one ``clk`` edge after the edge of its event.

``idle`` is 1 when the fan queue is empty, no fan is being set up or walked,
no block is in the banks and no pass is open. ``clearing`` is 1 while the
banks clear their counts after a core reset. Both are registered and trail
their conditions by one ``clk`` cycle. ``STATUS`` holds its reset value 0
through a core reset, and ``idle`` is 1 while the banks clear. ``queue_full``
is 1 while the fan queue holds 64 fans, its whole depth, and is taken straight
from the queue's count. A fan is held from the edge that takes it on the fan
link until it is read out of the queue towards edge setup. Past the queue, its
output register, the three stages of edge setup and the walker hold at most
one fan each. Once the banks have cleared after a core reset, ``fan_ready`` is
0 exactly while ``queue_full`` is 1, so a read of 1 means that the unit is
holding back the front end. After a core reset ``queue_full`` stays 0 until
the banks have cleared, and a configuration reset leaves it alone. The
counters are kept on ``clk`` and wrap modulo 2^32. The ``COMMIT`` copy takes
effect at the ``cfg_clk`` edge that sends the write response's ``bvalid``. A
pass whose start falls on that same edge takes the values from before the
commit, so every pass sees a slot entirely before or entirely after a commit.

``FAN_STALL_COUNT`` came in release 1.1, added by a functional ECO on the
routed top of release 1.0. A count that stays small means the unit was
waiting for the front end, and one that grows together with ``STALL_COUNT``
means the blend unit held back the pixels and, through the fan queue, the
front end as well.

Release 1.3 changes the registers of release 1.1 in two points. A
``COMMIT`` write that copies nothing because ``s_axi_wstrb[0]`` is 0 is
answered SLVERR, so that software sees a commit that did nothing, and
``STATUS`` bit 2 shows a full fan queue. Everything else, ``STATUS`` bits 0,
1, 15:8 and 23:16 included, is as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Request
     - Releases 1.1 and 1.2
     - Release 1.3
   * - ``COMMIT`` write, ``s_axi_wstrb[0]`` at 0
     - nothing copied, OKAY
     - nothing copied, SLVERR
   * - ``COMMIT`` write, ``s_axi_wstrb[0]`` at 1, any other strobes
     - slot copied, OKAY
     - slot copied, OKAY
   * - ``STATUS`` read, bit 2
     - 0
     - ``queue_full``

Where the changes meet other requests, the outcome is this:

* A ``COMMIT`` write taken at the edge where a pass starts is answered as at
  any other edge. Answered OKAY, it copies the slot, and the pass takes the
  values from before the copy. Answered SLVERR, it copies nothing, and the
  pass takes the live slot as it was.
* A ``STATUS`` read taken at the edge where a fan fills the queue returns
  ``queue_full`` 0, and one taken at the edge where a fan leaves a full queue
  returns 1.
* A ``COMMIT`` write in a core reset, or in the first cycle after either
  reset ends, is answered by its strobes as at any other time. A ``STATUS``
  read in the first cycle after a configuration reset ends shows the queue as
  it is, because that reset does not touch it.

Release 2.0 has release 1.3's ports and registers, and release 2.1 changes
nothing at the unit's ports or registers either. It has the same transfers,
registers, reset outcomes and order rules as releases 2.0 and 1.3, and the
bank's ports are unchanged. Only the register files' clocks are gated
inside the unit, which no port can observe.

AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are 1 together for one cycle after the first ``cfg_clk``
edge at which both ``s_axi_awvalid`` and ``s_axi_wvalid`` are 1 and
``s_axi_bvalid`` is 0, and ``s_axi_bvalid`` follows in the next cycle.
``s_axi_arready`` is 1 for one cycle after the first edge at which
``s_axi_arvalid`` is 1 and ``s_axi_rvalid`` is 0, and ``s_axi_rvalid``
follows in the next cycle. A write takes effect at the edge that takes it. A
read and a write taken on the same edge to the same address are ordered read
first: the read returns the value from before the write. Writes to one
staging register from the bus are applied in order.

Resets
------

Both reset pins are asynchronous, active low, and each passes a two-stage
synchronizer on its own clock. Everything behind the synchronizers is reset
synchronously, so both clocks must run while a reset is asserted, and each
reset pin must stay low for at least 8 rising edges of its own clock. The
layer pipe has no reset.

Counting the first rising edge of its clock that sees the pin low as edge 1,
a reset is asserted from edge 2, or edge 3 when the synchronizer resolves
late, and in the partitions one edge later. It ends the same way after the
pin rises. ``fan_ready`` and the AXI4-Lite readies are 0 from the edge at
which their reset is asserted. Every other register takes its reset value at
the next edge, so ``pix_valid``, ``s_axi_bvalid``, ``s_axi_rvalid``, the
counters and ``STATUS`` keep their old values for that one cycle, and a beat
or response offered then may still be taken.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The fan queue, edge setup, walker, banks, cover, counters and status
       return to reset. ``fan_ready`` and ``pix_valid`` are 0 from the edges
       given above until the banks have cleared their 128 count words, which
       takes 128 to 136 cycles after the reset ends. Beats not taken before
       ``pix_valid`` falls are lost. The counters read 0 from the edge after
       the reset is asserted. Registers on ``cfg_clk`` keep their values, and
       the AXI4-Lite port keeps working.
   * - ``cfg_rst_n``
     - Staging and live paint slots return to 0. ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are 0 from the edge at which
       the reset is asserted, and ``s_axi_bvalid`` and ``s_axi_rvalid`` from
       the next edge, until the reset ends. A response not taken by then is
       lost. A pass that has started keeps its paint. A pass that starts at
       the edge where the slots return to 0 takes the old values, and one
       that starts later takes the reset values. Fan and pixel traffic go on.

The first access after a reset ends is served normally: a fan offered in the
first cycle in which ``fan_ready`` is 1 is taken, and an AXI request offered
in the first cycle after the configuration reset ends is answered.

Compositor bus
--------------

``cmp_out_data`` and ``cmp_out_side`` equal ``cmp_in_data`` and
``cmp_in_side`` of exactly three ``clk`` cycles earlier. The pipe has no
reset, no stall and no clock gate, and passes data through both resets.

Scan
----

``scan_en`` 1 selects shift. ``test_mode`` 1 holds every clock gate open. In
functional use both are 0. Chains keep to one level and one clock domain and
hold at most 400 flops each. Scan flops have only an inverting output, so a
chain's output is the inverse of the bit shifted in an odd number of flops
earlier.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Chains of
   * - 3:0, 7:4, 11:8, 15:12
     - banks 0 to 3 (``sutri_bank`` ports ``scan_in[3:0]``)
   * - 27:16
     - cover partition (``sutri_cover`` ports ``scan_in[11:0]``)
   * - 45:28
     - top, ``clk`` domain
   * - 51:46
     - top, ``cfg_clk`` domain

Partition ports
---------------

The partitions take ``clk``, a synchronous active-low ``rst_n`` registered at
the top, ``scan_en``, ``test_mode`` and their scan chains. Every partition
input and output is registered inside the partition.

.. list-table:: ``sutri_bank``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``bank_id``
     - in
     - 2
     - which sample this copy owns; tied at the top
   * - ``bc_valid``
     - in
     - 1
     - a block is broadcast this cycle
   * - ``bc_cover``
     - in
     - 1
     - 0 stencil block, 1 cover block
   * - ``bc_sign``
     - in
     - 1
     - stencil delta: 0 adds one, 1 subtracts one
   * - ``bc_even_odd``
     - in
     - 1
     - cover fill rule
   * - ``bc_pass_start``, ``bc_pass_end``
     - in
     - 1, 1
     - first and last block of a cover pass
   * - ``bc_block``
     - in
     - 7
     - block index ``by * 8 + bx``
   * - ``bc_a0``, ``bc_b0``, ``bc_a1``, ``bc_b1``, ``bc_a2``, ``bc_b2``
     - in
     - 18 each
     - ``A`` and ``B`` of edges 0 to 2, two's complement
   * - ``bc_e0``, ``bc_e1``, ``bc_e2``
     - in
     - 37 each
     - ``E`` of edges 0 to 2 at the block's origin pixel corner, biased, two's complement
   * - ``cov_valid``
     - out
     - 1
     - a cover block's result
   * - ``cov_block``
     - out
     - 7
     - its block index
   * - ``cov_bits``
     - out
     - 32
     - bit lane: the sample is inside the path
   * - ``cov_pass_start``, ``cov_pass_end``
     - out
     - 1, 1
     - copied from the broadcast
   * - ``cov_clearing``
     - out
     - 1
     - the bank is clearing its counts after reset

The broadcast origin value of a block at ``(bx, by)`` is ``E`` at
``(128 * bx, 64 * by)`` in 1/16 pixel. The bank adds
``A * (16 * col + sx) + B * (16 * row + sy)`` for its sample ``(sx, sy)``.
For a cover block the edge fields are 0 and not used.

At 32 lanes the walker may broadcast a block every cycle. At 16 lanes it
broadcasts at most every second cycle, and the bank works on rows 0 and 1
(macros 0 and 1) in the first cycle and rows 2 and 3 in the second.
``cov_valid`` comes once for each cover block, a fixed number of cycles after
its broadcast, and in broadcast order. After reset the bank holds ``cov_clearing`` at 1 until it has
written 0 to all 128 words.

.. list-table:: ``sutri_cover``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cov0_valid``, ``cov0_block``, ``cov0_pass_start``, ``cov0_pass_end``
     - in
     - 1, 7, 1, 1
     - from bank 0; banks 1 to 3 send the same values in the same cycle
   * - ``cov0_bits`` to ``cov3_bits``
     - in
     - 32 each
     - each bank's sample bits
   * - ``crd_return``
     - out
     - 1
     - one coverage credit returned (a FIFO entry was taken)
   * - ``crd_next_free``
     - out
     - 1
     - the next-pass paint register is empty
   * - ``crd_pass_done``, ``crd_done_tag``
     - out
     - 1, 8
     - a pass finished, and its tag
   * - ``pnt_load``
     - in
     - 1
     - load the next-pass register (only while ``crd_next_free`` is 1)
   * - ``pnt_gradient``, ``pnt_color0``, ``pnt_color1``, ``pnt_dx``, ``pnt_dy``, ``pnt_base``
     - in
     - 1, 32 x 5
     - paint of the pass
   * - ``pnt_tile_x``, ``pnt_tile_y``, ``pnt_tag``
     - in
     - 6, 6, 8
     - tile and tag of the pass
   * - ``pix_*``
     -
     -
     - the top's pixel link ports, passed straight through

The coverage FIFO holds 8 blocks, and the walker starts with 8 credits after
a core reset. It sends a cover block only while it holds a credit, and gets a
credit back on each ``crd_return``. The cover moves the next-pass register to
its current paint when it takes the FIFO entry with ``pass_start``, and
``crd_next_free`` rises in the next cycle. Every row carries the paint and
tile of its own pass through the paint pipeline, so a row of the previous
pass that is still waiting for ``pix_ready`` keeps its paint when the next
pass starts.
