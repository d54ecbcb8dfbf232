Sutri-PFU top floorplan
=======================

The top ``sutri_pfu`` holds four copies of the bank partition and one cover
partition as hard blocks, two fan queue macros, and about 17,000 cells of its
own: the fan input and queue control, edge setup, the walker, the broadcast
hub, the configuration registers, the counters and the compositor layer pipe.
Data enters on the west edge and leaves on the east edge, so the floorplan is
laid out in that order. This page derives the sizes that the floorplan
scripts use and says where each unit ends up. The picture is a placed
layout with the partitions in light blue and the M7 and M9 straps drawn. It
was taken before the cover's core was cut to 84.24 um (run r06) and the straps were
made denser (run r07), so it shows the cover 6.48 um taller and the straps
at their first pitches.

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
     - 83.376 x 86.4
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
``337.872 - 8.64 - 83.376 - 2 x 11.976 - 2 x 92.88 = 36.144`` um. The
specification's first estimate was 376 x 188 um for banks of 104 x 70 um.
The bank closed at 92.88 x 60.48 um, so the die shrank by 10% in each
direction. The cover came out larger than planned (83.376 x 86.4 against
62 x 70 um) and stands taller than a bank row, which is why it reaches from
the south strip up to y = 104.4 um.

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
face east, and its paint and credit pins sit in the east half of its north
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

M2 in the row channel (about 330 tracks) is the reserve. The global route
confirms these counts, see `Results`_.

Placement of the top's logic
----------------------------

West band
~~~~~~~~~

The two fan queue macros stand against the west edge of the core at
y = 42.144 and 72.336 um, mirrored so that their pins face east into the band.
They fill the edge between the south compositor pins and the fan pins. The
fan input register, queue control, edge setup and walker are placed freely
in the band by timing.

The broadcast hub is fenced in the band at the mouth of the row channel, in
line with the channel (14.69 x 9.82 um at x = 20.38, y = 79.54, 60% full).
Its 232 outputs run east along the row channel for about 94 um and fork at
the crossing into four branches of at most 28 um to the bank pins. We first
fenced the hub at the crossing itself, but its flops and their nets in and
out overflowed the row channel there. The specification allows the hub at
the channel's west mouth when it does not fit at the crossing, and the
scripts now put it there.

East band
~~~~~~~~~

The configuration registers and the AXI4-Lite slave are not fenced. The
placer puts them in the band above the cover (from y = 104.4 um up to the
north strip, 83 um wide), under their north pins and beside the cover's
paint pins, so the paint words never cross the die.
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

Each of the two hops is about 147 um long between the fences, which the
repair step buffers within the cycle. The input and output hops from the pins are under 40 um.

Pins
----

Every pin sits on the die edge of its interface, on M4 and M6 on the west and
east edges and on M5 and M7 on the north edge, with one free track between
pins on each layer. The pin script gives each interface a region of its
edge, and the pin placer chooses the places inside it. Where the pins
landed in the final layout is tabled in *Sutri-PFU integration notes*,
section "Pins".

.. list-table::
   :header-rows: 1
   :widths: 44 12 28 16

   * - Ports
     - Edge
     - Region (um)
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
     - 42.08 to 104.40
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

Each half of the compositor bus is given 40 um of edge beside its strip. At
one free track between pins, 18 um of edge gives 187 places on M4, fewer than
272 pins, and the 40 um regions give 416 places on M4 and 312 on M6. The
placer uses both layers and puts each half within about 19.5 um next to
its strip. The ``clk`` pin is placed over the column channel, where
its trunk runs down to the crossing, and ``rst_n`` within 6 um of it.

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
M7     straps, whole die       0.544        5.4          partitions' M6, M8
M8     straps, whole die       1.6          6.4          M9
M9     straps, whole die       1.6          6.4          the chip's grid (pins)
=====  ======================  ===========  ===========  =======================

Every partition draws its whole current through the M7 straps that cross
its M6 straps. At the first pitches (10.8 um on M7, 21.6 um on M8 and M9)
the top failed its IR-drop limit at the banks, so M7 went to 5.4 um and M8
and M9 to 6.4 um, the closest those widths allow (run r07). The M7 offset
keeps a strap and its M6 via arrays out of the row channel's west mouth,
where the hub's outputs turn east (run r06).

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
because the kit's spacing rules fail with the grid generator's default
arrays. The technology files give M8 and M9 no resistance, so the flow sets
8.4 and 8.9 mOhm per um for them before any power analysis.

Clock tree
----------

The ``clk`` tree is built over the top's registers, the queue macros and
the clock pins of the five partitions. The tree builder reads each
partition's insertion delay from the clock tree path arcs of its timing
view, so it drives a bank's ``clk`` pin about 155 ps (SS) ahead of the top's
registers, and the cover's about 184 ps. The clock step checks this for
every partition and queue macro. The pin arrival plus the view's insertion
delay must lie within 30 ps of the mean arrival at the top's registers. In
run r07 the partitions came out within 3 ps and the queue macros within
6 ps, at SS and FF.

``cfg_clk`` has a tree of its own, which is much smaller and reaches its
registers well before ``clk``'s does. A chain of buffers right behind the
``cfg_clk`` pin delays the whole tree until its mean meets ``clk``'s at SS.
Eight buffers left ``cfg_clk`` 9 ps late at SS and 3 ps early at FF, so the
crossing registers see the two clocks about as aligned as at the pins.

Every register on a port path lies within 11.0 ps of its clock's mean,
inside the 30 ps that the clock step allows. The constraints are read
again after the tree, so the port delays count from that mean. The table
gives the means at the clock step, on estimated wires. The extracted
figures of sign-off are in *Sutri-PFU integration notes*, section "Clocks".

=======================  =========  =========
Mean arrival, r07        SS (ps)    FF (ps)
=======================  =========  =========
``clk`` registers        349.9      211.0
``cfg_clk`` registers    359.1      208.3
=======================  =========  =========

Every input port has a minimum delay of 0 against a mean arrival of over
300 ps, and 5% OCV on that latency leaves about 60 ps of hold to add on
each of some 2,000 input paths. The clock step frees the kit's delay cells
for hold repair, which put 2,427 hold cells on 1,883 endpoints in run r07.

Results
-------

The figures are those of the frozen build (run r07), from the flow's own
reports. The partitions are read from the abstracts and timing views of
their routed runs. The queue macros have only a typical timing view, so all
timing figures are estimates.

==================  ========  =========  =========  =========  =========  ========
Step                Cells     Setup SS   Hold SS    Setup FF   Hold FF    Time (s)
==================  ========  =========  =========  =========  =========  ========
synthesis           17,285
global placement    27,054                                                5
detailed placement  27,560                                                1
clock tree          32,407    +32.3      +20.9      +221.7     +10.0      19
global route        40,901    +31.6      +29.7      +210.5     +9.7       10
detailed route                                                            14
final, extracted    40,901    +37.6      +27.9      +211.6     +9.8       8
==================  ========  =========  =========  =========  =========  ========

Slacks are in ps. Up to detailed placement the top is timed at SS with
ideal clocks, and those slacks are no guide. The worst one, -200.1 ps at
detailed placement on the walker's count of open passes, closes in the
repair behind the clock tree.
At the final step the worst setup path at SS ends in edge setup
(``u_edge_setup.s1_by_min[0]``), and the worst hold path at FF is a scan
input of the south strip's second pipe stage. Sign-off's own extraction of
the same layout gave +43.2 ps setup at SS and +9.5 ps hold at FF.

Global routing holds back 10% of each layer, and both the route before
repair and the route after it end with no overflow in any area of the
floorplan. Detailed routing ends with no violation. The final layout has
40,901 cells without fill, 9.1% of them SLVT.

The first global routes of run r06 overflowed at the row channel's west
mouth, where the hub's outputs turn east, and in the south strip, where
repeaters, output inverters and hold cells piled up along the closed fences
of the layer pipe. The fences were opened to other cells and filled to 45%,
and the routing reserve went from the plan's 25% to 10% of each layer,
because the straps already stand as obstructions to the router.

Flat timing reads every level's routed netlist and extracted parasitics
and times the top's modes at SS and FF, one corner a session. In the
release run r11 no path failed in either mode, and no boundary path that
passes in its partition's own run failed flat. Slack is in ps.

=====  ======  =========  =========  ==============
Mode   Corner  Setup      Hold       Boundary paths
=====  ======  =========  =========  ==============
func   SS      +34.2      +25.7      3,424
func   FF      +211.6     +7.4       3,424
shift  SS      +183.0     +25.7      3,424
shift  FF      +211.6     +7.4       3,424
=====  ======  =========  =========  ==============

Shift runs at 10 ns, so its worst setup path is the reset input ``rst_n``
to the first stage of its synchronizer, which a ``set_max_delay`` times in
both modes. Hold is the same in both modes. The worst paths are quoted in
``runs/timing_excerpts.rst``.

The 1.1 GHz grade
-----------------

The grade's top has the same outline, partitions, pins, fences and grid as
above, built in ``build/1100/`` from ``flow/sutri_pfu/grade_1100.tcl``. Three
things differ, each found at a global route of the grade (run r15):

* Keep-outs of 0.54 x 4.32 um stand in the first columns of the core, after
  the end caps, at the top of the south strip and at the bottom of the north
  strip. The compositor wires from the west pins beside bank 2 and bank 0
  turn into the strips there, and in the first grade route the stage 1
  flops' hold cells took the last vertical track of that column.
* Global placement fills the row channel and the column channel to 25% at
  most. Without the cap it spread some 200 edge setup and walker cells and
  700 unnamed gates of the west band into the row channel, and the wires
  between the two parts crowded the channel's west mouth, one track over
  beside bank 2's corner. Repeaters and repair cells come later and are not
  held by the cap.
* The banks' M6 supply pins are 0.576 um wide (0.288 um at 1.0 GHz). The
  top's grid is unchanged: its M7 straps still cross every bank pin each
  5.4 um. Doubling those straps over the partitions would have done the
  same for the drop, but each of the six layouts tried with them, the last
  one with the channel cap, left one or more tracks over in the top's
  global route.

Scan chains in every level take the flops of one clock net after another,
so a chain crosses from one branch of the clock tree to another only a few
times. The grade's top after routing, with the spares of release 1.3 in
(run r20; the cells are too small to see at this scale):

.. image:: images/sutri_pfu_1100_final.png
   :width: 100%

Spare cells (release 1.3)
-------------------------

Release 1.3 makes the grade's layouts a base for metal-only changes, so
every level of the grade carries spare cells. A fix of the kind that such a
change makes, a new condition on one or two registers, an address or count
decode, or a signal taken to another part of the die, needs a handful of
two-input gates, an inverter or two, a multiplexer, sometimes a buffer or a
delay cell for hold, and at most one register, all in one place. One
cluster holds one such fix:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - inversions
   * - ``BUFx2``
     - 1
     - a long new wire, isolated from its driver
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - decodes and conditions
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term added to an existing function
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with an inverter, since the kit has no mux cell
   * - ``XOR2x1``
     - 1
     - compares
   * - ``HB2xp67``
     - 1
     - hold delay
   * - ``SDFHx1``
     - 1
     - a register, on a clock root and in a scan chain
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster low

A level gets 2% of its cells in spares, counted at global placement before
repair and hold cells, and rounded up to whole clusters of 14. Two thirds
of the clusters stand on a regular grid over the level's logic and a third
beside the registers that change most often. The grid's pitch is chosen so
that about as many windows of that pitch hold logic (a tenth of their area
or more in cells) as the grid has clusters, and each cluster stands at the
centroid of its window's cells, so no cluster lands on a macro, a partition
or an empty channel. At the top the grid covers the west band and the band
east of the banks, and the layer pipe's flops are not counted, because its
bits are the display's and its fences stand where the bus wires turn. The
registers of each hot group are found by name and cut along their longer
extent into as many parts as the group has clusters, with a cluster at
each part's centroid. Legalization then moved the spares by 0.7 um at the
median (run r17).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at placement
     - Clusters (grid + hot)
     - Spare cells
     - Spare area (um2)
     - Grid pitch (um)
     - Hot groups
   * - ``sutri_bank``
     - 10,505
     - 16 (11 + 5)
     - 224
     - 23.8
     - 21.9
     - pipeline control (valid, block index, hit, write, pass and sign flags)
   * - ``sutri_cover``
     - 22,385
     - 32 (22 + 5 + 5)
     - 448
     - 47.7
     - 17.6
     - paint control; output control and sequencer
   * - ``sutri_pfu``
     - 26,559
     - 40 (26 + 4 + 4 + 4, and 2 in the strips)
     - 560
     - 59.2
     - 17.9
     - configuration registers; counters; fan link control

A fix that takes a signal from one band to the other drives about 280 um
of wire from a spare buffer beside its source. At SS a ``BUFx2`` reaches
the far end of that much wire with 0.27 ns of slew, against the limit of
0.2 ns (run r19), so such a wire needs a second buffer halfway. The banks
and the row channel hold none of the top's cells, so the top also has a
cluster in each strip, above and below the column channel, at the middle
of the strip. These two have no flop, because the strips hold only the
layer pipe. They are added after global route and repair, with every other
cell locked while they are legalized, so that the placement, the clock
tree and the repaired netlist stay those of the base. Added at placement
with the others, they moved the pile of repeaters at the crossing enough
to put two tracks of global route over capacity there, in a trial layout
of the working build that has no run record. Each of the two holds a
``BUFx6f`` in place of the flop. The metal change's search buffers a wire
again wherever it is longer than 160 um, at the free spare buffer within
that length that is nearest the wire's end, the strongest first. With a
``BUFx2`` as the repeater, release 1.3's wire still reached its end with
0.207 ns at SS in the flow's own extraction, so the strip clusters got the
stronger buffer. With the ``BUFx6f`` the worst slew of the changed top is
0.1917 ns at SS, at the repeater's own input (run r20). The figures of the
top's clusters in the table above come from the layout of run r20.

With its four copies, the banks carry 64 clusters, so the unit holds 136
clusters and 1,904 spare cells. Utilization with the spares in is 53.65%
for the bank (53.17% in release 1.2) and 57.41% for the cover (56.83%), each
within two points of its target (run r17).

The gates and tie cells are marked do-not-touch in the database, so repair
neither sizes, buffers nor removes them, and their outputs stay open. The
flops are left free, as the tree builder must give each a leaf: each hangs
on the clock root of the nearest flop's domain before the tree is built
(11 on ``cfg_clk`` and 27 on ``clk`` at the top), and repair sized 20 of
the 86 up, on their scan outputs. The spare flops join the scan chains like
any other flop, so the scan shift check covers them and a fix that uses
one keeps its scan. A fix must clear the do-not-touch mark of the cells and
tie net that it rewires.

The grade's top also has a lock-up latch (``DLLx1``, open while its clock
is low) wherever a scan chain steps from one clock net to another, 105 in
all, clocked like the flop before it. That step then has half a period for
hold, whatever the skew between the two branches of the tree.

The spares of the top after release 1.3's change (run r20, ``make in-1100
DO=spare-map``), drawn larger than they are, in blue, and the four that
the change used in red:

.. image:: images/sutri_pfu_1100_spares.png
   :width: 100%

A metal change needs free tracks where it routes, above all in the places
where the top's global route is tightest. Run r17 measures the routed
tracks in use over the configuration registers, the counters, the row
channel's west mouth and the two bus turns at the west pins
(``scripts/track_usage.py``). M2 and M3 are less than 60% used in the
fullest tile of every one of them, and about 30% over the configuration
registers. Three layouts that were meant to give more room there each
moved a track of the top's global route over its capacity to another spot,
and were taken back. The lock-up latches took 1,244 hold cells out of the
east band and 423 out of the hub's fence at the row channel's mouth,
which lowered the cell density there from 77% to 67%. The strip clusters
of run r20 changed none of these figures by more than 1.5 points. Release
1.3's change routed with no violation (runs r18 and r20).


The 3:2 derivative
------------------

The derivative fits the unit into the second chip's slot of 292.6 x
195.1 um. We derive it from the data flow in the same way as the grade and
keep the plan's arrangement: fan link, queue and edge setup in the west
band, the broadcast forking at the crossing of the bank channels, coverage
east to the cover, pixels out of the cover's east edge, and the compositor
bus in two strips. The grade's bank is reused as it is. The settings are in
``flow/sutri_pfu/derivative_3x2.tcl`` and ``flow/sutri_cover/derivative_3x2.tcl``,
and the layout steps are the grade's.

Outline and partitions
~~~~~~~~~~~~~~~~~~~~~~

The die is the whole slot, so its height fixes the strips. The bank column
(2 x 60.48 + 11.976 = 132.936 um) is centred on it, which leaves 31.08 um
for each strip over and under the banks. The cover is centred as well, and
its height then follows from the strips at the east end. Those strips carry
half the bus each and its third stage, and we keep them at the grade's
18 um, where trial layouts of the grade already ran a track over, which
leaves 158.76 um for the cover (588 rows). At the grade's area of
7,200 um2 the cover is 45.36 um wide (840 sites). From the east: the pin
band (8.64 um), the cover, one channel (11.976 um), the two bank columns
with their channel (197.736 um), and 28.90 um for the west band.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
     - Lower left (um)
   * - ``u_bank0``
     - north-west
     - R0
     - (28.896, 103.536)
   * - ``u_bank1``
     - north-east
     - MY
     - (133.752, 103.536)
   * - ``u_bank2``
     - south-west
     - MX
     - (28.896, 31.080)
   * - ``u_bank3``
     - south-east
     - R180
     - (133.752, 31.080)
   * - ``u_cover``
     - east
     - R0
     - (238.608, 18.192)
   * - queue macros
     - west edge
     - MY, pins east
     - (1.080, 42.144) and (1.080, 72.336)

The partitions go on tracks as in the grade: each is moved by less than
half a pitch so that its pins land on the top's M4 and M5 tracks, and the
channels stay 11.976 um, half an M4 pitch under 12 um. The crossing of the
channels is at x = 121.8 to 133.8 um, y = 91.6 to 103.5 um.

Strips and bands
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Height or width
     - M4 + M6 tracks
     - Holds
   * - strips over the banks
     - 31.08 um
     - 647 + 485
     - half the bus each, its first and second stages, and in the north the
       configuration block
   * - strips over and under the cover
     - 18.17 um
     - 378 + 284
     - half the bus each and its third stage
   * - west band
     - 28.90 um
     - (full height)
     - queue macros, hub fence, fan link, edge setup, walker
   * - east pin band
     - 8.64 um
     - (full height)
     - pixel pins and their wires

The configuration registers, the AXI4-Lite slave and the counters stand in
the north strip over bank 1 and the cover channel (finding D1 of *Sutri-PFU
design review*), under the AXI4-Lite pins, which take the 56 um of the
north edge west of the cover channel's east side with ``cfg_clk`` in their
middle. The block is not fenced. Only the registers keep their names in the
netlist, and fences round them alone, from 45 x 29 to 85 x 42 um, stretched
the logic between them so far that global route overflowed by 14,000 to
48,000 tracks (run r21). Left to global placement, the block settles under
its pins, between x = 160 and 232 um (the 5% to 95% spread of its
registers, run r25).

The cover's paint and credit pins sit on its north edge from 6 to 36 um,
beside the block. From the corner itself, their wires turned down where
the north strip narrows and left a track over there. Over the cover the
strip is kept free of cells from 4 um west of the cover's west edge to
26 um east of it, 9.5 um short of the third stage's fence. Every bus bit
and every paint wire passes that corner, and with a shorter keep-out the
block's slot registers followed the paint pins east over the cover, where
their own wires and clock-gate trees took about 270 of the 700 wires
crossing the 18 um strip (run r25). The row channel, the column channel
and the cover channel are capped at 25% during global placement, as in the
grade.

Layer pipe
~~~~~~~~~~

Each half's stages stand as in the grade: stage 1 at the west pins, stage 2
at the middle of the die and stage 3 at the east pins, each hop about half
the die (about 130 to 140 um). Stage 3 stands over or under the cover,
where the strip is 18 um high. Every fence also holds the inverters that
turn its flops' outputs round, since over the cover there is no room round
the fence for them. The first stages are filled to 25% and the others to
40%, and the first 1.3 um of each strip's core stays free of cells, for the
wires from the pins to the flops and their hold cells. The buffer that the
route step puts on each bus input joins its first stage's fence, so that it
stands beside its pin. Left out of the fence, most of them were legalized at
its far edge, and each bit crossed the fence twice (run r25).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Region allowed (um from the die's lower left corner)
   * - west
     - ``cmp_in`` bits 272 to 543, south strip
     - y = 1.1 to 31.1
   * - west
     - ``fan_*``, above the queue macros
     - y = 101.4 to 163.0
   * - west
     - ``cmp_in`` bits 0 to 271, north strip
     - y = 164.0 to 194.0
   * - east
     - ``cmp_out`` bits 272 to 543, under the cover
     - y = 1.1 to 17.6
   * - east
     - ``pix_*``, level with the cover's own pixel pins
     - y = 42.6 to 152.6
   * - east
     - ``cmp_out`` bits 0 to 271, over the cover
     - y = 177.5 to 194.0
   * - north
     - ``clk`` over the column channel, ``rst_n`` within 6 um of it
     - x = 127.8
   * - north
     - ``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``
     - x = 181.5 to 237.5
   * - north
     - ``scan_*``, ``test_mode``
     - x = 1.1 to 75.3

The cover's pins face its neighbours: coverage over 30 um in the middle of
its west edge, level with the row channel, with ``clk`` and ``rst_n``;
pixels over 110 um of its east edge; paint and credits from 6 to 36 um
along its north edge; scan on its south edge. The pins as placed are in
*Sutri-PFU integration notes*, section "Release 2.0, the 3:2 derivative".

Grid and clock
~~~~~~~~~~~~~~

The grid is the grade's: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7
at 5.4 um from an offset of 3.8 um, and M8 and M9 at 6.4 um over the whole
die, with M5 straps over the queue macros. The strips are taller than in
the grade and their track budget above already allows for these straps.

``clk`` enters over the column channel and its tree is built as in the
grade, with each partition's clock pin driven ahead of the top's registers
by the insertion delay of its timing view. The reused bank's views give
157.1 ps at SS and 94.9 ps at FF, the cover's 187.0 and 112.7 ps. The
mean arrival at the top's registers is 348.1 ps at SS, and every partition
pin and queue macro clock pin is within 10.4 ps of it after the tree (run
r25). ``cfg_clk`` has its own tree from the middle of the AXI4-Lite pins,
delayed at its root by six buffers to meet ``clk``'s mean.

The routed top of the derivative (run r25; the cells are too small to see
at this scale):

.. image:: images/sutri_pfu_1100_3x2_final.png
   :width: 100%

The cover's outline, 45.36 x 158.76 um, is frozen with this floorplan and
is held by goals on its width, height and area in its sign-off
configuration.
