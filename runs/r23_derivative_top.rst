r23: closure of the 3:2 derivative's top
========================================

The derivative's top was laid out in ``build/3x2`` on the grade's bank and
the cover of run r22, with the settings of
``flow/sutri_pfu/derivative_3x2.tcl`` as run r21 left them (commit
``991f64e`` and the release commit). The layout repeats byte for byte at 4
and at 6 threads.

Closure
-------

::

   place     fence configuration: none; layer pipe fences 15.4 x 28.9 um (first), 9.6 x 28.9 um (second), 17.4 x 16.0 um (third)
   cts       clock: SS cfg_clk mean 384.2 ps, clk mean 373.7 ps, 7 delay buffers
   cts       scan chains 28 to 51: 4916 flops, steps between leaves 1610 before, 343 after
   groute    congestion: 2 tracks over the adjusted capacity before repair
   groute    congestion: 2 tracks over the adjusted capacity after repair
   droute    router violations: 0
   final     setup_wns_ps 24.8, hold_wns_ps 10.2 (flow's extraction)

The global route ends one track over capacity on two gcell edges, one at
the east edge of the south first stage (x = 14.3 um) and one in the north
strip over the cover (x = 246.8 um), with the 10% reserve and without it.
Detailed routing starts from up to two tracks over
(``route_overflow_allowed 2`` in the derivative's settings) and routes them
with no violation. The plan's target of a global route with no overflow is
missed by those two tracks. Run r21 shows that every change made to the
floorplan moved such a track rather than removing it, and that a layout
without the chain reorder below routed clean; that one is not used, since
the reorder is the fix for the scan hold cells.

Flat timing with both partitions' own parasitics (``make in-3x2
DO=flat-timing``):

::

   flat timing func SS: setup 13.8 ps, hold 29.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 197.6 ps, hold 9.0 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 174.3 ps, hold 29.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 197.6 ps, hold 9.0 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat

The reused bank
---------------

The bank's budgets hold unchanged; ``scripts/bank_budgets.py`` on release
1.3's flat timing (r20) and this one gives the worst paths across the
banks' pins, in ps (``func``; ``shift`` is the same at FF and 9,300 ps
and more at SS):

::

   pins           check       release 1.3  derivative  worst path in the derivative
   broadcast in   setup SS       +268.7     +253.3     u_hub.bc_e[60] to u_bank3/s0_e[1][23] at u_bank3/bc_e1[23]
   coverage out   setup SS       +246.7     +351.3     u_bank2/g_cov[0].half_bits[10] to u_cover/cov_bits_q[74] at u_bank2/cov_bits[10]
   reset in       setup SS       +272.9     +383.6     u_reset.partition_rst_n to u_bank2/g_cov[0].u_cov_gate.u_icg/ENA at u_bank2/rst_n
   broadcast in   hold FF        +107.8      +75.6     u_hub.bc_b[41] to u_bank2/s0_b[0][5] at u_bank2/bc_b0[5]
   coverage out   hold FF         +71.5      +78.3     u_bank1/g_cov[0].half_bits[30] to u_cover/cov_bits_q[62] at u_bank1/cov_bits[30]
   reset in       hold FF        +109.7      +60.3     u_reset.partition_rst_n to u_bank1/cov_pass_start at u_bank1/rst_n

Scan chains in clock-leaf order
-------------------------------

The chains are stitched after global placement, by clock net, and the tree
then splits each net's flops over many leaves. Once the tree is built, each
chain segment between lock-up latches now takes the flops of one leaf after
another (``order_chains_by_clock_leaf`` in ``flow/lib/chains.tcl``), and no
segment ends on a synchronizer's first stage. The steps between leaves fell
from 1,610 to 343. To compare, the same top was laid out with the reorder
switched off in a scratch copy (``scripts/hold_cells.py``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold cells
     - On scan inputs
   * - after the tree, chains by clock net
     - 1,969
     - 136
   * - after the tree, chains by clock leaf
     - 1,794
     - 28
   * - routed, chains by clock net
     - 3,909
     - 305
   * - routed, chains by clock leaf
     - 3,629
     - 71
   * - the grade's routed top (r17 and r20)
     - 2,998
     - 89

Of the 71 left, 28 were placed at the tree step and the rest by the repair
after global route, which the reorder does not see. The derivative's top
takes more hold cells in all than the grade's, because its clock arrives
about 33 ps later at the top's registers (373.7 against 340.9 ps at SS) and
every bus and fan input needs that much more delay.

Wire values against sign-off's extraction
-----------------------------------------

On release 1.3's changed top (r20) the flow's estimates read the wire
capacitance of the longest nets high against sign-off's SS extraction, 25%
at placement and 7% at global route, and the slew of the worst nets up to
1.38 times sign-off's; the flow's own extraction read the one long M4 wire
of r20 low (0.180 against 0.1917 ns), by its coarser resistor network
rather than by its values. The derivative's settings take per-layer values
and a placement value fitted to that extraction (``wire_layer_rc``,
``wire_signal_rc``, ``wire_clock_rc``). ``scripts/wire_model.tcl``
compares the estimates with sign-off's SS extraction of the derivative's
top on its 40 longest signal nets and the nets of its 20 worst setup paths
(277 nets), with the kit's values and with the fitted ones, as ratios of
the estimate to sign-off (median, with the lowest and highest):

.. list-table::
   :header-rows: 1

   * - Estimate, nets
     - Kit's values
     - Fitted values
   * - placement, 40 longest, capacitance
     - 1.169 (0.645 to 1.721)
     - 1.115 (0.645 to 1.642)
   * - placement, 40 longest, slew
     - 1.312 (0.816 to 2.341)
     - 1.208 (0.749 to 2.105)
   * - global route, 40 longest, capacitance
     - 1.078 (0.786 to 1.457)
     - 1.058 (0.775 to 1.297)
   * - global route, 40 longest, slew
     - 1.060 (0.647 to 1.569)
     - 1.001 (0.630 to 1.278)
   * - worst setup slack at SS, placement estimate
     - +10.7 ps
     - +13.6 ps
   * - worst setup slack at SS, global-route estimate
     - -0.3 ps
     - +9.6 ps
   * - worst setup slack at SS, the flow's extraction and sign-off's
     - +29.4 ps, +29.4 ps
     - (the same layout)

With the fitted values the global-route estimate reads the long nets' slew
as sign-off does and the slack 20 ps closer to it; the placement estimate
still reads long nets 12% high, because one value per um cannot fit short
and long nets at once, and it stays on the safe side. The flow's own
extraction agrees with sign-off on slack and to within 1.8% on the median
net. The figures were taken on the layout built with the fitted values;
the released builds of 1.0 to 1.3 keep the kit's values.
