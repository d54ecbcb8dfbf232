Release history
===============

Sutri-PFU was first released at 1.0 GHz. Release 1.1 added one register to
the routed 1.0 top by a functional ECO, and release 1.2 built that function
again as a 1.1 GHz grade of the same chip. Release 1.3 lays the grade out
again with spare cells and makes one metal-only change on it
(*Sutri-PFU specification*, section "Release 1.3: spares and a metal-only
change"), and its spared base is now the grade's database. Release 2.0
brought the grade to a second chip's 3:2 slot with release 1.3's bank, and
release 2.1 replaced it there with the register files' clocks gated
(*Sutri-PFU specification*, section "Release 2.1: register file clock
gating"). Releases 1.4 and 2.2 replace releases 1.3 and 2.1 with the
ready pins held low from the first cycle of a reset, release 1.4 by a
second metal-only change (*Sutri-PFU specification*, section "Releases 1.4
and 2.2: ready pins in reset"). Their tables are in the README.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 12 52

   * - Release
     - ``clk``
     - Commit
     - Release run
     - Built on main
   * - 1.0
     - 1.0 GHz
     - ``b195908``
     - r11
     - ``make layouts``, byte for byte (run r20)
   * - 1.1
     - 1.0 GHz
     - ``60e12a0``
     - r14
     - ``make layouts eco``, byte for byte (run r20)
   * - 1.2
     - 1.1 GHz
     - ``0641624``
     - r16
     - no, built from its commit with ``make release-1100``
   * - 1.3
     - 1.1 GHz
     - ``a08c60e``
     - r20
     - ``make release-1.3``
   * - 2.0
     - 1.1 GHz
     - ``0446e47``
     - r26
     - ``make release-2.0``
   * - 2.1
     - 1.1 GHz
     - ``17389f5``
     - r32
     - ``make release-2.1``, byte for byte (run r33)
   * - 1.4
     - 1.1 GHz
     - ``cc376e9``
     - r34
     - ``make release-1.4``
   * - 2.2
     - 1.1 GHz
     - ``cc376e9``
     - r35
     - ``make release``

Release 1.0
-----------

Release 1.0 is the frozen RTL hardened in three levels, the top
``sutri_pfu``, the bank partition ``sutri_bank`` (placed four times) and the
cover partition ``sutri_cover``. It is built from commit ``b195908``, and
run r11 is its release run. On main, ``make layouts eco`` still rebuilds the
databases of releases 1.0 and 1.1 byte for byte (run r20), and
``make handoff-1.0`` rebuilds the 1.0 hand-off.

Release 1.1
-----------

Release 1.1 adds the read-only register ``FAN_STALL_COUNT`` (0x024), which
counts the cycles in which the front end waits on ``fan_ready``
(*Sutri-PFU specification*, section "Release 1.1: the fan stall counter").
The register came after 1.0 had been signed off, so it was made as a
functional ECO on the routed 1.0 top. The 1.0 RTL and bench stay as they
are, and the change is a patch in ``eco/``. ``flow/eco/`` brings the patched
cones into the rebuilt 1.0 database with every 1.0 cell locked.

The release is built from commit ``60e12a0``. In run r14, one
``make release`` (now ``make release-1.1``) in a fresh clone of that commit
with an empty ``build/`` rebuilt 1.0, applied the ECO and gave SIGNOFF PASS
with ``--release`` for both partitions, the 1.0 top and the ECO's top
(``signoff/sutri_pfu_eco.toml``). Flat timing of the ECO's top in both modes
at SS and FF, the project's own checks and the hand-off passed. No item was
left open, so ``signoff/`` held no pending list. The commits after
``60e12a0`` add the records of r14 and fold the two solves of the IR model
(``scripts/ir_model.tcl``, outside ``make signoff``) into one procedure.

Targets and results at 1.0 GHz
------------------------------

Figures of the top and of flat timing come from run r14 (release 1.1), and
those of the partitions, which the ECO does not touch, from run r11. The
record of each run, the summary lines of each level's sign-off
(``runs/signoff/``) and the worst paths of r14 (``runs/timing_excerpts.rst``)
are kept in ``runs/``. Timing, power and drop that touch the register files
rest on their typical-only model, derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Target
     - Limit
     - Measured
   * - ``clk`` setup at SS, 5% OCV, extracted
     - slack >= 0
     - bank +41.0 ps, cover +63.7 ps (r11), top +43.2 ps (r14)
   * - hold at FF
     - slack >= 0
     - bank +9.9 ps, cover +7.7 ps (r11), top +9.5 ps (r14)
   * - flat timing across the levels, ``func``
     - no failing path at SS and FF
     - setup +34.2 ps (SS), hold +7.4 ps (FF) (r14)
   * - flat timing across the levels, ``shift``
     - no failing path at SS and FF
     - setup +183.0 ps (SS), hold +7.4 ps (FF) (r14)
   * - boundary paths, flat against alone
     - none passes alone and fails flat
     - 0 of 3,424 (r14)
   * - ECO of release 1.1
     - goals set from the patch: added <= 1,020, removed <= 175, moved 0,
       rerouted <= 1,386
     - 633 added, 175 removed, 0 moved, 1,197 nets rerouted (r14)
   * - stencil rate at 32 lanes
     - >= 950 blocks/kcycle
     - 1000 over the workload's stencil burst
   * - cover pass with ``pix_ready`` high
     - 8 pixels a beat, bench floor 800 beats/kcycle
     - 844 beats/kcycle over the cover section
   * - fan accepted to first block written
     - <= 15 cycles
     - 11 (12 at 16 lanes), RTL
   * - compositor bus
     - exactly 3 cycles
     - 3, RTL and routed netlists
   * - cells, bank / cover / top
     - 20,000 / 18,000 / 17,000 planned
     - 9,177 / 20,944 (r11) / 17,395 (r14) synthesized, as sign-off counts
       them (macros and partitions left out)
   * - outline, bank / cover / top
     - fixed at freeze
     - 5,617.4 / 7,203.7 / 57,079 um2
   * - utilization at the routed layout
     - bank 54%, cover 58% (+-2)
     - 52.1%, 58.9%
   * - plain channels
     - <= 12 um
     - all six 11.976 um
   * - SLVT share
     - <= 35%
     - bank 15.5%, cover 2.3%, top 9.1%, all 10.1%
   * - layers
     - partitions M1-M6, top M1-M7
     - as limited
   * - power at TT, busiest window
     - estimate
     - bank 47.27 mW each, cover 8.68 mW (r11), unit 230.89 mW (r14)
   * - static IR drop, VDD / VSS
     - 1% partition, 2% top, 3% summed
     - bank 0.800 / 0.603%, cover 0.325 / 0.312% (r11), top 1.926 / 1.905%,
       bank plus top 2.726 / 2.508%, cover plus top 2.251 / 2.217% (r14)
   * - scan
     - chains <= 400 flops, in one level and domain
     - 52 chains, longest 388, all shift (r14)
   * - hand-off views
     - every listed view present
     - 45 of 45 files (r14)

The bank's power comes from the stencil burst and the cover's from the
cover section, each level's busiest window (*Partition budgets*, section
"Power"). In the cover section each pass of 512 beats follows its path's
128 stencil blocks (run r10). The top's drop takes each partition's current
at one node, which run r13 shows to be conservative here by about half a
point.

Release 1.2
-----------

Release 1.2 is the 1.1 GHz grade without spares (*Sutri-PFU
specification*, section "The 1.1 GHz grade (release 1.2)"). It is built from
commit ``0641624`` with ``make release-1100`` there, and run r16 is its
release run. The spared base of release 1.3 replaced it as the grade's
database, so main no longer builds it. Its commit does.

The figures below are from run r16, and the limits are those of 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Target
     - Limit
     - Measured
   * - ``clk`` setup at SS (0.909 ns), 5% OCV, extracted
     - slack >= 0
     - bank +34.4 ps, cover +34.7 ps, top +22.7 ps
   * - hold at FF
     - slack >= 0
     - bank +9.0 ps, cover +9.5 ps, top +10.0 ps
   * - flat timing across the levels, ``func``
     - no failing path at SS and FF
     - setup +20.7 ps (SS), hold +9.1 ps (FF)
   * - flat timing across the levels, ``shift``
     - no failing path at SS and FF
     - setup +161.4 ps (SS), hold +9.1 ps (FF)
   * - boundary paths, flat against alone
     - none passes alone and fails flat
     - 0 of 3,424
   * - utilization at the routed layout
     - bank 54%, cover 58% (+-2)
     - 53.17%, 56.83%
   * - SLVT share
     - <= 35%
     - all 11.8%
   * - power at TT, busiest window
     - estimate
     - unit 255.47 mW
   * - static IR drop, VDD / VSS
     - 2% top, 3% summed
     - top 1.581% (VDD), bank plus top 2.196 / 2.192%
   * - scan
     - chains <= 400 flops, in one level and domain
     - longest chain bank 378, cover 388, top 388
   * - hand-off views
     - every listed view present
     - 45 of 45 files

Release 1.3
-----------

Release 1.3 is the 1.1 GHz grade for the first chip's 2:1 slot, laid out
again with spares at every level and lock-up latches in the top's scan
chains, and one metal-only change on its routed top that answers a ``COMMIT``
write without ``s_axi_wstrb[0]`` with SLVERR and shows a full fan queue in
``STATUS`` bit 2 (*Sutri-PFU specification*, section "Release 1.3: spares and
a metal-only change").

Release 1.3 is signed off. It is built from commit ``a08c60e``, and on main
``make release-1.3`` still makes it. Release 1.4 replaces it for the first
chip with a second metal-only change on its changed top. One ``make
release`` in a fresh clone of commit ``a08c60e`` (run r20) gave
SIGNOFF PASS with ``--release`` at every level, the changed top
``sutri_pfu_1100_metal`` included, and no item is open. Release 1.2 was
signed off from commit ``0641624`` in run r16 and release 1.1 in run r14.

Figures are from r20 unless a row names another run. Timing, power and drop
that touch the register files rest on their typical-only model, derated by
10%, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Target
     - Limit
     - Measured
   * - ``clk`` setup at SS (0.909 ns), 5% OCV, extracted, hold at FF
     - slack >= 0
     - setup bank +35.2, cover +42.3, base and changed top +35.7 ps, hold +8.7, +9.7 and +9.2 ps
   * - flat timing, changed top with partitions
     - no failing path at SS and FF, none failing only flat
     - setup +30.2 ps ``func``, +157.7 ps ``shift`` (SS), hold +9.0 ps (FF), 0 of 3,424 boundary paths
   * - spares, utilization with them
     - 2% of each level's cells, bank 54%, cover 58% (+-2)
     - clusters of 14: bank 16, cover 32, top 40 (two strip repeaters), 1,904 spare cells, 53.65%, 57.41%
   * - metal change
     - 0 cells added, removed, moved, resized, <= 15 nets rerouted, masks as few as routing allows
     - 0, 0, 0, 0 with 4 spares used, 13 nets, M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V8 kept
   * - change's own paths, flow's extraction
     - slack >= 0
     - setup +101.0 ps (SS), hold +23.4 ps (FF) at the worst pin
   * - slew, load, fanout of the changed top
     - Liberty and SDC limits
     - worst slew 0.1917 ns against 0.2 ns at ``spare_038_repeat/A`` (SS), 0.2675 ns at ``spare_015_ao22/B2`` without the repeater (r19)
   * - function
     - bench, mutants, coverage
     - 11 runs pass, mutants 27 of 30 (19 of 20 control), lines 100%, branches 99.52% (CI)
   * - rates, latency, bus, outlines, channels
     - as at 1.0 GHz, channels <= 12 um
     - 1000 blocks/kcycle, 843 beats/kcycle, 11 cycles (12 at 16 lanes), 3 cycles, 5,617.4 / 7,203.7 / 57,079 um2, all six channels 11.976 um
   * - SLVT share
     - <= 35%
     - bank 16.5%, cover 13.2%, top 13.0%, all 14.5%
   * - power at TT, busiest window
     - estimate
     - bank 52.20 mW each, cover 9.52 mW, unit 255.15 mW
   * - static IR drop, VDD / VSS
     - 1% partition, 2% top, 3% summed
     - bank 0.628 / 0.640%, cover 0.406 / 0.419%, top 1.580 / 1.520%, bank plus top 2.209 / 2.161%, cover plus top 1.987 / 1.939%
   * - scan and its hold cells
     - chains <= 400 flops in one level and domain, hold fixed at its cause
     - 52 chains, longest 390, all shift, 105 lock-up latches at the top, top hold cells 4,443 to 2,998 (scan inputs 282 to 89), bank 683 / 14, cover 966 / 45 (r17)
   * - hand-off views
     - every listed view present
     - 45 of 45 files, the top's from the changed top

Release 2.0
-----------

Release 2.0 is the 3:2 derivative for the second chip's 292.6 x 195.1 um
slot. It has release 1.3's function with its register change synthesized
in, reuses release 1.3's bank as signed off, lays the cover out again in a
45.36 x 158.76 um outline, and floorplans the top anew (*Sutri-PFU
specification*, section "The 3:2 derivative (release 2.0)"). It is built
from commit ``0446e47``, and run r26 is its release run. Release 2.1
replaced it for the second chip and reuses its cover as signed off. On
main, ``make release-2.0`` still makes it.

Release run r26 gave SIGNOFF PASS with ``--release`` for the bank (29
checks), the cover (28) and the top (31, die goals, levels and the slot
check's fault entry among them), and its flat timing, own checks and
hand-off passed. The bank is release 1.3's, signed off once for both
releases. Run r25 closed the two misses of the first release run (r24).
The top's global route now ends with no track over capacity, and the cover
holds the plan's 2% of spares. One ``make signoff`` from a clean checkout
(run r27) then gave SIGNOFF PASS for all ten configurations of releases
1.0, 1.1, 1.3 and 2.0, with flat timing and every own check passing. It
took 111 minutes, about 50, 30 and 30 for its three parts.

Figures are from release run r26 unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Target
     - Limit
     - Measured
   * - ``clk`` setup at SS (0.909 ns), hold at FF, 5% OCV, extracted
     - slack >= 0
     - setup bank +35.2, cover +34.7, top +28.1 ps; hold +8.7, +7.75,
       +10.0 ps
   * - flat timing with the partitions' parasitics
     - no failing path at SS and FF, none failing only flat
     - setup +20.6 ps ``func``, +172.6 ps ``shift`` (SS), hold +7.7 ps
       (FF), 0 of 3,424 boundary paths
   * - the reused bank's budgets in the new top
     - met unchanged
     - worst flat slack across ``bc_`` / ``cov_`` / ``rst_n`` pins: setup
       +282.3 / +348.0 / +246.5 ps, hold +86.4 / +68.4 / +71.2 ps
       (release 1.3: +268.7 / +246.7 / +272.9 and +107.8 / +71.5 / +109.7)
   * - die within the slot
     - width 292.3 to 292.6, height 194.9 to 195.1 um, 57,030 to
       57,090 um2, 3:2
     - 292.6 x 195.1 um, 57,086 um2, aspect 1.4997
   * - cover outline, utilization at the routed layout
     - frozen after the first routed layout, 58% (+-2)
     - 45.36 x 158.76 um, 58.35% (bank 53.65%)
   * - plain channels
     - <= 12 um
     - all six 11.976 um
   * - global route of the top
     - no overflow
     - 0 tracks over before and after repair, detailed routing 0
       violations (r25)
   * - spares
     - 2% of each level's cells
     - clusters of 14: bank 16, cover 33 (2.06%), top 39 (two strip
       repeaters), none used
   * - scan
     - chains <= 400 flops in one level and domain, hold at its cause
     - 52 chains at the top, longest 390, all shift; chains in clock-leaf
       order: top hold cells on scan inputs 305 to 71 (r23), 62 in this
       layout
   * - wire estimates against sign-off's extraction
     - closure predicts sign-off
     - long nets' slew at global route 1.060 to 1.001 of sign-off's, setup
       estimate -0.3 to +9.6 ps against +29.4 (r23)
   * - SLVT share
     - <= 35%
     - bank 16.5%, cover 15.2%, top 13.0%, all 15.0%
   * - power at TT, busiest window
     - estimate
     - bank 52.20 mW each, cover 9.74 mW, unit 253.10 mW
   * - static IR drop, VDD / VSS
     - 1% partition, 2% top, 3% summed
     - bank 0.628 / 0.640%, cover 0.379 / 0.389%, top 1.581 / 1.521%, bank
       plus top 2.209 / 2.162%, cover plus top 1.960 / 1.911%
   * - function, rates, latency, bus
     - as release 1.3
     - bench, mutants 27 of 30 (19 of 20 control), lines 100%, branches
       99.52%; 1000 blocks/kcycle, 843 beats/kcycle, 11 cycles, 3 cycles
   * - hand-off views
     - every listed view present
     - 45 of 45 files (``make handoff-2.0``)

Release 2.1
-----------

Release 2.1 has release 2.0's function and ports. Its register file ports
are clocked only in the cycles that use them, the bank keeps its outline
and pins, and the cover is reused as release 2.0 signed it off
(*Sutri-PFU specification*, section "Release 2.1: register file clock
gating").

Every level of release 2.1 is signed off. It is built from commit
``17389f5``, and on main ``make release-2.1`` still makes it. Release 2.2
replaces it for the second chip with its top laid out again. Release run
r32 (a fresh clone of ``17389f5``) gave SIGNOFF PASS with ``--release`` for the gated bank,
the reused cover and the new top, and its flat timing, own checks and
hand-off passed. One target of the plan is missed: the top's global route
ends one track over capacity (below). Figures are from r32 unless a row
names another run. Power, and timing and drop that touch the register
files, rest on their typical-only model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Target
     - Limit
     - Measured
   * - ``clk`` setup at SS (0.909 ns), hold at FF, 5% OCV, extracted, each level
     - slack >= 0
     - setup bank +43.4, cover +34.7, top +28.1 ps; hold +9.2, +7.75, +6.7 ps
   * - flat timing with the partitions' parasitics
     - no failing path at SS and FF, none failing only flat
     - setup +21.9 ps ``func``, +173.7 ps ``shift`` (SS), hold +7.7 ps (FF), 0 of 3,424 boundary paths
   * - the bank's budgets in the new top
     - met unchanged, against release 2.0's
     - flat slack at ``bc_`` / ``cov_`` / reset pins: setup +273.8 / +351.5 / +354.3, hold +98.5 / +59.2 / +55.8 ps
   * - power of the gated bank at TT, stencil burst
     - <= 47.0 mW
     - 39.12 mW (2.0: 52.20), 33.83 mW in the cover section, 22.80 mW with no traffic (r31)
   * - unit power at TT, each level at its busiest window
     - <= 228.0 mW
     - 189.30 mW (2.0: 253.10), top's own logic 23.08 mW (34.55)
   * - bank row accesses skipped in the stencil burst
     - estimate, about 40%
     - 53.6% of bank 0's row slots (r31)
   * - bank cells and utilization at the routed layout
     - 54% (+-2), against release 2.0's
     - 10,483 synthesized cells (9,738), 54.84% (53.65%), 17 clock gates (6)
   * - die and outlines
     - bank 92.88 x 60.48 um kept, top within the slot
     - bank 92.88 x 60.48 um with release 1.3's pins, top 292.6 x 195.1 um
   * - global route of the top
     - no overflow
     - missed: 0 tracks over before repair, 1 after, at bank 2's pin corner; detailed routing 0 violations (r30)
   * - top hold cells, all and on input paths
     - against release 2.0's 3,723
     - 3,668 and 2,005 (2,389); an early first bus stage, 2,814 on 2.0's top, is not kept (r30)
   * - SLVT share
     - <= 35%
     - bank 15.1%, cover 15.2%, top 11.8%, all 14.0%
   * - static IR drop, VDD / VSS
     - 1% partition, 2% top, 3% summed
     - bank 0.496 / 0.469%, top 0.784 / 0.940%, bank plus top 1.280 / 1.409%
   * - function
     - locked bench at 32 and 16 lanes, added tests, mutants, coverage
     - 11 released runs and ``test=rows`` pass at 32 and 16 lanes; access check passes, 15 of 15 targeted mutants killed; mutants 30 of 30 (bank), 26 of 30 (top); lines 100%, branches 99.52%
   * - latency, fan taken to its first block leaving S2 in every bank
     - <= 15 cycles
     - 11 cycles (12 at 16 lanes), the late-first-write fan included
   * - hand-off views
     - every listed view present
     - 45 of 45 files (``make handoff-2.1``)
