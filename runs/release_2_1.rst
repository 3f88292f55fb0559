Release 2.1
===========

Release 2.1 is commit a97a33b. It adds the derivative in two rows, ``menorca_pbe_2x2``, at the 900 MHz grade with the B stepping's function, to the base and the B stepping of release 2.0, whose layouts and figures it keeps unchanged. The derivative's plan is in the floorplan, constraints and clocking notes, its runs in ``runs/derivative_global_route.rst`` and ``runs/derivative_route.rst``. Its figures were recorded from a whole sign-off run of its layout r3 with ``--record`` (run ``r3_record``) before this run.

Run
---

A fresh clone of commit a97a33b beside the locked limits, with an empty build folder, ran once::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It took 9,137 seconds, and every step passed::

  == signoff-pbe_part passed
  == signoff-menorca_pbe passed
  == signoff-pbe_part_b passed
  == signoff-menorca_pbe_b passed
  == signoff-menorca_pbe_2x2 passed
  == own passed
  == equiv-routed passed
  == eco-check passed
  == xor-pbe_part passed
  == xor-menorca_pbe passed
  == b-bench passed
  11 passed, 0 failed

============================= ============ =============== ============== ================= ===================
Figure                        ``pbe_part`` ``menorca_pbe`` ``pbe_part_b`` ``menorca_pbe_b`` ``menorca_pbe_2x2``
============================= ============ =============== ============== ================= ===================
Verdict                       PASS, 29     PASS, 30        PASS, 30       PASS, 31          PASS, 30
Setup slack, SS, ``func``     +43.6 ps     +11.2 ps        +43.6 ps       +11.2 ps          +64.2 ps
Hold slack, FF, ``func``      +0.5 ps      +2.7 ps         +0.5 ps        +2.6 ps           +10.7 ps
Die area                      20,571 um2   136,890 um2     20,571 um2     136,890 um2       128,810 um2
Placed cells                  44,695       28,655          44,695         28,655            29,138
Cell area                     8,413 um2    5,369 um2       8,413 um2      5,369 um2         5,603 um2
Power, sustained workload, TT 41.7 mW      201.6 mW        42.6 mW        206.5 mW          206.6 mW
IR drop, worst rail           0.35%        0.62%           0.35%          0.63%             0.68%
Mutants, all and control      28/30, 20/20 28/30, 18/20    28/30, 20/20   28/30, 18/20      28/30, 18/20
Coverage, lines and branches  100%, 100%   100%, 100%      100%, 100%     100%, 100%        100%, 100%
============================= ============ =============== ============== ================= ===================

Verdicts are SIGNOFF PASS with the number of checks that passed; ``menorca_pbe_2x2`` counts 30 here against 29 in its ``--record`` run, since its record check, which compares the figures with ``runs/signoff.csv``, was not applicable in the ``--record`` run. The record check passed at every configuration (17, 18, 21, 22 and 22 figures). The top's power of a whole run counts its four partitions and its SRAMs. Every figure of the four configurations of release 2.0 equals that release's.

Own checks of the same run (``build/own/results.txt``):

- Flat timing: worst setup +3.5 ps and hold +2.2 ps at the base, +25.1 ps and +2.2 ps at the derivative, over both modes at the slow and fast corners.
- IR drop over both levels: 0.95% at the base and 1.01% at the derivative, against 2.5%.
- Derivative outline: 310.392 x 414.990 um, 1.337:1 against 1.5:1, 128,810 um2 against 137,000 um2; channels 10.00 um in the rows and 8.37 um between them, against 12 um.
- Spares: 3.23% of cell area in the partition, 3.39% at the base's top and 3.28% at the derivative's; every partition bank and every derivative SRAM with a cluster within 10 um; no spread tile without a cluster. SLVT: 4.4%, 1.1% and 0.0% of cells.
- Return to color write at edge 13 of 14 at worst over 80 cases, on the RTL and on the patched RTL. Pin order (1,194 pins in the two maps and 106 west pins), scan shift (16 chains in the partition, 75 at each top) and reset from X (RTL and routed netlists) passed.
- The routed netlists were proved against their RTL with every compare point decided: 1,509 in the partition, 4,009 at the base's top and 4,009 at the derivative against the patched RTL.
- The B stepping used 19 and 21 spares, with no cell added, removed, moved or resized, both proofs of each level held, both XORs below M1 found no difference on 16 layers, and the B bench passed its 14 runs on the patched RTL.
- ``make menorca_pbe_2x2-handoff`` wrote the derivative's 13 views.

Bad cases
---------

In the same clone after the run, ``make -k own-bad eco-gates-bad equiv-routed-bad equiv-routed-menorca_pbe_2x2-bad xor-bad cell-account-bad check-floorplan-bad check-floorplan-clock-bad handoff-sdc-check-bad`` ran each check on its bad input, in 459 seconds. Every one of the 22 cases failed as expected, the derivative's included: its latency with a slow bank, its reset from X with dead synchronizers, its physical checks on a broken copy, the proof of the base top's netlist against the patched RTL, and its floorplan check with the clock pin moved.

The check of the timing views' corners came after the release commit (0774393). Run from that commit on the release clone's build, ``make own-view-corners`` passed all five view sets (374 arcs at each partition, 932 at each top, none out of corner order), and ``make own-view-corners-bad`` failed the slow view given as the fast one on all 374 arcs and a cut-off view as unreadable.

Repeats
-------

The release clone's routed DEFs and netlists of ``pbe_part`` and ``menorca_pbe``, the routed DEFs, netlists and SPEFs of ``pbe_part_b`` and ``menorca_pbe_b``, and the B partition's abstract and three Liberty views, which the derivative reads, were compared byte for byte with release 2.0's build and with the build of run ``r3_record``: all equal. The derivative's routed DEF, netlist and SPEF equal those of ``r3_record``, from which its figures were recorded and its layout picture was drawn.

Not run or not covered
----------------------

- CI ran at commit ff60790 in a clean clone with an empty home folder, in 931 seconds, and passed its 8 steps. The commits between the release commit and it add the views' corner check, give CI's sign-off runs the machine's cores, and change the notes and records; none changes the design, the flow or a layout.
- The release's power, drop and every path through an SRAM rest on the SRAMs' typical-only views.
- Release 2.0 stays at commit 4ce667a, signed off by its own release run (``runs/release_2_0.rst``).
