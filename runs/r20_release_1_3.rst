r20: release 1.3 with a repeater on the change's long wire
=========================================================

Release 1.3 is one ``make release RUN=r20`` in a fresh clone of commit
``a08c60e``, beside the specification's lock, with an empty ``build/``. It
built the grade's three levels from RTL to GDS, made the metal change,
signed off the two partitions and then the base top and the changed top
side by side, all with ``--release``, and wrote the hand-off and the timing
excerpts. The make ended with status 0 after 36 minutes on 15 cores.

Cause and fix
-------------

Release run r19 failed the changed top on one electrical item. The change
brings ``u_fan_queue.occupancy[6]`` from the west band to an AO22 among the
configuration registers, 276 um away, and a spare ``BUFx2`` beside the flop
drove that whole wire:

::

   fail slew/func/SS: 1 pins over; worst spare_015_ao22/B2 0.2675 ns (at most 0.2)

The ``BUFx2`` already gave 197 ps of slew at its own output with 29 fF of
load, so a wider layer would not have been enough, and no spare cluster
stood between the two bands to take a repeater. The top now gets one
more cluster in each strip, above and below the column channel, with a
``BUFx6f`` in place of the flop (``add_repeater_spares`` in
``flow/lib/spares.tcl``, called from the top's route step). They go in
after global route and repair, with every other cell locked while they
are legalized, so that the placement, tree and repair of the base stay as
they were. Added at placement instead, the clusters moved repair's
buffers and left 5 and then 2 tracks of global route over capacity, in
trial layouts of the working build that have no record of their own.

The metal search (``flow/metal/spare_patch.py``) now repeats a buffered
wire longer than 160 um at the free spare buffer within that length that
is nearest its end, the strongest first. The fix for ``rdata[2]`` became:

::

   fix u_config.s_axi_rdata[2]$_SDFF_PP0_/D enters at _30276_/B: spare_015_ao22:AO22x1_ASAP7_75t_L(A1=_17020_, A2=_17092_, B1=_17092_, B2=spare_038_repeat:buf(spare_037_buf:buf(_04764_)))
   spare spare_038_repeat BUFx6f_ASAP7_75t_L 135.7 um from a repeater toward spare_015_ao22
   reroute bound 15 = 4 spares + 4 clusters + 5 spare inputs on existing nets + 2 entry pins; 13 nets are rerouted

A ``BUFx2`` as the repeater was tried first in the working build and
still gave 0.207 ns at ``spare_015_ao22/B2`` in the flow's own extraction,
so the strip clusters carry the ``BUFx6f``. The configuration's
``nets_rerouted`` goal went from 13 to the new bound of 15 before the
release.

With the repeater the base still routed with no overflow (0 tracks over
capacity after repair and after the strip clusters) and 0 router
violations, and the change touched M1 to M5 and V1 to V4 only.

Sign-off
--------

::

   SIGNOFF PASS sutri_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sutri_pfu_1100_metal: 31 passed; not applicable: antenna, rebuilt, faults

   PASS  electrical   19 of 19 items passed, 179 s
           slew/func/SS: 0 pins over; worst spare_038_repeat/A 0.1917 ns (at most 0.2)
           slew/func/TT: 0 pins over; worst spare_038_repeat/A 0.1481 ns (at most 0.2)
           slew/func/FF: 0 pins over; worst spare_038_repeat/A 0.1282 ns (at most 0.2)
   PASS  goals        8 of 8 items passed
           cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13
   PASS  record       24 of 24 items passed

The worst slew is now at the repeater's input, at the end of the 135 um
from ``spare_037_buf``, with 8 ps to spare at SS. ``spare_015_ao22/B2``
reads 0.107 ns in the flow's extraction. The record rows of r19 held for
every figure of the changed top, power included (255.15 mW), so no row was
written again. ``faults`` is not applicable because the grade's
configurations list no fault entries, as in r19.

Flat timing, own checks and hand-off
------------------------------------

::

   flat timing func SS: setup 30.2 ps, hold 29.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 188.3 ps, hold 9.0 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 157.7 ps, hold 29.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 188.3 ps, hold 9.0 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   vt all levels: 16567 of 113961 cells SLVT, 14.5% (at most 35%)
   ir sutri_bank + sutri_pfu VDD: 2.209% (at most 3.0%)
   sutri_pfu: scan shift passed, longest chain 390 flops
   handoff: 45 files listed, 45 copied, 45 held, 0 faults

The base and the changed top gave the same flat timing lines. The layer
pipe, latency and four-state reset checks passed on both. The layouts of
the clone were byte for byte those of the working build in which the
repeater was developed (DEF, netlist and SPEF of the base top and the
changed top, DEF and netlist of the partitions).

The spare map (``make in-1100 DO=spare-map``, working build of the same
commit) counts 40 clusters and 560 spare cells at the top (59.2 um2) and
1,904 in the unit, 4 of them used. ``scripts/track_usage.py`` on the base
top gave M2 and M3 track usage within 1.5 points of run r17's figures in
every region that it measures.

The 1.0 GHz releases
--------------------

In a fresh clone of commit ``7362bd5`` with an empty ``build/``, ``make
THREADS=3 layouts eco`` (3 minutes 52 seconds) gave DEF, netlist and SPEF
of every 1.0 level and of release 1.1's ECO top equal, byte for byte, to
run r14's (the digests listed in ``r19_release_1_3.rst``). The top's route
step was then given one procedure for its two incremental routes (commit
``364f265``); with it the same clone gave the same twelve files again (2
minutes 10 seconds, partitions reused), and the working build gave the
grade's base and changed top byte for byte as in the release clone.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release run r19
     - Release run r20
   * - changed top, worst slew at SS (ns)
     - 0.2675, ``spare_015_ao22/B2`` (failed)
     - 0.1917, ``spare_038_repeat/A``
   * - spares used by the change; nets rerouted (goal)
     - 3; 11 (13)
     - 4; 13 (15)
   * - setup at SS, bank / cover / top (ps)
     - +35.2 / +42.3 / +36.2
     - +35.2 / +42.3 / +35.7
   * - hold at FF, bank / cover / top (ps)
     - +8.7 / +9.7 / +9.2
     - +8.7 / +9.7 / +9.2
   * - flat, func setup SS / hold FF (ps)
     - +30.2 / +9.0
     - +30.2 / +9.0
   * - flat, shift setup SS (ps)
     - +161.4
     - +157.7
   * - top clock insertion at SS, ``clk`` / ``cfg_clk`` (ps)
     - 323.2 / 343.1
     - 323.3 / 342.9
   * - unit power (mW)
     - 255.15
     - 255.15
   * - spare cells in the unit, top clusters
     - 1,876, 38
     - 1,904, 40
   * - cells of all levels
     - 113,933
     - 113,961

Release 1.3 is signed off. Not checked here: a second metal change on the
same base (the south strip's ``spare_039_repeat`` is free for one), the
views in a chip, and DRC beyond the command's sample of windows.
