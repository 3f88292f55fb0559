Release 1.0
===========

Release 1.0 is commit 8329dae. We cloned it fresh beside the locked limits, so that the ``lock`` check compared them, gave it an empty build folder, and ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` once. The run rebuilt both levels from the RTL with the flow pinned at eight threads, applied both ECOs, and ran the whole sign-off of all four configurations under the release bars, then the own checks, the spare-gate counts and proofs, both XORs below M1 and the B stepping's bench. Every step passed, and the run took 7,440 s. The release bars allow no open item, and ``signoff/pending`` was empty.

A first attempt in the same clone passed ``--record`` together with ``--release``, which the sign-off command refuses, since a release compares its figures with the committed record. It built every level and was stopped in the own checks, and the clone's build folder was emptied before the run above. The record check of each configuration passed against ``runs/signoff.csv`` as committed, so the file was not written again.

Lines from the run::

  SIGNOFF PASS pbe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS menorca_pbe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pbe_part_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS menorca_pbe_b: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing: worst setup 0.0203 ns, hold 0.0124 ns over modes func shift at slow and fast
  PASS ir_drop_sum: 0.92% at worst over both levels against 2.5%
  PASS eco_gates_pbe_part: 18 spares of at most 30, 2 base drivers released, no cell added, removed, moved or resized
  PASS eco_gates_menorca_pbe: 19 spares of at most 30, 1 base drivers released, no cell added, removed, moved or resized
  PASS xor_base_pbe_part: no difference on 16 layers below M1 of pbe_part (59 s)
  9 passed, 0 failed

============================= =============== =============== =============== ===============
Figure                        pbe_part        menorca_pbe     pbe_part_b      menorca_pbe_b
============================= =============== =============== =============== ===============
Verdict (checks passed)       PASS (29)       PASS (30)       PASS (30)       PASS (31)
Setup SS / hold FF (ps)       +26.7 / +12.6   +43.7 / +10.2   +26.7 / +12.6   +46.9 / +10.2
Port skew                     9.5 ps          19.9 ps         9.5 ps          19.9 ps
IR drop, worst rail           0.32%           0.60%           0.32%           0.61%
Power, sustained workload     39.9 mW         194.0 mW        40.7 mW         198.8 mW
Placed / synthesized cells    48,702 / 38,018 37,018 / 20,855 48,702 / 38,062 37,018 / 20,878
Die area                      20,581 um2      136,942 um2     20,581 um2      136,942 um2
Lines, branches               100%, 100%      100%, 100%      100%, 100%      100%, 100%
Mutants caught, all / control 28 / 20         28 / 18         28 / 20         27 / 18
Blend rate (pixels per clock) 7.88            7.88            7.88            7.88
Drain wait (bench record)     550 cycles      550 cycles      376 cycles      376 cycles
Frozen against the base       not frozen      not frozen      0 changes       0 changes
============================= =============== =============== =============== ===============

The whole runs took about 19 minutes for each partition configuration and 36 to 38 minutes for each top at eight jobs, most of it in DRC and mutants at the top. Power and IR drop rest on the SRAMs' typical-only views, so they are estimates.

After the run we built the hand-off of both revisions in the same clone (``make handoff``, up to date in 2 s), read every hand-off SDC in a plain session (``make handoff-sdc-check``), and ran every bad case of the own checks (``make own-bad eco-gates-bad xor-bad handoff-sdc-check-bad``): each check failed its bad input as expected. The run showed that make deleted the partition's typical timing view as an intermediate file at its end, so that the next make built it again. The view built again was byte for byte the same as the hand-off copy of the first, and the views are now kept (commit 327a245).

Not run or not met in this release:

- The B stepping's top kept a survivor that the base does not have: ``park_clear_request`` inverted where ``park_clear_seen`` takes it, which clears ``PARK_FULL_SEEN`` one ``core_clk`` cycle late. The outcome differs only when a park is full in the cycle of the clear and not in the next, and that bench placed no clear there. The B bench of commit 2d55453 catches it (below).
- The rest of what is not covered is listed in the README.

After the release
-----------------

The B stepping's bench at commit 2d55453 sweeps the clearing write at both phases of the bank slots against ``cfg_clk`` and checks from the pins that the last offset keeping ``PARK_FULL_SEEN`` set moves one step between them (see the verification note). We ran bench, coverage, mutants and the gate-level check of both B configurations at that commit on the release's build, at seven jobs:

================= ======== ========== ======================== ========== =====
Configuration     Bench    Coverage   Mutants, all / control   Gate level Time
================= ======== ========== ======================== ========== =====
``menorca_pbe_b`` 16 of 16 100%, 100% 28 / 18 (27 / 18 before) 24 of 24   877 s
``pbe_part_b``    15 of 15 100%, 100% 28 / 20 (as before)      24 of 24   401 s
================= ======== ========== ======================== ========== =====

The late clear is caught in ``park_seen``. A first version of the change read the partitions' ``park_full`` ports inside the bench's ``dut``, and its run failed to build the bench for the mutant and gate-level checks, whose top has no partition hierarchy::

  error run: the bench does not build: %Error: build/b/tb/menorca_pbe_tb.sv:236:25: Can't find definition of 'u_part3' in dotted scope/variable: 'dut.u_part3'

That version was not kept. The release's whole runs and their figures are those above, and no whole run has been made with the new bench.

The bench of commit a242523 sweeps the clear in every partition alone and holds the outcome at each offset to the last full edge that the live ``PARK_FULL`` reads of both phases show, so that a clear acting early or late by any number of cycles fails (see the verification note). We ran the sign-off's bench and coverage, then its mutants, of ``menorca_pbe_b`` at commit a9fccb6, at four jobs, without the routed ECO layouts:

================= ======== ========== ======================= ========== ===============
Configuration     Bench    Coverage   Mutants, all / control  Gate level Time
================= ======== ========== ======================= ========== ===============
``menorca_pbe_b`` 16 of 16 100%, 100% 28 / 18 (as at 2d55453) not run    106 s and 892 s
================= ======== ========== ======================= ========== ===============

``park_seen`` took 5.8 s of the twelve runs' 11.2 s, and the late-clear mutant is still caught there. The four survivors are the base top's. ``pbe_part_b`` and the gate-level check were not run with this bench. ``make b-bench-mutants`` caught all seven hand-made mutants of ``PARK_FULL_SEEN``, where the bench of commit eb6dc3d failed three and passed four.
