# Menorca-PBE

Menorca-PBE is the tile pixel backend of a GPU shader core. It takes dispatch notices from the rasterizer, returns per-pixel ordinals to the shader, parks shaded quads until their pixels are free, tests and blends them two pixels per cycle into an on-chip 32x32 tile, and drains finished tiles to the L2 over a 256-bit AXI4 write port. It is built in ASAP7 at 850 MHz as four identical hardened partitions (`pbe_part`, five SRAMs each) under the top level `menorca_pbe` (four SRAMs). The registers sit on an AXI4-Lite port in the divided `cfg_clk`.

![Routed top level: four partitions over the strip, with the staging column at the east end (cell density)](doc/images/menorca_pbe_routed.png)

**Status.** The design is **not signed off**. The partition passes its whole sign-off run (SIGNOFF PASS). The top's whole sign-off run (commit 6aedba9) passed 27 checks and failed two: `structure`, on constant outputs and unread address bits that the interface specifies and that are now listed as allowed (a `structure` run since passes), and `ir`, at 1.53% against the top's 1.0% share. The top was then rebuilt from its power grid with M7 straps every 2.7 um and larger spare allowance (commit d913f06): on that layout `ir` reads 0.60%, and grid, routing, slack, electrical, clocks and power pass, but no whole run has been made on it yet, so its DRC, LVS, gate-level and equivalence checks are from the earlier layout. `signoff/pending` lists no miss. The RTL is frozen at commit 671e1ad (see the plan).

## Targets and results

Figures come from the runs named, on the layouts built at the commits given. Power, drop and every path through an SRAM rest on the SRAMs' typical-only views, so they are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | whole run at 16809b5 (runs/partition_signoff_pass.rst) |
| Sign-off, top | SIGNOFF PASS | 27 of 29 at 6aedba9, failing `ir` and `structure`; both fixed since, no whole run on the rebuilt top yet | runs/top_signoff.rst, runs/top_grid.rst |
| `core_clk` 850 MHz setup, SS, 5% OCV, 35 ps | slack >= 0 | partition +25 ps, top +29 ps, flat +2.0 ps (rebuilt top) | sign-off runs above; own flat timing |
| Hold, 8 ps, fast corner | slack >= 0 | partition +12 ps, top +6.8 ps, flat +11.5 ps (rebuilt top) | same |
| `cfg_clk` 425 MHz, shift mode 100 MHz | slack >= 0 | met in both modes at every corner | sign-off `slack` at both levels |
| Port budgets and port skew | as the limits | met; port skew partition 9 ps, top 14 ps | sign-off `sdc`, `clocks` |
| Blend rate, sustained workload | >= 7.8 pixels per clock | 7.88 | testbench `+test=workload` |
| Shaded return to color write | <= 14 cycles | 13 at worst over 80 cases | own latency check |
| Pins | south and west, in the neighbours' order | 1,194 south pins in map order | own pin order check |
| Partition outline | 1.5:1, 53% | 1.501, 53.1% at placement (57.3% routed) | floorplan check; sign-off `placement` |
| Channels between partitions | <= 12 um | 10.04 um at most | own physical check |
| SLVT share | <= 32% of cells | partition 1.5%, top 2.9% | own physical check |
| Static IR drop per rail | 2.5% in all: 1.5% partition, 1.0% top | partition 0.35%, top 0.60% (1.53% before the rebuild), 0.94% summed | sign-off `ir` at both levels; own IR sum |
| Spare cells | 3% of cell area | partition 3.14%, top 3.12% (2.66% before the rebuild) | own physical check on the routed layouts |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; top 27 and 17, partition 27 and 20 | sign-off `coverage`, `mutants` |
| Cells | about 27,000 a partition and 12,000 at the top | partition 38,018 synthesized, 48,568 placed; top 20,922 synthesized, 34,368 placed | sign-off `size`, `placement` |

`PARK_DEPTH` is 32, the smallest allowed, because it comes nearest the partition's cell estimate (runs/first_synthesis.rst). The run table is `runs/runs.csv`, and `runs/signoff.csv` holds the recorded sign-off figures.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock gate and synchronizer wrappers), `part/` (partition), `top/` (top level) |
| `models/` | behavioural models of the SRAM macros, for simulation only |
| `model/` | the reference model (`pbe_ref.sv`) and the Murphi models of the ordering protocol (`murphi/`) |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, per-level settings and the neighbours' pin maps |
| `tools/` | the tools' command lines, the synthesis script and the tool versions (`tools/README.rst`) |
| `checks/` | the project's own checks: floorplan and scan, latency, scan shift, reset from X, physical targets, flat timing, IR drop over both levels |
| `signoff/`, `designs/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the plan (the specification), interface, partition and top notes, floorplan, clocking, constraints, verification, own checks, ordering model, design review and integration notes |
| `runs/` | the run table and the records of deciding runs |

## Use

Required tools: the installed `signoff` command, which is the project's sign-off; the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`; OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

- `make ci` is the test command. It runs sign-off of lock, design, bench, coverage and mutants at the top, the partition through global placement with its flow checks and an equivalence proof, the early constraint runs of both levels, and the floorplan and scan check with its failing case. It took about 22 minutes in a clean clone.
- `make flow` runs both levels through detailed placement, and `make route` and `make handoff` go on to GDS and the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) under `build/handoff/`.
- `make signoff` rebuilds both levels and runs the whole sign-off of the partition, then of the top, then the own checks.
- `make own` runs the own checks, and `make model` the Murphi models (outside CI, with Debian's `rumur`).
