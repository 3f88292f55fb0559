Clean rebuild signed off
========================

We rebuilt both levels from a fresh clone at commit 929d783, with an empty build folder and the flow pinned at eight threads, by ``make signoff SIGNOFF_FLAGS=--record``. The clone stood outside the working tree, so it had no locked limits beside it and the ``lock`` check was not applicable there. The same limits files pass the lock comparison in the working tree. The partition, the views, the top and both whole sign-off runs went through without a change. The own checks then stopped on the top's scan shift check, and were run again in the same clone once the check was mended at commit 7994ab7.

Before the rebuild we changed the two margins that a rebuild could lose:

- Spares were sized at placement with an allowance for later growth, which had left 3.12% at the top. They are now made up to 3.2% of the final cell area right after the hold repair on extracted wires, the last step that adds cells. The rebuild added 50 gates in the partition and 159 at the top, whose cell area had grown more than its allowance (5,931 um2 against 5,645 um2 before).
- Flat timing had read +2.0 ps on ``scan_out[42]``. The partition's chain ends had the 600 ps output budget of its links to top registers, but they run straight to the top's own scan pins, whose budget is 590 ps, so both levels were given most of one cycle. They now have 900 ps in the partition, which leaves 241 ps there, after the setup uncertainty, and 586 ps to the top.

Lines from the runs::

  SIGNOFF PASS pbe_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS menorca_pbe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  FAIL scan_shift_menorca_pbe: chain 37: passes through CKINVDCx20_ASAP7_75t_L rebuffer6260 pin Y
  PASS scan_shift_menorca_pbe: 75 chains shift (final.v and final.v)
  PASS flat_timing: worst setup 0.0203 ns, hold 0.0124 ns over modes func shift at slow and fast

The scan shift failure was in our own check, not in the layout. Timing repair at the top had put clock inverters (``CKINVDCx16`` and ``CKINVDCx20``) on 15 chains between the partitions' scan pins and the top's, and the check took only cells named ``INV*`` as inverters, so it lost 436 flops behind them. It now counts both kinds, and every chain shifts.

=================================== ==================== ====================
Figure                              Before (last runs)   Clean rebuild
=================================== ==================== ====================
Partition setup / hold (SS / FF)    +25 / +12 ps         +27 / +13 ps
Top setup / hold (SS / FF)          +29 / +6.8 ps        +44 / +10 ps
Flat setup / hold                   +2.0 / +11.5 ps      +20.3 / +12.4 ps
Spares, partition / top             3.14% / 3.12%        3.20% / 3.20%
IR drop, partition / top / sum      0.35 / 0.60 / 0.94%  0.32 / 0.60 / 0.92%
Placed cells, partition / top       48,568 / 34,368      48,702 / 37,018
Return to write                     13 of 14 cycles      13 of 14 cycles
=================================== ==================== ====================

The partition's run took 34 minutes and the top's 73 minutes at three jobs, most of it in mutants and DRC. The mutant and bench figures of these runs come from the testbench as of commit 929d783; the age order run and the clearing sweep were added later and were run on their own (see the verification note). Power and IR drop rest on the SRAMs' typical-only views, so they are estimates.
