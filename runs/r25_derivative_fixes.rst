r25: the derivative's spares and overflow closed
================================================

Release 2.0 left two misses (run r24): the cover held 28 spare clusters
against the plan's 33, and the top's global route ended one track over
capacity on two gcell edges. Both were traced to their cause and fixed in
the working build ``build/3x2`` (commits ``4a35f94`` and ``5536e01``), and
the three levels were signed off there with ``--record``.

The cover's spares
------------------

The spare grid chooses its pitch so that about as many windows hold logic
as it has clusters to place (23 in the cover). In the 45.36 um wide cover
the column count jumps between two and three as the pitch rounds, so the
search swung between 18 windows (pitch about 18 um, two columns) and 26 to
29 (three columns) and stopped after eight steps on 18. The search now
keeps the closest grid that had enough windows and takes its fullest 23
when it ends short. The grade's levels ended their search within range, so
they do not reach the new branch, and their layouts stayed byte for byte
(below).

::

   before   spares: grid pitch 15.8 um, 18 windows with logic
            spares: 28 clusters, 392 cells
   after    spares: grid pitch 17.2 um, 23 windows with logic
            spares: 33 clusters, 462 cells

The top's overflow
------------------

With the new cover the top's route ended one track over, at
(254.8, 178.4) um, just above the cover's north edge. To see how close the
rest of the die was, the routed database was routed again with 15% and
20% of every layer held back in place of the flow's 10%. The tracks over
then lay only at the two spots of run r21:

.. list-table::
   :header-rows: 1

   * - Layout
     - 10% reserve
     - 15%
     - 20%
     - Where, at 20%
   * - before
     - 1
     - 60
     - 313
     - north strip over the cover's west end, x = 230 to 260 um
   * - keep-out over the cover to 26 um east
     - 1
     - 23
     - 34
     - south first stage's east edge, configuration block
   * - and port buffers in their fences
     - 0
     - 15
     - 20
     - configuration block, x = 220 to 230 um

**Over the cover.** Counting the routed wires that cross x = 241 um in the
north strip over the cover gave 703 nets: 261 of the layer pipe, about
150 to the cover's paint and credit pins, and about 270 of the
configuration block itself (its logic, and the trees of its slot registers'
clock gates). The block's slot registers had followed the paint pins east,
and 5% to 95% of its registers lay between x = 176 and 285 um, so a third
of it stood over the cover in the 18 um strip. The soft keep-out that held
the strip free from 4 um west to 8 um east of the cover's corner now runs
to 26 um east, 9.5 um short of the third stage's fence. The registers now
lie between x = 160 and 232 um, and 479 nets cross x = 241 um, the layer
pipe's and the paint wires.

**At the first stages.** The south first stage's fence is 15.4 um wide at
the west pins. The port buffer that the route step gives each bus input is
placed at its pin and then legalized, and legalization put 371 of the 544
first-stage buffers at the fences' far edge, x = 16 to 17 um. Each of those
bits crossed its fence twice, from the pin to its buffer and back to its
hold cell and flop. A port buffer whose cells inside all stand in one fence
now joins that fence (``port_buffers_join_fences``), and all 544 stand at
x = 1 to 4 um. The routed wire segments crossing x = 14 um in the south
strip fell from 707 to 425.

Both fixes are derivative settings, so the grade's layouts do not change.
The overflow allowance of two tracks (``route_overflow_allowed``) is gone,
and the derivative's global route must end with none, as the grade's does.

::

   groute    congestion: 0 tracks over the adjusted capacity before repair
   groute    congestion: 0 tracks over the adjusted capacity after repair
   groute    congestion: 0 tracks over the adjusted capacity with the repeater spares
   droute    router violations: 0

Results
-------

Sign-off ran with ``--record`` on the new layouts (``make signoff-2.0
SIGNOFF_FLAGS=--record``, 29 minutes with flat timing and the own checks):

::

   SIGNOFF PASS sutri_bank_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sutri_cover_1100_3x2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sutri_pfu_1100_3x2: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat timing func SS: setup 20.6 ps, hold 24.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 196.7 ps, hold 7.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 172.6 ps, hold 24.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 196.7 ps, hold 7.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat

Every own check of the derivative passed (utilization, channels with the
slot and its aspect, pins, Vt, summed IR, layer pipe, latency, scan shift,
four-state reset).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r23, r24)
     - After
   * - cover spare clusters, cells
     - 28, 392 (1.75%)
     - 33, 462 (2.06%)
   * - cover utilization, setup / hold at sign-off
     - 58.33%, +31.9 / +10.0 ps
     - 58.35%, +34.7 / +7.75 ps
   * - top's global route, tracks over before / after repair
     - 2 / 2
     - 0 / 0
   * - top's setup / hold at sign-off
     - +28.1 / +10.2 ps
     - +28.1 / +10.0 ps
   * - flat timing ``func``: setup at SS / hold at FF
     - +13.8 / +9.0 ps
     - +20.6 / +7.7 ps
   * - ``clk`` mean at the top's registers, SS (flow), partition pins from it
     - 354.5 ps, up to +20.9 ps
     - 348.1 ps, up to +10.4 ps
   * - top's hold cells, on scan inputs
     - 3,629, 71
     - 3,723, 62
   * - top's spare clusters
     - 36 and 2 repeaters
     - 37 and 2 repeaters
   * - track usage M2 to M7, mean: configuration registers, counters
     - 26.4%, 27.2%
     - 22.7%, 27.1%
   * - track usage M2 to M7, mean: row channel's mouth, south and north bus turns
     - 30.8%, 27.9%, 12.6%
     - 31.2%, 25.5%, 9.2%
   * - summed IR drop, VDD / VSS: bank plus top, cover plus top
     - 2.209 / 2.162%, 1.977 / 1.970%
     - 2.209 / 2.162%, 1.960 / 1.911%
   * - unit power at TT
     - 253.23 mW
     - 253.10 mW

The clock figures of the earlier layout are from release run r24's
clock step; run r23's record quotes 373.7 ps and seven delay buffers from
a layout other than the one released.

The hold at FF is thinner than before. The worst flat hold path is the
cover's own, +7.75 ps in the cover's sign-off and +7.7 ps flat, so the
partition's hold is no worse in the top than alone. The reused bank's
budgets hold, with the worst flat slack across its ``bc_``, ``cov_`` and
``rst_n`` pins at +282.3, +348.0 and +246.5 ps for setup and +86.4, +68.4
and +71.2 ps for hold (``scripts/bank_budgets.py``, table in *Partition
budgets*).

Unchanged releases
------------------

The grade's bank, cover and top and release 1.3's changed top were built
again in the working build with the spare change in, and their DEF,
netlist and SPEF equalled run r20's, as listed in r24's record. The port
buffer change reaches the grade's route step only through its setting,
which the grade leaves unset. A fresh clone checked both releases again
(run r26).
