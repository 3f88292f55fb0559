Release 2.0
===========

Release 2.0 is commit 4ce667a. It signs off the design at the 900 MHz grade (``core_clk`` 1.111 ns, ``cfg_clk`` 2.222 ns) on the outlines of release 1.1, with the RTL and the testbench unchanged. Its constraints, flow settings and runs are in ``runs/speed_grade_900.rst``. The moved figures were recorded from whole sign-off runs of all four configurations before it (run ``grade_r8_whole``).

Run
---

A fresh clone of commit 4ce667a beside the locked limits, with an empty build folder, ran once::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It took 7,214 seconds, and every step passed::

  == signoff-pbe_part passed
  == signoff-menorca_pbe passed
  == signoff-pbe_part_b passed
  == signoff-menorca_pbe_b passed
  == own passed
  == equiv-routed passed
  == eco-check passed
  == xor-pbe_part passed
  == xor-menorca_pbe passed
  == b-bench passed
  10 passed, 0 failed

============================== ================ ================ ================ ================
Figure                         ``pbe_part``     ``menorca_pbe``  ``pbe_part_b``   ``menorca_pbe_b``
============================== ================ ================ ================ ================
Verdict                        SIGNOFF PASS, 29 SIGNOFF PASS, 30 SIGNOFF PASS, 30 SIGNOFF PASS, 31
Setup slack, SS, ``func``      +43.6 ps         +11.2 ps         +43.6 ps         +11.2 ps
Hold slack, FF, ``func``       +0.5 ps          +2.7 ps          +0.5 ps          +2.6 ps
Cell area                      8,413 um2        5,369 um2        8,413 um2        5,369 um2
Power, sustained workload, TT  41.7 mW          201.6 mW         42.6 mW          206.5 mW
IR drop, worst rail            0.35%            0.62%            0.35%            0.63%
Mutants, all and control       28/30, 20/20     28/30, 18/20     28/30, 20/20     28/30, 18/20
Coverage, lines and branches   100%, 100%       100%, 100%       100%, 100%       100%, 100%
============================== ================ ================ ================ ================

The record check compared each configuration's figures with ``runs/signoff.csv`` and passed. The top's power of a whole run counts its four partitions and its SRAMs.

Own checks of the same run (the table of the own checks note):

- flat timing: worst setup +3.5 ps, hold +2.2 ps over both modes at the slow and fast corners; through the partitions' pins at the fast corner, +21.8 ps of hold in and +110.7 ps out.
- IR drop over both levels: 0.95% at worst against 2.5%.
- Spares: 3.23% of cell area in the partition and 3.39% at the top, every bank with a cluster within 10 um. SLVT: 4.4% and 1.1% of cells.
- Return to color write at edge 13 of 14 at worst over 80 cases. Pin order, channels, scan shift and reset from X passed.
- The routed netlists of both levels were proved against their RTL with every compare point decided (1,509 and 4,009).
- The B stepping used 19 and 21 spares, with no cell added, removed, moved or resized, both proofs held, both XORs below M1 found no difference on 16 layers, and the B bench passed its 14 runs on the patched RTL.

Bad cases
---------

In the same clone after the run, ``make -k own-bad eco-gates-bad equiv-routed-bad xor-bad cell-account-bad check-floorplan-bad handoff-sdc-check-bad`` ran each check on its bad input. Every check failed its bad input as expected but one: the XOR's bad case moved a flop found by its location in release 1.1's layout, which the grade's layout no longer has there, so no bad GDS was written and the target failed (the case's script had also ended with status 0, since a message given to ``sys.exit`` does that in KLayout's interpreter). The case now finds the flop by its name in the routed DEF and the script ends with status 1 on any error (commit 042e82e); run again in the release clone, it failed both XORs as expected, on 14 layers below M1, and a name that is not in the DEF stops it with status 1.

Repeats
-------

The release clone's synthesized, routed netlist and DEF of the partition were byte for byte those of run r8, from which the figures were recorded, and the layout pictures in ``doc/images`` were drawn from r8.

The B stepping's hand-made mutants (``make b-bench-mutants``) were run in the same clone at commit bac64ef, whose RTL and bench equal the release's: ``park_seen`` caught all 7.

Release 1.1
-----------

A clone checked out at commit 388954f rebuilt both levels with ``make route`` in 3.4 minutes, and its routed DEFs were byte for byte those of release 1.1's release run. Its whole sign-off was not run again, and the locked limits beside it are now the grade's.

Not run or not covered
----------------------

- CI ran at commit 97fd3ad in a clean clone with an empty home folder, in 24 minutes, and passed. The commits between it and the release commit change only the run records, the notes and the layout pictures, which CI does not read.
- The release's power, drop and every path through an SRAM rest on the SRAMs' typical-only views.
- Release 1.1's own sign-off was not run again against today's limits; it is signed off against the 850 MHz limits of its commit.
