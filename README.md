# Sutri-PFU

Sutri-PFU is the stencil-then-cover path fill unit of an application
processor's vector graphics engine. Four stencil banks add each fan
triangle's winding sign into 8-bit counts at their own samples of a
64x64-pixel tile, and a cover pass resolves one path's counts (nonzero or
even-odd), paints a solid colour or a two-stop linear gradient and sends 8
premultiplied RGBA8 pixels a cycle to the blend unit. It is built in ASAP7
at 1.0 GHz and as a 1.1 GHz grade, in three hardened levels (top
`sutri_pfu`, bank `sutri_bank` placed four times, cover `sutri_cover`) with
18 SRAM macros, from frozen RTL planned in *Sutri-PFU specification*
(`doc/`). Two releases are current, one for each chip and both at the
1.1 GHz grade. Release 2.2 is built for the second chip's
292.6 x 195.1 um slot (3:2), where it replaces release 2.1, and release 1.4
for the first chip's 2:1 slot, where it replaces release 1.3 by a
metal-only change. Both hold the ready pins low from the first cycle of a
reset, and both correct the flow's multicycle from the scan controls
(*Sutri-PFU specification*, section "Releases 1.4 and 2.2: ready pins in
reset"). Releases 1.0 to 2.1 drive the readies for one cycle into a reset
and can drop a transfer taken there.

![The routed top of release 2.2 (release run r35): four banks, the cover at the east end, the fan queue on the west edge, the configuration block over bank 1 and the layer pipe in the strips, wires and fill hidden](doc/images/sutri_pfu_1100_3x2_ready_final.png)

## Targets and results

### Release 2.2, the 3:2 derivative

Release 2.2 is release 2.1 with the ready pins held low in reset. Its top
is synthesized and laid out again on release 2.1's settings, and the gated
bank and the cover are release 2.1's.

**Every level of release 2.2 is signed off.** Release run r35 (a fresh
clone of `cc376e9`) gave SIGNOFF PASS with `--release` for the gated bank,
the cover and the new top, and its flat timing, own checks and hand-off
passed. One target of the plan is missed, as in release 2.1: the top's
global route ends one track over capacity (below). Figures are from r35
unless a row names another run. Power, and timing and drop that touch the
register files, rest on their typical-only model and are estimates.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup at SS (0.909 ns), hold at FF, 5% OCV, extracted, each level | slack >= 0 | setup bank +43.4, cover +34.7, top +34.1 ps; hold +9.2, +7.75, +9.8 ps |
| flat timing with the partitions' parasitics | no failing path at SS and FF, none failing only flat | setup +24.9 ps `func`, +166.0 ps `shift` (SS), hold +7.7 ps (FF), 0 of 3,424 boundary paths |
| ready pins in reset | no transfer taken while the logic behind it is in reset | `core_reset` and `cfg_reset` sweep the pin over 8 and 16 phases with 8 request offsets each and pass on the RTL and the netlists; both fail without the gates |
| scan controls' paths, flow constraints | setup within one shift period, hold at the launch | capture at 9,090 ps for both clocks, setup slack +6,907 / +7,003 ps, hold +77.7 / +94.3 ps (`clk` / `cfg_clk`) |
| power at TT, each level at its busiest window | bank <= 47.0 mW, unit <= 228.0 mW | bank 39.12 mW, unit 189.28 mW |
| die and outlines | bank 92.88 x 60.48 um kept, top within the slot | as release 2.1, 292.6 x 195.1 um; bank 54.84%, cover 58.35% |
| global route of the top | no overflow | **missed**: 2 tracks over before repair, 1 after, on release 2.1's gcell edge at bank 2's pin corner; detailed routing 0 violations (r33) |
| SLVT share | <= 35% | bank 15.1%, cover 15.2%, top 12.0%, all 14.1% |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% summed | bank 0.496 / 0.469%, top 0.784 / 0.940%, bank plus top 1.280 / 1.409% |
| function | bench at 32 and 16 lanes, mutants, coverage | 12 runs pass at 32 and 16 lanes; top mutants 26 of 30 (19 of 20 control), lines 100%, branches 99.52% |
| latency, fan taken to its first block leaving S2 in every bank | <= 15 cycles | 11 cycles (12 at 16 lanes) |
| hand-off views | every listed view present | 45 of 45 files (`make handoff-2.2`) |

### Release 1.4, the first chip's slot

Release 1.4 is release 1.3 with the ready pins held low in reset, made as
a second metal-only change on release 1.3's changed top with four free
`AO22` spares.

**Release 1.4 is signed off.** Release run r34 (a fresh clone of
`cc376e9`) gave SIGNOFF PASS with `--release` for the grade's bank and
cover and for the changed top `sutri_pfu_1100_ready`, whose `[frozen]`
table held release 1.3's changed top, and its flat timing, own checks and
hand-off passed. No item is open. Figures are from r34. Timing, power and
drop that touch the register files rest on their typical-only model and
are estimates.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup at SS (0.909 ns), hold at FF, 5% OCV, extracted, each level | slack >= 0 | setup bank +35.2, cover +42.3, top +35.7 ps; hold +8.7, +9.7, +9.2 ps |
| flat timing with the partitions' parasitics | no failing path at SS and FF, none failing only flat | setup +30.2 ps `func`, +157.7 ps `shift` (SS), hold +9.0 ps (FF), 0 of 3,424 boundary paths |
| metal change | 0 cells added, removed, moved, resized, <= 16 nets rerouted, masks as few as routing allows | 0, 0, 0, 0 with 4 spares used, 14 nets, M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V8 kept |
| change's own paths, flow's extraction | slack >= 0 | setup +42.6 ps (SS) at `fan_ready`'s gate, hold +67.4 ps (FF) at the worst pin |
| ready pins in reset | no transfer taken while the logic behind it is in reset | the sweeps of `core_reset` and `cfg_reset` pass on the RTL and the netlists, and fail without the gates |
| scan controls' paths, flow constraints | setup within one shift period, hold at the launch | capture at 9,090 ps for both clocks, setup slack +7,298 / +6,369 ps, hold +43.5 / +283.5 ps (`clk` / `cfg_clk`) |
| SLVT share | <= 35% | bank 16.5%, cover 13.2%, top 13.0%, all 14.5% |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% summed | bank 0.628 / 0.640%, cover 0.406 / 0.419%, top 1.580 / 1.520%, bank plus top 2.209 / 2.161% |
| power at TT, busiest window | estimate | unit 255.15 mW |
| function | bench, mutants, coverage | 11 runs pass; top mutants 27 of 30 (19 of 20 control), lines 100%, branches 99.52% |
| hand-off views | every listed view present | 45 of 45 files (`make handoff-1.4`) |

The tables of releases 1.0 to 2.1 are in *Release history* (`doc/`).
Releases 1.0, 1.1, 1.3, 2.0 and 2.1 stay buildable from main, and their
layouts rebuilt byte for byte on this tree in run r33.

## Building and testing

The project runs on the machine's installed tools (`tools/` lists them,
their versions and the step each runs) and needs the sign-off command
`signoff`, which judges every level. `build/` is never committed.

| Command | Does |
|---|---|
| `bash .ci/run` | CI: bench, mutants and coverage of every level, the ECO's top, the gated bank and the tops of releases 1.4 and 2.2, the 16-lane bench of the released RTL and of release 2.2's, the gated bank's access check and its 15 mutants, each grade's bank, the gated bank and the derivative's cover to placement with their floorplan checks, early constraint checks of every level of each build, with the lock |
| `make layouts-lpr` | release 2.2 to GDS in `build/lp_ready/`, its top laid out there, with release 2.1's gated bank and cover linked |
| `make ready-1100` | release 1.4's metal change to GDS in `build/1100/ready/` |
| `make signoff` | every release built on main: `make signoff-1000` (1.0 and 1.1), `make signoff-1.3`, `make signoff-1.4` and `make signoff-2.0` without the partitions already signed off, then `make signoff-2.1` and `make signoff-2.2` likewise. It has not run in one go; its first three parts took about 50, 30 and 30 minutes in run r27, and `make signoff-1.4` and `make signoff-2.2` about 38 and 36 minutes side by side in run r33 |
| `make release RUN=rNN` | release 2.2, `make signoff-2.2` with release bars, `make handoff-2.2` into `build/lp_ready/handoff/` and the timing excerpts |
| `make release-1.4 RUN=rNN` | release 1.4, `make signoff-1.4` with release bars, `make handoff-1.4` into `build/1100/handoff_1.4/` and the timing excerpts |
| `make bench` | the eleven bench runs on the simulator and Verilator |
| `make model` | protocol models (needs `rumur`, outside CI) |

The other targets, the older releases' among them, are in *Building and
testing* (`doc/`).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | release 1.0 SystemVerilog, register file models in `macro_models/` |
| `eco/` | release 1.1's patches, 1.3's in `eco/metal/`, 2.1's in `eco/gating/`, those of 1.4 and 2.2 in `eco/ready/` |
| `model/` | reference model, protocol models in `murphi/` |
| `tb/`, `tests/` | testbench, run scripts, own checks, release 2.1's added tests in `tests/gating/` |
| `constraints/` | SDC by level and mode, periods in `clock_periods.sdc` |
| `flow/` | layout scripts, steps in `lib/`, settings per level with the grade's (`grade_1100.tcl`) and the derivative's (`derivative_3x2.tcl`) and release 2.1's (`derivative_3x2_lp.tcl`) differences, `eco/`, `metal/`, `gating/` and `ready/` changes |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification and design documents, release history |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script, versions and notes |
