# Menorca-PBE

Menorca-PBE is the tile pixel backend of a GPU shader core. It takes dispatch notices from the rasterizer, returns per-pixel ordinals to the shader, parks shaded quads until their pixels are free, tests and blends them two pixels per cycle into an on-chip 32x32 tile, and drains finished tiles to the L2 over a 256-bit AXI4 write port. It is built in ASAP7 for 900 MHz as four identical hardened partitions (`pbe_part`, five SRAMs each) under the top level `menorca_pbe` (four SRAMs). The registers sit on an AXI4-Lite port in the divided `cfg_clk`. The B stepping is a metal-only respin of the routed base on spare cells: the drain wins a bank slot after four refusals running, and `STATUS.PARK_FULL_SEEN` records a full park queue. The derivative `menorca_pbe_2x2` is a new top layout for a squarer slot, with the B stepping's function: the same top module around four copies of the routed B partition in two rows of two. The derivative with register-file park stores (`pbe_part_rf` and `menorca_pbe_rf`) is the block for a lower-cost shader core: each partition's park store is four 64x64 register files in place of the 64x256 SRAM, with the B stepping's function, and both levels are laid out again on smaller outlines.

![Routed top level: four partitions (white outlines, SRAMs inside) over the strip, the staging column at the east end, pins on the south and west edges, M1 to M7; the band below magnifies a strip of cell rows](doc/images/menorca_pbe_layout.png)

![Routed derivative in two rows: the north row above, the south row with the north row's M7 links over it, the strip along the south edge, the staging column with both render state copies stacked above the staging buffers; the band below magnifies cell rows of the strip](doc/images/menorca_pbe_2x2_layout.png)

![Routed derivative with register-file park stores: four narrower partitions, each with its four park files in a column on the west edge and its four banks on the east edge, over the base's strip and staging column; the band below magnifies cell rows of the strip](doc/images/menorca_pbe_rf_layout.png)

**Status.** Release 2.1.1 is signed off at the 900 MHz grade (`core_clk` 1.111 ns, `cfg_clk` 2.222 ns), at commit 2e15bd5. It keeps the layouts of release 2.1 (commit a97a33b) and changes only the RTL's assertions, which are now held off from the rise of `scan_en` until the next reset of their clock domain, so that an RTL simulation can pass through a scan shift. Synthesis removes the hold: every synthesized and routed netlist, DEF and SPEF of the seven configurations, and every abstract and Liberty view compared, equals that of a build of commit 85e76b3, before the change, and every sign-off figure equals release 2.1's but coverage (`runs/release_2_1_1.rst`). A fresh clone of 2e15bd5 beside the specification's locked limits, with an empty build folder, ran `make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`: SIGNOFF PASS under the release bars at `pbe_part` (29 checks), `menorca_pbe` (30), `pbe_part_b` (30), `menorca_pbe_b` (31) and the derivative in two rows, `menorca_pbe_2x2` (30). The run was then stopped, and its other steps ran in the same clone with the same commands. The proofs of every level's routed netlist against the new RTL (the derivative's against the patched RTL), the B stepping's spare-gate counts and proofs, both XORs below M1 and the B stepping's bench passed, and so did every own check of those five configurations, with release 2.1's figures. The scan shift bench came at commit 126f4bf, after the release commit, on the same RTL, and passes on the base, B stepping and register-file RTL (verification note, Scan shift bench). The RTL's function is frozen at commit 671e1ad (see the plan), and only its assertions changed since.

The derivative with register-file park stores is not signed off yet. Its partition passes its whole sign-off run (`pbe_part_rf`, SIGNOFF PASS with 28 checks, recorded at commit 038f977), and passed again on the RTL of 2e15bd5 under the release bars, with 29 checks and the same figures (`runs/release_2_1_1.rst`). Its top (`menorca_pbe_rf`) passes every check but `slack`, where the functional mode's setup check misses by 17.3 ps on the scan chain from the west edge into the east partition `u_part3`. The kit's scan flops check their scan input at the functional period, although a chain carries data only in shift, where the shift mode passes. The miss stands in `signoff/pending` after three attempts. Its whole run x6 passed 28 checks and failed `slack` alone at -17.7 ps, and with 30 ps of setup margin in the top's repair the miss is -17.3 ps (`runs/derivative_rf.rst`). The figures below are from commit 245d0bc's build and those runs, and its layouts are unchanged since. Its top's whole run on the RTL of 2e15bd5 failed on `slack` at the same -17.3 ps and on `record`, since no figures of it were ever recorded (both in `signoff/pending`), and passed its other 28 checks.

Release 2.1 keeps the base and the B stepping of release 2.0 as they were: its routed DEFs and netlists of both levels and both revisions, and the B partition's abstract and Liberty views that the derivative reads, are byte for byte those of release 2.0's build, and every one of their figures equals release 2.0's. Release 2.0 stays at commit 4ce667a (`runs/release_2_0.rst`). The own check of the timing views' corners (`make own-view-corners`) came after the release commit, at 0774393, and passed on the release build's views.

Release 1.1 stays at commit 388954f, signed off against the 850 MHz limits of its time (`runs/release_1_1.rst`), and still builds from its checkout: `make route` there gave release 1.1's routed DEFs byte for byte (`runs/release_2_0.rst`). Release 1.0 stays at commit 8329dae (`runs/release_1_0.rst`). The port budgets are absolute and hold does not depend on the period, so a layout that meets the grade also meets the 850 MHz limits, and release 2.0 replaces 1.1.

## Targets and results

Figures come from the release 2.1.1 run (`runs/release_2_1_1.rst`), its whole sign-off runs and the own checks, whose figures are tabled in the own checks note. They equal those of release 2.1 (`runs/release_2_1.rst`), and the base's and the B stepping's those of release 2.0 (`runs/release_2_0.rst`), but for coverage, since the sign-off bench never raises `scan_en` and so leaves the hold's shift branch uncovered. Power, drop and every path through an SRAM rest on the SRAMs' typical-only views, so they are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off, both levels, both revisions and the derivative | SIGNOFF PASS, release bars | SIGNOFF PASS at all five | `runs/release_2_1_1.rst` |
| `core_clk` 900 MHz setup, SS, 5% OCV, 35 ps | slack >= 0 | partition +43.6 ps, top +11.2 ps, flat +3.5 ps | sign-off `slack`; own flat timing |
| Hold, 8 ps, fast corner | slack >= 0 | partition +0.5 ps, top +2.7 ps, flat +2.2 ps; through the partitions' pins in flat +21.8 ps in, +110.7 ps out | same |
| `cfg_clk` 450 MHz, shift mode 100 MHz | slack >= 0 | met in both modes at every corner | sign-off `slack` at both levels |
| Port budgets and port skew | as the limits | met, and the partition's own budgets from the constraints note (minimum input delays 45 ps, scan 20 ps); partition port skew 15.5 ps of 55.6 | sign-off `sdc`, `clocks` |
| Blend rate, sustained workload | >= 7.8 pixels per clock | 7.88 | testbench `+test=workload` |
| Shaded return to color write | <= 14 cycles | 13 at worst over 80 cases | own latency check |
| Pins | south and west, in the neighbours' order | 1,194 south pins in map order | own pin order check |
| Partition outline | 1.5:1, 53%, die at most 20,600 um2 | core 1.502, 54.4% at detailed placement, die 20,571 um2 | floorplan check; sign-off `placement`, `goals` |
| Top outline | die at most 137,000 um2 | 136,890 um2 | sign-off `goals` |
| Channels between partitions | <= 12 um | 10.04 um at most | own physical check |
| SLVT share | <= 32% of cells | partition 4.4%, top 1.1% | own physical check |
| Static IR drop per rail | 2.5% in all: 1.5% partition, 1.0% top | partition 0.35%, top 0.62%, 0.95% summed | sign-off `ir` at both levels; own IR sum |
| Spare cells | 3% of cell area | partition 3.23%, top 3.39% | own physical check |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | partition 99.6% and 99.6%, top 99.8% and 99.7%, with only the hold's shift branch uncovered; top 28 and 18, partition 28 and 20 | sign-off `coverage`, `mutants` |
| Routed netlists against the RTL | proved | every compare point decided: 1,509 partition, 4,009 top | `make equiv-routed` |
| Placed cells, all levels | about 120,000 (27,000 a partition, 12,000 at the top) | 207,435, missed by 73% (pending), because a park entry costs about 670 cells and a partition has 44,695 at the smallest accepted depth of 32 (Size) | cell account |

## Release 2.0 against 1.1

The grade takes 65 ps from every register-to-register path. We read the worst 200 ends of each level by class at placement before the first run (`make pbe_part-path-classes`, `make menorca_pbe-path-classes`). The blend arithmetic, the worst class of the partition at -18.5 ps on release 1.1's netlist, meets with +60 ps once synthesized for the new period. The chains of `u_part3` to the top's scan pins on the west edge, -53 ps in flat timing on release 1.1's layout, now run on M6 and M7 and meet. The partition's chain-end budget went from 900 to 860 ps (doc/constraints.rst). Four other attempts at the top's chain ends were dropped; `runs/speed_grade_900.rst` records each run, its paths before and after, and the cell account's growth by class.

| | `pbe_part` 1.1 | `pbe_part` 2.0 | `menorca_pbe` 1.1 | `menorca_pbe` 2.0 |
|---|---|---|---|---|
| Period | 1.176 ns | 1.111 ns | 1.176 ns | 1.111 ns |
| Setup / hold slack at sign-off, ps | +66.1 / +1.6 | +43.6 / +0.5 | +58.2 / +3.1 | +11.2 / +2.7 |
| Flat setup / hold, ps | | | +11.6 / +2.2 | +3.5 / +2.2 |
| Logic | 23,824 | 23,635 | 11,922 | 11,829 |
| Flops (spares apart) and clock gates | 13,739 | 13,739 | 8,791 | 8,791 |
| Clock tree | 972 | 840 | 610 | 521 |
| Hold cells | 244 | 505 | 533 | 209 |
| Input delay cells | 15 | 41 | 1,504 | 1,527 |
| Repair buffers (rebuffer, load) | 2,745 | 2,624 | 3,882 | 4,230 |
| Other repair, port buffers, ties | 1,221 | 1,283 | 92 | 192 |
| Spares | 2,044 | 2,028 | 1,356 | 1,356 |
| Placed cells | 44,804 | 44,695 | 28,690 | 28,655 |
| All levels (four partitions and the top) | 207,906 | 207,435 | | |
| Cell area, um2 | 8,417 | 8,413 | 5,383 | 5,369 |
| RVT / LVT / SLVT share of cells | 88.7 / 8.2 / 3.1% | 84.9 / 10.7 / 4.4% | 96.1 / 3.5 / 0.4% | 95.4 / 3.5 / 1.1% |
| Power on the sustained workload, TT, mW | 40.0 | 41.7 | 193.3 | 201.6 |
| Cells' leakage, TT, mW | 0.673 | 0.681 | not kept | 0.531 |
| Static IR drop, worst rail | 0.32% | 0.35% | 0.60% | 0.62% |

Cells come from the routed DEFs (`runs/cells_1_1_*.txt`, `runs/cells_*.txt`). The top's power includes its four partitions and its SRAMs, and its leakage is that of its own cells. Power rises 4.3% at both levels for 5.9% more frequency. The comparison of releases 1.0 and 1.1 is in `runs/release_1_1.rst`.

## Derivative in two rows

`menorca_pbe_2x2` places the four partitions in two rows of two, `u_part0` and `u_part1` in the south row, under a strip of 54.0 um along the south edge, with the staging column east of the rows and both render state copies stacked in it above the staging buffers. Its top is synthesized, placed and routed from the B stepping's patched RTL with the top's scripts and SDCs; `flow/menorca_pbe_2x2.cfg.tcl` changes only the arrangement. The partitions are the routed B partition as released, read through the same views: the derivative's build reads `build/pbe_part_b` (`pbe_part.lef`, the three Liberty views and `final.gds`), whose abstract and Liberty views are byte for byte those of release 2.0 and whose GDS differs from release 2.0's only in the stream's date records (`runs/derivative_route.rst`). The floorplan and its review are in the floorplan note and the design review, the first runs in `runs/derivative_global_route.rst`, the routed runs in `runs/derivative_route.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks, in releases 2.1 and 2.1.1; figures recorded from r3's whole run | `runs/release_2_1.rst`, `runs/derivative_route.rst` |
| `core_clk` 900 MHz setup, SS, 5% OCV, 35 ps | slack >= 0 | +64.2 ps, flat +25.1 ps | sign-off `slack`; own flat timing |
| Hold, 8 ps, fast corner | slack >= 0 | +10.7 ps, flat +2.2 ps | same |
| Port budgets and port skew | as the top's limits | met | sign-off `sdc`, `clocks` |
| Outline | longer side at most 1.5 times the shorter, die at most 137,000 um2 | 310.39 x 414.99 um, 1.337:1, 128,810 um2 | own outline check; sign-off `goals` |
| Channels between partitions | <= 12 um | 10.00 um between the columns, 8.37 um between the rows | own physical check |
| Pins | south in the neighbours' map order, AXI4-Lite on the west | 1,194 south pins in map order, 106 west pins | own pin order check |
| Static IR drop per rail | 1.0% at the top, 2.5% with the partition's | 0.63% VDD, 0.68% VSS; 1.01% summed | sign-off `ir`; own IR sum |
| Spare cells | 3% of the top's cell area, spread, beside the SRAMs, flops clocked and scanned | 3.28%, no empty tile, a cluster within 10 um of each of the 4 SRAMs, 173 flops | own physical checks |
| SLVT share | <= 32% of cells | 0.0% (4 cells) | own physical check |
| Layers | M1 to M7 | M7 at most | sign-off `routing` |
| Shaded return to color write | <= 14 cycles | 13 at worst over 80 cases | own latency check on the patched RTL |
| Blend rate, sustained workload | >= 7.8 pixels per clock | 7.88 | testbench on the patched RTL |
| Routed netlist against the patched RTL | proved | 4,009 of 4,009 compare points | `make equiv-routed-menorca_pbe_2x2` |
| Scan and reset | every chain shifts; no control output unknown after reset | 75 chains; none unknown | own scan shift, reset from X |

| | `menorca_pbe_b` (release 2.0 and 2.1) | `menorca_pbe_2x2` (r3, release 2.1) |
|---|---|---|
| Die | 565.22 x 242.19 um, 136,890 um2 | 310.39 x 414.99 um, 128,810 um2 |
| Setup / hold at sign-off | +11.2 / +2.6 ps | +64.2 / +10.7 ps |
| Placed cells | 28,655 | 29,138 |
| Logic / flops and gates / spares | 11,829 / 8,791 / 1,356 | 11,882 / 8,793 / 1,372 |
| Clock tree / hold and delay cells / repair buffers | 521 / 1,736 / 4,230 | 537 / 2,661 / 3,801 |
| RVT / LVT / SLVT share of cells | 95.4 / 3.5 / 1.1% | 97.8 / 2.1 / 0.0% |
| Power on the sustained workload, TT, with four partitions | 206.5 mW | 206.6 mW |
| Leakage of the top's own cells and SRAMs, TT | 0.531 mW (base) | 0.524 mW (cells 0.008, SRAMs 0.516) |

The derivative's figures come from r3 (`runs/derivative_route.rst`), which the release 2.1 run rebuilt byte for byte and signed off with the same figures, and from its cell account (`runs/cells_menorca_pbe_2x2.txt`); the B stepping's from release 2.0, which release 2.1 repeated. The B top's cells are the base's, since its change only reconnects spares. The derivative spends about 900 more hold and delay cells on a 16 ps hold margin, which the gated dispatch branch needs (clocking note), and about 430 fewer repair buffers on its shorter links.

## Derivative with register-file park stores

`pbe_part_rf` holds four `fakeregfile_64x64` files in one column on the partition's west edge, one per pixel, behind the `park_ram` wrapper, which keeps the single port's rules: one access an edge, a read ahead of a write, and read data held from one read to the next. Both levels are synthesized from the B stepping's RTL with the park store's patch (`rf/park_ram_rtl.patch`), laid out by the base's scripts with the settings in `flow/pbe_part_rf.cfg.tcl` and `flow/menorca_pbe_rf.cfg.tcl`, and signed off against their own limits. The plan, the floorplan note and the design review give the derivation and its review, and `runs/derivative_rf.rst` the runs.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded (release bars not run) | `runs/derivative_rf.rst` (p6) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on `slack` alone in x6 (28 checks passed), setup listed as pending; in release 2.1.1's run on `slack` and `record`, which has no recorded figures (both pending) | `runs/derivative_rf.rst` (x6), `runs/release_2_1_1.rst` |
| `core_clk` 900 MHz setup, SS, 5% OCV, 35 ps | slack >= 0 | partition +65.0 ps, top -17.3 ps in the functional mode on the scan chain into `u_part3` (pending, shift passes), flat +3.6 ps | sign-off `slack`; own flat timing |
| Hold, 8 ps, fast corner | slack >= 0 | partition +3.8 ps, top +1.1 ps, flat +4.1 ps | same |
| Partition die | at most 19,700 um2 | 113.89 x 169.83 um, 19,341 um2; 54.4% at detailed placement | sign-off `goals`; floorplan check |
| Top die | at most 132,400 um2 | 551.18 x 236.79 um, 130,513 um2 | sign-off `goals`; own outline check |
| Channels between partitions | <= 12 um | 10.00 um | own physical check |
| Static IR drop per rail | 1.5% partition, 1.0% top, 2.5% summed | partition 0.41%, top 0.44% VDD and 0.43% VSS (a run of `ir` alone); `ir` passed in x6's whole run | sign-off `ir`; own IR sum |
| Spare cells | 3%, beside each macro | partition 3.22%, a cluster by each of its 8 macros; top 3.34%, one by each SRAM | own physical checks |
| SLVT share | <= 32% of cells | partition 2.8%, top 1.4% | own physical check |
| Shaded return to color write | <= 14 cycles | 13 at worst over 80 cases | own latency check on the derivative's RTL |
| Blend rate, sustained workload | >= 7.8 pixels per clock | 7.88 | sign-off bench on the derivative's RTL |
| Routed netlists against the derivative's RTL | proved | 1,820 and 4,009 compare points, none open | `make equiv-routed-pbe_part_rf`, `-menorca_pbe_rf` |
| Scan and reset | every chain shifts; no control output unknown | 16 and 75 chains; none unknown | own scan shift, reset from X |

| | `pbe_part_b` | `pbe_part_rf` | `menorca_pbe_b` | `menorca_pbe_rf` |
|---|---|---|---|---|
| Macro area, um2 | 2,680 | 2,060 | 88,206 with partitions | 83,286 with partitions |
| Core, um2 | 19,944 | 18,733 | 135,151 | 128,817 |
| Die, um2 | 20,571 | 19,341 | 136,890 | 130,513 |
| Synthesized cells | 37,728 | 37,704 | 20,782 | 20,831 |
| Placed cells | 44,695 | 45,184 | 28,655 | 29,064 |
| Logic / flops and gates / spares | 23,635 / 13,739 / 2,028 | 23,371 / 13,742 / 2,028 | 11,829 / 8,791 / 1,356 | 11,827 / 8,793 / 1,356 |
| Clock tree / hold and delay cells / repair buffers | 840 / 546 / 2,624 | 964 / 1,174 / 2,768 | 521 / 1,736 / 4,230 | 602 / 2,209 / 4,094 |
| RVT / LVT / SLVT share of cells | 84.9 / 10.7 / 4.4% | 86.9 / 10.3 / 2.8% | 95.4 / 3.5 / 1.1% | 95.1 / 3.5 / 1.4% |
| Setup / hold at sign-off | +43.6 / +0.5 ps | +65.0 / +3.8 ps | +11.2 / +2.6 ps | -17.3 / +1.1 ps |
| Power on the sustained workload, TT | 42.6 mW | 62.5 mW | 206.5 mW with four partitions | 286.3 mW with four partitions |
| Leakage | 0.68 mW | 1.06 mW | 0.531 mW (top's own cells) | 0.536 mW (top's own cells) |

Figures of the B columns come from release 2.1 (its B partition's and B top's cells are the base's, since the B stepping only reconnects spares), those of the derivative from p6 and x6 and their cell accounts (`runs/cells_pbe_part_rf.txt`, `runs/cells_menorca_pbe_rf.txt`). The derivative spends 6% less die area at each level. The partition's power rises by 20 mW, because the kit's view of each file charges every edge of both its clocks, enabled or not, and eight file clocks run at every cycle where the SRAM had one. Gating the files' clocks with their enables would bring this to the access rate. It is left out of this derivative, since the read clock would then pass a clock gate after the tree and lose the 60 ps by which the files are clocked ahead of their registers. The extra current made the top's IR drop fail at first (1.67% on VSS); the top's M6 pairs now follow the partitions' middle row, and the partition's M5 straps repeat every 2.7 um instead of 5.4 um (`runs/derivative_rf.rst`).

## Size

The specification estimated about 120,000 placed cells: 27,000 a partition at a park depth of 40 and 12,000 at the top. The design has 207,435, 73% more, and this miss stands in `signoff/pending`.

| Level | Synthesized | Placed and routed | Copies | Synthesized, all copies | Placed, all copies |
|---|---|---|---|---|---|
| `pbe_part` | 37,859 | 44,695 | 4 | 151,436 | 178,780 |
| `menorca_pbe` | 20,922 | 28,655 | 1 | 20,922 | 28,655 |
| Whole design | | | | 172,358 | 207,435 |

Placed cells include spares, clock trees, hold and delay cells and repeaters, and leave out taps and fillers. The first full-size synthesis showed that a park entry costs about 670 cells, 260 of them flops, against a few hundred in the estimate, so a partition at the smallest accepted depth of 32 synthesizes to 38,000 cells, and clock trees, scan, spares and repair add about 18% more. The top holds about 8,700 flops of link queues and staging state. The planned size is therefore restated as about 38,000 synthesized cells a partition and 21,000 at the top, about 173,000 in all, within the limits' ceilings (54,000 and 24,000 synthesized). `PARK_DEPTH` stays at 32, the depth nearest the estimate, since the workload still blends 7.88 pixels per clock (`runs/first_synthesis.rst`). Synthesized counts are those of release 2.0 (38,018 and 20,905 in release 1.1). The top's synthesis reads the partition's timing views, so its count moves with the partition's layout.

## B stepping

The specification of both revisions is in the plan and the interface note, the RTL and testbench changes are patches in `eco/`, and each change is a script on the routed base (`eco/pbe_part_b.tcl`, `eco/menorca_pbe_b.tcl`). Figures below come from release 2.0 (`runs/release_2_0.rst`), and coverage from release 2.1.1 (`runs/release_2_1_1.rst`), whose other figures equal them. The ECO's development is recorded in `runs/b_stepping.rst`, its move to the base of release 1.1 in `runs/cell_recovery.rst`, and to the grade's base in `runs/speed_grade_900.rst`.

| Target | Required | `pbe_part_b` | `menorca_pbe_b` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Spares used, all of them spares | at most 30 gates a change | 19 (16 gates, 3 flops) | 21 (19 gates, 2 flops) |
| Cells added, removed, moved, resized | 0 | 0 | 0 |
| Layers below M1 | no difference | none on 16 layers | none on 16 layers, partitions merged |
| Equivalence with the patched RTL | proved | proved in two steps | proved in two steps |
| Setup / hold | slack >= 0 | +43.6 / +0.5 ps | +11.2 / +2.6 ps |
| Static IR drop, worst rail | 1.5% partition, 1.0% top | 0.35% | 0.63% |
| Frozen against the base: placement, layers below M1, pins, pin order, outline, ports, clock tree | no change | none | none |
| Coverage, mutants | as the base | 99.6%, 99.6%; 28 of 30, 20 of 20 | 99.8%, 99.7%; 28 of 30, 18 of 20 |
| Drain under unbroken blending | a slot after four refusals running | a drain slot after every four blend slots (`drain_turn`); bench record 376 cycles of drain wait against the base's 550 | same |

The B stepping's bench adds `drain_turn` (a drain slot after every four blend slots) and `park_seen` (the sticky bit from each partition, its clear and each reset alone, with the clear swept over every partition's park and caught when it acts any number of cycles early or late), and every base run passes on the patched RTL. On the routed base of release 2.0 the top's change reads the two `park_full` nets that are driven from far away through spare buffers, since a tap on one of them broke its slew limit. `make handoff` builds the hand-off views of both revisions, each with its ECO script and patches.

## Not covered

- The sign-off's RTL check of the partition is not a full proof: in release 2.0 it reports 110 of its 41,894 compare points (the blend multiplier's `destination_biased` bits) as resting on 20,000 random cycles (127 of 41,905 in release 1.1), and at `pbe_part_b` 111 of 41,810. Our proofs of each level's routed netlist against its RTL (`make equiv-routed`, `runs/routed_equivalence.rst`) decide every compare point, those registers included, and stand in for it; for the B stepping, the two proofs of each level in `make eco-check` (patched RTL against its synthesized netlist, and that against the ECO netlist) stand in.
- Crosstalk. Timing at both levels is static timing without coupling, and the top's repair runs without crosstalk cures.
- Electromigration and current density. The kit's LEF gives no current limits, and no check was run.
- SRAM paths and power. Every SRAM has a typical-only view, taken with a 10% derate each way, so paths through them, power and IR drop are estimates.
- The age order run makes every pair of park entries 0 to 29 the two oldest ready quads, but not pairs with entries 30 or 31, which only a quad ready on arrival can take (see the verification note). It stays a listed miss while the testbench is locked.
- The B bench sweeps every partition's park alone and catches a clear of `PARK_FULL_SEEN` that acts any number of cycles early or late (seven hand-made mutants, `make b-bench-mutants`). It fills one park at a time, so two parks full at once and a clear as a park becomes full are not swept (see the verification note).
- The partition's minimum input delays of 45 ps rest on the top's drivers, which flat timing checks for this top. A top of another shape must keep them, or its own hold repair adds the delay at the partition pins.
- Hold is met with little in hand. Repair no longer pads ends that meet its margin (2 ps in the partition, 6 ps at the top), so the sign-off reads the worst hold ends a few picoseconds above 0 at each level and flat (+0.5 ps in the partition at the grade), where release 1.0 read about 10 ps.
- Setup at the top is thin at the grade: +11.2 ps at the top's sign-off and +3.5 ps flat, both on a return lane's read pointer to `u_steer.rs_mark[3]`, which loses about 66 ps to skew once the tree is built (`runs/speed_grade_900.rst`).
- Flat timing now takes the top's port budgets from the mean over the top's own registers, as the top's sign-off does (constraints note). Release 2.0's figures (+3.5 and +2.2 ps flat) were read with the earlier mean over both levels' registers, and read the same with the new one. The base's input delay cells stay held to the 35 ps that the earlier mean asked for, since the base's layout stays as released.
- The derivative's hold rests on a 16 ps margin in its hold repair, because sign-off extracts the gated branch of the dispatch pin stage about 14 ps later than the flow. Its worst hold end reads +10.7 ps at sign-off.
- The derivative's IR drop passes because its rows stand 17 M6 pitches apart, so that the point where the sign-off's analysis feeds each north partition lies beside an M6 pair, as it does in the base. With a 10 um channel the north row read 2.36% and 2.69% (runs/derivative_route.rst). A partition's real current is spread over its area, which the analysis does not model.
- The derivative with register-file park stores is not signed off. Its top misses the functional mode's setup check on the scan chain from `scan_in[60]` on the west edge into `u_part3`, about 400 um away, which sign-off reads 26 ps later than the flow (pending row). The chain carries data only in shift, where the shift mode passes, but the kit's scan flops check their scan input at the functional period too. Its top's whole run on the RTL of 2e15bd5 also fails `record`, because no figures of the top were ever kept.
- Its partition draws 62.5 mW against the B partition's 42.6 mW, because the kit's view of each register file charges every edge of both its clocks, enabled or not. Gating the files' clocks is not done. Its IR drop passes with the partition's M5 straps at half the base's pitch, which takes 12% of the partition's M5 tracks.
- Its park read path has +95 ps in the flow on the files' typical-only view, so a real file must keep its clock to output within about 330 ps at the slow corner (plan).
- Its hold margins come from comparing the flow's timing with sign-off's (`make <level>-hold-correlation`): 4 ps in the partition and 7 ps at the top, and 17 ps for the partition's input delay cells, because sign-off's timer takes the port budgets from its own reference register at each corner. On the kept partition sign-off read register paths up to 5.0 ps worse than the flow, 1 ps more than the margin, and hold still passes at +3.8 ps.
- Its flat timing passes with +3.6 ps of setup, on the top's input ports.
- Its top's global routing after the tree leaves 1.7 times the base's overflow in the strip, which detailed routing clears as in the base.
- The derivative's outline check holds the 1.5 to 1 ratio as a number in `checks/own/physical.tcl`, since the limits file has no key for it; the area comes from the limits file.
- The sign-off bench never raises `scan_en`. Shifts run only in the scan shift bench, on the RTL, and never while idle, during a reset or at power-up. A shift followed by one reset only leaves the other domain's assertions off until its own reset, with no message (verification note).
- Flat timing is our own run in the layout tool's timer, with the partitions' parasitics read under each instance, at the slow and fast corners.
- The DRC deck runs on a sample of the die's windows, as the sign-off command draws them, and the kit has no LVS deck: the sign-off traces the GDS's metal to the cells' pins.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock gate and synchronizer wrappers), `part/` (partition), `top/` (top level) |
| `models/` | behavioural models of the SRAM macros, for simulation only |
| `model/` | the reference model (`pbe_ref.sv`, both revisions) and the Murphi models of the ordering protocol (`murphi/`) |
| `tb/` | the self-checking top-level testbench, which is also the sign-off bench |
| `tests/` | the scan shift bench (`menorca_pbe_scan_tb.sv`) and the inputs of the own checks' failing cases (`cases/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, per-level settings, the neighbours' pin maps, the hand-off SDC writer and the layout pictures |
| `eco/` | the B stepping: RTL and testbench patches and the ECO scripts |
| `tools/` | the tools' command lines, the synthesis script and the tool versions (`tools/README.rst`) |
| `checks/` | the project's own checks: floorplan and scan, latency, scan shift, reset from X, physical targets, flat timing, IR drop over both levels, the timing views' corners, the B stepping's spare-gate count and XOR below M1, and the cell account |
| `signoff/`, `designs/` | sign-off configuration of both levels, both revisions and the derivative, the specification's locked limits and the pending list |
| `doc/` | the plan (the specification), interface, partition and top notes, floorplan, clocking, constraints, verification, own checks, ordering model, design review and integration notes |
| `runs/` | the run table, the records of deciding runs and the cell account of each level |

## Use

Required tools: the installed `signoff` command, which is the project's sign-off; the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`; OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

- `make ci` is the test command. It runs sign-off of lock, design, bench, coverage and mutants at the top, the partition through detailed placement with its flow checks and an equivalence proof of its stitched netlist, the early constraint runs of both levels, and the floorplan and scan check with its failing case. It also runs the B stepping's bench on its patched RTL, the early constraint runs of both derivatives on synthesized netlists, and the scan shift bench with its failing case. Its sign-off runs take the machine's cores, at most eight (`CI_JOBS`). At commit cd88b86 it passed its 12 steps in a clean clone with an empty home folder in 1,927 seconds, beside a whole sign-off run, which is above the 20 minutes that CI aims for. The top's sign-off of bench, coverage and mutants took 969 seconds, the five early runs 777, the scan shift bench and its failing case 51, and the rest 130. At commit bab152b, run alone, it passed in 1,788 seconds. At commit ff60790, before the register-file derivative's two early runs, it passed in 931 seconds.
- `make flow` runs both levels through detailed placement, `make route` takes them to the routed database, `make menorca_pbe_2x2-route` builds the derivative, and `make handoff` writes the hand-off views of both revisions and of the derivative under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF, and a self-contained SDC for each mode and corner, with the ECO scripts and patches beside the B stepping's.
- `make signoff` rebuilds both levels, both revisions and both derivatives, and runs the whole sign-off of `pbe_part`, `menorca_pbe`, `pbe_part_b`, `menorca_pbe_b`, `menorca_pbe_2x2`, `pbe_part_rf` and `menorca_pbe_rf`, then the own checks, the proofs of the routed netlists against the RTL (`equiv-routed`, the derivative's against the patched RTL), the B stepping's spare-gate counts and proofs (`eco-check`), both XORs below M1, the B stepping's bench and the scan shift bench. Every step runs even when an earlier one fails, and the last line counts them. `SIGNOFF_JOBS` sets the sign-off's cores (every release used 8) and `SIGNOFF_FLAGS` passes `--release` or `--record`. The flow runs at eight threads, so a rebuild repeats exactly. A whole run of the five earlier configurations took 2.5 hours at eight jobs (release 2.1), and 4.5 hours beside other runs (release 2.1.1). The register-file derivative's two whole runs took about 25 and 40 minutes more when run alone.
- `make eco` builds the B stepping of both levels on the routed base, and `make eco-check` counts its spare gates and proves it against the patched RTL. `make xor-pbe_part` and `make xor-menorca_pbe` compare every layer below M1 between the revisions.
- `make b-bench` runs the B stepping's bench on its patched RTL, `make b-bench-on-base` runs its two new runs on the base RTL, where each must fail, and `make b-bench-mutants` runs `park_seen` on the hand-made mutants of the patched RTL in `tests/cases/park_seen_mutants/`, each of which it must catch. CI runs a subset of the first (`make ci-b-bench`) and neither of the others.
- `make scan-bench` runs the scan shift bench on the base, B stepping and register-file RTL, and `make scan-bench-bad` must see it fail on RTL whose assertions stay on in shift (verification note, Scan shift bench).
- `make own` runs the own checks (`make own-bad` their bad cases), and `make model` the Murphi models (outside CI, with Debian's `rumur`).
- `make equiv-routed` proves the routed netlist of each level against its RTL (`equiv-routed-pbe_part`, `equiv-routed-menorca_pbe`), and `make equiv-routed-bad` must see the proof reject a routed partition with one gate changed (`runs/routed_equivalence.rst`).
- `make rf-route` and `make rf-handoff` build the derivative with register-file park stores (`pbe_part_rf`, `menorca_pbe_rf`), `make rf-bench` runs six runs of the B stepping's bench on its RTL, and `make <level>-hold-correlation` compares the flow's clock arrivals, hold slacks and parasitics with those of the level's last sign-off run. `make scan-order-bad` must see the clock tree stage stop on a cut scan chain.
- `make menorca_pbe_2x2-route-estimate` routes the placed derivative globally and reports overflow by region (partitions, strip, cuts, channels, column), and `make pbe_part-path-classes`, `make menorca_pbe-path-classes` and `make menorca_pbe_2x2-path-classes` list the worst ends of a stage's database by class (`CLASS_STAGE`, default `7_detail_place`; `PATH_COUNT`, default 200 a clock group) in the level's reports folder.
- `make cell-account` classes the placed cells of each level's routed DEF and writes `runs/cells_pbe_part.txt` and `runs/cells_menorca_pbe.txt`. `make cell-account-def DEF=file OUT=file` accounts any other DEF, and `make cell-account-bad` runs its bad cases (see the own checks note).
