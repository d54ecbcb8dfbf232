# Sutri-PFU

Sutri-PFU is the stencil-then-cover path fill unit of an application
processor's vector graphics engine. The path front end sends fan triangles;
four stencil bank partitions add each triangle's winding sign into an 8-bit
count at their own sample of every covered pixel of a 64x64-pixel tile; a
cover pass then resolves the counts of one path (nonzero or even-odd), paints
a solid colour or a two-stop linear gradient and sends 8 premultiplied RGBA8
pixels a cycle to the blend unit. The compositor's 512-bit layer bus crosses
the unit in three register stages. The design is built in ASAP7 at 1.0 GHz
as three hardened levels: the top `sutri_pfu`, the bank partition
`sutri_bank` (placed four times) and the cover partition `sutri_cover`, with
18 SRAM macros. The RTL is frozen; *Sutri-PFU specification* (`doc/`) is the
plan, with the outlines fixed at freeze.

![The routed top of release 1.0 (run r11): four banks, the cover in the east band, the fan queue macros on the west edge and the layer pipe in the north and south strips, with wires, straps and fill hidden](doc/images/sutri_pfu_final.png)

**Release 1.0** is built from commit `b195908`. One `make release` in a
fresh clone of it with an empty `build/` (run r11, `runs/r11_release.rst`)
gave SIGNOFF PASS at all three levels with `--release`, and flat timing in
both modes at SS and FF, the project's own checks and the hand-off passed.
No item is open, so `signoff/` holds no pending list. The commits after
`b195908` change the documents, the bench's cover floor at 16 lanes, one own
check and the top's bound on routing overflow. The record of r11 says what
each changes in the build.

## Targets and results

Every figure comes from the release run r11. Its record, the summary lines
of each level's sign-off (`runs/signoff/`) and the worst paths
(`runs/timing_excerpts.rst`) are in `runs/`, with the table of all runs in
`runs/index.rst`. Timing, power and drop that touch the register files rest
on their typical-only model, derated by 10%, and are estimates.

| Target | Limit | Measured (run r11) |
|---|---|---|
| `clk` setup at SS, 5% OCV, extracted | slack >= 0 | bank +41.0 ps, cover +63.7 ps, top +43.2 ps |
| hold at FF | slack >= 0 | bank +9.9 ps, cover +7.7 ps, top +9.5 ps |
| flat timing across the levels, `func` | no failing path at SS and FF | setup +34.2 ps (SS), hold +7.4 ps (FF) |
| flat timing across the levels, `shift` | no failing path at SS and FF | setup +183.0 ps (SS), hold +7.4 ps (FF) |
| boundary paths, flat against alone | none passes alone and fails flat | 0 of 3,424 |
| stencil rate at 32 lanes | >= 950 blocks/kcycle | 1000 over the workload's stencil burst |
| cover pass with `pix_ready` high | 8 pixels a beat, bench floor 800 beats/kcycle | 844 beats/kcycle over the cover section |
| fan accepted to first block written | <= 15 cycles | 11 (12 at 16 lanes), RTL |
| compositor bus | exactly 3 cycles | 3, RTL and routed netlists |
| cells, bank / cover / top | 20,000 / 18,000 / 17,000 planned | 9,177 / 20,944 / 17,278 synthesized, as sign-off counts them (macros and partitions left out) |
| outline, bank / cover / top | fixed at freeze | 5,617.4 / 7,203.7 / 57,079 um2 |
| utilization at the routed layout | bank 54%, cover 58% (+-2) | 52.1%, 58.9% |
| plain channels | <= 12 um | all six 11.976 um |
| SLVT share | <= 35% | bank 15.5%, cover 2.3%, top 9.1%, all 10.1% |
| layers | partitions M1-M6, top M1-M7 | as limited |
| power at TT, busiest window | estimate | bank 47.27 mW each, cover 8.68 mW, unit 230.81 mW |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% summed | bank 0.800 / 0.603%, cover 0.325 / 0.312%, top 1.926 / 1.905%, bank plus top 2.726 / 2.508%, cover plus top 2.251 / 2.217% |
| scan | chains <= 400 flops, in one level and domain | 52 chains, longest 388, all shift |
| hand-off views | every listed view present | 45 of 45 files |

The bank's power comes from the stencil burst and the cover's from the
cover section, each level's busiest window (*Partition budgets*, section
"Power"). In the cover section each pass of 512 beats follows its path's
128 stencil blocks (run r10).

## Building and testing

The project uses the machine's installed tools (`tools/README.rst` lists
them and which step each runs) and needs the sign-off command `signoff`,
which judges every level. `build/` is made by the flow and never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench, mutants and coverage at every level, the bench at 16 lanes, the bank through placement with its floorplan check and equivalence proof, and the early constraint check of every level |
| `make layouts` | every level from RTL to GDS, partitions first |
| `make signoff` | `make layouts`, the sign-off of every level, flat timing and the project's own checks |
| `make release RUN=rNN` | `make signoff` with the command's release bars, then `make handoff` and the timing excerpts of run rNN |
| `make handoff` | abstracts, Liberty, netlists, SPEF, GDS and stand-alone SDC of every level, and the flat timing, in `build/handoff/` as `flow/handoff.txt` lists them |
| `make bench` | the eleven bench runs on the simulator and on Verilator |
| `bash tests/run_lanes16.sh` | the bench with 16 lanes per bank |
| `make checks` | utilization, channels, pin edges, Vt mix, summed IR drop, layer pipe, latency, scan shift, four-state reset |
| `make model` | the protocol models (needs `rumur`; outside CI) |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `macro_models/` holds our models of the register file macros |
| `model/` | reference model and the protocol models (`murphi/`) |
| `tb/`, `tests/` | self-checking top-level testbench, run scripts, own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's file) |
| `flow/` | layout scripts: `lib/` for the steps, one folder of settings per level |
| `signoff/` | sign-off configurations, the locked limits and open items |
| `doc/` | specification, interface, design review, budgets, floorplan, verification, model check, integration |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool commands, the synthesis script and equivalence job, tool versions and notes |
