# Sutri-PFU

Sutri-PFU is the stencil-then-cover path fill unit of an application
processor's vector graphics engine. The path front end sends fan triangles,
and four stencil bank partitions add each triangle's winding sign into an
8-bit count at their own sample of every covered pixel of a 64x64-pixel
tile. A cover pass then resolves the counts of one path (nonzero or even-odd), paints
a solid colour or a two-stop linear gradient and sends 8 premultiplied RGBA8
pixels a cycle to the blend unit. The compositor's 512-bit layer bus crosses
the unit in three register stages. The design is built in ASAP7 at 1.0 GHz, and
again as a 1.1 GHz grade, as three hardened levels: the top `sutri_pfu`, the bank partition
`sutri_bank` (placed four times) and the cover partition `sutri_cover`, with
18 SRAM macros. The grade's layouts carry spare cells for metal-only
changes. The RTL is frozen, and *Sutri-PFU specification* (`doc/`)
is the plan, with the outlines fixed at freeze.

![The routed top of the 1.1 GHz grade's spared base (run r20): four banks, the cover in the east band, the fan queue macros on the west edge and the layer pipe in the north and south strips, with wires, straps and fill hidden](doc/images/sutri_pfu_1100_final.png)

**Release 1.3** is the 1.1 GHz grade laid out again with spare cells at
every level and lock-up latches in the top's scan chains, the spared base,
and one metal-only change on its routed top: a `COMMIT` write without
`s_axi_wstrb[0]` is answered SLVERR, and `STATUS` bit 2 shows a full fan
queue (*Sutri-PFU specification*, section "Release 1.3: spares and a
metal-only change"). The change's RTL and bench are patches in
`eco/metal/`, and `flow/metal/` maps it onto 4 free spares, one of them a
`BUFx6f` repeater in the north strip, and reroutes 13 nets, with no cell
added, removed, moved or resized. One `make release` in a fresh clone of
commit `a08c60e` with an empty `build/` (run r20,
`runs/r20_release_1_3.rst`) gave SIGNOFF PASS with `--release` at every
level: `sutri_bank_1100`, `sutri_cover_1100`, the spared base
`sutri_pfu_1100` and the changed top `sutri_pfu_1100_metal`. Flat timing
of the changed top in both modes at SS and FF, every own check and the
hand-off (45 of 45 files) passed. **Release 1.3 is signed off**, and no
item is open, so `signoff/` holds no pending list. The first release run,
r19, had missed one slew limit at the far end of the change's 276 um wire,
which a spare `BUFx2` drove alone (`runs/r19_release_1_3.rst`). Releases
1.0 and 1.1 still rebuild byte for byte from main (`make layouts eco`, run
r20).

**Release 1.2** is the 1.1 GHz grade without spares, built from commit
`0641624` with `make release-1100` there (run r16,
`runs/r16_release_1_2.rst`). The spared base of release 1.3 replaces it as
the grade's database, so main no longer builds it; its commit does.

**Release 1.1** is built from commit `60e12a0`. It adds the read-only
register `FAN_STALL_COUNT` (0x024), the count of cycles in which the front
end waits on `fan_ready`, by a functional ECO on the routed 1.0 top. The
1.0 RTL and bench stay as they are, the change is a patch in `eco/`, and
`flow/eco/` brings the patched cones into the rebuilt 1.0 database with
every 1.0 cell locked (*Sutri-PFU specification*, section "Release 1.1: the
fan stall counter").
One `make release` in a fresh clone of it with an empty `build/` (run r14,
now `make release-1.1`,
`runs/r14_release_1_1.rst`) rebuilt 1.0, applied the ECO and gave SIGNOFF
PASS with `--release` for both partitions, the 1.0 top and the ECO's top
(`signoff/sutri_pfu_eco.toml`). Flat timing of the ECO's top in both modes at
SS and FF, the project's own checks and the hand-off passed. No item is
open, so `signoff/` holds no pending list. The commits after `60e12a0`
add the records of r14 and fold the two solves of the IR model
(`scripts/ir_model.tcl`, outside `make signoff`) into one procedure.

**Release 1.0** is built from commit `b195908` (run r11,
`runs/r11_release.rst`). `make layouts eco` on main still rebuilds the
databases of releases 1.0 and 1.1 byte for byte (run r20), and `make
handoff-1.0` the 1.0 hand-off.

## Targets and results

Figures of the top and of flat timing come from run r14 (release 1.1), and
those of the partitions, which the ECO does not touch, from run r11. Each
run's record, the summary lines of each level's sign-off (`runs/signoff/`)
and the worst paths (`runs/timing_excerpts.rst`, from r14) are in `runs/`,
with the table of all runs in `runs/index.rst`. Timing, power and drop that
touch the register files rest on their typical-only model, derated by 10%,
and are estimates.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup at SS, 5% OCV, extracted | slack >= 0 | bank +41.0 ps, cover +63.7 ps (r11), top +43.2 ps (r14) |
| hold at FF | slack >= 0 | bank +9.9 ps, cover +7.7 ps (r11), top +9.5 ps (r14) |
| flat timing across the levels, `func` | no failing path at SS and FF | setup +34.2 ps (SS), hold +7.4 ps (FF) (r14) |
| flat timing across the levels, `shift` | no failing path at SS and FF | setup +183.0 ps (SS), hold +7.4 ps (FF) (r14) |
| boundary paths, flat against alone | none passes alone and fails flat | 0 of 3,424 (r14) |
| ECO of release 1.1 | goals set from the patch: added <= 1,020, removed <= 175, moved 0, rerouted <= 1,386 | 633 added, 175 removed, 0 moved, 1,197 nets rerouted (r14) |
| stencil rate at 32 lanes | >= 950 blocks/kcycle | 1000 over the workload's stencil burst |
| cover pass with `pix_ready` high | 8 pixels a beat, bench floor 800 beats/kcycle | 844 beats/kcycle over the cover section |
| fan accepted to first block written | <= 15 cycles | 11 (12 at 16 lanes), RTL |
| compositor bus | exactly 3 cycles | 3, RTL and routed netlists |
| cells, bank / cover / top | 20,000 / 18,000 / 17,000 planned | 9,177 / 20,944 (r11) / 17,395 (r14) synthesized, as sign-off counts them (macros and partitions left out) |
| outline, bank / cover / top | fixed at freeze | 5,617.4 / 7,203.7 / 57,079 um2 |
| utilization at the routed layout | bank 54%, cover 58% (+-2) | 52.1%, 58.9% |
| plain channels | <= 12 um | all six 11.976 um |
| SLVT share | <= 35% | bank 15.5%, cover 2.3%, top 9.1%, all 10.1% |
| layers | partitions M1-M6, top M1-M7 | as limited |
| power at TT, busiest window | estimate | bank 47.27 mW each, cover 8.68 mW (r11), unit 230.89 mW (r14) |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% summed | bank 0.800 / 0.603%, cover 0.325 / 0.312% (r11), top 1.926 / 1.905%, bank plus top 2.726 / 2.508%, cover plus top 2.251 / 2.217% (r14) |
| scan | chains <= 400 flops, in one level and domain | 52 chains, longest 388, all shift (r14) |
| hand-off views | every listed view present | 45 of 45 files (r14) |

The bank's power comes from the stencil burst and the cover's from the
cover section, each level's busiest window (*Partition budgets*, section
"Power"). In the cover section each pass of 512 beats follows its path's
128 stencil blocks (run r10). The top's drop takes each partition's current
at one node, which run r13 shows to be conservative here by about half a
point.

### Release 1.3, the 1.1 GHz grade's spared base and its metal change

Figures come from release run r20 (commit `a08c60e`), except where a row
names another run.
Release 1.2's figures are in `runs/r16_release_1_2.rst`, and the 1.0 GHz
table above is unchanged.

| Target | Limit | Measured |
|---|---|---|
| `clk` setup at SS (0.909 ns), 5% OCV, extracted | slack >= 0 | bank +35.2 ps, cover +42.3 ps, base top +35.7 ps, changed top +35.7 ps |
| hold at FF | slack >= 0 | bank +8.7 ps, cover +9.7 ps, base and changed top +9.2 ps |
| flat timing of the changed top with the partitions, `func` | no failing path at SS and FF | setup +30.2 ps (SS), hold +9.0 ps (FF) |
| flat timing of the changed top with the partitions, `shift` | no failing path at SS and FF | setup +157.7 ps (SS), hold +9.0 ps (FF) |
| boundary paths, flat against alone | none passes alone and fails flat | 0 of 3,424 |
| spares | every level, 2% of its cells, on a grid and beside the logic that changes most (*Sutri-PFU top floorplan*) | clusters of 14: bank 16, cover 32, top 40, two of them strip repeaters; 1,904 spare cells in the unit |
| utilization at the routed layout, with the spares | bank 54%, cover 58% (+-2) | 53.65%, 57.41% |
| metal change: cells added, removed, moved, resized | 0 each, goals set from the patch | 0, 0, 0, 0; 4 spares used |
| metal change: nets rerouted | at most 15, from the patch | 13 |
| slew, capacitance, fanout of the changed top | Liberty and SDC limits | worst slew 0.1917 ns against 0.2 ns at `spare_038_repeat/A` at SS, the change's long wire (0.2675 ns at `spare_015_ao22/B2` without the repeater, r19) |
| metal change: masks | as few as the routing allows | M1 to M5 and V1 to V4 change, M6 to M9 and V5 to V8 kept (*Sutri-PFU specification*, section "Release 1.3") |
| change's own paths, extracted | slack >= 0 | setup +101.0 ps (SS), hold +23.4 ps (FF) at the worst pin, in the flow's own extraction |
| function of 1.3 | bench, mutants, coverage | 11 runs pass, mutants 27 of 30 (19 of 20 control), lines 100%, branches 99.52% (CI) |
| stencil rate at 32 lanes, cover rate, latency, compositor bus | as at 1.0 GHz | same RTL and bench: 1000 blocks/kcycle, 843 beats/kcycle, 11 cycles (12 at 16 lanes), 3 cycles |
| outline, bank / cover / top | as at 1.0 GHz | 5,617.4 / 7,203.7 / 57,079 um2 |
| plain channels | <= 12 um | all six 11.976 um |
| SLVT share | <= 35% | bank 16.5%, cover 13.2%, top 13.0%, all 14.5% |
| power at TT, busiest window | estimate | bank 52.20 mW each, cover 9.52 mW, unit 255.15 mW |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% summed | bank 0.628 / 0.640%, cover 0.406 / 0.419%, top 1.580 / 1.520%, bank plus top 2.209 / 2.161%, cover plus top 1.987 / 1.939% |
| scan | chains <= 400 flops, in one level and domain | 52 chains, longest 390, all shift, through 105 lock-up latches at the top |
| scan hold | fixed at its cause | top hold cells 4,443 to 2,998, of them on scan inputs 282 to 89, with 105 lock-up latches; bank 683 / 14, cover 966 / 45 (r17) |
| hand-off views | every listed view present | 45 of 45 files, the top's from the changed top |

CI runs the changed top's bench, mutants and coverage, and those of release
1.1, which the spared base shares (same RTL and bench), once.

## Building and testing

The project uses the machine's installed tools (`tools/README.rst` lists
them and which step each runs) and needs the sign-off command `signoff`,
which judges every level. `build/` is made by the flow and never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: the patches of releases 1.1 and 1.3 applied, bench, mutants and coverage at every level, of the ECO's top and of release 1.3's changed top, the bench at 16 lanes, the bank of each grade through placement with its floorplan check and equivalence proof, and the early constraint check (with the lock) of every level of both grades. The grade's base shares release 1.1's RTL and bench, so CI runs their function checks once |
| `make layouts` | every level of release 1.0 from RTL to GDS, partitions first |
| `make eco` | the ECO of release 1.1 on the routed 1.0 top, to GDS, in `build/eco/` |
| `make signoff` | the current releases: `make signoff-1000` (`make layouts` and `make eco`, the sign-off of both partitions, the 1.0 top and the ECO's top, flat timing and the own checks of both tops), then `make signoff-1.3` (the grade's spared base from RTL to GDS and its metal change, the sign-off of both partitions, of the base top and the changed top side by side, flat timing and the own checks of both tops). The two parts can run alone. Release run r20's `make release`, the 1.3 part with the hand-off, took 36 minutes on 15 cores |
| `make release RUN=rNN` | release 1.3: `make signoff-1.3` with the command's release bars, `make handoff-1.3` into `build/1100/handoff/` (`flow/handoff_1.3.txt`) and the timing excerpts of run rNN |
| `make release-1.1 RUN=rNN` | release 1.1: `make signoff-1000` with the release bars, then `make handoff` and its timing excerpts |
| `make layouts-1100` | the 1.1 GHz grade's spared base from RTL to GDS in `build/1100/`, from the RTL with `eco/` applied to a copy |
| `make in-1100 DO=metal` | release 1.3's change on the base's routed top, to GDS, in `build/1100/metal/`; `DO=spare-map` lists the spares of every level and draws the changed top with them |
| `make in-1100 DO="..."` | any other target in the grade, for example `make in-1100 DO="LEVEL=sutri_bank place"` |
| `make hold-cells` | hold cells at every level of both grades, and how many delay only a scan input (runs r15 and r17) |
| `make handoff` | abstracts, Liberty, netlists, SPEF, GDS and stand-alone SDC of the ECO's top and the partitions, and the flat timing, in `build/handoff/` as `flow/handoff.txt` lists them (`make handoff-1.0`: the 1.0 files) |
| `make bench` | the eleven bench runs on the simulator and on Verilator |
| `bash tests/run_lanes16.sh` | the bench with 16 lanes per bank |
| `make checks` | utilization, channels, pin edges, Vt mix, summed IR drop, layer pipe, latency, scan shift, four-state reset, on the 1.0 top (`make checks-eco`: on the ECO's top and the patched RTL) |
| `make model` | the protocol models (needs `rumur`, outside CI) |
| `make ir-model` | the top's IR drop with the partitions' current at one node and spread (run r13) |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file, with our models of the register file macros in `macro_models/` |
| `eco/` | the patches of release 1.1 to the RTL, bench and reference model, and release 1.3's in `eco/metal/` |
| `model/` | reference model and the protocol models (`murphi/`) |
| `tb/`, `tests/` | self-checking top-level testbench, run scripts, own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's file), with the clock periods of both grades in `clock_periods.sdc` |
| `flow/` | layout scripts: `lib/` for the steps, one folder of settings per level with the grade's differences in `grade_1100.tcl`, `eco/` for the ECO of release 1.1, `metal/` for the metal change of release 1.3 |
| `signoff/` | sign-off configurations and the locked limits, with `pending` listing open items while there are any |
| `doc/` | specification, interface, design review, budgets, floorplan, verification, model check, integration |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool commands, the synthesis script and equivalence job, tool versions and notes |
