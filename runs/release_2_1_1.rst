Release 2.1.1
=============

Release 2.1.1 is commit 2e15bd5. It changes the RTL's assertions alone, so that an RTL simulation can pass through a scan shift, and keeps release 2.1's layouts: every synthesized and routed netlist, DEF and SPEF of the seven configurations, and every abstract and Liberty view compared, is byte for byte that of a build of commit 85e76b3, the commit before the change.

Cause
-----

The assertions were held off only while their domain's reset was asserted (``disable iff (rst_n !== 1'b1)``). In shift every clock gate is open, since ``scan_en`` drives their test enable, so the registers behind a gate (the park entry fields in ``part_park``, the issue select, the blend pipeline's data) load at every edge while the valid bits, which are not gated, go on as in functional mode. The counts that ``part_notice`` guards can then leave their range. In the netlist the scan flops take scan data instead. In both, no invariant holds until the reset, and a check that fires in that time stops a legal simulation, such as a chip-level RTL run that passes through a scan episode.

On the RTL of commit 85e76b3 the scan shift bench (below) fails in five of its forty shifts, 14 to 22 cycles after ``scan_en`` rises:

======= ============ ==================================================================================
Shift   Cycles after Assertions
======= ============ ==================================================================================
14      21           ``u_part1.u_notice.flight_underflow_1``
20      19           ``u_part3.u_notice.credit_overflow``, then ``credit_range`` twice
24      22           ``u_part1.u_notice.flight_underflow_1``
30      14           ``u_part0.u_notice.flight_underflow_0``
40      16           ``u_part2.u_notice.flight_underflow_0``, then ``u_part2.u_blend.u_pipe.drain_of_busy_buffer`` three times
======= ============ ==================================================================================

With the flag tied low (``make scan-bench-bad``), seeds 31 to 38 fired in one to five shifts each, some of them also with ``l2_writer``'s ``response_written`` and ``stage_buffer``'s ``release_full`` at the top. In a draft of the bench, a hold that covered only the time with ``scan_en`` high was tried as well, and ``credit_range`` then fired at the first edges after ``scan_en`` fell, before the reset pins fell.

Fix
---

``rtl/common/check_hold.sv`` gives a flag that rises with ``scan_en`` and stays high from the next edge until the domain's reset reaches its logic. Each of the fifteen modules with assertions instantiates it on its own clock and reset, and every assertion is disabled while ``rst_n`` is not 1 or the flag is not 0. Eight modules gained a ``scan_en`` input for it (``cleared_flags``, ``part_blend``, ``part_blend_pipe``, ``part_drain``, ``csr_block``, ``l2_writer``, ``return_steer`` and ``tile_sequencer``). Only assertions read the flag, so synthesis removes the module.

The B stepping's RTL patches moved by one to four lines and were written again from the new RTL, with the same changes. The park store's patch applies unchanged.

Netlists
--------

Before the release run, commit 85e76b3 was built in a clone of its own, at the flow's eight threads, through every configuration's hand-off views. Against that build:

- The synthesized netlists of ``pbe_part``, ``menorca_pbe``, ``menorca_pbe_2x2``, ``pbe_part_rf`` and ``menorca_pbe_rf`` from commit 2e15bd5 were equal, as were the routed netlists and DEFs of ``pbe_part`` and ``pbe_part_rf``. The B stepping's levels have no synthesis of their own.
- The release clone's build gave the same files again, 59 of 59 equal: the synthesized and stitched netlists, routed netlists, DEFs and SPEFs, abstracts and three Liberty views of all seven configurations.

The proofs of the routed netlists against the new RTL passed in the release run (``equiv-routed``, and ``eco-check`` for the B stepping).

Scan shift bench
----------------

``tests/menorca_pbe_scan_tb.sv`` (commit 126f4bf) makes forty shifts in mid-traffic, each followed by both resets and checked traffic. The verification note (Scan shift bench) describes it and tables its runs. It passed at seed 33 on the base, B stepping and register-file RTL of commit 126f4bf, whose RTL is that of the release commit, and on the RTL of 85e76b3 it fails as tabled above. ``make scan-bench-bad``, which ties the flag low, fails in the same five shifts. The bench came after the release commit, so the release run below does not include it. CI at commit cd88b86 ran both targets.

Run
---

A fresh clone of commit 2e15bd5 beside the locked limits, with an empty build folder, ran once::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

The run was stopped once the derivative in two rows was signed off, and its remaining steps ran in the same clone with the same commands, to finish sooner. The proofs, the B stepping's checks, both XORs and the B bench ran beside the sign-off of ``menorca_pbe_b`` and ``menorca_pbe_2x2``, the own checks after it, and the register-file derivative's two sign-offs last, one at a time::

  == signoff-pbe_part passed
  == signoff-menorca_pbe passed
  == signoff-pbe_part_b passed
  == signoff-menorca_pbe_b passed
  == signoff-menorca_pbe_2x2 passed
  == equiv-routed passed in 434 s
  == eco-check passed in 104 s
  == xor-pbe_part passed in 80 s
  == xor-menorca_pbe passed in 255 s
  == b-bench passed in 46 s
  == own failed in 325 s
  == signoff-pbe_part_rf passed in 2070 s
  == signoff-menorca_pbe_rf failed in 3737 s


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
Coverage, lines and branches  99.6, 99.6%  99.8, 99.7%     99.6, 99.6%    99.8, 99.7%       99.8, 99.7%
============================= ============ =============== ============== ================= ===================

Verdicts are SIGNOFF PASS with the number of checks that passed. Every figure but coverage equals release 2.1's, and the record check passed at each configuration. Coverage was 100% of lines and branches in release 2.1. Each configuration now leaves one branch uncovered, ``else if (scan_en)`` in ``check_hold``, because the sign-off bench holds ``scan_en`` low. The scan shift bench takes that branch, but the sign-off does not run it.

The own step failed on two checks of the register-file derivative alone, its drop summed over both levels and the corner order of its timing views, which read that derivative's sign-off reports and hand-off views. In the whole run they come after its sign-off, and here they came before it. ``own-ir-drop`` stops at that failure before the base's sum, which was then read with the same command: 0.95%. Every other own check passed, with release 2.1's figures where release 2.1 had them:

- Flat timing: worst setup +3.5 ps and hold +2.2 ps at the base, +25.1 ps and +2.2 ps at the derivative in two rows, +3.6 ps and +4.1 ps at the register-file derivative.
- IR drop over both levels: 0.95% at the base and 1.01% at the derivative in two rows, against 2.5%.
- Return to color write at edge 13 of 14 at worst over 80 cases, on the base RTL, the B stepping's and the register-file derivative's.
- Scan shift (16 chains in each partition, 75 at each top), reset from X on the RTL and every routed netlist, pin order, outlines, channels, spares, SLVT shares, and the floorplan and scan check of the register-file partition.
- The timing views' corner order at ``pbe_part``, ``menorca_pbe``, ``pbe_part_b``, ``menorca_pbe_b`` and ``menorca_pbe_2x2`` (374 arcs at each partition, 932 at each top).

The proofs decided every compare point: 1,509 at the partition, 4,009 at the base top and at the derivative in two rows against the patched RTL, 1,820 and 4,009 at the register-file derivative's levels. The B stepping used 19 and 21 spares with no cell added, removed, moved or resized, its four proofs held, both XORs found no difference on 16 layers below M1, and the B bench passed its 14 runs.

The register-file partition passed its whole run under the release bars with 29 checks, one more than its recorded run at 038f977, whose record check had nothing to compare. Its figures are those of that run: setup +65.0 ps, hold +3.8 ps, 19,341 um2, 45,184 placed cells, 62.5 mW, 0.41% drop, 28 of 30 and 20 of 20 mutants, and coverage of 99.6% of lines and branches with the same branch of ``check_hold`` uncovered. The register-file top failed, as before, on ``slack`` (functional-mode setup -17.3 ps at SS from ``scan_in[60]`` into ``u_part3``, the pending row) and also on ``record``, since ``runs/signoff.csv`` holds no figures of it: x6's were discarded. The record miss now stands in ``signoff/pending`` too. Its other 28 checks passed, ``levels`` among them, with hold +1.1 ps, 286.1 mW and 0.53% of drop in the whole run.

After it, ``make own-ir-drop own-view-corners`` in the same clone passed every check that the own step had failed or skipped: the drop over both levels is 0.95% at the base, 1.01% at the derivative in two rows and 0.93% at the register-file derivative, and the register-file levels' views keep corner order on 374 and 932 arcs. With the register-file top's abstract and views built, 59 of 59 files equal the build of 85e76b3.

Not run or not covered
----------------------

- The scan shift bench is not in the release run, since it came after the release commit. CI at commit cd88b86 ran it and its failing case in a clean clone with an empty home folder, and passed its 12 steps in 1,927 seconds.
- ``make eco-check`` reads the base top's abstract (``build/menorca_pbe/menorca_pbe.lef``) without naming it as a prerequisite, so in a build folder where the top's hand-off views were never made it fails on the missing file. ``make signoff`` makes them first. This was seen in a rebuild in the working copy, and is not mended here.
- The release's power, drop and every path through an SRAM rest on the SRAMs' typical-only views.
