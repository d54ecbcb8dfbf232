r35: release 2.2
================

``make release-2.2 RUN=r35`` in a fresh clone of ``cc376e9``, with an empty
``build/``, at 4 threads, beside run r34. It built the grade's bank (whose
pins the gated bank takes), release 2.0's cover in ``build/3x2``, release
2.1's gated bank in ``build/lp`` and the new top in ``build/lp_ready``,
signed off the gated bank and the cover side by side and then the top, all
with ``--release``, and ran flat timing, the own checks, the hand-off and
the timing excerpts. It took 45 minutes and ended with exit 0.

The layouts are byte for byte those of the working build of run r33
(gated bank ``774e709bd2f0``, cover ``3500bb468dfc``, top DEF
``b998a7b0cb6d``, netlist ``5628187ff36b``, SPEF ``52afaec268ad``), and the
sign-off record of run r33 held: ``record`` passed 24 of 24 items.

::

   SIGNOFF PASS sutri_bank_1100_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100_3x2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100_3x2_ready: 31 passed; not applicable: frozen, antenna, rebuilt
   flat timing func SS: setup 24.9 ps, hold 26.4 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 190.8 ps, hold 7.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   test inputs: PASS, 4 of 4 checks
   mutants: 15 killed, 0 survived
   handoff: 45 files listed, 45 copied, 45 held, 0 faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (r32)
     - Release 2.2
   * - top setup at SS / hold at FF, sign-off
     - +28.1 / +6.7 ps
     - +34.1 / +9.8 ps
   * - flat timing, ``func`` setup (SS) / hold (FF)
     - +21.9 / +7.7 ps
     - +24.9 / +7.7 ps
   * - unit power at TT, stencil burst
     - 189.30 mW
     - 189.28 mW
   * - top's static drop, VDD / VSS
     - 0.784 / 0.940%
     - 0.784 / 0.940%
   * - top mutants, of 30 drawn from all logic
     - 26
     - 26
   * - global route, tracks over after repair
     - 1
     - 1 (r33)

What failed or was not checked
------------------------------

Nothing failed. The top's global route ends one track over capacity after
repair, on release 2.1's gcell edge, and detailed routing clears it with
no violation (run r33); the flow allows that one track for this top.
Sign-off's equivalence check is not a full proof, as at the top since run
r11: it rests 217 of 17,281 compare points on 20,000 random cycles. The
top's surviving mutants are of the kinds that release 2.1 left: of the 30
drawn from all logic, the ``s2_area < 0`` constant, a bank read gate's
reset term, a read enable's hit term and a colour sum bit of a cover lane,
and of the 20 drawn from control logic, the ``~s0_cover`` term of a bank's
S1 gate. None is in the ready gates. Flat timing and the own checks ran in
the release clone only, as ``make signoff-2.2`` runs them; ``make signoff``
as a whole was not run.
