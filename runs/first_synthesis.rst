First synthesis at full size
============================

We synthesized the partition and the top as soon as their RTL was complete, at the slow corner with RVT, LVT and SLVT cells, every register kept and the functional SDC. The partition was also built at ``PARK_DEPTH`` 32 and 64 from a copy of the package under ``build/``, to choose the depth. Area includes the macros (2,618 um2 of Liberty area in a partition). Slack is the synthesis estimate of the layout.

=================== ======== ========== ============ ============== ===========
Level               Depth    Cells      Flops        Other cells    Area (um2)
=================== ======== ========== ============ ============== ===========
``pbe_part``        32       41,233     13,681       27,552         9,464
``pbe_part``        40       46,608     15,782       30,826         10,382
``pbe_part``        64       62,521     22,398       40,123         13,373
``menorca_pbe``     40       19,718     8,490        11,228         56,704
=================== ======== ========== ============ ============== ===========

Flop counts include the clock gates (44 in a partition, 57 at the top). The top's area includes the four partitions (47,285 um2 as timing views) and its four SRAMs.

- Each park entry costs about 670 cells, about 260 of them flops. The rest of the partition is about 19,800 cells.
- At depth 40 a partition is 46,600 cells against the plan's 27,000, and the top is 19,700 against 12,000. Both stay under the ceilings in the limits (54,000 and 24,000), but depth 64 would not.
- Depth 32 saves 5,400 cells a partition and is the only depth that brings the partition near 41,000. The choice of depth is left to the plan, which must weigh it against the rate.
- The top's 8,433 flops in ``core_clk`` fill its eight chains to 1,000 flops exactly (998 on average). Spare flops, which go into the chains, will not fit unless the RTL declares more top chains.

At depth 40 synthesis estimated that the partition missed the 1,176 ps clock by 26 ps, and the top missed its 2,352 ps ``cfg_clk`` paths by 160 ps, on the path from ``cfg_rst_n`` to ``csr_awready``. The log lines are among the tools' log excerpts.

The top's miss is the reset path described in the placement record. A later synthesis of the partition after RTL changes gave 43,286 cells and 15,676 registers.
