r34: release 1.4
================

``make release-1.4 RUN=r34`` in a fresh clone of ``cc376e9``, with an empty
``build/``, at 4 threads, beside run r35. It built the grade's spared base
and release 1.3's change in ``build/1100``, made release 1.4's change on
release 1.3's changed top, signed off the grade's bank and cover side by
side and then the changed top, all with ``--release``, and ran flat
timing, the own checks, the hand-off and the timing excerpts. It took 52
minutes and ended with exit 0.

Every layout is byte for byte that of the working build of run r33: the
bank ``e3fb2e66ab50``, the cover ``4e566695994a``, the spared top
``ae95cc466ec1`` and release 1.3's changed top ``e2e63e2df8b7`` as in
runs r20 and r32, and release 1.4's top DEF ``22325936cce3``, netlist
``96f6f7cfc3fc`` and SPEF ``c6d77eaca9e9``.

::

   ready: fan_ready      buffer rebuffer10674  gate spare_034_ao22 5.6 um away, reset net net9703 45.5 um from the gate
   metal: 690582 cells, none added, removed, moved or resized
   metal: 14 nets touched (4 new), as listed
   wire changes: only listed nets changed, on M1 V1 M2 V2 M3 V3 M4 V4 M5 at most; other sections unchanged
   SIGNOFF PASS sutri_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100_ready: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing func SS: setup 30.2 ps, hold 29.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 188.3 ps, hold 9.0 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   test inputs: PASS, 4 of 4 checks
   handoff: 45 files listed, 45 copied, 45 held, 0 faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (r20)
     - Release 1.4
   * - top setup at SS / hold at FF, sign-off
     - +35.7 / +9.2 ps
     - +35.7 / +9.2 ps
   * - flat timing, ``func`` setup (SS) / hold (FF)
     - +30.2 / +9.0 ps
     - +30.2 / +9.0 ps
   * - change's worst pin, flow's extraction, setup / hold
     - +101.0 / +23.4 ps
     - +42.6 / +67.4 ps
   * - spares used, nets rerouted
     - 4, 13
     - 4 more, 14
   * - masks changed
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
   * - top mutants, of 30 drawn from all logic
     - 27
     - 27

What failed or was not checked
------------------------------

Nothing failed, and the ``[frozen]`` check held every base layer, port,
pin, the outline and the clock tree of release 1.3's changed top.
Sign-off's equivalence check is not a full proof, as at the top since run
r11: it rests 219 of 17,277 compare points, the edge setup's wide outputs
among them, on 20,000 random cycles. The top's surviving mutants are of
the kinds that release 1.3 left (the ``s2_area < 0`` constant, a colour
sum bit of a cover lane and a lane's row index, and the ``~s0_cover`` term
of a bank's S1 gate among the control mutants), none in the ready gates.
