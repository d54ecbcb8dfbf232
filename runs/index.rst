Runs
====

One row for each run that decided something. Slack is in ps at SS for setup
and at FF for hold, from the flow's own extracted timing unless the stage
says sign-off; overflow is global-route tracks over capacity before detailed
routing; DRC is the router's violation count (and the sign-off deck where it
ran); area is the die.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 8 8 8 9 8 12 13

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,421 / 3,227 / 3,173 cells and macros
     - ``r01_synthesis.rst``
   * - r02
     - bank
     - detailed placement
     - +46.6
     - 0
     - +22
     - 
     - 
     - 5,617
     - ``r02_partition_placement.rst``
   * - r02
     - cover
     - detailed placement
     - +0.2
     - 0
     - +22
     - 
     - 
     - 7,744
     - ``r02_partition_placement.rst``
   * - r03
     - bank
     - detailed route, first
     - 
     - 
     - 
     - 0
     - 532
     - 5,617
     - ``r03_partition_route.rst``
   * - r03
     - bank
     - GDS and views
     - +34.2
     - 0
     - +10.0
     - 0
     - 0
     - 5,617
     - ``r03_partition_route.rst``
   * - r03
     - cover
     - GDS, 42 rows
     - +43.6
     - 0
     - +8.4
     - 0
     - 0
     - 7,744
     - ``r03_partition_route.rst``
   * - r03
     - cover
     - GDS, 39 rows
     - +50.4
     - 0
     - +7.4
     - 0
     - 0
     - 7,204
     - ``r03_partition_route.rst``
   * - r04
     - top
     - detailed placement, first
     - -93.8
     - -543
     - -7.3
     - 
     - 
     - 57,079
     - ``r04_top_placement.rst``
   * - r04
     - top
     - detailed placement
     - +2.9
     - 0
     - -7.3
     - 
     - 
     - 57,079
     - ``r04_top_placement.rst``
   * - r05
     - bank
     - sign-off, PASS
     - +41.0
     - 0
     - +9.9
     - 0
     - 0
     - 5,617
     - ``r05_partition_signoff.rst``
   * - r05
     - cover
     - sign-off, PASS, 39 rows
     - +63.7
     - 0
     - +7.7
     - 0
     - 0
     - 7,204
     - ``r05_partition_signoff.rst``
   * - r06
     - top
     - GDS
     - +37.6
     - 0
     - +9.8
     - 0
     - 0
     - 57,079
     - ``r06_top_route.rst``
   * - r07
     - top
     - sign-off, first
     - +35.2
     - 0
     - +9.2
     - 0
     - many (banks misplaced in the GDS)
     - 57,079
     - ``r07_top_signoff.rst``
   * - r07
     - top
     - sign-off, PASS
     - +43.2
     - 0
     - +9.5
     - 0
     - 0
     - 57,079
     - ``r07_top_signoff.rst``
   * - r08
     - all
     - clean ``make signoff``, PASS
     - +43.2
     - 0
     - +9.5
     - 0
     - 0
     - 57,079
     - ``r08_clean_signoff.rst``
   * - r09
     - all
     - hand-off views and constraints
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r09_handoff.rst``
   * - r10
     - all
     - power and IR drop at each level's busiest window
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r10_power_windows.rst``
   * - r11
     - all
     - release 1.0, clean ``make release``, PASS
     - +43.2
     - 0
     - +9.5
     - 0
     - 0
     - 57,079
     - ``r11_release.rst``
   * - r11
     - all
     - timing excerpts of the release
     - 
     - 
     - 
     - 
     - 
     - 
     - ``timing_excerpts.rst``
   * - r12
     - all
     - own checks' faults in sign-off, protocol models and flat excerpts rerun
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r12_rerun_failures.rst``
   * - r13
     - top
     - IR drop with the partitions' current at one node and spread over their vias
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r13_ir_model.rst``
   * - r14
     - top, ECO
     - ECO in the working build, sign-off failed twice, then PASS
     - +43.2
     - 0
     - +9.5
     - 
     - 0
     - 57,079
     - ``r14_release_1_1.rst``
   * - r14
     - all
     - release 1.1, clean ``make release``, PASS
     - +43.2
     - 0
     - +9.5
     - 
     - 0
     - 57,079
     - ``r14_release_1_1.rst``
   * - r14
     - all
     - timing excerpts of release 1.1
     - 
     - 
     - 
     - 
     - 
     - 
     - ``timing_excerpts.rst``
   * - r15
     - top, 1.1 GHz
     - global route, 1.0 GHz scripts: stopped on overflow
     - +31.5 (tree)
     - 0
     - +10.0
     - 1
     - 
     - 57,079
     - ``r15_grade_1100_closure.rst``
   * - r15
     - top, 1.1 GHz
     - eight more layouts: bus keep-out, M7 over the partitions, wider bank pins, channel cap
     - 
     - 
     - 
     - 1 to 9
     - 
     - 57,079
     - ``r15_grade_1100_closure.rst``
   * - r15
     - bank, 1.1 GHz
     - sign-off, PASS
     - +34.4
     - 0
     - +9.0
     - 0
     - 0
     - 5,617
     - ``r15_grade_1100_closure.rst``
   * - r15
     - cover, 1.1 GHz
     - sign-off, PASS
     - +34.7
     - 0
     - +9.5
     - 0
     - 0
     - 7,204
     - ``r15_grade_1100_closure.rst``
   * - r15
     - top, 1.1 GHz
     - sign-off, failed twice (workload period, design description), then PASS
     - +22.7
     - 0
     - +10.0
     - 0
     - 0
     - 57,079
     - ``r15_grade_1100_closure.rst``
   * - r16
     - all, 1.1 GHz
     - release 1.2, clean ``make release-1100``, PASS
     - +22.7
     - 0
     - +9.0
     - 0
     - 0
     - 57,079
     - ``r16_release_1_2.rst``
   * - r16
     - all, 1.1 GHz
     - timing excerpts of release 1.2
     - 
     - 
     - 
     - 
     - 
     - 
     - ``timing_excerpts_1100.rst``
   * - r16
     - 1.0 and 1.1
     - ``make layouts eco`` in a fresh clone, byte for byte equal to r14
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r16_release_1_2.rst``
   * - r17
     - bank, 1.1 GHz, spared
     - sign-off, PASS
     - +30.3
     - 0
     - +9.0
     - 0
     - 0
     - 5,617.4
     - ``r17_spared_base.rst``
   * - r17
     - cover, 1.1 GHz, spared
     - sign-off, PASS
     - +35.5
     - 0
     - +9.7
     - 0
     - 0
     - 7,203.7
     - ``r17_spared_base.rst``
   * - r17
     - top, 1.1 GHz, spared
     - sign-off, FAIL on DRC and LVS of a misplaced GDS; both passed on the GDS made again
     - +31.9
     - 0
     - +9.7
     - 0
     - 0
     - 57,079
     - ``r17_spared_base.rst``
   * - r17
     - top, 1.1 GHz, tries for routing room
     - global route: hub fence at 40%, east band held to 40%, each 1 track over; reserve on M2-M3, no change
     - 
     - 
     - 
     - 1 / 1 / 0
     - 
     - 
     - ``r17_spared_base.rst``
   * - r18
     - top, metal change
     - change routed on M2-M3: FAIL of its layer check; on M2-M5: routed, frozen and goals PASS
     - 
     - 
     - 
     - 
     - 0
     - 57,079
     - ``r18_metal_change.rst``
   * - r19
     - bank, cover, base top, 1.1 GHz spared
     - release sign-off, PASS at every level
     - +35.2 / +42.3 / +36.2 (sign-off)
     - 0
     - +8.7 / +9.7 / +9.2
     - 0
     - 0
     - 57,079
     - ``r19_release_1_3.rst``
   * - r19
     - changed top (release 1.3)
     - release sign-off, FAIL on one slew item (pending) and a record row
     - +36.2 (sign-off)
     - 0
     - +9.2
     - 
     - 0
     - 57,079
     - ``r19_release_1_3.rst``
   * - r19
     - all, flat, 1.3
     - flat timing of the changed top, both modes, SS and FF
     - +30.2
     - 0
     - +9.0
     - 
     - 
     - 
     - ``timing_excerpts_1_3.rst``
   * - r19
     - 1.0 and 1.1
     - ``make layouts eco`` in a fresh clone, byte for byte equal to r14
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r19_release_1_3.rst``
   * - r20
     - bank, cover, base top, 1.1 GHz spared, strip repeaters
     - release sign-off, PASS at every level
     - +35.2 / +42.3 / +35.7 (sign-off)
     - 0
     - +8.7 / +9.7 / +9.2
     - 0
     - 0
     - 57,079
     - ``r20_release_1_3.rst``
   * - r20
     - changed top (release 1.3)
     - release sign-off, PASS
     - +35.7 (sign-off)
     - 0
     - +9.2
     - 
     - 0
     - 57,079
     - ``r20_release_1_3.rst``
   * - r20
     - all, flat, 1.3
     - flat timing of the changed top, both modes, SS and FF
     - +30.2
     - 0
     - +9.0
     - 
     - 
     - 
     - ``timing_excerpts_1_3.rst``
   * - r20
     - 1.0 and 1.1
     - ``make layouts eco`` in a fresh clone, byte for byte equal to r14
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r20_release_1_3.rst``
   * - r21
     - ``sutri_pfu_1100_3x2``
     - floorplan trials to global route, 22 layouts
     - 
     - 
     - 
     - 0 to 197,353
     - 
     - 57,086
     - ``r21_derivative_floorplan.rst``
   * - r22
     - ``sutri_cover_1100_3x2``
     - final, sign-off with ``--record``
     - +27.7
     - 0
     - +10.0
     - 0
     - 0
     - 7,201.4
     - ``r22_derivative_cover.rst``
   * - r23
     - ``sutri_pfu_1100_3x2``
     - final, flat timing, sign-off with ``--record``
     - +24.8
     - 0
     - +10.2
     - 2
     - 0
     - 57,086
     - ``r23_derivative_top.rst``
   * - r24
     - release 2.0, every level
     - ``make release`` in a fresh clone, sign-off with ``--release``
     - +28.1
     - 0
     - +8.7
     - 2
     - 0
     - 57,086
     - ``r24_release_2_0.rst``
   * - r24
     - 1.0, 1.1 and 1.3
     - ``make layouts eco``, ``layouts-1100`` and the metal change in a fresh clone, byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r24_release_2_0.rst``
   * - r25
     - ``sutri_cover_1100_3x2``, ``sutri_pfu_1100_3x2``
     - final, flat timing, sign-off with ``--record``: spares and overflow fixed
     - +28.1
     - 0
     - +7.75
     - 0
     - 0
     - 57,086
     - ``r25_derivative_fixes.rst``
   * - r26
     - release 2.0, every level
     - ``make release`` in a fresh clone, sign-off with ``--release``
     - +28.1
     - 0
     - +7.75
     - 0
     - 0
     - 57,086
     - ``r26_release_2_0.rst``
   * - r26
     - 1.0, 1.1 and 1.3
     - ``make layouts eco``, ``layouts-1100`` and the metal change in a fresh clone, byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r26_release_2_0.rst``
   * - r27
     - every current release
     - ``make signoff`` in a fresh clone, 111 minutes (slacks: worst flat timing)
     - +20.6
     - 0
     - +7.4
     - 0
     - 0
     - 
     - ``r27_make_signoff.rst``
   * - r28
     - gated bank
     - routed, sign-off with ``--record``
     - +43.4
     - 0
     - +9.2
     - 0
     - 0
     - 5,617
     - ``r28_gated_bank.rst``
   * - r29
     - bank pipeline model
     - ``make model``, ten broken variants
     -
     -
     -
     -
     -
     -
     - ``r29_bank_rows_model.rst``
   * - r30
     - release 2.1 top
     - routed, trial layouts (flow's slacks)
     - +21.9
     - 0
     - +9.1
     - 1
     - 0
     - 57,086
     - ``r30_gated_top.rst``
   * - r31
     - release 2.1, every level
     - power at TT by window
     -
     -
     -
     -
     -
     -
     - ``r31_power.rst``
   * - r32
     - release 2.1, every level
     - ``make release`` in a fresh clone, sign-off with ``--release``
     - +28.1
     - 0
     - +6.7
     - 1
     - 0
     - 57,086
     - ``r32_release_2_1.rst``
   * - r32
     - 1.0, 1.1, 1.3 and 2.0
     - layouts in a fresh clone, byte for byte
     -
     -
     -
     -
     -
     -
     - ``r32_release_2_1.rst``
   * - r33
     - 1.0, 1.3, 2.0, 2.1
     - layouts on a new machine, byte for byte
     -
     -
     -
     -
     -
     -
     - ``r33_ready_changes.rst``
   * - r33
     - top, constraint in place (1.0 / 1.1 GHz)
     - global route, stopped
     -
     -
     -
     - 6 / 5
     -
     -
     - ``r33_ready_changes.rst``
   * - r33
     - top, release 1.4 change, first edits
     - sign-off ``--only``, failed slew and port buffers
     - +31.3
     - 0
     - +9.7
     - 
     - 0
     - 57,079
     - ``r33_ready_changes.rst``
   * - r33
     - top, release 1.4 change
     - routed change, sign-off with ``--record``
     - +35.7
     - 0
     - +9.2
     - 
     - 0
     - 57,079
     - ``r33_ready_changes.rst``
   * - r33
     - top, release 2.2, on the ungated bank by mistake
     - routed
     - +11.0
     - 0
     - +9.4
     - 0
     - 0
     - 57,086
     - ``r33_ready_changes.rst``
   * - r33
     - top, release 2.2
     - routed, sign-off with ``--record``
     - +34.1
     - 0
     - +9.8
     - 1
     - 0
     - 57,086
     - ``r33_ready_changes.rst``
   * - r34
     - release 1.4, every level
     - ``make release-1.4`` in a fresh clone, sign-off with ``--release``
     - +35.7
     - 0
     - +9.2
     - 
     - 0
     - 57,079
     - ``r34_release_1_4.rst``
   * - r35
     - release 2.2, every level
     - ``make release-2.2`` in a fresh clone, sign-off with ``--release``
     - +34.1
     - 0
     - +9.8
     - 1
     - 0
     - 57,086
     - ``r35_release_2_2.rst``
