# Menorca-PBE

Menorca-PBE is the tile pixel backend of a GPU shader core. It takes dispatch notices from the rasterizer, returns per-pixel ordinals to the shader, parks shaded quads until their pixels are free, tests and blends them two pixels per cycle into an on-chip 32x32 tile, and drains finished tiles to the L2 over a 256-bit AXI4 write port. It is built in ASAP7 at 850 MHz as four identical hardened partitions (`pbe_part`, five SRAMs each) under the top level `menorca_pbe` (four SRAMs). The registers sit on an AXI4-Lite port in the divided `cfg_clk`.

![Routed partition](doc/images/pbe_part_routed.png)

The design is **not signed off**. The partition is routed and meets setup and hold. The top level is placed and has a clock tree, but its global route still overflows. The open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| `core_clk` setup at SS, 5% OCV, 35 ps | slack >= 0 | partition +37 ps; top not routed | partition sign-off `--only slack` (runs/partition_route.rst), commit 48499ff |
| Hold at FF, 8 ps | slack >= 0 | partition +9 ps | same run |
| Blend rate, sustained workload | >= 7.8 pixels per clock | 7.88 | testbench `+test=workload`, commit 671e1ad |
| Shaded return to color write | <= 14 cycles | 13 at worst (RTL, 80 cases) | own latency check (doc/own_checks.rst) |
| Partition outline | 1.5:1, 53% | 1.501, 53.1% at placement | floorplan check, commit 6bb6192 |
| Channels between partitions | <= 12 um | 10.04 um | own physical check |
| SLVT share | <= 32% of cells | partition 1.9%, top 3.2% | own physical check |
| Spare cells | 3% of cell area | partition 2.81% routed, top 2.96% placed | own physical check |
| Static IR drop | 1.5% + 1.0% per rail | not measured | |
| Cells | 27,000 a partition, 12,000 top (estimates) | partition 37,842 synthesized, 49,039 routed; top 20,989 synthesized | runs/first_synthesis.rst |

`PARK_DEPTH` is 32, the smallest allowed, because it comes nearest to the partition's cell estimate (runs/first_synthesis.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock gate and synchronizer wrappers), `part/` (partition), `top/` (top level) |
| `models/` | behavioural models of the SRAM macros, for simulation only |
| `model/` | the reference model (`pbe_ref.sv`) and the Murphi models of the ordering protocol (`murphi/`) |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, per-level settings and the neighbours' pin maps |
| `tools/` | the tools' command lines, the synthesis script and their versions (see `tools/README.rst`) |
| `checks/` | the project's own checks (floorplan and scan, latency, scan shift, reset from X, physical targets, flat timing, IR sum) |
| `signoff/`, `designs/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the plan (specification), interface, partition and top notes, floorplan, clocking, constraints, verification, design review, integration notes |
| `runs/` | the run table and the records of deciding runs |

## Use

Required tools: the installed `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

- `make ci` is the test command: sign-off of lock, design and bench, the partition through global placement with its flow checks and an equivalence proof, early constraint runs of both levels and the floorplan check.
- `make flow` runs both levels through detailed placement; `make route` and `make handoff` go on to GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff/`.
- `make signoff` rebuilds both levels and runs the whole sign-off of the partition, then of the top, then the own checks.
- `make own` runs the own checks, `make model` the Murphi models (outside CI; needs Debian's `rumur`).
