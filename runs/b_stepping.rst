B stepping on the clean base
============================

Both ECO scripts ran on the routed base of the clean rebuild (commit 929d783), in the same clone, followed by the spare-gate counts, the proofs, both XORs below M1 and the B stepping's whole sign-off runs at six jobs.

- ``pbe_part_b`` connects 18 spares beside the arbiter (15 gates and 3 flops) and releases two base drivers. It gave SIGNOFF PASS (28 checks) at commit d9dc372, with ``frozen`` reporting no change to placement, base layers, pins, pin order, outline, ports or clock tree, and the goals of no cell added, removed, moved or resized met. Slack is the base's (+27 ps setup, +13 ps hold), since no changed net is near a critical path, and 27 nets were routed again.
- ``menorca_pbe_b`` failed its first whole run at commit d9dc372 on ``electrical`` alone (28 checks passed). A spare ``NOR2`` read the long ``park_full`` nets of ``u_part2`` and ``u_part3`` straight from the partitions' pins, which added a load at their far end and took the slew to 0.647 ns against 0.32 ns. The script now reads every ``park_full`` inverted from the repeaters beside the register slave (commit dbb98c1), and the top was built and run again from that commit: SIGNOFF PASS (29 checks), with setup +47 ps and hold +10 ps, IR drop 0.61%, 46 nets routed again and no cell added, removed, moved or resized. On that layout the spare-gate count reads 19 spares (17 gates and 2 flops), the XOR below M1 is empty and both proofs hold.

Lines from the runs::

  PASS eco_gates_pbe_part: 18 spares of at most 30, 2 base drivers released, no cell added, removed, moved or resized
  PASS eco_gates_menorca_pbe: 18 spares of at most 30, 1 base drivers released, no cell added, removed, moved or resized
  PASS xor_base_pbe_part: no difference on 16 layers below M1 of pbe_part (64 s)
  PASS xor_base_menorca_pbe: no difference on 16 layers below M1 of menorca_pbe (176 s)
  SIGNOFF PASS pbe_part_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  FAIL  electrical   7 of 13 items passed, 768 s
          fail slew/func/SS: 5 pins over; worst spare_grid52_nor2x1_0/B 0.6469 ns (at most 0.32)
  SIGNOFF FAIL menorca_pbe_b (not signed off): 28 passed; failed: electrical
  PASS  electrical   13 of 13 items passed, 672 s
  SIGNOFF PASS menorca_pbe_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The proofs of both levels hold in two steps: the synthesized patched RTL against the patched RTL, then the ECO netlist against that netlist. A direct proof of the ECO netlist against the RTL stayed undecided and is not counted. The top's gate count and XOR lines above are from the first top ECO; the same checks on the fixed one gave 19 spares and no difference. The B stepping's bench coverage is 100% of lines and branches at both levels, and mutants are 28 of 30 and 20 of 20 in the partition and 27 of 30 and 18 of 20 at the top.
