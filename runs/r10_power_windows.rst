r10: power and IR drop at each level's busiest window
=====================================================

Until r08 every level took its power over the whole workload run. Most of
that run is the stencil burst and ordinary small paths, so the cover was
idle most of the time and its sign-off power was 0.71 mW. The cover's drop
(0.11% of its 1% share), the top's drop (1.90% of 2%, with the cover counted
at that figure) and the summed drop (2.69% of 3%) all rested on it.

The workload now ends with a cover section: twelve paths of one fan each,
whose triangle holds the whole tile (10, 12), painted in turn with two steep
two-stop gradients that run across the tile in opposite directions, with
``pix_ready`` high. Each pass sends 512 beats after 128 stencil blocks, so
the cover sends a beat in 844 of every 1000 cycles of the section. The bench
prints the limits of both windows as figures, and each configuration takes
its power over one of them:

::

   FIGURE stencil_start_ns 1134
   FIGURE stencil_end_ns 6609
   FIGURE cover_start_ns 9597
   FIGURE cover_end_ns 16872
   FIGURE cover_beats_per_kcycle 844

We ran power over both windows at each level, each partition first, then the
top with every partition at its own run's power, then the summed check. The
top's own logic is given as the top's figure less the partitions' and the
queue macros' power. Power is at TT in mode func.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole workload (r08)
     - Stencil burst
     - Cover section
     - Window taken
   * - ``sutri_bank``, each
     - 46.69 mW
     - 47.27 mW
     - 43.35 mW
     - stencil burst
   * - ``sutri_cover``
     - 0.71 mW
     - 0.28 mW
     - 8.68 mW
     - cover section
   * - top's own logic
     - 15.91 mW
     - 16.05 mW
     - 14.82 mW
     - stencil burst
   * - ``sutri_pfu``, all
     - 220.38 mW
     - 230.81 mW
     -
     -

The cover draws 8.68 mW in the section, twelve times the old figure. The
first version of the
section used the workload's slow gradients (one step of colour every 60
pixels), which gave 4.87 mW. Steep gradients change every pixel of a beat
and are the harder case, so the section keeps them.

Static drop, worst instance pin, per rail:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - ``sutri_bank``
     - 1%
     - 0.79%
     - 0.80%
     - 0.58%
     - 0.60%
   * - ``sutri_cover``
     - 1%
     - 0.11%
     - 0.32%
     - 0.11%
     - 0.31%
   * - ``sutri_pfu``
     - 2%
     - 1.90%
     - 1.93%
     - 1.88%
     - 1.90%
   * - bank plus top
     - 3%
     - 2.69%
     - 2.73%
     - 2.46%
     - 2.50%

No drop went over its share, so the grid was not changed. The cover's drop
per milliwatt (0.037% a mW) is about twice the bank's (0.017%). At 0.71 mW
it read 0.15% a mW, because the worst pin was a clock leaf buffer, whose
current dominated a nearly idle block. The top's worst drop stays at
``u_bank3`` on VDD and ``u_bank0`` on VSS, where each bank's 47 mW enters the
M7 straps. The analysis takes each partition's current at one node of the
partition, and the cover's node moved from 0.09 mV to 1.04 mV below the
supply, so the cover's current through the east end of the grid costs 0.15%
of the top's share. The top's own cells at the east end (clock leaf buffers
at x = 333 um) see 4.4 mV.

The summed drop, 2.73% on VDD, leaves 0.27 points of the 3%. A cover run at
a beat in every cycle, rather than 844 in 1000, would draw about 10 mW and
move neither the cover's drop nor the top's by more than a few hundredths of
a point. Glitch power is not counted (the activity comes from a run without
cell delays), and the register files' power is the specification's figure,
so every figure here is an estimate.
