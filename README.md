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
1.1 GHz grade. Release 2.1 is built for the second chip's
292.6 x 195.1 um slot (3:2), where it replaces release 2.0, and release 1.3
for the first chip's 2:1 slot.

![The routed top of release 2.1 (release run r32): four banks, the cover at the east end, the fan queue on the west edge, the configuration block over bank 1 and the layer pipe in the strips, wires and fill hidden](doc/images/sutri_pfu_1100_3x2_lp_final.png)

## Targets and results

### Release 2.1, the 3:2 derivative with gated register files

Release 2.1 has release 2.0's function and ports. Its register file ports
are clocked only in the cycles that use them, the bank keeps its outline
and pins, and the cover is reused as release 2.0 signed it off
(*Sutri-PFU specification*, section "Release 2.1: register file clock
gating").

**Every level of release 2.1 is signed off.** Release run r32 (a fresh
clone of `17389f5`) gave SIGNOFF PASS with `--release` for the gated bank,
the reused cover and the new top, and its flat timing, own checks and
hand-off passed. One target of the plan is missed: the top's global route
ends one track over capacity (below). Figures are from r32 unless a row
names another run. Power, and timing and drop that touch the register
files, rest on their typical-only model and are estimates.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup at SS (0.909 ns), hold at FF, 5% OCV, extracted, each level | slack >= 0 | setup bank +43.4, cover +34.7, top +28.1 ps; hold +9.2, +7.75, +6.7 ps |
| flat timing with the partitions' parasitics | no failing path at SS and FF, none failing only flat | setup +21.9 ps `func`, +173.7 ps `shift` (SS), hold +7.7 ps (FF), 0 of 3,424 boundary paths |
| the bank's budgets in the new top | met unchanged, against release 2.0's | flat slack at `bc_` / `cov_` / reset pins: setup +273.8 / +351.5 / +354.3, hold +98.5 / +59.2 / +55.8 ps |
| power of the gated bank at TT, stencil burst | <= 47.0 mW | 39.12 mW (2.0: 52.20), 33.83 mW in the cover section, 22.80 mW with no traffic (r31) |
| unit power at TT, each level at its busiest window | <= 228.0 mW | 189.30 mW (2.0: 253.10), top's own logic 23.08 mW (34.55) |
| bank row accesses skipped in the stencil burst | estimate, about 40% | 53.6% of bank 0's row slots (r31) |
| bank cells and utilization at the routed layout | 54% (+-2), against release 2.0's | 10,483 synthesized cells (9,738), 54.84% (53.65%), 17 clock gates (6) |
| die and outlines | bank 92.88 x 60.48 um kept, top within the slot | bank 92.88 x 60.48 um with release 1.3's pins, top 292.6 x 195.1 um |
| global route of the top | no overflow | **missed**: 0 tracks over before repair, 1 after, at bank 2's pin corner; detailed routing 0 violations (r30) |
| top hold cells, all and on input paths | against release 2.0's 3,723 | 3,668 and 2,005 (2,389); an early first bus stage, 2,814 on 2.0's top, is not kept (r30) |
| SLVT share | <= 35% | bank 15.1%, cover 15.2%, top 11.8%, all 14.0% |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% summed | bank 0.496 / 0.469%, top 0.784 / 0.940%, bank plus top 1.280 / 1.409% |
| function | locked bench at 32 and 16 lanes, added tests, mutants, coverage | 11 released runs and `test=rows` pass at 32 and 16 lanes; access check passes, 15 of 15 targeted mutants killed; mutants 30 of 30 (bank), 26 of 30 (top); lines 100%, branches 99.52% |
| latency, fan taken to its first block leaving S2 in every bank | <= 15 cycles | 11 cycles (12 at 16 lanes), the late-first-write fan included |
| hand-off views | every listed view present | 45 of 45 files (`make handoff-2.1`) |

### Release 1.3

Release 1.3 is the 1.1 GHz grade for the first chip's 2:1 slot, laid out
again with spares at every level and lock-up latches in the top's scan
chains, and one metal-only change on its routed top that answers a `COMMIT`
write without `s_axi_wstrb[0]` with SLVERR and shows a full fan queue in
`STATUS` bit 2 (*Sutri-PFU specification*, section "Release 1.3: spares and
a metal-only change").

**Release 1.3 is signed off.** One `make release` (now
`make release-1.3`) in a fresh clone of commit `a08c60e` (run r20) gave
SIGNOFF PASS with `--release` at every level, the changed top
`sutri_pfu_1100_metal` included, and no item is open. Release 1.2 was
signed off from commit `0641624` in run r16 and release 1.1 in run r14.
Releases 1.0 and 1.1 (1.0 GHz) stay buildable byte for byte from main, and
their tables are in *Release history* (`doc/`) with release 2.0's.

Figures are from r20 unless a row names another run. Timing, power and drop
that touch the register files rest on their typical-only model, derated by
10%, and are estimates.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup at SS (0.909 ns), 5% OCV, extracted, hold at FF | slack >= 0 | setup bank +35.2, cover +42.3, base and changed top +35.7 ps, hold +8.7, +9.7 and +9.2 ps |
| flat timing, changed top with partitions | no failing path at SS and FF, none failing only flat | setup +30.2 ps `func`, +157.7 ps `shift` (SS), hold +9.0 ps (FF), 0 of 3,424 boundary paths |
| spares, utilization with them | 2% of each level's cells, bank 54%, cover 58% (+-2) | clusters of 14: bank 16, cover 32, top 40 (two strip repeaters), 1,904 spare cells, 53.65%, 57.41% |
| metal change | 0 cells added, removed, moved, resized, <= 15 nets rerouted, masks as few as routing allows | 0, 0, 0, 0 with 4 spares used, 13 nets, M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V8 kept |
| change's own paths, flow's extraction | slack >= 0 | setup +101.0 ps (SS), hold +23.4 ps (FF) at the worst pin |
| slew, load, fanout of the changed top | Liberty and SDC limits | worst slew 0.1917 ns against 0.2 ns at `spare_038_repeat/A` (SS), 0.2675 ns at `spare_015_ao22/B2` without the repeater (r19) |
| function | bench, mutants, coverage | 11 runs pass, mutants 27 of 30 (19 of 20 control), lines 100%, branches 99.52% (CI) |
| rates, latency, bus, outlines, channels | as at 1.0 GHz, channels <= 12 um | 1000 blocks/kcycle, 843 beats/kcycle, 11 cycles (12 at 16 lanes), 3 cycles, 5,617.4 / 7,203.7 / 57,079 um2, all six channels 11.976 um |
| SLVT share | <= 35% | bank 16.5%, cover 13.2%, top 13.0%, all 14.5% |
| power at TT, busiest window | estimate | bank 52.20 mW each, cover 9.52 mW, unit 255.15 mW |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% summed | bank 0.628 / 0.640%, cover 0.406 / 0.419%, top 1.580 / 1.520%, bank plus top 2.209 / 2.161%, cover plus top 1.987 / 1.939% |
| scan and its hold cells | chains <= 400 flops in one level and domain, hold fixed at its cause | 52 chains, longest 390, all shift, 105 lock-up latches at the top, top hold cells 4,443 to 2,998 (scan inputs 282 to 89), bank 683 / 14, cover 966 / 45 (r17) |
| hand-off views | every listed view present | 45 of 45 files, the top's from the changed top |

## Building and testing

The project runs on the machine's installed tools (`tools/` lists them,
their versions and the step each runs) and needs the sign-off command
`signoff`, which judges every level. `build/` is never committed.

| Command | Does |
|---|---|
| `bash .ci/run` | CI: bench, mutants and coverage of every level, both changed tops and release 2.1's gated bank and top, the 16-lane bench of the released and the gated RTL, release 2.1's access check and its 15 mutants, each grade's bank, the gated bank and the derivative's cover to placement with their floorplan checks, early constraint checks of every level of each build, with the lock |
| `make layouts-lp` | release 2.1 to GDS in `build/lp/`, the gated bank and the new top, with release 2.0's cover linked from `build/3x2/` |
| `make signoff` | every current release: `make signoff-1000` (1.0 and 1.1), `make signoff-1.3`, `make signoff-2.0` without the bank, then `make signoff-2.1` without the cover. Its first three parts took about 50, 30 and 30 minutes in one run (r27), and release 2.1's part about 35 minutes in release run r32; the four have not yet run in one go |
| `make release RUN=rNN` | release 2.1, `make signoff-2.1` with release bars, `make handoff-2.1` into `build/lp/handoff/` and the timing excerpts |
| `make release-1.3 RUN=rNN` | release 1.3, `make signoff-1.3` with release bars and `make handoff-1.3` |
| `make bench` | the eleven bench runs on the simulator and Verilator |
| `make model` | protocol models (needs `rumur`, outside CI) |

The other targets, release 2.0's and the older releases' among them, are
in *Building and testing* (`doc/`).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | release 1.0 SystemVerilog, register file models in `macro_models/` |
| `eco/` | release 1.1's patches, 1.3's in `eco/metal/`, 2.1's in `eco/gating/` |
| `model/` | reference model, protocol models in `murphi/` |
| `tb/`, `tests/` | testbench, run scripts, own checks, release 2.1's added tests in `tests/gating/` |
| `constraints/` | SDC by level and mode, periods in `clock_periods.sdc` |
| `flow/` | layout scripts, steps in `lib/`, settings per level with the grade's (`grade_1100.tcl`) and the derivative's (`derivative_3x2.tcl`) and release 2.1's (`derivative_3x2_lp.tcl`) differences, `eco/`, `metal/` and `gating/` changes |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification and design documents, release history |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script, versions and notes |
