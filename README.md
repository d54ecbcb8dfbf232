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
(`doc/`).

![The routed top of release 2.0, the 3:2 derivative (run r25, the layout of release run r26): four banks, the tall cover at the east end, the fan queue macros on the west edge, the configuration block in the north strip over bank 1 and the layer pipe in the north and south strips, with wires, straps and fill hidden](doc/images/sutri_pfu_1100_3x2_final.png)

## Targets and results

Two releases are current, both built from main at the 1.1 GHz grade:
release 2.0 for the second chip's 292.6 x 195.1 um slot (3:2), and release
1.3 for the first chip's 2:1 slot. One `make signoff` from a clean checkout
(run r27) gave SIGNOFF PASS at every level of both, and of releases 1.0
and 1.1, with flat timing and every own check passing.

### Release 2.0, the 3:2 derivative

Release 2.0 has release 1.3's function with its register change
synthesized in, reuses release 1.3's bank as signed off, lays the cover
out again in a 45.36 x 158.76 um outline, and floorplans the top anew
(*Sutri-PFU specification*, section "The 3:2 derivative (release 2.0)").

**Every level of release 2.0 is signed off.** Release run r26 gave SIGNOFF
PASS with `--release` for the bank (29 checks), the cover (28) and the top
(31, die goals, levels and the slot check's fault entry among them), and
its flat timing, own checks and hand-off passed. The bank is release 1.3's,
signed off once for both releases. Run r25 closed the two misses of the
first release run (r24): the top's global route now ends with no track
over capacity, and the cover holds the plan's 2% of spares. Figures are
from release run r26 unless a row names another run.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup at SS (0.909 ns), hold at FF, 5% OCV, extracted | slack >= 0 | setup bank +35.2, cover +34.7, top +28.1 ps; hold +8.7, +7.75, +10.0 ps |
| flat timing with the partitions' parasitics | no failing path at SS and FF, none failing only flat | setup +20.6 ps `func`, +172.6 ps `shift` (SS), hold +7.7 ps (FF), 0 of 3,424 boundary paths |
| the reused bank's budgets in the new top | met unchanged | worst flat slack across `bc_` / `cov_` / `rst_n` pins: setup +282.3 / +348.0 / +246.5 ps, hold +86.4 / +68.4 / +71.2 ps (release 1.3: +268.7 / +246.7 / +272.9 and +107.8 / +71.5 / +109.7) |
| die within the slot | width 292.3 to 292.6, height 194.9 to 195.1 um, 57,030 to 57,090 um2, 3:2 | 292.6 x 195.1 um, 57,086 um2, aspect 1.4997 |
| cover outline, utilization at the routed layout | frozen after the first routed layout, 58% (+-2) | 45.36 x 158.76 um, 58.35% (bank 53.65%) |
| plain channels | <= 12 um | all six 11.976 um |
| global route of the top | no overflow | 0 tracks over before and after repair, detailed routing 0 violations (r25) |
| spares | 2% of each level's cells | clusters of 14: bank 16, cover 33 (2.06%), top 39 (two strip repeaters), none used |
| scan | chains <= 400 flops in one level and domain, hold at its cause | 52 chains at the top, longest 390, all shift; chains in clock-leaf order: top hold cells on scan inputs 305 to 71 (r23), 62 in this layout |
| wire estimates against sign-off's extraction | closure predicts sign-off | long nets' slew at global route 1.060 to 1.001 of sign-off's, setup estimate -0.3 to +9.6 ps against +29.4 (r23) |
| SLVT share | <= 35% | bank 16.5%, cover 15.2%, top 13.0%, all 15.0% |
| power at TT, busiest window | estimate | bank 52.20 mW each, cover 9.74 mW, unit 253.10 mW |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% summed | bank 0.628 / 0.640%, cover 0.379 / 0.389%, top 1.581 / 1.521%, bank plus top 2.209 / 2.162%, cover plus top 1.960 / 1.911% |
| function, rates, latency, bus | as release 1.3 | bench, mutants 27 of 30 (19 of 20 control), lines 100%, branches 99.52%; 1000 blocks/kcycle, 843 beats/kcycle, 11 cycles, 3 cycles |
| hand-off views | every listed view present | 45 of 45 files (`make handoff-2.0`) |

### Release 1.3

Release 1.3 is the 1.1 GHz grade for the first chip's 2:1 slot, laid out
again with spares at every level and lock-up latches in the top's scan
chains, and one metal-only change on its routed top that answers a `COMMIT`
write without `s_axi_wstrb[0]` with SLVERR and shows a full fan queue in
`STATUS` bit 2 (*Sutri-PFU specification*, section "Release 1.3: spares and
a metal-only change").

**Release 1.3 is signed off.** One `make release` in a fresh clone of
commit `a08c60e` (run r20) gave SIGNOFF PASS with `--release` at every
level, the changed top `sutri_pfu_1100_metal` included, and no item is
open. Release 1.2 was signed off from commit `0641624` in run r16 and
release 1.1 in run r14. Releases 1.0 and 1.1 (1.0 GHz) stay buildable byte
for byte from main, and their tables are in *Release history*
(`doc/releases.rst`).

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

The project runs on the machine's installed tools (`tools/README.rst` lists
them and which step each runs) and needs the sign-off command `signoff`,
which judges every level. `build/` is never committed.

| Command | Does |
|---|---|
| `bash .ci/run` | CI: bench, mutants and coverage of every level and both changed tops, 16-lane bench, each grade's bank and the derivative's cover to placement with their floorplan checks, early constraint checks of every level of both grades and of the derivative, with the lock. Release 2.0's function is release 1.3's RTL and bench, so CI runs them once (12 minutes, run r24) |
| `make layouts` | release 1.0, every level to GDS |
| `make eco` | release 1.1's ECO on the routed 1.0 top, in `build/eco/` |
| `make signoff` | every current release: `make signoff-1000` (1.0 and 1.1), `make signoff-1.3`, then `make signoff-2.0` without the bank, which 1.3's part signed off; each part also runs alone. One run from a fresh clone took 111 minutes, about 50, 30 and 30 for the three parts, and gave SIGNOFF PASS for all ten configurations with every own script passing (r27) |
| `make release RUN=rNN` | release 2.0: `make signoff-2.0` with release bars, `make handoff-2.0` into `build/3x2/handoff/` and the timing excerpts |
| `make release-1.3 RUN=rNN` | release 1.3, `make signoff-1.3` with release bars and `make handoff-1.3` |
| `make release-1.1 RUN=rNN` | release 1.1, `make signoff-1000` with release bars and `make handoff` |
| `make layouts-1100` | the grade's spared base to GDS in `build/1100/` |
| `make layouts-3x2` | release 2.0 to GDS in `build/3x2/`, on the grade's bank; `make in-3x2 DO="..."` runs any target there, `make checks-3x2`, `make flat-timing-3x2`, `make spare-map-3x2` |
| `make in-1100 DO="..."` | a target in the grade: `DO=metal` (release 1.3's change to GDS), `DO=spare-map` (spares drawn), `DO="LEVEL=sutri_bank place"` |
| `make hold-cells` | hold cells of both grades, and those on scan inputs (r15, r17) |
| `make handoff` | release 1.1's hand-off (`make handoff-1.0` for 1.0) |
| `make bench` | the eleven bench runs on the simulator and Verilator |
| `bash tests/run_lanes16.sh` | the bench at 16 lanes per bank |
| `make checks` | own checks on the 1.0 top (`make checks-eco` on the ECO's top) |
| `make model` | protocol models (needs `rumur`, outside CI) |
| `make ir-model` | the top's drop, partition current at one node and spread (r13) |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | release 1.0 SystemVerilog, register file models in `macro_models/` |
| `eco/` | release 1.1's patches, 1.3's in `eco/metal/` |
| `model/` | reference model, protocol models in `murphi/` |
| `tb/`, `tests/` | testbench, run scripts, own checks |
| `constraints/` | SDC by level and mode, periods in `clock_periods.sdc` |
| `flow/` | layout scripts, steps in `lib/`, settings per level with the grade's (`grade_1100.tcl`) and the derivative's (`derivative_3x2.tcl`) differences, `eco/` and `metal/` changes |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification and design documents, release history |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script, versions and notes |
