Closure at the 900 MHz grade
============================

The grade shortens ``core_clk`` from 1176 to 1111 ps and ``cfg_clk`` from 2352 to 2222 ps, with the port budgets, uncertainty and every other limit unchanged. Release 1.1 met setup with +66.1 ps in the partition, +58.2 ps at the top and +11.6 ps in flat timing, so the top's scan ports and flat timing were the first to fall short. All runs below use eight threads and start from the commit named in the run table (``runs/runs.csv``).

Worst ends by class
-------------------

Before the first run at the grade we read the worst 200 ends of each clock group at placement (``make LEVEL-path-classes``, slow corner, placement parasitics, ideal clocks), first on the placed databases of release 1.1 under the new period and then on the first run's own placement:

==================== ============== =============== ============== ===============
Class                1.1 partition  grade partition 1.1 top        grade top
==================== ============== =============== ============== ===============
blend arithmetic     -18.5 ps (147) +60.5 ps (177)
scan ports           +7.6 ps (16)   +52.5 ps (16)   +57.8 ps (68)  +103.4 ps (76)
wakeup and select    +37.6 ps (36)  beyond 200
boundary links       +96.9 ps (1)   +128.1 ps (7)
top logic                                           +68.0 ps (53)  +80.1 ps (39)
top ports                                           +82.9 ps (23)  +109.1 ps (29)
SRAM paths                                          +112.9 ps (58) +168.0 ps (58)
``cfg_clk``                                         +234.7 ps      +391.4 ps
==================== ============== =============== ============== ===============

Ends in each class are in brackets. Flat timing of the routed release 1.1 under the new period read -53.4 ps, on ``u_part3``'s chain end to ``scan_out[63]``.

Causes and fixes
----------------

- Blend arithmetic. The worst path of release 1.1's netlist ran through ``FAx1`` and ``AO332x1`` cells in RVT, which synthesis had chosen for 1176 ps. Synthesized for 1111 ps it came out at +60.5 ps at placement. Synthesis with the tool's default leakage price gave 961 SLVT cells against 313 and an estimate 6 ps worse, so the leakage price stays. Layout repair raised the partition's SLVT share to 4.4% (3.1% in release 1.1), far below the 32% limit.
- Chain ends to the top's scan pins. The scan pins stand on the west edge, so the chains of ``u_part3`` cross about 450 um of the die. In release 1.1 the last 350 um ran on M4 and M5 and took 262 ps behind one ``BUFx12f``. These links are now held to M6 and M7 (``long_link_ports`` and ``long_link_layers`` in ``flow/menorca_pbe.cfg.tcl``), whose resistance is about 60% of M4's. The partition's own budget for its chain ends went from 900 to 860 ps, which leaves it 216 ps after the setup uncertainty, about 65 ps more than a clock to ``QN`` and its output buffer need.
- Top logic. The worst top path runs from a return lane's read pointer through the steering logic to ``u_steer.rs_mark``. It is +80 ps at placement and loses about 66 ps to skew once the tree is built (launch 498 ps, capture 432 ps).

Runs
----

======= =================================================================== ======================= ======================= ================
Run     Change                                                              Partition setup / hold  Top setup / hold        Flat setup
======= =================================================================== ======================= ======================= ================
r1      grade, chain links on M6 and M7, chain-end budget 860 ps            +25.1 / +2.2 ps         +3.5 / +6.1 ps          +3.5 ps
r2      r1 with a 15 ps setup margin in the top's repairs                   as r1                   -10.1 ps                not run
r3      r2 with a ``BUFx4f`` at each partition chain end                    +31.7 / +2.3 ps         -17.1 ps                not run
r5      r3 with repeaters every 120 um in the top's repair after routing    as r3                   -97.2 ps, 31,525 cells  not run
r6      r1 again                                                            +25.1 / +2.2 ps         +3.5 / +6.1 ps          +3.5 ps
r7      r6 with repeaters every 120 um at the top, after the chains' order  as r6                   +9.8 / +6.2 ps          -1.4 ps
======= =================================================================== ======================= ======================= ================

Figures are the flow's own reports at the slow corner for setup and the fast corner for hold, but flat timing, which is the own check. The sign-off command's timing of r1's partition read setup +43.6 ps and hold +0.5 ps (``--only slack,electrical``, both passed), and of r3's partition both checks passed as well.

- r2 and r3 moved the top's placement, since the setup margin is also used by repair after placement and after the tree. Their worst ends became other chain ends of ``u_part3`` (``scan_out[51]``, ``scan_out[62]``), with the partition's view arc at 425 to 434 ps and five repeaters on the top's wire whose inputs slewed up to 207 ps. Repair on the extracted wires did not mend them.
- r5 broke the wires of every long net of the top into 120 um pieces after detailed routing. The new repeaters were placed and routed incrementally, added 2,700 cells and lost 80 ps, so the setting was dropped. Put in at placement instead, the same setting put repeaters on the scan chains before the chains are reordered, which stopped the tree stage.
- r6 rebuilt r1's settings, which the flow repeats exactly at a fixed thread count.
- r7 puts the repeaters in after the tree stage has reordered the chains, on placement estimates, so that they are routed with everything else. It adds 1,530 wire-length repeaters (named ``max_lengthN``, counted as load repair), saves 309 rebuffers, and the top grows by 1,310 cells to 29,965. The chain ends gain about 25 ps and the worst top end is now ``scan_out[57]`` at +9.8 ps in the flow.

The sign-off command's timing (``--only slack,electrical,clocks,sdc``) of both tops, with the partition of r1:

======= =================== =================== =======================
Run     Setup, SS, ``func`` Hold, FF, ``func``  ``shift`` at SS and FF
======= =================== =================== =======================
r6      +11.2 ps            +2.7 ps             met, hold +2.7 ps
r7      +18.1 ps            +4.3 ps             met, hold +4.3 ps
======= =================== =================== =======================

Both passed ``slack``, ``electrical``, ``clocks`` and ``sdc``. Flat timing of r7, however, failed by 1.4 ps on ``u_part3``'s chain end to ``scan_out[55]``, since it measures the port budget from a mean arrival that the partitions' registers dominate (its reference register sits in ``u_part1``'s park at 420 ps, where the top's own reference is later). The repeaters made the chain ends faster at the top's reference and in the flow, and slower than r6 against flat timing's earlier reference, through a different placement of the top. We keep r6, which passes flat timing with +3.5 ps, and r7's setting is not in the flow.

Power and threshold mix
-----------------------

The partition's sign-off power check at TT on the sustained workload, at 900 MHz, read 41.70 mW against 39.97 mW of release 1.1 at 850 MHz (``--only`` run r8 of the partition, which also passed ``placement``, ``routing``, ``ir`` at 0.35%, ``size``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``). The cells' leakage in its instance table is 0.681 mW against 0.673 mW. The top's power needs a whole run, since a run of single checks leaves the partitions out, and was not measured at the grade.

===================== ======= ======= =======
Level                 RVT     LVT     SLVT
===================== ======= ======= =======
``pbe_part``, 1.1     88.7%   8.2%    3.1%
``pbe_part``          84.9%   10.7%   4.4%
``menorca_pbe``, 1.1  96.1%   3.5%    0.4%
``menorca_pbe``       95.4%   3.5%    1.1%
===================== ======= ======= =======

Shares are of the placed cells of the routed DEFs, without fillers and taps.

B stepping on the new base
--------------------------

Both ECO scripts ran on r6's routed base (rebuilt as r8). The partition's reset tree now carries only ``rst_n_n`` near the arbiter, so the change takes one spare inverter more for ``rst_n`` (``eco/spare_eco.tcl`` now finds a name's complement under ``name_n`` too). The partition's change uses 19 spares and the top's 21, with no cell added, removed, moved or resized, and the abstract's 1,457 pins as in the base. Both proofs of each level passed (synthesized patched RTL against the patch, 1,509 and 4,009 compare points; ECO netlist against that, 28,665 and 21,481 points), and the XOR of the 16 layers below M1 found no difference at either level. The routed netlists of both base levels are proved against their RTL (1,509 and 4,009 compare points, none open). The B stepping's sign-off and bench were not run at the grade.

What is open
------------

- The top's chain-end links to the west scan pins limit the top and flat timing, with +11.2 ps at the top's sign-off and +3.5 ps flat in r6. Repeaters for them alone, sized for M6 and M7, are the next step; repair of every long wire (r5, r7) moved the rest of the top as well.
- Hold stays thin: +0.5 ps in the partition at sign-off.
- Release 2.0 has not been run. The recorded figures, power and IR drop at the grade, and the whole release run are still to come.
