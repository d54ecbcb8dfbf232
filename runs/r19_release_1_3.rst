r19: release 1.3, the spared base and its metal change
=====================================================

Release 1.3 is one ``make release RUN=r19`` in a fresh clone of commit
``2f2dbb2``, beside the specification's lock, with an empty ``build/``. It
built the grade's three levels from RTL to GDS and made the metal change
while the partitions were signed off, then signed off the base top and the
changed top side by side, all with ``--release``. The changed top's first
record rows came from a working run (commit ``42555fc``, only
``runs/signoff.csv``), which the clone took before its tops' sign-offs
began, because the sign-off command refuses ``--record`` in a release.

The layouts were byte for byte those of the working build of runs r17 and
r18: the DEF and netlist of each level, of the changed top, and the
change's edits.

Sign-off
--------

::

   SIGNOFF PASS sutri_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL sutri_pfu_1100_metal (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults

The changed top failed two checks:

::

   FAIL  electrical   13 of 19 items passed, 312 s
           fail slew/func/SS: 1 pins over; worst spare_015_ao22/B2 0.2675 ns (at most 0.2)
           fail slew/func/TT: 1 pins over; worst spare_015_ao22/B2 0.2237 ns (at most 0.2)
           fail slew/func/FF: 1 pins over; worst spare_015_ao22/B2 0.2042 ns (at most 0.2)
   FAIL  record       23 of 24 items passed, 0 s
           fail power_mw: 255.15, recorded as 36.816 (within 0.736)

The slew is at the far end of the change's long wire: the spare BUFx2
beside ``u_fan_queue.occupancy[6]`` drives 276 um, 253 um of it on M4, to
the AO22 among the configuration registers. A BUFx2 is the strongest cell
in a spare cluster, and no cluster stands between the west band and the
band east of the banks to take a repeater. The fixes are a repeater at a
free spare on the way (the counters' cluster ``spare_030`` at x = 245 um
would leave about 225 um, which estimates at about 0.19 ns), or the long
run on M6 or M7 for that net alone, which would change two to four masks
more. Neither was made in this session, and the item stands in
``signoff/pending``.

The record failure was a fault of the rows. The working run that wrote
them had ``--only`` without the ``levels`` check, so its power was the top's
own (36.8 mW) without the partitions. A run with ``--only power,levels``
in the working build could not find the partitions' runs on their GDS,
which the merge's fix had written again, and gave the same 36.8 mW. The row
was then recorded in the release clone, after the release's runs, where
the partitions' runs judged that GDS: ``power_mw=255.15``, now in
``runs/signoff.csv``. Every
other check of the changed top passed, ``frozen`` and ``goals`` among them:

::

   PASS  frozen       14 of 14 items passed
   PASS  goals        8 of 8 items passed
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

``faults`` is not applicable because the grade's configurations list no
fault entries. The wrong RTL patches of release 1.3 were run by hand
(*Sutri-PFU verification*, section "Release 1.3").

Flat timing, own checks and hand-off
------------------------------------

The make stopped at the changed top's failure, so the steps after it were
run in the same clone by their own targets: ``make in-1100 DO="-j 2
flat-timing flat-timing-metal"``, ``make handoff-1.3``, ``make -j 2
checks-1100 checks-metal-1100`` and the timing excerpts
(``runs/timing_excerpts_1_3.rst``).

::

   flat timing func SS: setup 30.2 ps, hold 29.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 189.7 ps, hold 9.0 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 161.4 ps, hold 29.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 189.7 ps, hold 9.0 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   utilization sutri_bank: 53.65%, target 54.0% within 2.0 points
   utilization sutri_cover: 57.41%, target 58.0% within 2.0 points
   channels: passed (build/1100/metal/final.odb)
   pins: every top pin on its planned edge (build/1100/metal/final.def)
   vt all levels: 16567 of 113933 cells SLVT, 14.5% (at most 35%)
   ir sutri_bank + sutri_pfu VDD: 2.209% (at most 3.0%)
   ir sutri_cover + sutri_pfu VDD: 1.987% (at most 3.0%)
   sutri_bank: scan shift passed, longest chain 382 flops
   sutri_cover: scan shift passed, longest chain 390 flops
   sutri_pfu: scan shift passed, longest chain 390 flops
   handoff: 45 files listed, 45 copied, 45 held, 0 faults

The flat timing of the base and of the changed top gave the same lines.
The layer pipe (three cycles), latency (11 cycles, 12 at 16 lanes) and
four-state reset checks passed on the changed RTL and the changed top's
netlists, as on the base's.

The 1.0 GHz releases
--------------------

With the spares, latches, metal stage and the GDS merge's fix in, the 1.0
GHz builds must still give release 1.0's and 1.1's layouts. In a fresh
clone of commit ``61b043b`` with an empty ``build/``, ``make layouts eco``
(526 s at three threads) gave DEF, netlist and SPEF of every 1.0 level and
of the ECO's top equal, byte for byte, to r14's:

::

   same sutri_bank/final.def 3d5f42f61180
   same sutri_bank/final.v d38d0d073e38
   same sutri_bank/final.spef 3dfd69786e56
   same sutri_cover/final.def ed196e6960bb
   same sutri_cover/final.v 53d67c6f4cff
   same sutri_cover/final.spef 131ddbc07981
   same sutri_pfu/final.def c495ae9b6ee8
   same sutri_pfu/final.v 6e8ced650aa8
   same sutri_pfu/final.spef 192db2c45782
   same eco/final.def c92bfe2b1910
   same eco/final.v 237829ab814b
   same eco/final.spef d034edb3bd85

The commits after ``61b043b`` change no script that a 1.0 GHz build runs.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r16)
     - Release 1.3 (r19)
   * - setup at SS, bank / cover / top (ps)
     - +34.4 / +34.7 / +22.7
     - +35.2 / +42.3 / +36.2 (base and changed top)
   * - hold at FF, bank / cover / top (ps)
     - +9.0 / +9.5 / +10.0
     - +8.7 / +9.7 / +9.2
   * - flat, func setup SS / hold FF (ps)
     - +20.7 / +9.1
     - +30.2 / +9.0
   * - top clock insertion at SS, ``clk`` / ``cfg_clk`` (ps)
     - 336.4 / 340.8
     - 323.2 / 343.1
   * - unit power (mW)
     - 255.47
     - 255.15
   * - top drop, VDD (% of 2%); bank plus top (% of 3%)
     - 1.581; 2.196
     - 1.580; 2.209
   * - SLVT, all levels
     - 11.8%
     - 14.5%
   * - spare cells in the unit
     - 0
     - 1,876, 3 used by the change
   * - top hold cells, on scan inputs
     - 4,443, 282
     - 2,998, 89
   * - hand-off files
     - 45 of 45
     - 45 of 45

Release 1.3 is therefore not signed off: the base levels pass at the
release bars, and the changed top misses one electrical item, which
``signoff/pending`` lists. Not checked here: a second metal change on the
same base, the views in a chip, and DRC beyond the command's sample of
windows.
