Sutri-PFU integration notes
===========================

Sutri-PFU is delivered as one hard block, the top ``sutri_pfu`` with its four
bank partitions and its cover partition assembled inside it. The outline is
337.872 x 168.936 um, exactly 2:1 with the long side east to west. It was
fixed at RTL freeze from the routed areas of the first full pass, as
*Sutri-PFU specification*, section "Outlines at RTL freeze", derives. Ports,
registers and their behaviour are defined in *Sutri-PFU interface*.

Release 1.1
-----------

Release 1.1 adds the read-only register ``FAN_STALL_COUNT`` at 0x024 by a
functional ECO on the routed top of release 1.0 (*Sutri-PFU specification*,
section "Release 1.1: the fan stall counter"). For the chip, the change is
this:

* Pins, outline and abstract are those of 1.0. The top's LEF written from the
  ECO's database is byte for byte the 1.0 file.
* The top's netlist, parasitics, DEF and GDS are new. The partitions' files
  are those of 1.0.
* The top's Liberty views at SS, TT and FF are written again from the ECO's
  database. They hold the same 3,454 timing arcs, with slightly different
  values.
* The hand-off constraints name another reference register at the mean clock
  arrival, because 34 cells joined the clock tree, and their port delays
  moved by at most 1.5 ps.
* Software sees one register more. Before 1.1, a read of 0x024 answered
  SLVERR.

``make handoff`` delivers 1.1, and ``make handoff-1.0`` still builds the 1.0
files (``flow/handoff_1.0.txt``).

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 is the faster grade of release 1.1: the same function, ports,
registers and outline, implemented again for a ``clk`` of 0.909 ns
(*Sutri-PFU specification*, section "The 1.1 GHz grade (release 1.2)"). The
chip takes one grade or the other as a whole. For the chip, the grade
differs from 1.1 in this:

* The clocks are faster, as the table below gives, with their own insertion
  delays. ``cfg_clk`` is still ``clk`` divided by two, rising edges
  aligned, and shift still runs at 10 ns.
* Every port keeps its outside delay in ns (`Port budgets`_), so the chip's
  logic keeps its share of the cycle and the unit's share is 91 ps shorter.
  The reset pins' bound to their synchronizers is a quarter of the ``clk``
  period, 227 ps.
* Pins stand on the same edges and layers, and each group spans nearly the
  same stretch of edge as in 1.1 (within about 2 um), but the places
  differ. ``cfg_clk`` moved 8.8 um west, to the other side of
  ``cfg_rst_n``. The grade's abstract is therefore its own, and
  ``scripts/pin_table.py`` on the grade's DEF gives its pin table.
* Every view of the grade (LEF, Liberty, netlist, SPEF, DEF, GDS and the
  hand-off SDC of each mode and corner, at every level) comes from the
  grade's build, and at release 1.2's commit ``make handoff-1100`` delivered them in
  ``build/1100/handoff/`` as ``flow/handoff_1100.txt`` lists them.
* The bank's M6 supply pins are 0.576 um wide, against 0.288 um in 1.1.
  The top's supply pins on M8 and M9 are as in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode func
     - Mode shift
     - Insertion delay of the unit's tree, SS / TT / FF
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - 336.4 / 254.6 / 207.2 ps
   * - ``cfg_clk``
     - 1.818 ns
     - 10 ns
     - 340.8 / 250.5 / 197.8 ps

The insertion delays are those of the grade's released top, from the
extracted sign-off timing of run r16 in mode func, read as for 1.1 (the
figures ``clock_arrival_<clock>_func_<corner>_ns`` in
``build/1100/signoff/sutri_pfu_1100/report.json``). The grade's power at TT
over the stencil burst is 255.47 mW (230.89 mW in 1.1), and its static drop at the top
1.581% on VDD and 1.520% on VSS of the top's 2%.

Release 1.3, spares and a metal-only change
-------------------------------------------

Release 1.3 is the 1.1 GHz grade's spared base with one metal-only change
to the register interface (*Sutri-PFU specification*, section "Release 1.3:
spares and a metal-only change"). For the chip it differs from release 1.2
in this:

* ``COMMIT`` writes without ``s_axi_wstrb[0]`` are answered SLVERR, and
  ``STATUS`` bit 2 shows a full fan queue (*Sutri-PFU interface*, section
  "Registers"). Software that writes ``COMMIT`` with all strobes, or reads
  ``STATUS`` bits 0, 1, 15:8 and 23:16, sees no difference.
* Ports, pins and the outline are release 1.2's. The top's LEF is byte for
  byte release 1.2's, and the bank's pins and layers are unchanged.
* Every other view comes from release 1.3's own build: ``make handoff-1.3``
  delivers them in ``build/1100/handoff/`` as ``flow/handoff_1.3.txt``
  lists them, the top's from the changed top in ``build/1100/metal/``.
* The top's scan chains hold 105 lock-up latches (``lockup_*``, ``DLLx1``)
  where a chain steps from one clock net to another. The chains' ports,
  lengths and inversions are as the scan check reads them from the
  netlist.

The insertion delays of the unit's tree are these:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode func
     - Mode shift
     - Insertion delay of the unit's tree, SS / TT / FF
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - 323.3 / 237.1 / 188.2 ps
   * - ``cfg_clk``
     - 1.818 ns
     - 10 ns
     - 342.9 / 250.7 / 197.0 ps

They are the figures ``clock_arrival_<clock>_func_<corner>_ns`` of release
run r20's sign-off of the changed top
(``build/1100/signoff/sutri_pfu_1100_metal/report.json``). The unit's power
at TT over the stencil burst is 255.15 mW and the top's static drop 1.580%
of its 2% on the worse rail, both as for the spared base.

A later metal change
~~~~~~~~~~~~~~~~~~~~

The next change starts from the changed top, ``build/1100/metal/final.def``,
as 1.3 started from the base. Every level carries spare clusters of 14
cells (*Sutri-PFU top floorplan*, section "Spare cells (release 1.3)"). Each
cluster's inputs are tied to its net ``spare_<cluster>_low``, and a change
must take the do-not-touch mark off the cells and the tie net that it
rewires. ``make in-1100 DO=spare-map`` lists every spare of every level
with its place and whether a change has used it (``build/1100/spares/``),
and draws the changed top with its spares:

.. image:: images/sutri_pfu_1100_spares.png
   :width: 100%

The picture shows the top after release 1.3 (run r20), spares in blue and
the four that the change used in red. The top's clusters:

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Cluster
     - Centre (um)
     - Placed for
     - Used by release 1.3
   * - ``spare_000``
     - (25.5, 84.3)
     - grid
     - free
   * - ``spare_001``
     - (291.0, 140.5)
     - grid
     - free
   * - ``spare_002``
     - (25.4, 103.3)
     - grid
     - free
   * - ``spare_003``
     - (25.3, 121.8)
     - grid
     - free
   * - ``spare_004``
     - (25.8, 46.9)
     - grid
     - free
   * - ``spare_005``
     - (25.6, 65.5)
     - grid
     - free
   * - ``spare_006``
     - (290.4, 122.0)
     - grid
     - free
   * - ``spare_007``
     - (25.6, 28.1)
     - grid
     - free
   * - ``spare_008``
     - (290.3, 158.3)
     - grid
     - ``spare_008_inv0``
   * - ``spare_009``
     - (9.5, 121.8)
     - grid
     - free
   * - ``spare_010``
     - (26.1, 10.4)
     - grid
     - free
   * - ``spare_011``
     - (273.8, 122.4)
     - grid
     - free
   * - ``spare_012``
     - (305.8, 140.5)
     - grid
     - free
   * - ``spare_013``
     - (10.2, 106.1)
     - grid
     - free
   * - ``spare_014``
     - (306.1, 122.3)
     - grid
     - free
   * - ``spare_015``
     - (274.0, 140.2)
     - grid
     - ``spare_015_ao22``
   * - ``spare_016``
     - (25.2, 137.0)
     - grid
     - free
   * - ``spare_017``
     - (12.8, 28.9)
     - grid
     - free
   * - ``spare_018``
     - (12.6, 45.9)
     - grid
     - free
   * - ``spare_019``
     - (291.0, 109.3)
     - grid
     - free
   * - ``spare_020``
     - (14.1, 84.5)
     - grid
     - free
   * - ``spare_021``
     - (13.8, 65.9)
     - grid
     - free
   * - ``spare_022``
     - (273.1, 158.3)
     - grid
     - free
   * - ``spare_023``
     - (15.6, 11.2)
     - grid
     - free
   * - ``spare_024``
     - (270.9, 9.2)
     - grid
     - free
   * - ``spare_025``
     - (12.7, 135.1)
     - grid
     - free
   * - ``spare_026``
     - (294.0, 112.6)
     - configuration registers
     - free
   * - ``spare_027``
     - (295.9, 126.3)
     - configuration registers
     - free
   * - ``spare_028``
     - (295.4, 140.4)
     - configuration registers
     - free
   * - ``spare_029``
     - (291.8, 154.8)
     - configuration registers
     - free
   * - ``spare_030``
     - (244.7, 128.0)
     - counters
     - free
   * - ``spare_031``
     - (270.1, 128.6)
     - counters
     - free
   * - ``spare_032``
     - (272.9, 130.7)
     - counters
     - free
   * - ``spare_033``
     - (276.9, 129.0)
     - counters
     - free
   * - ``spare_034``
     - (2.5, 126.5)
     - fan link control
     - free
   * - ``spare_035``
     - (6.8, 132.0)
     - fan link control
     - free
   * - ``spare_036``
     - (16.7, 141.1)
     - fan link control
     - free
   * - ``spare_037``
     - (20.2, 140.4)
     - fan link control
     - ``spare_037_buf``
   * - ``spare_038``
     - (134.8, 160.0)
     - north strip repeater
     - ``spare_038_repeat``
   * - ``spare_039``
     - (134.8, 9.0)
     - south strip repeater
     - free

Grid clusters 0 to 25 cover the west band and the band east of the banks.
Clusters 38 and 39 stand in the north and south strips above and below the
column channel, half way between the two bands. They have no flop, and
carry a ``BUFx6f`` (kind ``repeat``) as well as the ``BUFx2``, to repeat a
wire that crosses the die. The partitions' spares serve only a change
inside a partition, which would be a metal change of that partition's own
layout and views.

A change that takes a signal across the die, as release 1.3's ``STATUS``
bit does, needs a spare buffer beside the far driver and a repeater on
the way. A ``BUFx2`` alone drove release 1.3's 276 um wire to 0.2675 ns of
slew at SS against the limit of 0.2 ns (run r19). With ``spare_038_repeat``
half way the worst slew of the changed top is 0.1917 ns (run r20). The
metal search repeats any buffered wire longer than 160 um at the nearest
free spare buffer (``flow/metal/spare_patch.py --repeat``), so a second
change across the die can take ``spare_039_repeat`` in the south strip.
Release 1.3's long wire runs on M4 and M5 and crosses the row channel's
west mouth (run r18), so the next such wire can expect the masks from M1 to
M5 to change.

Release 2.0, the 3:2 derivative
-------------------------------

Release 2.0 is the unit for the second chip's slot of 292.6 x 195.1 um
(*Sutri-PFU specification*, section "The 3:2 derivative (release 2.0)").
Its function, registers, ports and port budgets are release 1.3's, with
the register change built into the netlist rather than made on spares.
For the chip it differs from release 1.3 in this:

* The outline is 292.6 x 195.1 um, and the pins stand on the same edges
  at other places (table below). The top's LEF, GDS and timing models are
  the derivative's own.
* The bank partition is release 1.3's, with its abstract, timing views and
  GDS, so a chip that holds both units can share one bank cell. The cover
  is laid out again in a 45.36 x 158.76 um outline and has its own views.
* ``make handoff-2.0`` delivers every view in ``build/3x2/handoff/`` as
  ``flow/handoff_2.0.txt`` lists them, the bank's from ``build/1100/``.

The insertion delays of release 2.0's tree, the figures
``clock_arrival_<clock>_func_<corner>_ns`` of release run r26's sign-off of
``sutri_pfu_1100_3x2``, are 333.0 / 245.7 / 196.3 ps for ``clk`` and
348.5 / 253.8 / 199.2 ps for ``cfg_clk`` at SS / TT / FF, about 10 ps later
than release 1.3's. The periods, modes and clock rules are the grade's. The
unit's power at TT over the stencil burst is 253.10 mW, and the top's static
drop 1.581% of its 2% on the worse rail. The cover's budgets are in
*Partition budgets*, section "The 3:2 derivative", and stand in its
hand-off constraints.

Pins of release 2.0, printed by ``scripts/pin_table.py`` from
``build/3x2/sutri_pfu/final.def`` of run r26:

===========================================================  =====  ======  =========  =======  ====
Interface                                                    Edge   Layers  From (um)  To (um)  Pins
===========================================================  =====  ======  =========  =======  ====
compositor in, ``cmp_in_data[271:0]``                        west   M4, M6  174.924    193.932  272
fan link, ``fan_*``                                          west   M4, M6  101.484    163.020  130
compositor in, ``cmp_in_data[511:272]``, ``cmp_in_side``     west   M4, M6  1.168      20.172   272
scan, ``scan_*``, ``test_mode``                              north  M5, M7  1.164      75.280   106
``clk``                                                      north  M7      127.760    127.760  1
``rst_n``                                                    north  M5      133.740    133.740  1
AXI4-Lite, ``s_axi_*``                                       north  M5, M7  181.548    237.516  112
``cfg_clk``                                                  north  M7      209.552    209.552  1
``cfg_rst_n``                                                north  M7      223.248    223.248  1
compositor out, ``cmp_out_data[271:0]``                      east   M4, M6  177.552    193.932  272
pixel link, ``pix_*``                                        east   M4, M6  42.636     152.464  290
compositor out, ``cmp_out_data[511:272]``, ``cmp_out_side``  east   M4, M6  1.168      17.552   272
===========================================================  =====  ======  =========  =======  ====

The supply pins are the M9 stripes over the whole die:

===  =====  ===========  =====  ==========  ==========  ==========  =========
Net  Layer  Stripes      Count  Width (um)  Pitch (um)  First (um)  Last (um)
===  =====  ===========  =====  ==========  ==========  ==========  =========
VDD  M9     vertical, x  45     1.600       6.400       5.280       286.880
VSS  M9     vertical, x  46     1.600       6.400       2.080       290.080
===  =====  ===========  =====  ==========  ==========  ==========  =========

Spares
~~~~~~

Every level of release 2.0 carries spare clusters of 14 cells as in
release 1.3, and none is used. ``make spare-map-3x2`` lists them with their
places in ``build/3x2/spares/``:

::

   level                  clusters  cells  used
   sutri_bank                   16    224     0
   sutri_cover                  33    462     0
   sutri_pfu                    39    546     0   (two of them strip repeaters with a BUFx6f)

Release 2.1, gated register files
---------------------------------

Release 2.1 replaces release 2.0 in the second chip's slot. Its function,
registers, ports, port budgets, modes and clocks are release 2.0's
(*Sutri-PFU interface* says what the ports show), and only the register
files' clocks are gated inside (*Sutri-PFU specification*, section
"Release 2.1: register file clock gating"). For the chip it differs from
release 2.0 in this:

* The bank cell is the gated bank. Its outline (92.88 x 60.48 um) and every
  signal pin are release 1.3's bank's, so it can stand where that bank
  stands, but its GDS, abstract and timing views are its own, and one chip
  can no longer share one bank cell between release 1.3's unit and this
  one. The cover is release 2.0's, with its views.
* The top's outline and supply pins are release 2.0's. Its signal pins keep
  their edges, layers and spans but for the two rows marked below, and
  1,270 of the 1,730 stand at other places within them (table below).
* ``make handoff-2.1`` delivers every view in ``build/lp/handoff/`` as
  ``flow/handoff_2.1.txt`` lists them, the cover's from ``build/3x2/``.

The gated bank's clock pin, from its timing views of release run r32 and
the top's clock step:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0's bank
     - Release 2.1's bank
   * - ``clk`` pin load, SS / TT / FF
     - 7.74 / 7.83 / 7.97 fF
     - 6.95 / 7.04 / 7.18 fF
   * - insertion delay read from the view, SS / FF
     - 157.1 / 94.9 ps
     - 167.4 / 100.1 ps

The insertion delays of release 2.1's tree, the figures
``clock_arrival_<clock>_func_<corner>_ns`` of its top's sign-off, are
325.5 / 243.0 / 195.9 ps for ``clk`` and 330.5 / 241.2 / 189.4 ps for
``cfg_clk`` at SS / TT / FF, against release 2.0's 333.0 / 245.7 / 196.3
and 348.5 / 253.8 / 199.2 ps. The unit's power at TT over the stencil
burst is 189.30 mW (253.10 mW in release 2.0), and the top's static drop
0.940% of its 2% on the worse rail (*Partition budgets*, section "Power").

Pins of release 2.1, printed by ``scripts/pin_table.py`` from
``build/lp/sutri_pfu/final.def`` of run r32. The south compositor inputs
(1.168 to 20.172 um in release 2.0) and ``cfg_rst_n`` (223.248 um) moved:

===========================================================  =====  ======  =========  =======  ====
Interface                                                    Edge   Layers  From (um)  To (um)  Pins
===========================================================  =====  ======  =========  =======  ====
compositor in, ``cmp_in_data[271:0]``                        west   M4, M6  174.924    193.932  272
fan link, ``fan_*``                                          west   M4, M6  101.484    163.020  130
compositor in, ``cmp_in_data[511:272]``, ``cmp_in_side``     west   M4, M6  1.260      20.112   272
scan, ``scan_*``, ``test_mode``                              north  M5, M7  1.164      75.280   106
``clk``                                                      north  M7      127.760    127.760  1
``rst_n``                                                    north  M5      133.740    133.740  1
AXI4-Lite, ``s_axi_*``                                       north  M5, M7  181.548    237.516  112
``cfg_clk``                                                  north  M7      209.552    209.552  1
``cfg_rst_n``                                                north  M7      226.064    226.064  1
compositor out, ``cmp_out_data[271:0]``                      east   M4, M6  177.552    193.932  272
pixel link, ``pix_*``                                        east   M4, M6  42.636     152.464  290
compositor out, ``cmp_out_data[511:272]``, ``cmp_out_side``  east   M4, M6  1.168      17.552   272
===========================================================  =====  ======  =========  =======  ====

The supply pins are release 2.0's M9 stripes.

Releases 1.4 and 2.2, ready pins in reset
-----------------------------------------

Releases 1.4 and 2.2 replace releases 1.3 and 2.1 in their slots. They
hold ``fan_ready`` and the AXI4-Lite readies low from the edge at which
their reset is asserted (*Sutri-PFU interface*, section "Resets"), and
change nothing else that the ports show.

* Release 1.4 is a metal-only change on release 1.3's changed top. Its
  outline, pins, supply pins, cells and places are release 1.3's, and only
  M1 to M5 and V1 to V4 change. The bank and the cover are release 1.3's,
  with their views. The top's GDS, netlist, parasitics and timing views are
  its own. ``make handoff-1.4`` delivers them in
  ``build/1100/handoff_1.4/`` as ``flow/handoff_1.4.txt`` lists them.
* Release 2.2's top is laid out again. Its outline and supply pins are
  release 2.1's. Its signal pins keep their edges, and 1,269 of the 1,728
  stand at other places (table below). The gated bank and the cover are
  release 2.1's, with their views. ``make handoff-2.2`` delivers every view in
  ``build/lp_ready/handoff/`` as ``flow/handoff_2.2.txt`` lists them.

Pins of release 2.2, printed by ``scripts/pin_table.py`` from
``build/lp_ready/sutri_pfu/final.def``. Against release 2.1, ``rst_n``
(M5 at 133.740 um) and ``cfg_rst_n`` (M7 at 226.064 um) changed layer and
place, the fan link ends at 162.192 um (163.020) and the south compositor
inputs span 1.168 to 20.172 um (1.260 to 20.112):

===========================================================  =====  ======  =========  =======  ====
Interface                                                    Edge   Layers  From (um)  To (um)  Pins
===========================================================  =====  ======  =========  =======  ====
compositor in, ``cmp_in_data[271:0]``                        west   M4, M6  174.924    193.932  272
fan link, ``fan_*``                                          west   M4, M6  101.484    162.192  130
compositor in, ``cmp_in_data[511:272]``, ``cmp_in_side``     west   M4, M6  1.168      20.172   272
scan, ``scan_*``, ``test_mode``                              north  M5, M7  1.164      75.280   106
``clk``                                                      north  M7      127.760    127.760  1
``rst_n``                                                    north  M7      133.264    133.264  1
AXI4-Lite, ``s_axi_*``                                       north  M5, M7  181.548    237.516  112
``cfg_clk``                                                  north  M7      209.552    209.552  1
``cfg_rst_n``                                                north  M5      223.980    223.980  1
compositor out, ``cmp_out_data[271:0]``                      east   M4, M6  177.552    193.932  272
pixel link, ``pix_*``                                        east   M4, M6  42.636     152.464  290
compositor out, ``cmp_out_data[511:272]``, ``cmp_out_side``  east   M4, M6  1.168      17.552   272
===========================================================  =====  ======  =========  =======  ====

Hand-off
--------

``make handoff`` writes the files below into ``build/handoff/``, one folder
for each level and one for the flat timing. They are taken from the build as
``flow/handoff.txt`` lists them, and the target stops if a listed file is
missing or empty, or if the folder holds a file that the list does not name.
In the table, ``<corner>`` is SS, TT or FF, ``<mode>`` is ``func`` or
``shift``, and ``<partition>`` is ``sutri_bank`` or ``sutri_cover``.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - File
     - Contents
     - Made by
   * - ``sutri_pfu/sutri_pfu.lef``
     - abstract of the unit, with the signal pins on their routed layers and
       places, VDD and VSS as pins on the M8 and M9 straps, and obstructions
       on M1 to M7
     - ``flow/lib/views.tcl``
   * - ``sutri_pfu/sutri_pfu_<corner>.lib``
     - timing model of the unit, with the partitions' models of the same
       corner inside
     - ``flow/lib/views.tcl``
   * - ``sutri_pfu/sutri_pfu.v``
     - netlist of the top after the last ECO, the partitions as cells
     - ``flow/lib/final.tcl``
   * - ``sutri_pfu/sutri_pfu.spef``
     - extracted parasitics of the top
     - ``flow/lib/final.tcl``
   * - ``sutri_pfu/sutri_pfu.def``
     - routed layout of the top
     - ``flow/lib/final.tcl``
   * - ``sutri_pfu/sutri_pfu.gds``
     - the assembled unit, partitions merged in
     - ``flow/lib/gds.py``
   * - ``sutri_pfu/sutri_pfu_<mode>_<corner>.sdc``
     - constraints of the unit's ports
     - ``flow/lib/handoff_sdc.tcl``
   * - ``<partition>/<partition>.lef``
     - abstract of the partition
     - ``flow/lib/views.tcl``
   * - ``<partition>/<partition>_<corner>.lib``
     - timing model of the partition
     - ``flow/lib/views.tcl``
   * - ``<partition>/<partition>.v``, ``.spef``, ``.gds``
     - netlist, extracted parasitics and layout of the partition
     - ``flow/lib/final.tcl``, ``flow/lib/gds.py``
   * - ``<partition>/<partition>_<mode>_<corner>.sdc``
     - port budgets of the partition
     - ``flow/lib/handoff_sdc.tcl``
   * - ``flat/<mode>_SS.rpt``, ``flat/<mode>_FF.rpt``
     - flat timing across the levels with extracted parasitics, every
       boundary path listed
     - ``scripts/flat_timing.tcl``
   * - ``flat/summary.txt``
     - worst setup and hold of each flat run
     - ``scripts/flat_timing.tcl``

The timing models were written without the input driver of our constraints,
because a model counts that driver into every arc. The chip's own drivers
and loads apply.

The SRAM macros come with a typical-only Liberty view. Sign-off derates it by
10%, and any timing or power figure that passes through a macro is an
estimate.

The chip must read the SDC of the mode and corner that it times, for
example ``sutri_pfu_func_SS.sdc`` with the SS models for setup and
``sutri_pfu_func_FF.sdc`` with the FF models for hold. Each file stands alone
and sources nothing. Its port delays count from the clock's edge at our clock
pin and already hold our own clock latency at that corner, taken at the
register nearest our registers' mean arrival, which the file names. Input
delays hold the late arrival in ``-max`` and the early one in ``-min``.
Output delays have the early arrival taken off ``-max`` and the late one off
``-min``. The budgets of section "Port budgets" are therefore measured from
the time our registers are clocked, and the chip's registers on these links
should be clocked at that time too. Every delay carries
``-network_latency_included``, so that a tool which keeps the clocks ideal
with ``set_clock_latency`` does not add our latency again. With propagated
clocks the option changes nothing. The partitions' files are written the
same way, from each partition's own clock pin and registers.

``make handoff`` times the unit under each of these files and under our
sign-off constraints, and stops if a port's slack differs by more than 1 ps
with the credit for shared clock paths left out, or if any port gains slack.
With that credit, outputs get less slack from these files than at sign-off,
because sign-off credits the clock path that a launching register shares
with the reference register, and a register of the chip shares none of it.

Pins
----

Every signal pin stands on the die edge of its interface, on M4 and M6 on
the west and east edges and on M5 and M7 on the north edge. The south edge
has no pins. Positions are pin centres in um from the die's lower left
corner, measured along y on the west and east edges and along x on the north
edge.

===========================================================  =====  ======  =========  =======  ====
Interface                                                    Edge   Layers  From (um)  To (um)  Pins
===========================================================  =====  ======  =========  =======  ====
compositor in, ``cmp_in_data[271:0]``                        west   M4, M6  148.332    167.724  272
fan link, ``fan_*``                                          west   M4, M6  101.484    108.560  130
compositor in, ``cmp_in_data[511:272]``, ``cmp_in_side``     west   M4, M6  1.260      18.832   272
scan, ``scan_*``, ``test_mode``                              north  M5, M7  1.164      82.576   106
``clk``                                                      north  M7      134.992    134.992  1
``rst_n``                                                    north  M7      140.944    140.944  1
AXI4-Lite, ``s_axi_*``                                       north  M5, M7  245.868    336.684  112
``cfg_rst_n``                                                north  M5      291.084    291.084  1
``cfg_clk``                                                  north  M7      293.392    293.392  1
compositor out, ``cmp_out_data[271:0]``                      east   M4, M6  148.240    167.724  272
pixel link, ``pix_*``                                        east   M4, M6  42.128     96.272   290
compositor out, ``cmp_out_data[511:272]``, ``cmp_out_side``  east   M4, M6  1.260      18.320   272
===========================================================  =====  ======  =========  =======  ====

The compositor bus is split in two halves of 272 bits. Bits 0 to 271
(``cmp_in_data[271:0]``) pass through the north strip and bits 272 to 543
(``cmp_in_data[511:272]`` and ``cmp_in_side[31:0]``) through the south
strip, and each half's pins stand on the west and east edges beside its
strip. The unit's supply pins are its M9 stripes, which run north to south
over the whole die:

===  =====  ===========  =====  ==========  ==========  ==========  =========
Net  Layer  Stripes      Count  Width (um)  Pitch (um)  First (um)  Last (um)
===  =====  ===========  =====  ==========  ==========  ==========  =========
VDD  M9     vertical, x  52     1.600       6.400       5.280       331.680
VSS  M9     vertical, x  53     1.600       6.400       2.080       334.880
===  =====  ===========  =====  ==========  ==========  ==========  =========

Both tables were printed by ``scripts/pin_table.py`` from
``build/sutri_pfu/final.def`` of run r07, the layout that passed sign-off in
that run, and printed the same tables again from that of the release run
r11. The script fails on a pin that belongs to no interface or stands
off the die edge, and it can be run again on any later layout.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode func
     - Mode shift
     - Insertion delay of the unit's tree, SS / TT / FF
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 339.7 / 253.7 / 204.6 ps
   * - ``cfg_clk``
     - 2.0 ns
     - 10 ns
     - 358.5 / 263.7 / 208.0 ps

``cfg_clk`` must be ``clk`` divided by two in the chip's clock controller,
with every rising edge of ``cfg_clk`` on a rising edge of ``clk``. The
constraints declare both clocks on one time origin and time every path
between them over one ``clk`` period in either direction. The unit has no
synchronizer between the two, so they must not drift apart. In shift both
clocks run at 10 ns, still with rising edges aligned.

The constraints carry a clock uncertainty of 30 ps for setup and 8 ps for
hold on both clocks, and 5% OCV on cells and wires. The uncertainty is all
the margin the unit keeps for the jitter of the chip's clocks and for skew
between the ``clk`` and ``cfg_clk`` pins. Anything beyond it must be given
to us to add to the constraints.

The insertion delay in the table runs from the clock pin to the mean
arrival at the top's own registers, each register's arrival taken midway
between its early and late value. The partitions' clock pins and the
register files are not counted in the mean. The figures are those of the
released layout, the ECO's top ``sutri_pfu_eco``, from the extracted
sign-off timing of run r14 in mode func. Each is the clock check's figure
``clock_arrival_<clock>_func_<corner>_ns`` in
``build/signoff/sutri_pfu_eco/report.json`` for its clock and corner (SS,
TT or FF). Mode shift gives the same figures. The 1.0 top, signed off in
the same run, has the same figures for ``clk`` and 357.5 / 263.0 / 207.5 ps
for ``cfg_clk``.

The partitions' clock pins are driven early by their own trees' delay, so
that their registers sit at the same mean. The port budgets below count from
that mean and not from the pin. The chip's tree should therefore reach our
clock pins earlier than the chip's registers that talk to the unit, by the
insertion delay of the corner. Any shortfall comes out of the outside's
share of the cycle.

Resets
------

``rst_n`` (core, on ``clk``) and ``cfg_rst_n`` (configuration, on
``cfg_clk``) are active low, and either pin may be asserted and released at
any time, with no timing relation to its clock. Each pin goes straight into
a two-stage synchronizer on its own clock, and everything behind the
synchronizer resets synchronously. The unit has no asynchronous reset path,
so a reset takes effect only while its clock runs. Each pin must be held low
for at least 8 rising edges of its own clock, with both clocks running.

Counting the first rising edge of its clock that sees the pin low as edge 1,
a reset is asserted from edge 2, or edge 3 when the synchronizer resolves
late, and in the partitions one edge later. It ends the same way after the
pin rises. ``fan_ready`` and the AXI4-Lite readies are 0 from the edge at
which their reset is asserted. Every other register takes its reset value at
the next edge, so ``pix_valid``, ``s_axi_bvalid``, ``s_axi_rvalid``, the
counters and ``STATUS`` keep their old values for that one cycle, and a beat
or response offered then may still be taken.

Either reset may be asserted alone:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The fan queue, edge setup, walker, banks, cover, counters and status
       return to reset, and beats not taken before ``pix_valid`` falls are
       lost. ``fan_ready`` and ``pix_valid`` stay 0 until the banks have
       cleared their counts, 128 to 136 cycles after the reset ends. The paint
       slots and the AXI4-Lite port keep working.
   * - ``cfg_rst_n``
     - The paint slots return to 0 and the AXI4-Lite port takes no request
       while the reset is asserted. A pass that has started keeps its
       paint, and fan and pixel traffic go on.

The layer pipe has neither reset. The full outcome of each reset, and of an
access in the first cycle after it, is given in *Sutri-PFU interface*,
section "Resets".

Compositor bus
--------------

``cmp_out_data`` and ``cmp_out_side`` carry ``cmp_in_data`` and
``cmp_in_side`` exactly three ``clk`` cycles later. The display team's count
of three register stages is kept. The pipe has no reset, no clock gate and no
stall, so its traffic passes through both resets.

Port budgets
------------

Every data port is registered inside the unit. The logic outside may use the
following part of the cycle, on inputs and on outputs alike, measured from
the clock edge at the unit's registers (see `Clocks`_).

==================  ==================================  ===========  ==========
Interface           Ports                               Clock        Delay
==================  ==================================  ===========  ==========
fan link            ``fan_*``                           ``clk``      400 ps
pixel link          ``pix_*``                           ``clk``      450 ps
compositor bus      ``cmp_*``                           ``clk``      350 ps
AXI4-Lite           ``s_axi_*``                         ``cfg_clk``  1.0 ns
chains 0 to 45      ``scan_in``, ``scan_out``           ``clk``      200 ps
chains 46 to 51     ``scan_in``, ``scan_out``           ``cfg_clk``  200 ps
test controls       ``scan_en``, ``test_mode``          ``clk``      400 ps
==================  ==================================  ===========  ==========

Hold is checked with zero external delay. The ports are timed with a
``BUFx4_ASAP7_75t_R`` driver on inputs and a 10 fF load on outputs.
``scan_en`` and ``test_mode`` change only between modes. The build checks
their setup over one shift period (ten ``clk`` periods, or five ``cfg_clk``
periods at registers on ``cfg_clk``) and their hold at the launching edge.
The reset pins have no budget.

Power grid
----------

The unit's grid runs from the cell rails up to the M9 stripes of the supply
table above, and the chip's grid connects to those stripes. Our signals use
M1 to M7, which the abstract blocks over the whole die. On M8 and M9 the
abstract holds only the unit's straps, as VDD and VSS pins, and leaves the
gaps between them open. A chip wire may pass over the unit in those gaps if
it keeps the kit's spacing to the straps, because no wire of ours lies above
M7.

Our static IR-drop limit is 3% per rail in all, shared as 1% in each
partition and 2% at the top, and a partition's drop is summed with the
top's. The unit's drop is measured from its M9 supply pins, which the
analysis holds at the ideal supply, so the whole 3% lies below those pins.
Drop in the chip's grid above M9 is outside that limit and must be budgeted
by the chip separately. The drops of the last sign-off are in the table
below.

Power
~~~~~

Power is the sign-off figure at TT in mode func, over the window of the
bench's workload run in which each level works hardest: the stencil burst
for the banks and the top's own logic, the cover section for the cover
(*Sutri-PFU specification*, section "Power windows"). The top's figure counts
each partition at its own window, so it sums busiest cases that never happen
at once, and it is what the chip's grid should carry into the M9 pins. The
figures are from the release run r11, which gave the same power as run
r10. The register files' power is the specification's
figure per macro and glitches are not counted, so every number here is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 16 16 14

   * - Level
     - Window
     - Rail
     - Power (mW)
     - Static drop
     - Limit
   * - ``sutri_bank``, each of four
     - stencil burst
     - VDD
     - 47.27
     - 0.80%
     - 1%
   * -
     -
     - VSS
     -
     - 0.60%
     - 1%
   * - ``sutri_cover``
     - cover section
     - VDD
     - 8.68
     - 0.32%
     - 1%
   * -
     -
     - VSS
     -
     - 0.31%
     - 1%
   * - ``sutri_pfu``, partitions included
     - stencil burst
     - VDD
     - 230.81
     - 1.93%
     - 2%
   * -
     -
     - VSS
     -
     - 1.90%
     - 2%
   * - bank plus top
     -
     - VDD
     -
     - 2.73%
     - 3%
   * -
     -
     - VSS
     -
     - 2.51%
     - 3%
   * - cover plus top
     -
     - VDD
     -
     - 2.25%
     - 3%
   * -
     -
     - VSS
     -
     - 2.22%
     - 3%

The top's analysis takes each partition's current at the middle of the
partition's M6 supply pins, so that current runs along the pins from their
nearest M7 vias. With each partition's power spread in equal shares over its
M6 to M7 vias instead, the top's worst drop falls from 1.93% to 1.44% on VDD
and from 1.90% to 1.39% on VSS, and moves from the banks to the low fan queue
macro (run r13). This one-node model is therefore conservative for this
floorplan, by about half a point, and the table keeps its figures.

Scan
----

The unit has 52 scan chains on ``scan_in[51:0]`` and ``scan_out[51:0]``, each
kept to one level and one clock domain and at most 400 flops long. The
longest holds 388 flops. The chain map is in *Sutri-PFU interface*, section
"Scan". ``scan_en`` at 1 selects shift. ``test_mode`` at 1 holds every clock
gate open, and it must be 1 throughout shift. Shift runs at 100 MHz on both
clocks. The scan flops have only an inverting output, so a chain inverts the
bits shifted through an odd number of flops.

Software rules
--------------

Fan coordinates are unsigned 12.4 pixels, from 0 to 4095.9375. A path that
reaches outside the canvas must be clipped to the canvas as a path before it
is fanned. Clamping single vertices changes the winding of samples inside the
canvas. A path that spans several tiles is sent once for each tile, each time
with its ``end`` fan, and each sending is a separate pass.

Paint slots are changed through their staging registers. Software writes the
staging registers of a slot and then writes ``COMMIT`` with the slot number,
which copies the whole slot at once. A pass sees a slot entirely before or
entirely after a commit.

Software counts the passes it sends from core reset, empty paths included.
A new commit to a slot may be made once ``PASS_STARTED`` has reached the
number of the last pass that uses the slot's current contents (compared
modulo 2^32). The tag in ``STATUS.last_started`` is not enough, because the
sendings of one path for several tiles share its tag. ``PASS_DONE`` tells when
the pixels of a pass have all left.
