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

Whole runs of r8
----------------

Once the ``--only`` runs had passed, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on r8's build at commit fa490bf (the flow of f95843e; nothing was rebuilt). Every one of its ten steps passed in 126 minutes, and the figures of all four configurations were written to ``runs/signoff.csv`` (commit 4ce667a):

================= ================= ================= ========== ========= ============= ==================
Configuration     Verdict           Setup / hold      Power, TT  IR drop   Mutants       Coverage
================= ================= ================= ========== ========= ============= ==================
``pbe_part``      SIGNOFF PASS, 28  +43.6 / +0.5 ps   41.70 mW   0.35%     28/30, 20/20  100%, 100%
``menorca_pbe``   SIGNOFF PASS, 29  +11.2 / +2.7 ps   201.59 mW  0.62%     28/30, 18/20  100%, 100%
``pbe_part_b``    SIGNOFF PASS, 29  +43.6 / +0.5 ps   42.56 mW   0.35%     28/30, 20/20  100%, 100%
``menorca_pbe_b`` SIGNOFF PASS, 30  +11.2 / +2.6 ps   206.51 mW  0.63%     28/30, 18/20  100%, 100%
================= ================= ================= ========== ========= ============= ==================

These were not release runs, and the ``record`` check only wrote the figures. The own checks of the same run passed: flat timing +3.5 / +2.2 ps, IR drop over both levels 0.95%, SLVT 4.4% and 1.1%, spares 3.23% and 3.39%, and the B stepping with 19 and 21 spares. The sign-off's RTL check of the partition now says that 110 of 41,894 compare points rest on random cycles (127 of 41,905 in release 1.1).

Power and threshold mix
-----------------------

Power at TT on the sustained workload, from the sign-off power checks of the whole runs above:

================ ========================== ========================== =====================
Level            Release 1.1, 850 MHz       Grade, 900 MHz             Cells' leakage, grade
================ ========================== ========================== =====================
``pbe_part``     39.97 mW                   41.70 mW                   0.681 mW (1.1: 0.673)
``menorca_pbe``  193.3 mW                   201.59 mW                  0.531 mW
================ ========================== ========================== =====================

The top's power counts its four partitions and its SRAMs (187.8 mW of it is in these blocks), and its leakage is that of the top's own cells. Release 1.1's top leakage was not kept. Power grows by 4.3% at both levels against 5.9% of frequency. The SRAMs take 29.8 mW of the partition's 41.70 mW, from their typical-only views, so these figures are estimates.

===================== ======= ======= =======
Level                 RVT     LVT     SLVT
===================== ======= ======= =======
``pbe_part``, 1.1     88.7%   8.2%    3.1%
``pbe_part``          84.9%   10.7%   4.4%
``menorca_pbe``, 1.1  96.1%   3.5%    0.4%
``menorca_pbe``       95.4%   3.5%    1.1%
===================== ======= ======= =======

Shares are of the placed cells of the routed DEFs, without fillers and taps.

Cells against release 1.1
-------------------------

The account of r8's routed DEFs (``runs/cells_*.txt``) against release 1.1's (``runs/cells_1_1_*.txt``):

=================== ================ ============ ================ ============
Class               ``pbe_part`` 1.1 grade        ``menorca_pbe``  grade
                                                  1.1
=================== ================ ============ ================ ============
logic               23,824           23,635       11,922           11,829
flops               13,575           13,575       8,734            8,734
clock gates         164              164          57               57
clock tree          972              840          610              521
hold                244              505          533              209
delay cells         15               41           1,504            1,527
rebuffer            2,729            2,574        3,493            3,819
load                16               50           389              411
other repair        328              407          43               138
port buffers        636              619          45               50
spares              2,044            2,028        1,356            1,356
ties                257              257          4                4
placed cells        44,804           44,695       28,690           28,655
=================== ================ ============ ================ ============

Over all levels the grade places 207,435 cells against 207,906. Every class that grew did so in r1, the first run at the grade, and r6 and r8 repeat it cell for cell; r1 changed nothing of the flow but the period, the chain-end budget and the layers of the long links. In the partition, 261 more hold cells and 79 more other repair cells stand against 132 fewer clock tree cells and 155 fewer rebuffers: synthesis for 1111 ps gave a different netlist and a smaller tree, and hold repair padded more ends of it. At the top, 326 more rebuffers and 95 more other repair cells come from setup repair at the shorter period, while 324 fewer hold cells were needed. We did not trace the classes' changes further than this.

B stepping on the new base
--------------------------

Both ECO scripts ran on r6's routed base (rebuilt as r8). The partition's reset tree now carries only ``rst_n_n`` near the arbiter, so the change takes one spare inverter more for ``rst_n`` (``eco/spare_eco.tcl`` now finds a name's complement under ``name_n`` too). The partition's change uses 19 spares and the top's 21, with no cell added, removed, moved or resized, and the abstract's 1,457 pins as in the base. Both proofs of each level passed (synthesized patched RTL against the patch, 1,509 and 4,009 compare points; ECO netlist against that, 28,665 and 21,481 points), and the XOR of the 16 layers below M1 found no difference at either level. The routed netlists of both base levels are proved against their RTL (1,509 and 4,009 compare points, none open). The B stepping's sign-offs passed in the whole runs above, and its bench passed its 14 runs on the patched RTL.

Release
-------

Release 2.0 is commit 4ce667a, signed off from one clean ``make signoff`` with the release bars (``runs/release_2_0.rst``). Its figures equal those of r8 above, and its routed DEFs are byte for byte r8's.

What is open
------------

- The top and flat timing have the least setup in hand, both on the same path: a return lane's read pointer to ``u_steer.rs_mark[3]``, +11.2 ps at the top's sign-off and +3.5 ps flat (a report of flat timing's worst setup path in the release clone, slow corner, ``func``). It loses about 66 ps to skew once the tree is built, so a useful-skew or placement fix at ``u_steer`` would be the next step. The chain ends of ``u_part3`` now keep +62.7 ps at the top's sign-off (``u_part3/scan_out[12]`` to ``scan_out[60]``).
- Hold stays thin: +0.5 ps in the partition at sign-off.
