r26: release 2.0 with the spares and overflow fixed
===================================================

``make release RUN=r26`` ran in a fresh clone of commit ``0446e47`` beside
the locked limits, with an empty ``build/``, and took 33 minutes. It built
the grade's bank in ``build/1100`` and the derivative's cover and top in
``build/3x2``, signed off the bank and the cover side by side and then the
top, all with ``--release``, ran flat timing and the own checks, filled the
hand-off and wrote ``runs/timing_excerpts_2_0.rst``. Its layouts are byte
for byte those of run r25 (top DEF ``f3c0d392``, cover ``3500bb46``, bank
``e3fb2e66``, the bank equal to release 1.3's).

::

   SIGNOFF PASS sutri_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100_3x2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100_3x2: 31 passed; not applicable: frozen, antenna, rebuilt
   flat timing func SS: setup 20.6 ps, hold 24.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 196.7 ps, hold 7.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 172.6 ps, hold 24.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 196.7 ps, hold 7.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   ir sutri_bank + sutri_pfu VDD: 2.209% (at most 3.0%)
   ir sutri_cover + sutri_pfu VDD: 1.960% (at most 3.0%)
   vt all levels: 16455 of 109446 cells SLVT, 15.0% (at most 35%)
   sutri_pfu: scan shift passed, longest chain 390 flops
   handoff: 45 files listed, 45 copied, 45 held, 0 faults

Every own check passed: utilization of the bank (53.65%) and the cover
(58.35%), channels with the slot and its aspect, pins, Vt, summed IR, the
layer pipe on RTL and netlist, latency at 32 and 16 lanes, scan shift of
every chain at every level, and the four-state reset on RTL, partitions
and netlist. The top's sign-off figures are those of run r25: setup
+28.1 ps at SS, hold +10.0 ps at FF, drop 1.581%, unit power 253.10 mW,
and the die goals, levels and the fault entry ``die_off_slot`` passed.

The derivative against release 1.3
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r20)
     - Release 2.0 (r26)
   * - die
     - 337.872 x 168.936 um (2:1)
     - 292.6 x 195.1 um (3:2)
   * - strips over the banks / over the cover
     - 18 / 18 um
     - 31.08 / 18.17 um
   * - cover outline, utilization, spare clusters
     - 83.376 x 86.4 um, 57.41%, 32
     - 45.36 x 158.76 um, 58.35%, 33
   * - ``clk`` insertion at SS / TT / FF (sign-off)
     - 323.3 / 237.1 / 188.2 ps
     - 333.0 / 245.7 / 196.3 ps
   * - ``cfg_clk`` insertion at SS / TT / FF
     - 342.9 / 250.7 / 197.0 ps
     - 348.5 / 253.8 / 199.2 ps
   * - top's hold cells, on scan inputs
     - 2,998, 89
     - 3,723, 62 (chains in clock-leaf order)
   * - track usage M2 to M7, mean: row channel's west mouth, south and north bus turns
     - 31.3%, 36.0%, 24.9%
     - 31.2%, 25.5%, 9.2%
   * - track usage M2 to M7, mean: configuration registers, counters
     - 29.6%, 17.2%
     - 22.7%, 27.1%
   * - global route of the top, tracks over after repair
     - 0
     - 0
   * - static drop of the top, VDD / VSS
     - 1.580 / 1.520%
     - 1.581 / 1.521%
   * - setup at SS / hold at FF, sign-off: bank, cover, top
     - +35.2 / +8.7, +42.3 / +9.7, +35.7 / +9.2 ps
     - +35.2 / +8.7, +34.7 / +7.75, +28.1 / +10.0 ps
   * - flat timing, ``func``: setup at SS / hold at FF
     - +30.2 / +9.0 ps
     - +20.6 / +7.7 ps
   * - unit power at TT, stencil burst
     - 255.15 mW
     - 253.10 mW

Track usage is ``scripts/track_usage.py`` on each final DEF (for release
2.0, the working build of run r25, byte for byte the same layout); its
regions follow the placed cells, so the configuration block's region lies
over the cover in release 1.3 and in the north strip over bank 1 in
release 2.0.

Releases 1.0, 1.1 and 1.3 rebuilt byte for byte
-----------------------------------------------

In a second fresh clone of commit ``0446e47`` with an empty ``build/``,
``make THREADS=4 layouts eco`` (234 s) gave the twelve DEF, netlist and
SPEF files of releases 1.0 and 1.1 equal to run r14's digests (listed in
``r19_release_1_3.rst``), and ``make layouts-1100`` with ``make in-1100
DO=metal`` (455 s) gave the twelve of release 1.3's spared base and changed
top equal to run r20's, as listed in ``r24_release_2_0.rst``. The spare
search and the port buffers changed by run r25 are read by those builds,
and their layouts did not move.

What was not checked
--------------------

* The cover's outline is held by goals in its sign-off configuration, since
  its locked limits hold no outline yet.
* The bank's sign-off is release 1.3's build signed off again in this
  clone; its layout came out byte for byte as release 1.3's.
* ``make signoff`` as a whole was not part of this run; it ran afterwards
  from a fresh clone (run r27).
* As in release 1.3: hold at FF is thin (the cover's +7.75 ps), DRC runs
  on sampled windows, latency is measured on RTL only, scan capture is not
  simulated, and the views have not been placed in a chip.
