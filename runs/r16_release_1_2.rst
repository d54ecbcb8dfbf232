r16: release 1.2, the 1.1 GHz grade
===================================

Release 1.2 is one ``make release-1100 RUN=r16`` in a fresh clone of commit
``0641624``, beside the specification's lock, with an empty ``build/``. The
run took 77 minutes. In its first half it shared the machine with the 1.0
rebuild below and a CI dry run. It built the grade's three levels from RTL to GDS,
signed them off with ``--release``, ran flat timing and the project's own
checks, built the hand-off and wrote ``runs/timing_excerpts_1100.rst``.

Sign-off
--------

::

   SIGNOFF PASS sutri_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at every level against the rows of run r15, and the
layouts were byte for byte those of r15's sign-off (DEF, netlist and
parasitics of each level). The summary lines are in
``runs/signoff/sutri_*_1100.txt``. ``faults`` is not applicable because the
grade's configurations list no fault entries: the own checks are the same
scripts, and their faults run in the 1.0 GHz configurations.

Flat timing and own checks
--------------------------

::

   flat timing func FF: setup 190.3 ps, hold 9.1 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func SS: setup 20.7 ps, hold 18.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 190.3 ps, hold 9.1 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 161.4 ps, hold 18.2 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   utilization sutri_bank: 53.17%, target 54.0% within 2.0 points
   utilization sutri_cover: 56.83%, target 58.0% within 2.0 points
   channels: passed (build/1100/sutri_pfu/final.odb)
   pins: every top pin on its planned edge (build/1100/sutri_pfu/final.def)
   vt all levels: 13258 of 112689 cells SLVT, 11.8% (at most 35%)
   ir sutri_bank + sutri_pfu VDD: 2.196% (at most 3.0%)
   ir sutri_bank + sutri_pfu VSS: 2.192% (at most 3.0%)
   sutri_bank: scan shift passed, longest chain 378 flops
   sutri_cover: scan shift passed, longest chain 388 flops
   sutri_pfu: scan shift passed, longest chain 388 flops
   handoff: 45 files listed, 45 copied, 45 held, 0 faults

The layer pipe (three cycles), latency (11 cycles, 12 at 16 lanes) and
four-state reset checks passed on the patched RTL and on the grade's
netlists. The top's worst setup path in sign-off starts at the port
``fan_valid`` and ends at ``u_fan_queue.occupancy[6]`` (+22.7 ps), a port
budget path. The worst register path of each partition loses 29 to 32 ps to
clock skew before CRPR (``runs/timing_excerpts_1100.rst``).

The 1.0 GHz releases
--------------------

With the grade in, the 1.0 GHz builds must still give release 1.0's and
1.1's layouts. In a second fresh clone of ``0641624`` with an empty
``build/``, ``make layouts eco`` (11 minutes at three threads) gave DEF,
netlist and SPEF of every 1.0 level and of the ECO's top equal, byte for
byte, to r14's:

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

Each line compares one file of that clone's build with the same file of
r14's build by ``cmp`` and gives the first 12 digits of its SHA-256. The
1.0 and 1.1 sign-offs were not run again. The hand-off SDC files of 1.0 and
1.1 now write the period as ``set clk_period 1000`` and use the variable,
where r14's files had the number in ``create_clock``, so those files differ
in text from r14's but not in value.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r14)
     - Release 1.2 (r16)
   * - ``clk`` period
     - 1.0 ns
     - 0.909 ns
   * - setup at SS, bank / cover / top (ps)
     - +41.0 / +63.7 / +43.2
     - +34.4 / +34.7 / +22.7
   * - hold at FF, bank / cover / top (ps)
     - +9.9 / +7.7 / +9.5
     - +9.0 / +9.5 / +10.0
   * - flat, func setup SS / hold FF (ps)
     - +34.2 / +7.4
     - +20.7 / +9.1
   * - top clock insertion at SS, ``clk`` / ``cfg_clk`` (ps)
     - 339.7 / 358.5
     - 336.4 / 340.8
   * - unit power (mW)
     - 230.89
     - 255.47
   * - top drop, VDD (% of 2%)
     - 1.926
     - 1.581
   * - bank plus top, VDD (% of 3%)
     - 2.726
     - 2.196
   * - SLVT, all levels
     - 10.1%
     - 11.8%
   * - hand-off files
     - 45 of 45
     - 45 of 45

Each level's sign-off ran the patched bench on the RTL and on its
netlists, with mutants and coverage. Not checked here: sign-off's DRC reads a
sample of windows, as in 1.0, and the grade's views have not been placed in
a chip.
