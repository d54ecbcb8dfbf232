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

![Top level after placement: four banks, the cover, the fan queue in the west band and the layer pipe fences in the north and south strips](doc/images/sutri_pfu_placed.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
table in `runs/index.rst`). Timing and power that touch the register files
rest on their typical-only model, derated by 10%, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, extracted | slack >= 0 | bank +41.0 ps, cover +63.7 ps, top +43.2 ps (sign-off) | r05, r07 |
| hold at FF | slack >= 0 | bank +9.9 ps, cover +7.7 ps, top +9.5 ps (sign-off) | r05, r07 |
| flat timing across the levels, SS and FF | no failing path | setup +34.2 ps, hold +7.4 ps, no boundary path passes alone and fails flat | r08 |
| stencil rate at 32 lanes | >= 950 blocks/kcycle | 1000 (`test=workload`) | r05 |
| fan accepted to first block written | <= 15 cycles | 11 (12 at 16 lanes) | r01 |
| compositor bus | exactly 3 cycles | 3, RTL and routed netlists | r08 |
| cells, bank / cover / top | 20,000 / 18,000 / 17,000 planned | 9,181 / 20,944 / 17,285 synthesized | r01 |
| utilization at the routed layout | bank 54%, cover 58% (+-2) | 52.1%, 58.9% | r03 |
| plain channels | <= 12 um | 11.976 um | r06 |
| SLVT share | <= 35% | bank 15.5%, cover 2.3%, top 9.1%, all 10.1% | r07 |
| layers | partitions M1-M6, top M1-M7 | as limited | r05, r07 |
| static IR drop | 1% partition, 2% top, 3% summed | bank 0.79%, cover 0.11%, top 1.90%, summed 2.69% (VDD) | r05, r07 |
| scan | chains <= 400 flops, in one level and domain | 52 chains, longest 388, all shift | r08 |

**Signed off.** One `make signoff` from a clean checkout gave SIGNOFF PASS
at all three levels, and flat timing and the project's own checks passed
(`runs/r08_clean_signoff.rst`, excerpts in `runs/signoff/`). The register
files have typical-only views, so figures that touch them are estimates.

## Building and testing

The project uses the machine's installed tools (`tools/README.rst` lists
them and which step each runs) and needs the sign-off command `signoff`,
which judges every level. `build/` is made by the flow and never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench, mutants and coverage at every level, the bank through placement with its floorplan check and equivalence proof, and the early constraint check of every level |
| `make layouts` | every level from RTL to GDS, partitions first |
| `make signoff` | `make layouts`, the sign-off of every level, flat timing and the project's own checks |
| `make handoff` | abstracts, Liberty, netlists, SPEF, GDS and stand-alone SDC of every level, and the flat timing, in `build/handoff/` as `flow/handoff.txt` lists them |
| `make bench` | the eleven bench runs on the simulator and on Verilator |
| `bash tests/run_lanes16.sh` | the bench with 16 lanes per bank |
| `make checks` | utilization, channels, Vt mix, summed IR drop, layer pipe, latency, scan shift, four-state reset |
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
