r15: closure of the 1.1 GHz grade
=================================

The grade builds release 1.1's function again at a ``clk`` period of
0.909 ns (*Sutri-PFU specification*, section "The 1.1 GHz grade (release
1.2)"). This run covers the working build in ``build/1100/``, from the first
layout with the 1.0 GHz scripts to the configuration that was signed off.
Every layout below went from synthesis to GDS in about four minutes for the
three levels. Slack is the flow's own, at SS for setup and FF for hold, on
the final extracted layout unless the row says otherwise.

First layout with the 1.0 GHz scripts
-------------------------------------

Commit ``f574e7b`` only moved the periods into
``constraints/clock_periods.sdc`` and built the grade in its own folder.
Synthesis at 0.909 ns gave the bank 9,742 cells (9,181 at 1.0 GHz), and both
partitions closed at once:

::

   sutri_bank   setup_wns_ps_SS 28.3  hold_wns_ps_FF 9.5   cells 11761
   sutri_cover  setup_wns_ps_SS 31.1  hold_wns_ps_FF 7.3   cells 25599

The bank's worst path at 1.0 GHz (``s0_a[0][3]`` to
``g_edge[0].u_edge.column_term[5][25]``) had 34.2 ps to spare in the same
report. At 0.909 ns synthesis and repair worked to the shorter clock, with
4% more cells, and no Vt, skew or RTL change was needed in a partition. The
share of SLVT cells stayed far under the cap (bank 15.8%, cover 12.4%).

The top closed its clock tree at +31.5 ps and stopped at global route:

::

   congestion: 1 tracks over the adjusted capacity after repair
   Error: route.tcl, 97 global route: 1 tracks over capacity after repair
   comment: capacity:31 usage:32 congestion:1
   bbox = (2.2800, 14.8200) - (2.8500, 15.3900)

Scan hold
---------

Counting the cells that hold repair added (``scripts/hold_cells.py`` on the
final netlists) showed where the hold cells of 1.0 GHz came from. In the
cover, 2,378 of its 3,027 hold cells delayed nothing but a flop's scan
input. The chains ran in a serpentine by location, so a shift step often
went from a flop under a clock gate to a neighbour on the free clock, up to
25 ps apart at a leaf. In one such step at FF, the launch clock reached
``u_paint.valid[7]`` at 101.4 ps through four buffers, the capture clock
reached ``u_output.out_last`` at 125.2 ps through the gate
``u_output.u_out_gate``, and the step missed hold by 6.0 ps before repair.

``flow/lib/chains.tcl`` gained ``order_by_clock_net``: with ``scan_order
clock_net`` (the grade's setting) each chain takes the flops of one clock net
after another, each net's flops in the serpentine order, so a chain crosses
between branches only where one net's flops end. The table gives the final
netlists of the 1.0 GHz build (the same as r14's) and of the grade as
signed off (commit ``94afc31``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, 1.0 GHz
     - Hold cells, 1.0 GHz
     - of them on scan inputs
     - Cells, 1.1 GHz
     - Hold cells, 1.1 GHz
     - of them on scan inputs
   * - ``sutri_bank``
     - 11,243
     - 835
     - 164
     - 11,581
     - 606
     - 17
   * - ``sutri_cover``
     - 25,630
     - 3,027
     - 2,378
     - 23,897
     - 911
     - 37
   * - ``sutri_pfu``
     - 40,908
     - 4,660
     - 1,560
     - 42,491
     - 4,443
     - 282

Cells are counted without taps and fill. The top's remaining hold cells are
mostly on its inputs: every compositor and fan input has a minimum delay of
0 ps from the clock's mean arrival, and its first register is clocked a few
ps after that mean, so each of some 670 inputs takes a few delay cells. That
is set by the port budgets, not by scan, and stays as at 1.0 GHz.

The top's route
---------------

Each change of the top or of the partitions' views moved the top's global
route by a track or two somewhere, so each cause below was found in the
congestion report of one route, and each fix was kept only if it also
explained the spot.

1. The first route ran out in the first gcell column of the south strip,
   just below bank 2, where the compositor wires from the west pins beside
   the bank turn down into the strip. The stage 1 flops and their hold cells
   fill that column. A wider stage 1 fence (fill 0.40 for 0.45) made it
   worse (7 tracks over before repair and 3 after) and was taken back. Cells
   are now kept out of the first 0.54 um after the end caps for 4.32 um at
   the top of the south strip and the bottom of the north strip
   (``bus_turn_keepout``). The top then routed with no overflow, +19.8 ps
   setup and +8.3 ps hold.

2. At 1.0 GHz the top's static drop was 1.93% of its 2%, and run r13 showed
   11 to 12 mV of the 13.5 mV in the banks' own M6 pins, between the vias of
   two of the top's M7 straps 5.4 um apart. With 10% more power that would
   be about 2.1%. Six layouts doubled the M7 straps over the partitions,
   through a grid for each partition instance (with and without its halo,
   over its pins, over the banks only) or at 2.7 um over the whole die. The
   straps came out as planned, but every one of these layouts left one to
   nine tracks over, at the row channel's west mouth beside bank 2's
   corner, in the west band, or in the south strip.

3. The grade then took the other half of the same path: the bank's M6
   supply straps, which are its supply pins, went from 0.288 to 0.576 um
   (``supply_pin_width``). With the new bank views and the top's 1.0 GHz
   grid, the top's route still left one track over at the row channel's
   west mouth:

   ::

      comment: capacity:7 usage:8 congestion:1
      bbox = (35.3400, 78.0900) - (35.9100, 78.6600)

   That gcell lies mostly inside bank 2's outline, so only a few tracks
   cross it. Two hundred rounds of rip-up in place of fifty gave the same
   route. The nets through it ran between edge setup cells in the west band
   and edge setup and walker cells that global placement had put into the
   row channel: 162 edge setup cells, 79 walker cells and 705 unnamed gates
   stood in the channel, which the plan meant for repeaters. The channels
   are now held to 25% during global placement (``channel_max_density``),
   and the caps are removed before legalization, which would count the
   channels' taps as cells under a blockage. The top routed with no overflow
   before or after repair: +1.7 ps setup and +2.0 ps hold at global route,
   +17.9 ps and +9.7 ps after detailed routing.

4. One more layout with the doubled M7 straps over the partitions and the
   channel cap left one track over in the south strip at x = 323 um, so the
   wider bank pins stayed.

Flat timing of the grade on that build, with every level's extracted
parasitics:

::

   flat timing func FF: setup 190.3 ps, hold 9.1 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func SS: setup 20.7 ps, hold 18.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 190.3 ps, hold 9.1 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 161.4 ps, hold 18.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat

Sign-off in the working build
-----------------------------

Both partitions passed their first whole sign-off (``signoff run
signoff/sutri_bank_1100.toml``, and the cover's, side by side):

::

   SIGNOFF PASS sutri_bank_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sutri_cover_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The first run of each had ended in FAIL on ``record`` alone, since
``runs/signoff.csv`` had no rows for the grade; the runs above used
``--record`` and wrote them. The top's first sign-off failed two checks:

::

   ERROR ir           0 of 1 items passed
           error run: the workload's power is not known (period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 0.909 ns; pass the bench that period in power.workload)
   FAIL  power        3 of 4 items passed

The bench takes its clock period from ``+period_ns``, so every grade
configuration now runs the workload with ``+period_ns=0.909``, and the
partitions were signed off again with it (same figures, bank 52.11 mW). The
second sign-off of the top failed ``gatesim``:

::

   FAIL  gatesim      20 of 22 items passed
           fail synth/test=commit: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at cycle 770: read 024 answered 00, want 10

``signoff/sutri_pfu_1100.toml`` had been made from the 1.0 top's
configuration and still named the 1.0 design description, so the netlist
runs took the 1.0 bench, for which 0x024 is unlisted and must answer
SLVERR. The configuration now names ``designs/sutri_pfu_1100.json``, the
patched RTL and bench.

The third sign-off of the top passed, and wrote the grade's figures into
``runs/signoff.csv``, which the release run compares with:

::

   SIGNOFF PASS sutri_pfu_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before and after
----------------

Sign-off figures. Release 1.1's are from run r14 (``sutri_bank``,
``sutri_cover`` and ``sutri_pfu_eco``), the grade's from this run's
passing sign-offs of commit ``94afc31`` with the workload at 0.909 ns.
Setup is at SS, hold at FF, power at TT over each level's window, drop on
the worse rail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 at 1.0 GHz (r14)
     - Grade at 1.1 GHz
   * - bank setup / hold (ps)
     - +41.0 / +9.9
     - +34.4 / +9.0
   * - cover setup / hold (ps)
     - +63.7 / +7.7
     - +34.7 / +9.5
   * - top setup / hold (ps)
     - +43.2 / +9.5
     - +22.7 / +10.0
   * - bank power, each (mW)
     - 47.26
     - 52.11
   * - cover power (mW)
     - 8.68
     - 9.52
   * - unit power (mW)
     - 230.89
     - 255.47
   * - bank drop (% of 1%)
     - 0.800
     - 0.672
   * - cover drop (% of 1%)
     - 0.325
     - 0.417
   * - top drop (% of 2%)
     - 1.926
     - 1.581
   * - bank plus top, per rail (% of 3%)
     - 2.726
     - 2.196
   * - top clock latency at SS (ps)
     - 358.5
     - 340.8
   * - utilization, bank / cover
     - 52.1% / 58.9%
     - 53.2% / 56.8%

The unit draws 10.6% more power, yet the top's drop fell by a sixth: the
banks' wider pins took out most of what lay in them, and the bank's own drop
fell with them. The summed drops are from ``make in-1100 DO=check-ir`` on
these reports. Flat timing and the own checks of the grade are recorded
with the release run r16.
