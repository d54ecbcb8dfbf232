r32: release 2.1
================

``make release RUN=r32`` ran in a fresh clone of commit ``17389f5`` beside
the locked limits, with an empty ``build/``, and took 35 minutes. It
built the grade's bank in ``build/1100`` (whose pins the gated bank
takes), release 2.0's cover in ``build/3x2``, and the gated bank and the
new top in ``build/lp``, signed off the gated bank and the cover side by
side and then the top, all with ``--release``, ran flat timing and the own
checks, filled the hand-off and wrote ``runs/timing_excerpts_2_1.rst``.
Its layouts are byte for byte those of the working build signed off with
``--record`` (runs r28 and r30: bank DEF ``774e709b``, top DEF
``15aa3b12``, cover ``3500bb46`` as in release 2.0). A first attempt of
this run, from ``6b92c6c``, stopped at the cover's sign-off, which reads
the derivative's patched copy of the bench that release 2.1's build had not
made. ``cover-signoff-3x2`` now makes it.

::

   SIGNOFF PASS sutri_bank_1100_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100_3x2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100_3x2_lp: 31 passed; not applicable: frozen, antenna, rebuilt
   flat timing func SS: setup 21.9 ps, hold 27.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 195.4 ps, hold 7.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 173.7 ps, hold 27.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 195.4 ps, hold 7.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   vt all levels: 15654 of 111672 cells SLVT, 14.0% (at most 35%)
   ir sutri_bank + sutri_pfu VSS: 1.409% (at most 3.0%)
   ir sutri_cover + sutri_pfu VSS: 1.330% (at most 3.0%)
   sutri_pfu: scan shift passed, longest chain 390 flops
   mutants: 15 killed, 0 survived
   handoff: 45 files listed, 45 copied, 45 held, 0 faults

Every own check passed: utilization of the bank (54.84%) and the cover
(58.35%), channels with the slot and its aspect, pins, Vt, summed IR, the
layer pipe on RTL and netlist, latency at 32 and 16 lanes, scan shift of
every chain at every level, the four-state reset on RTL, partitions and
netlist, and the access check at 32 and 16 lanes with its 15 targeted
mutants, all killed.

Release 2.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r26)
     - Release 2.1 (r32)
   * - power at TT: bank, stencil burst
     - 52.20 mW
     - 39.12 mW
   * - power at TT: bank, cover section / no traffic (r31)
     - 47.71 / 46.57 mW
     - 33.83 / 22.80 mW
   * - power at TT: top's own logic, unit
     - 34.55, 253.10 mW
     - 23.08, 189.30 mW
   * - bank row accesses skipped, stencil burst (r31)
     - none
     - 53.6%
   * - bank: synthesized cells, routed utilization, clock gates
     - 9,738, 53.65%, 6
     - 10,483, 54.84%, 17
   * - top: synthesized cells, routed cells
     - 18,128, 37,210
     - 18,177, 37,240
   * - insertion delay at SS, ``clk`` / ``cfg_clk``
     - 333.0 / 348.5 ps
     - 325.5 / 330.5 ps
   * - bank ``clk`` pin load, SS view
     - 7.74 fF
     - 6.95 fF
   * - top hold cells, all / on input paths
     - 3,723 / 2,389
     - 3,668 / 2,005
   * - worst slack, sign-off: setup at SS, bank / cover / top
     - +35.2 / +34.7 / +28.1 ps
     - +43.4 / +34.7 / +28.1 ps
   * - worst slack, sign-off: hold at FF, bank / cover / top
     - +8.7 / +7.75 / +10.0 ps
     - +9.2 / +7.75 / +6.7 ps
   * - flat timing, ``func`` setup (SS) / hold (FF)
     - +20.6 / +7.7 ps
     - +21.9 / +7.7 ps
   * - static IR drop, worst rail: bank / top / bank plus top
     - 0.640 / 1.581 / 2.209%
     - 0.496 / 0.940 / 1.409%
   * - global route of the top, tracks over after repair
     - 0
     - 1 (r30)

Releases 1.0, 1.1, 1.3 and 2.0 rebuilt byte for byte
----------------------------------------------------

In a second fresh clone, of commit ``b55d338``, with an empty ``build/``,
``make THREADS=4 layouts eco``, ``make layouts-1100``, ``make in-1100
DO=metal`` and ``make layouts-3x2`` (14 minutes 35 seconds in all) gave all
30 final DEF, netlist and SPEF files of releases 1.0 and 1.1 equal to run
r14's digests, those of release 1.3's spared base and changed top equal to
run r20's, and those of release 2.0's cover and top equal to run r26's DEFs
and to the working build's netlists and SPEF. The pin copy and the
settings of release 2.1 are read by those builds only where a build names
them. The first digits:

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
   same 3x2/sutri_cover/final.def 3500bb468dfc
   same 3x2/sutri_cover/final.v 657da8aec1b0
   same 3x2/sutri_cover/final.spef b533e39d584c
   same 3x2/sutri_pfu/final.def f3c0d392f937
   same 3x2/sutri_pfu/final.v 1aae16d11bc4
   same 3x2/sutri_pfu/final.spef ea40fbd790f5

What failed or was not checked
------------------------------

* The top's global route ends one track over capacity after repair (run
  r30), against the plan's none; detailed routing ends with no violation.
* Finding 1's early first bus stage was tried on release 2.0's top only and
  is not in release 2.1 (run r30).
* ``make signoff`` as a whole, with release 2.1's part, was not run in one
  go; its first three parts ran in r27.
* As before: hold at FF is thin (the top's +6.7 ps, the cover's +7.75 ps),
  DRC runs on sampled windows, latency and row accesses are checked on the
  RTL only, scan capture is not simulated, and the views have not been
  placed in a chip. Power rests on the register files' typical-only views
  and is an estimate.
