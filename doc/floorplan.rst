Sutri-PFU top floorplan
=======================

The top ``sutri_pfu`` holds four copies of the bank partition and one cover
partition as hard blocks, two fan queue macros, and about 17,000 cells of its
own: the fan input and queue control, edge setup, the walker, the broadcast
hub, the configuration registers, the counters and the compositor layer pipe.
Data enters on the west edge and leaves on the east edge, so the floorplan is
laid out in that order. This page derives the sizes that the floorplan
scripts use and says where each unit ends up. The picture is the placed
layout, with the partitions in light blue and the M7 and M9 straps drawn.

.. image:: images/sutri_pfu_placed.png
   :width: 100%

The scripts find every object by query and compute every position from the
partitions' outlines, so a new partition abstract moves the whole floorplan
with it. The outlines are read from each partition's abstract LEF when the
floorplan step starts.

Outline
-------

The die height is set by the bank column, the width by the 2:1 aspect ratio
that the chip fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Item
     - Size (um)
     - Source
   * - bank partition
     - 92.88 x 60.48
     - the bank's abstract
   * - cover partition
     - 83.376 x 92.88
     - the cover's abstract
   * - compositor strip
     - 18.0
     - 272 bus bits at about 55% of the usable tracks
   * - plain channel
     - 11.976
     - at most 12 um, see `Track alignment`_
   * - die height
     - 168.936
     - 18 + 60.48 + 11.976 + 60.48 + 18
   * - die width
     - 337.872
     - twice the height
   * - core margin
     - 1.08
     - four rows

From east to west the die holds an east band of 8.64 um for the pixel and
compositor output pins, the cover (83.376 um), a channel, two bank columns
with a channel between them, and the west band, which takes what is left:
``337.872 - 8.64 - 83.376 - 3 x 11.976 - 2 x 92.88 = 36.144`` um. The
specification's first estimate was 376 x 188 um for banks of 104 x 70 um. The bank closed at
92.88 x 60.48 um, so the die shrank by 10% in each direction. The cover came
out larger than planned (83.376 x 92.88 against 62 x 70 um) and now stands
taller than a bank row, which is why it reaches from the south strip up to
y = 110.88 um.

Track alignment
~~~~~~~~~~~~~~~

A partition's pins are on its own M4 (horizontal) and M5 (vertical) tracks,
which have a pitch of 0.048 um and an offset of 0.012 um from its origin.
Mirroring a bank moves those pins by its height or width, and both are whole
multiples of the pitch. A mirrored copy therefore has its pins on the top's
tracks only when its origin sits half a pitch (0.024 um) away from an
unmirrored copy's. Each channel between an unmirrored and a mirrored copy is
therefore 12 um less half a pitch, 11.976 um. The floorplan script places
each block at its computed corner and then moves it by the small offset that
puts its signal pins on the tracks. The step fails if any channel ends
outside 11 to 12 um.

Partitions
----------

Each bank has its broadcast (``bc_``) and coverage (``cov_``) pins at the
south-east corner of its master. The four copies are turned so that those
corners all meet at the crossing of the row and column channels.

========  ========  ===========  =====================  ============
Instance  Quadrant  Orientation  Lower left (um)        Inner corner
========  ========  ===========  =====================  ============
u_bank0   NW        R0           (36.144, 90.432)       SE
u_bank1   NE        MY           (141.000, 90.432)      SW
u_bank2   SW        MX           (36.144, 17.976)       NE
u_bank3   SE        R180         (141.000, 17.976)      NW
u_cover   east      R0           (245.856, 18.000)      west edge
========  ========  ===========  =====================  ============

The crossing spans x = 129.024 to 141.000 um and y = 78.456 to 90.432 um.
The cover's coverage pins face west across the cover channel, its pixel pins
face east, and its paint and credit pins sit at the east end of its north
edge, under the configuration registers.

Channels and strips
-------------------

Only M7 is free over a partition, and it runs north to south. Every east-west
net of the top therefore uses a channel or a strip on M2, M4 and M6. We count
75% of the tracks as usable, to leave room for the straps' vias and the
cells' pin access.

=====================  =========  ================  ======  ===================================
Route                  Width      M4 + M6 tracks    Usable  Nets
=====================  =========  ================  ======  ===================================
north strip            18.024     375 + 281         492     272 bus bits (0 to 271)
south strip            17.976     374 + 280         491     272 bus bits (272 to 543)
row channel            11.976     249 + 187         327     232 broadcast nets, about 30 control
column channel         11.976     M5 and M7         M3 too  the broadcast fork, the ``clk`` trunk
cover channel          11.976     M5 and M7         M3 too  about 140 coverage nets
=====================  =========  ================  ======  ===================================

M2 in the row channel (about 300 tracks) is the reserve. The global route
confirms these counts, see `Results`_.

Placement of the top's logic
----------------------------

West band
~~~~~~~~~

The two fan queue macros stand against the west edge of the core at
y = 42.16 and 72.32 um, mirrored so that their pins face east into the band.
They fill the edge between the south compositor pins and the fan pins. The
fan input register, queue control, edge setup and walker are placed freely
in the band by timing.

The broadcast hub is fenced in the band at the mouth of the row channel, in
line with the channel (14.69 x 9.82 um at x = 20.38, y = 79.54, 60% full).
Its 232 outputs run east along the row channel for about 94 um and fork at
the crossing into four branches of at most 28 um to the bank pins. We first
fenced the hub at the crossing itself, but its flops and
their nets in and out overflowed the row channel there (see `Results`_). The
specification allows the hub at the channel's west mouth when it does not fit
at the crossing, and the scripts now put it there.

East band
~~~~~~~~~

The configuration registers and the AXI4-Lite slave are placed in the band
above the cover (y = 110.88 to 150.9 um, 83 um wide), under their north pins
and beside the cover's paint pins, so the paint words never cross the die.
The counters run on ``clk`` and are left to the placer.

Layer pipe
~~~~~~~~~~

Each half of the compositor bus keeps its three stages in its own strip, each
stage fenced in a block of 272 flops at 45% fill (13.93 x 15.86 um). The
fences keep their flops in, but let other cells share the box. With the
fences closed to other cells, the stage's output inverters, repeaters and
hold cells piled up along the fence edge, and their pins took the tracks
that the stage's nets enter by. The 45% fill leaves room inside stage 1 for
the hold delay of every bus input. The hub fence is open to other cells in
the same way.

=======  ==========================  ==========================
Stage    North strip, x (um)         South strip, x (um)
=======  ==========================  ==========================
1        1.08 to 15.01 (west pins)   1.08 to 15.01 (west pins)
2        161.97 to 175.90 (middle)   161.97 to 175.90 (middle)
3        322.86 to 336.79 (east)     322.86 to 336.79 (east)
=======  ==========================  ==========================

Each of the two hops is about 152 um long, which the repair step buffers
within the cycle. The input and output hops from the pins are under 40 um.

Pins
----

Every pin sits on the die edge of its interface, on M4 and M6 on the west and
east edges and on M5 and M7 on the north edge, with one free track between
pins on each layer.

.. list-table::
   :header-rows: 1
   :widths: 44 12 28 16

   * - Ports
     - Edge
     - Span (um)
     - Pins
   * - ``cmp_in_data[271:0]``
     - west
     - 127.86 to 167.86
     - 272
   * - ``fan_*``
     - west
     - 101.42 to 126.86
     - 130
   * - ``cmp_in_data[511:272]``, ``cmp_in_side``
     - west
     - 1.08 to 41.08
     - 272
   * - ``cmp_out_data[271:0]``
     - east
     - 127.86 to 167.86
     - 272
   * - ``pix_*``
     - east
     - 42.08 to 110.88
     - 290
   * - ``cmp_out_data[511:272]``, ``cmp_out_side``
     - east
     - 1.08 to 41.08
     - 272
   * - ``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``
     - north
     - 245.86 to 336.79
     - 114
   * - ``clk``
     - north
     - 134.99
     - 1
   * - ``rst_n``
     - north
     - 129.01 to 141.01
     - 1
   * - ``scan_*``, ``test_mode``
     - north
     - 1.08 to 82.58
     - 106

Each half of the compositor bus needs its pins spread over 40 um of edge. At
one free track between pins, 18 um of edge gives 187 places on M4, fewer than
272 pins. The 40 um spans give 416 places on M4 and 312 on M6, and the bus
takes 37% of them. The ``clk`` pin is placed over the column channel, where
its trunk runs down to the crossing.

Keep-outs and taps
------------------

Each partition and each queue macro gets a placement blockage over itself
and a halo of 1.08 um. Rows are cut at the same halo, and taps go every 25 um
with end caps at each row end. The queue macros keep the same halo as the
partitions, because tapcell cuts all rows at one halo and a wider blockage
would cover the row end caps.

Power grid
----------

The grid is built in one pass over the whole die. The M1 to M6 layers of the
core grid are cut away over the partitions and the queue macros, which leaves
them in the top's own regions.

=====  ======================  ===========  ===========  =======================
Layer  Use                     Width (um)   Pitch (um)   Joined to
=====  ======================  ===========  ===========  =======================
M1/M2  cell rails              0.018        row          M5
M5     straps, top's regions   0.12         5.4          M2, M6
M5     straps over queue       0.12         2.7          queue M4 pins, M6
M6     straps, top's regions   0.288        5.4          M7
M7     straps, whole die       0.544        10.8         partitions' M6, M8
M8     straps, whole die       1.6          21.6         M9
M9     straps, whole die       1.6          21.6         the chip's grid (pins)
=====  ======================  ===========  ===========  =======================

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
because the kit's spacing rules fail with the grid generator's default
arrays. The technology files give M8 and M9 no resistance, so the flow sets
8.4 and 8.9 mOhm per um for them before any power analysis.

Clock tree
----------

The ``clk`` tree is built over the top's registers, the queue macros and
the clock pins of the five partitions. The tree builder reads each
partition's insertion delay from the clock tree path arcs of its timing
view, so it drives a bank's ``clk`` pin about 157 ps (SS) ahead of the top's
registers. The clock step checks this for every partition. The pin arrival
plus the view's insertion delay must lie within 30 ps of the mean arrival
at the top's registers, and it came out within 12 ps at SS and FF.

``cfg_clk`` has a tree of its own, which is much smaller and reached its
registers about 200 ps before ``clk`` did. A chain of buffers right behind
the ``cfg_clk`` pin delays the whole tree until its mean meets ``clk``'s at
SS. Eight buffers left ``cfg_clk`` 8 ps early at SS and 11 ps early at FF,
so the crossing registers see the two clocks aligned as at the pins.

Every register on a port path lies within 12.3 ps of its clock's mean, well
inside the 30 ps that the port budgets allow. The constraints are read
again after the tree, so the port delays count from that mean.

=======================  =========  =========
Mean arrival             SS (ps)    FF (ps)
=======================  =========  =========
``clk`` registers        372.1      222.9
``cfg_clk`` registers    364.1      211.6
=======================  =========  =========

Every input port has a minimum delay of 0 against a mean arrival of over
300 ps, and 5% OCV on that latency leaves about 60 ps of hold to add on
each of some 2,000 input paths. The clock step frees the kit's delay cells
for hold repair, which needed about 2,500 of them.

Results
-------

The top was run through synthesis, floorplan, scan insertion, timing-driven
global placement, electrical repair, detailed placement and global routing,
with the partitions read from the abstracts and SS timing views of their
routed runs. No clock tree was built, so every slack below uses ideal clocks.
The queue macros have only a typical timing view, so all timing figures are
estimates.

The cover's timing views give ``pix_x[2:0]``, which are always 0, no timing
arc. The top's constraint check then finds three unconstrained outputs and
stops the placement step. The figures below were taken with those three pins
marked as constant 0 in a copy of the views.

=======================  =======  ===========  =========  ========
Step                     Cells    WNS (ps)     TNS (ps)   Time (s)
=======================  =======  ===========  =========  ========
synthesis                17,270   (estimate)              3
global placement         27,073   -301.0       -2,892     12
electrical repair        27,560   -99.4        -463       4
detailed placement       27,560   -33.0        -118       4
global route             27,560   -4.7         -5         8
=======================  =======  ===========  =========  ========

At detailed placement the top's own cells cover 4,041 um2, 16% of the core
outside the blocks, and 8% of the cells are SLVT. Every failing endpoint
there is on a scan path:

* ``u_layer_pipe.south_stage3[*]/SI`` (-29 to -33 ps): the scan hop from the
  stage 2 fence to the stage 3 fence, 152 um. It is timed at 1 ns only in the
  flow's constraints, since shift runs at 10 ns.
* ``scan_out[18]`` to ``scan_out[30]`` and ``u_cover/scan_in[9]`` (-3 to
  -21 ps): chain ends and starts far from the north pins. Chains 16 to 27 are
  the cover's, whose scan pins are on its south edge.

At global route only ``scan_out[29]`` fails, by 4.7 ps. The walker's step of
the origin edge value (``u_walker.edge_block``, a 37-bit add of ``128 A`` or
``64 B`` behind a three-way select) is the closest functional path, and failed
by 9 ps in an earlier run against abstracts of the partitions' placed
databases.

Global routing holds back 25% of M2 to M7. The overflow by area:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Area
     - Overflow (tracks)
     - Where
   * - row channel
     - 69
     - all at its west mouth, x = 35 to 38 um
   * - south strip
     - 54
     -
   * - west band
     - 7
     - beside the hub fence
   * - north strip
     - 3
     -
   * - elsewhere
     - 2
     -
   * - crossing, column and cover channels
     - 0
     -

The hub's place decided the congestion in the row channel. These runs used
the abstracts of the partitions' placed databases:

===========================================  ================  ================
Hub fence                                    Total overflow    WNS at detail
===========================================  ================  ================
at the crossing, 14.69 x 9.82 um             543               -39.5 ps
west band, twice the channel's height        327               -34.5 ps
west band, in line with the channel          111               -31.3 ps
===========================================  ================  ================

With the hold cells in place, the 25% reserve of the plan left about 100
gcell edges over the reduced capacity, all at the west edge of the stage 3
fences and at the hub's channel mouth, and every one with free tracks. The
global route now holds back 10% of each layer. The power straps are
already obstructions to the router, so the reserve covers only vias and pin
access. A trial at 15% left 23 edges over and routed in detail without a
violation.

The routed top, with the partitions' routed views:

==================  =========  =========  =========  =========  ========
Step                Setup SS   Hold SS    Setup FF   Hold FF    Time (s)
==================  =========  =========  =========  =========  ========
clock tree          +55.9      +21.1      +220.7     +10.0      50
global route        +40.2      +30.6      +210.6     +9.0       19
final, extracted    +46.7      +25.7      +212.0     +6.9       10
==================  =========  =========  =========  =========  ========

Global routing ends with no overflow, and detailed routing (13 s) with no
violation. The final layout has 40,987 cells without fill, 9.2% of them
SLVT. All slacks are in ps. They rest on the queue macros' typical view,
so they are estimates.

Flat timing reads every level's routed netlist and extracted parasitics
and times the top's modes at SS and FF, one corner a session. No path
fails, and no boundary path that passes in its partition's own run fails
flat.

=========  =========  =========  ==============
Mode, SS   Setup      Hold       Boundary paths
=========  =========  =========  ==============
func       +34.2      +19.3      3,424
shift      +180.2     +19.3      3,424
=========  =========  =========  ==============

At FF both modes read +212.0 ps setup and +6.9 ps hold.
