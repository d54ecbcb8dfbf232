Partition budgets
=================

Every input and output of ``sutri_bank`` and ``sutri_cover`` is registered
inside the partition, so each crossing between partitions, or between a
partition and the top, is one register-to-register path of 1.0 ns. We split
that cycle three ways. The source partition gets its clock-to-output and the
route to its pin, the top gets the wire and repeaters between the pins, and
the sink partition gets the route from its pin to its register and the setup
time. The partition's share is what its SDC leaves it, so each partition
closes its ports on its own. Port delays count from the mean clock arrival at
the partition's registers (``at_mean_arrival``), so the budgets hold whatever
insertion delay the two trees end up with.

Figures used
------------

The delays below are from the kit's SS Liberty (LVT, 0.63 V, 100 C) and FF
Liberty for the minimum values. Wires are taken on M4 at 0.020 kOhm and
0.19 fF per um, so a 60 um segment between repeaters is 1.2 kOhm and
11.4 fF and adds about 5 ps.

.. list-table::
   :header-rows: 1

   * - Element
     - SS
     - FF
   * - SDFHx1 clock to QN, 4 fF load
     - 77 ps
     - 38 ps
   * - SDFHx1 setup
     - 37 ps
     - 16 ps
   * - BUFx4 repeater driving 60 um (12 fF)
     - 55 ps
     - 27 ps

Distances come from the floorplan of the architecture, with the outlines
below. The four banks meet at the crossing of the plain channels, and each
bank's ``bc_`` and ``cov_`` pins lie within about 30 um of its inner corner.
Coverage leaves the crossing eastward past the eastern bank (92.9 um) and one
12 um channel to the cover's west edge, about 105 um. The walker sits in the
west band, so the credit and paint nets cross about 300 um of die.

Derivation
----------

For an input, the top's part is the clock-to-output of its register plus its
repeaters and wire. For an output it is the repeaters and wire plus the
capture register's setup, or the sink partition's whole budget where the
sink is another partition. We give the top two to three times its estimate,
because its repeaters sit where the channels have room, not where the
estimate puts them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top path
     - Top estimate
     - Max delay
     - Min delay
   * - bank ``bc_*``, ``bank_id``
     - hub register at the crossing, one branch buffer, up to 40 um; or hub at
       the channel's west mouth, two more repeaters
     - 137 ps at the crossing, 257 ps from the mouth
     - 300 ps in
     - 30 ps in
   * - bank ``cov_*``
     - one repeater, 105 um, then the cover's 400 ps share
     - 65 ps
     - 600 ps out
     - 0 ps out
   * - cover ``cov0_*`` to ``cov3_*``
     - the bank's 400 ps share, one repeater, 105 um
     - 65 ps
     - 600 ps in
     - 30 ps in
   * - cover ``pnt_*``
     - walker or config register, five repeaters, 300 um
     - 377 ps
     - 500 ps in
     - 30 ps in
   * - cover ``crd_*``
     - five repeaters, 300 um, walker setup
     - 337 ps
     - 500 ps out
     - 0 ps out
   * - cover ``pix_*``
     - one buffer to the die's east pins, then the 450 ps outside
     - 505 ps
     - 550 ps both ways
     - 30 ps in, 0 ps out
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - top register or pin, tree over about 200 um with four repeaters
     - 317 ps
     - 400 ps in
     - 30 ps in
   * - ``scan_in``, ``scan_out``
     - chain ends at the top's scan pins, up to 170 um
     - 300 ps
     - 500 ps both ways
     - 30 ps in, 0 ps out

The bank-to-cover path shows how the shares add up. The bank gets
1000 - 600 = 400 ps for its S3 register and the route to its pin, the top
gets 200 ps for a 65 ps estimate, and the cover gets 1000 - 600 = 400 ps from
its pin to its input register. Both partitions lose the 30 ps setup
uncertainty from their share.

The minimum input delay is the fastest top path at FF (38 + 27 = 65 ps for
the broadcast) less up to 35 ps of clock skew between the top's tree and the
partition's. An output's minimum of 0 ps is safe, because the receiving
register's hold time plus 8 ps of uncertainty is below the top's fastest
repeater. Drivers are the BUFx4 repeater. Loads are 12 fF where a 60 um
segment starts at the pin (``cov_*``, ``crd_*``) and 4 fF for a short stub
and one buffer.

The top's own scan pins have 200 ps outside, because the tester's chain
registers are taken to sit at the pins. A chain end in the cover then has
1000 - 500 = 500 ps inside the partition and 300 ps for the top's route to
the north pins, where a 400 ps budget at both levels had left the top no
time at all (the first top placement missed by 94 ps on the cover's chains).

``scan_en`` and ``test_mode`` are timed at 1.0 ns in the flow's constraints,
which leave them free so that the layout sees and repairs shift paths. In the
sign-off modes they are held by case analysis, and shift runs at 10 ns.

The 1.1 GHz grade
-----------------

The grade keeps the outlines, the pin positions and the distances above, so
every top estimate in the derivation is unchanged, and the cycle is 909 ps.
We keep each outside delay at its 1.0 GHz value, because the top's part of
each crossing is made of the same wires and repeaters. The 91 ps then come
out of the partitions' shares, which every partition's port path can afford,
since each one is a register and a short route at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max delay
     - Partition's share at 1.0 GHz
     - Partition's share at 0.909 ns
     - Worst partition slack at 0.909 ns
   * - bank ``bc_*``, ``bank_id``
     - 300 ps in
     - 700 ps
     - 609 ps
     - +343.5 ps (``bc_valid``)
   * - bank ``cov_*``
     - 600 ps out
     - 400 ps
     - 309 ps
     - +78.8 ps (``cov_bits``)
   * - cover ``cov0_*`` to ``cov3_*``
     - 600 ps in
     - 400 ps
     - 309 ps
     - +60.9 ps (``cov0_valid``)
   * - cover ``pnt_*``
     - 500 ps in
     - 500 ps
     - 409 ps
     - +154.8 ps (``pnt_load``)
   * - cover ``crd_*``
     - 500 ps out
     - 500 ps
     - 409 ps
     - +184.7 ps (``crd_return``)
   * - cover ``pix_*``
     - 550 ps both ways
     - 450 ps
     - 359 ps
     - +66.8 ps (``pix_ready``)
   * - ``rst_n``
     - 400 ps in
     - 600 ps
     - 509 ps
     - +101.3 ps (bank), +94.8 ps (cover)
   * - ``scan_in``, ``scan_out``
     - 500 ps both ways
     - 500 ps
     - 409 ps
     - +125.0 ps (cover ``scan_out``)

The shares are the cycle less the outside delay, before the 30 ps of setup
uncertainty. The slacks are each partition's worst setup slack through a
port group at SS in mode func, with its own constraints on its routed
layout and extracted parasitics, from the partition part of the grade's flat
timing (``build/1100/flat/*_func_SS.ports``, build of commit ``94afc31``).
The minimum delays and the loads stay as above, since hold does not depend
on the period. Flat timing of the grade's assembled top then checks the same
crossings with both sides' real paths.

The 3:2 derivative
------------------

The derivative reuses the grade's bank with its budgets as they stand, so
the new top must meet the bank's ``bc_``, ``cov_`` and ``rst_n`` budgets
unchanged. The cover is laid out again, and its budgets are derived anew
from the derivative's distances (*Sutri-PFU top floorplan*, section "The
3:2 derivative"). The top's own port budgets are the grade's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top path in the grade
     - Top path in the derivative
     - Top estimate
     - Max delay
   * - cover ``cov0_*`` to ``cov3_*``
     - crossing to the cover's west edge, 105 um
     - crossing along the row channel to the middle of the cover's west
       edge, 105 to 117 um
     - 65 to 70 ps
     - 600 ps in
   * - cover ``pnt_*``
     - walker 300 um, config registers beside the cover
     - walker in the west band to the west end of the cover's north edge,
       about 295 um; configuration block 10 to 60 um
     - 377 ps
     - 500 ps in
   * - cover ``crd_*``
     - 300 um to the walker
     - about 295 um to the walker
     - 337 ps
     - 500 ps out
   * - cover ``pix_*``
     - one buffer to the east pins, 8.6 um
     - the same, straight across the 8.6 um east band
     - 505 ps with the 450 ps outside
     - 550 ps both ways
   * - cover ``rst_n``, ``scan_en``, ``test_mode``
     - tree over about 200 um
     - tree over about 230 um from the west band
     - 330 ps
     - 400 ps in
   * - cover ``scan_in``, ``scan_out``
     - up to 170 um to the north pins
     - up to 340 um from the cover's south edge to the north pins over the
       west band
     - 300 ps for the top's route at about 330 ps
     - 500 ps both ways

No top path in the derivative is longer than the grade's estimate allowed
for, except the cover's scan chain ends, whose route to the top's scan pins
over the west band doubles. Their budget stays at 500 ps, because in
``func`` they are timed only with ``scan_en`` free in the flow's
constraints, and flat timing with both sides' real paths closes them: the
paths into the cover's scan inputs keep 131 ps or more in the derivative's
flat timing at SS (run r25). So the cover's budgets keep the grade's values, and their
minimum delays, drivers and loads too. The cover closes them alone in its
own sign-off, and flat timing of the assembled derivative checks every
crossing with both sides' real paths.

The bank's budgets hold in the derivative unchanged. Flat timing gives the
worst paths across the banks' pins (``scripts/bank_budgets.py``, release
1.3's run r20 against the derivative's run r25):

.. list-table::
   :header-rows: 1

   * - Bank pins
     - Check
     - Release 1.3 (ps)
     - Derivative (ps)
   * - ``bc_*`` in
     - setup, ``func``, SS
     - +268.7
     - +282.3
   * - ``cov_*`` out
     - setup, ``func``, SS
     - +246.7
     - +348.0
   * - ``rst_n`` in
     - setup, ``func``, SS
     - +272.9
     - +246.5
   * - ``bc_*`` in
     - hold, FF
     - +107.8
     - +86.4
   * - ``cov_*`` out
     - hold, FF
     - +71.5
     - +68.4
   * - ``rst_n`` in
     - hold, FF
     - +109.7
     - +71.2

The reset's worst path, to bank 2's clock gates, has 26 ps less setup
slack than in release 1.3, and hold margins move by up to 38 ps with the
new tree and routes, but every group keeps at least 68 ps of hold and
246 ps of setup.

Outlines
--------

The outlines follow from the synthesized area of run r01, the scan flops
that replace the plain ones (SDFHx1 is 0.0875 um2 larger than DFFHQNx1), 15%
growth to the routed layout, and the utilization target at the routed layout, counted as
cells, taps and macros over the core. Both dies are multiples of 0.432 um
wide and 2.16 um high, so that rows, M4 tracks and the macros' pins line up
in every mirrored copy, and the core sits 1.08 um inside the die.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sutri_bank``
     - ``sutri_cover``
   * - synthesized cells
     - 1297.9 um2, 1511 flops
     - 3226.6 um2, 4646 flops
   * - with scan flops
     - 1430.1 um2
     - 3633.2 um2
   * - routed estimate, plus 15%
     - 1644.6 um2
     - 4178.1 um2
   * - taps
     - 32 um2
     - 32 um2
   * - macros
     - 1123.6 um2 (four 128x64)
     -
   * - target utilization
     - 54%
     - 58%
   * - core needed
     - 5186 um2
     - 7259 um2
   * - first die, core
     - 92.88 x 60.48 um, 90.72 x 58.32 um (5290.8 um2)
     - 83.376 x 92.88 um, 81.216 x 90.72 um (7367.9 um2)
   * - estimated routed utilization
     - 52.9%
     - 57.1%

The bank came out smaller than the first estimate of 104 x 70 um and the
cover larger than its 62 x 70 um. The bank holds about 9,200 cells instead
of 20,000, and the cover's gradient multipliers make it half again the
estimate, so the top's floorplan was redrawn from these outlines.

In the bank, the four count macros stand against the north edge as two
pairs. Macros 0 and 2 are mirrored so that their pins face east, toward
macros 1 and 3, and each pair has 17.3 um of logic between its pin edges.
Every macro has a 2.16 um halo that holds no rows and no cells.

The cover's first outline (83.376 x 92.88 um) routed at 54.6%, below its
58% target, because the paint pipeline's cells came out smaller than the
synthesized area plus 15% suggested. The routed cells, taps and fill-free
area (4,021 um2) over 58% give a core of 6,933 um2, so the core was cut to
84.24 um high (39 steps of the 2.16 um grid, 312 cell rows) and the cover
now routes at 58.9%. The bank routes at
52.1%, inside its 54% +-2 band, and keeps its outline.

Power
-----

Each level's power is taken over the window of the workload run in which it
works hardest (*Sutri-PFU specification*, section "Power windows"). The table
gives every level at both windows, from the sign-off power runs of r10 at TT
in mode func. The release run r11 gave the same power at the windows taken,
and the drops in the last column are from r11. The top's own logic is the top's figure less the partitions'
and the queue macros' power. The register files' power is the
specification's figure per macro, and glitches are not counted, so every
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Stencil burst
     - Cover section
     - Window taken
     - Static drop, VDD / VSS
   * - ``sutri_bank``, each of four
     - 47.27 mW
     - 43.35 mW
     - stencil burst
     - 0.80% / 0.60% of 1%
   * - ``sutri_cover``
     - 0.28 mW
     - 8.68 mW
     - cover section
     - 0.32% / 0.31% of 1%
   * - top's own logic
     - 16.05 mW
     - 14.82 mW
     - stencil burst
     -
   * - ``sutri_pfu``, partitions at their own windows
     - 230.81 mW
     -
     -
     - 1.93% / 1.90% of 2%

The banks' power is mostly their register files (about 42 mW of the 47). A
bank in the cover section reads and clears one block in four cycles, and
the cover in the stencil burst sees only the clock, so the window that a
level does not take gives it less power in both cases. Added to the top's
worst drop, the bank's gives 2.73% on VDD and 2.51% on VSS against the 3%
per rail.

Release 2.1
~~~~~~~~~~~

Release 2.1 gates the register files' clocks and keeps every port budget
of release 2.0 at the bank and the cover. Flat timing of release run r32
met them all, with the worst paths through the gated bank's ``bc_``,
``cov_`` and reset pins at setup +273.8, +351.5 and +354.3 ps and hold
+98.5, +59.2 and +55.8 ps, against release 2.0's +282.3, +348.0 and
+246.5 ps and +86.4, +68.4 and +71.2 ps (``scripts/bank_budgets.py``).

The power goals of release 2.1 are at the same windows of the same
workload, with the bank at most 47.0 mW and the unit at most 228.0 mW
(run r31 gives the other windows):

.. list-table::
   :header-rows: 1

   * - Level
     - Window taken
     - Release 2.0
     - Release 2.1
     - Goal
   * - ``sutri_bank``, each of four
     - stencil burst
     - 52.20 mW
     - 39.12 mW
     - <= 47.0 mW
   * - ``sutri_cover`` (reused)
     - cover section
     - 9.74 mW
     - 9.74 mW
     -
   * - top's own logic
     - stencil burst
     - 34.55 mW
     - 23.08 mW
     -
   * - ``sutri_pfu``, partitions at their own windows
     -
     - 253.10 mW
     - 189.30 mW
     - <= 228.0 mW

The bank saves 12.6 mW in its four register files, whose clocks now pulse
only for the 46% of row slots that hold a covered lane, and the top saves
most of the queue macros' clock power. Each figure rests on the register
files' typical-only views and on the locked analysis figures for the
macros (5.5 mW and 3.3 mW a macro, in both releases), and is an estimate.
