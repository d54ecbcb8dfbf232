r24: release 2.0, the 3:2 derivative
====================================

``make release RUN=r24`` ran in a fresh clone beside the locked limits,
with an empty ``build/``. It built the grade's bank in ``build/1100`` and
the derivative's cover and top in ``build/3x2``, signed off the bank and the
cover side by side and then the top, all with ``--release``, ran flat
timing and the own checks of the derivative, filled the hand-off and wrote
``runs/timing_excerpts_2_0.rst``.

The first attempt, at commit ``58b92fd``, passed the bank (29 checks) and
the cover (28 checks), and failed the top on the record check alone:

::

   fail power_mw: 253.23, recorded as 44.419 (within 0.888)

The top's figures had been recorded in the working build while the bank's
sign-off there was for an older GDS, so the banks' power was left out of
the recorded 44.42 mW. The power was recorded again with ``--only power``
in that attempt's build (commit ``9d3220b``), and the second attempt ran
from that commit. Its layouts were byte for byte those of the first
attempt and of the working build (top DEF ``ad14ad09``, cover ``ca837f9f``,
bank ``e3fb2e66``, the bank equal to release 1.3's).

In the second attempt the bank and the cover passed again:

::

   SIGNOFF PASS sutri_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100_3x2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first attempt's top, on the same layout, passed every check but the
record:

::

   SIGNOFF FAIL sutri_pfu_1100_3x2 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt
   goals die_width_um 292.6 (292.3 to 292.6), die_height_um 195.1 (194.9 to 195.1), die_area_um2 57086 (57,030 to 57,090)
   levels sutri_bank and sutri_cover say PASS
   faults die_off_slot: the command exited with 2 and printed 'FAIL slot die_width_um'

The second attempt's top then passed every check:

::

   SIGNOFF PASS sutri_pfu_1100_3x2: 31 passed; not applicable: frozen, antenna, rebuilt

The release run's flat timing, own checks, hand-off and timing excerpts
were still running when this record was written. They ended after it
(``make release`` exited with 0 after 33 minutes): flat timing gave the
lines of run r23, every own check passed, and the hand-off delivered 45 of
45 files. Run r25 then changed the cover and the top, and run r26 is the
release of the changed layouts.

Flat timing, the own checks and the hand-off of release 2.0 ran in the
working build on the same layouts (run r23): flat timing as in r23's
record, and every own check passed. The summed IR drop, run by
``scripts/check_targets.py ir`` on the first attempt's three sign-off
reports, is 2.209 / 2.162% for bank plus top and 1.977 / 1.970% for cover
plus top (VDD / VSS, at most 3%). ``make handoff-2.0`` delivered 45 of 45
files with every hand-off constraint checked.

The derivative against release 1.3
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r20)
     - Release 2.0 (r24)
   * - die
     - 337.872 x 168.936 um (2:1)
     - 292.6 x 195.1 um (3:2)
   * - strips over the banks / over the cover
     - 18 / 18 um
     - 31.08 / 18.17 um
   * - cover outline, utilization
     - 83.376 x 86.4 um, 57.41%
     - 45.36 x 158.76 um, 58.33%
   * - ``clk`` insertion at SS / TT / FF (sign-off)
     - 323.3 / 237.1 / 188.2 ps
     - 336.9 / 249.0 / 199.0 ps
   * - ``cfg_clk`` insertion at SS / TT / FF
     - 342.9 / 250.7 / 197.0 ps
     - 358.2 / 261.9 / 206.3 ps
   * - top's hold cells, on scan inputs
     - 2,998, 89
     - 3,629, 71 (chains in clock-leaf order)
   * - track usage M2 to M7, mean: row channel's west mouth, south and north bus turns
     - 31.3%, 36.0%, 24.9%
     - 30.8%, 27.9%, 12.6%
   * - track usage M2 to M7, mean: configuration registers, counters
     - 29.6%, 17.2%
     - 26.4%, 27.2%
   * - global route of the top, tracks over after repair
     - 0
     - 2 (on 2 gcell edges)
   * - static drop of the top, VDD / VSS
     - 1.580 / 1.520%
     - 1.581 / 1.521%
   * - setup at SS / hold at FF, sign-off: bank, cover, top
     - +35.2 / +8.7, +42.3 / +9.7, +35.7 / +9.2 ps
     - +35.2 / +8.7, +31.9 / +10.0, +28.1 / +10.2 ps
   * - flat timing, ``func``: setup at SS / hold at FF
     - +30.2 / +9.0 ps
     - +13.8 / +9.0 ps (r23, the same layout)
   * - unit power at TT, stencil burst
     - 255.15 mW
     - 253.23 mW

Track usage is ``scripts/track_usage.py`` on each final DEF; its regions
follow the placed cells and partitions, so the configuration block's region
lies over the cover in release 1.3 and in the north strip in release 2.0.

Releases 1.0, 1.1 and 1.3 rebuilt byte for byte
-----------------------------------------------

In a fresh clone of commit ``d9b901d`` with an empty ``build/``, ``make
THREADS=4 layouts eco`` (248 s) gave the twelve DEF, netlist and SPEF files
of releases 1.0 and 1.1 equal to run r14's digests (listed in
``r19_release_1_3.rst``), and ``make layouts-1100`` with ``make in-1100
DO=metal`` (514 s) gave those of release 1.3's spared base and changed top
equal to run r20's files:

::

   same 1100/sutri_bank/final.def e3fb2e66ab50
   same 1100/sutri_bank/final.v 781e51ec2fc1
   same 1100/sutri_bank/final.spef 617c0712b2c0
   same 1100/sutri_cover/final.def 4e566695994a
   same 1100/sutri_cover/final.v ec33e94ef2c4
   same 1100/sutri_cover/final.spef 074a284e8af9
   same 1100/sutri_pfu/final.def ae95cc466ec1
   same 1100/sutri_pfu/final.v fb3b558bd18a
   same 1100/sutri_pfu/final.spef 6a7086d04a28
   same 1100/metal/final.def e2e63e2df8b7
   same 1100/metal/final.v beef0a8daf41
   same 1100/metal/final.spef 7e85ef378e94

Later commits change the derivative's settings, the Makefile's release
targets, the scan check's tracer and documents, none of which the 1.0, 1.1
and 1.3 builds read, except the tracer, which reads only netlists.

Misses and what was not checked
-------------------------------

* The top's global route ends one track over capacity on two gcell edges,
  at the east edge of the south first stage and in the north strip over the
  cover, where the target is none. Detailed routing starts from up to two
  tracks over and has no violation, and sign-off's routing and DRC checks
  pass. Run r21 records why it was left so.
* The cover holds 28 spare clusters, 1.75% of its cells, where the grade's
  plan asks for 2% (33): the grid search found too few windows with logic
  in the tall outline.
* The cover's outline is held by goals in its sign-off configuration, since
  its locked limits hold no outline yet.
* The bank's sign-off is the release 1.3 build's, run again here on the
  same layout, which came out byte for byte as release 1.3's.
* ``make signoff`` as a whole was not run in this session; its three parts
  were timed in their own release runs.
