Release 1.1
===========

Release 1.1 is commit 388954f. It keeps the RTL, the testbench and every target of release 1.0, and takes out the hold cells and repair buffers that the budgets, the clock structure and the repair settings put in (runs/cell_recovery.rst). The moved figures were recorded from passing runs of the figure checks at each configuration before it.

Run
---

A fresh clone of commit 388954f beside the locked limits, with an empty build folder, ran once::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It took 7,020 seconds, and every step passed::

  == signoff-pbe_part passed
  == signoff-menorca_pbe passed
  == signoff-pbe_part_b passed
  == signoff-menorca_pbe_b passed
  == own passed
  == eco-check passed
  == xor-pbe_part passed
  == xor-menorca_pbe passed
  == b-bench passed
  9 passed, 0 failed

============================== ================ ================ ================ =================
Figure                         ``pbe_part``     ``menorca_pbe``  ``pbe_part_b``   ``menorca_pbe_b``
============================== ================ ================ ================ =================
Verdict                        SIGNOFF PASS, 29 SIGNOFF PASS, 30 SIGNOFF PASS, 30 SIGNOFF PASS, 31
Setup slack                    +66.1 ps         +58.2 ps         +66.1 ps         +56.5 ps
Hold slack                     +1.6 ps          +3.1 ps          +1.6 ps          +3.1 ps
Cell area                      8,417 um2        5,383 um2        8,417 um2        5,383 um2
Power, sustained workload, TT  40.0 mW          193.3 mW         40.8 mW          197.9 mW
IR drop, worst rail            0.32%            0.60%            0.32%            0.61%
Mutants, all and control       28/30, 20/20     28/30, 18/20     28/30, 20/20     28/30, 18/20
Coverage, lines and branches   100%, 100%       100%, 100%       100%, 100%       100%, 100%
============================== ================ ================ ================ =================

The record check compared each configuration's figures with ``runs/signoff.csv`` and passed. The top's power of a whole run counts its four partitions, 193.3 mW against 194.0 mW in release 1.0.

Own checks of the same run:

- flat timing: worst setup +11.6 ps, hold +2.2 ps over both modes at the slow and fast corners.
- IR drop over both levels: 0.92% at worst against 2.5%.
- Spares: 3.25% of cell area in the partition and 3.38% at the top, every bank with a cluster within 10 um. SLVT: 3.1% and 0.4% of cells.
- Return to color write at edge 13 of 14 at worst over 80 cases. Pin order, channels, scan shift and reset from X passed.
- The B stepping used 18 and 21 spares, with no cell added, removed, moved or resized, both proofs held, both XORs below M1 found no difference on 16 layers, and the B bench passed its 14 runs on the patched RTL.

The mutant check of each top set one mutant aside, as its report says, and caught 28 of the other 30.

Placed cells
------------

================ ========= ========= =========
Level            1.0       1.1       Copies
================ ========= ========= =========
``pbe_part``     48,702    44,804    4
``menorca_pbe``  37,018    28,690    1
All levels       231,826   207,906
================ ========= ========= =========

The tables by class are ``runs/cells_1_0_pbe_part.txt``, ``runs/cells_1_1_pbe_part.txt``, ``runs/cells_1_0_menorca_pbe.txt`` and ``runs/cells_1_1_menorca_pbe.txt``, from the routed DEFs of each release.

Release 1.0
-----------

A clone checked out at commit 8329dae rebuilt both levels with ``make route`` in 3.7 minutes, and its routed DEFs were byte for byte those of the rebuild at commit eb6dc3d from which the cell account of release 1.0 was taken. Its whole sign-off was not run again.

Not run or not covered
----------------------

- CI ran at commit bff7c72, in 24 minutes, and passed. The later commits change the B top's ECO script, the recorded figures, the run records and the notes, none of which CI reads.
- The release's power, drop and every path through an SRAM rest on the SRAMs' typical-only views.
