Routed netlist equivalence
==========================

Until now the project's own proof covered only the stitched partition (``6_scan_stitch.v``). The routed netlists that the hand-off carries were compared with the RTL only by the sign-off's RTL check, which leaves points that it cannot prove, such as those of a restructured multiplier, to random runs. We now prove ``final.v`` of each level against the level's RTL with ``make equiv-routed``, which ``make signoff`` runs as one of its steps.

The figures below come from ``make equiv-routed-pbe_part``, ``make equiv-routed-menorca_pbe`` and ``make equiv-routed-bad`` at commit 55f9468, with ``EQUIV_THREADS=4``, on copies of the routed folders of release 1.1. Flow, constraints and RTL are the same at both commits, so make found every stage up to date and rebuilt none.

What is proved
--------------

Each proof is a single step from the RTL to the routed netlist, guided by the stages that synthesis wrote. A chain through the stitched netlist, which the B stepping needs, is not used, because the direct proof closed at both levels. The netlist holds the clock trees, repair and hold buffers, the input delay cells, the scan chains and the unconnected spare cells. Tap and fill cells are not in ``final.v`` and do not enter the proof. ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides. At the top, the four partitions, the two render state copies and the two staging buffers are compared at their pins.

=============== ========= ================ ===================== ==== ========= ==========
Level           Instances Registers        Compare points        Open Wall time Result
=============== ========= ================ ===================== ==== ========= ==========
``pbe_part``    44,809    13,739 / 13,996  1,509 / 56,837        0    11.3 s    equivalent
``menorca_pbe`` 28,698    8,791 / 8,962    4,009 / 39,621        0    5.2 s     equivalent
=============== ========= ================ ===================== ==== ========= ==========

Registers and compare points are given as RTL / netlist. The RTL's compare points are words and the netlist's are bits. The netlist's extra registers are exactly the spare flops (257 in the partition, 171 at the top), whose outputs nothing reads. The make targets took 13.2 s and 7.5 s of wall time, including the reference and the copies. The stitched partition's proof, now run from the same rule, took 10.4 s and has the same compare points.

The partition's proof printed::

  compare points 1509 and 56837 (golden, candidate), 1509 of 1509 compared, 0 open; 11.3 s wall on 4 threads

The verdict lines of both levels are in the log excerpts of ``tools/README.rst``. No point was left open. This includes the 256 registers of the blend multiplier (``u_blend.u_pipe.destination_biased`` and ``source_biased``, 128 bits each), so none of them rests on random runs.

================================ ======================================== ====================
Netlist                          Before                                   After
================================ ======================================== ====================
``pbe_part`` stitched            proved against the RTL                   proved against the RTL
``pbe_part`` routed              sign-off's RTL check only                proved, 11.3 s
``menorca_pbe`` routed           sign-off's RTL check only                proved, 5.2 s
================================ ======================================== ====================

Failing case
------------

``make equiv-routed-bad`` turns the XOR gate that drives the D pin of ``destination_biased[4]`` into an XNOR in a copy of the routed partition. It passes only when the proof reports a difference, and fails on a pass or on no answer. It passed::

  _48683_: XOR2x2_ASAP7_75t_R changed to XNOR2x2_ASAP7_75t_R, which drives the D pin of \u_blend.u_pipe.destination_biased[4]$_DFF_P_
  the proof rejected the changed netlist as expected

The difference was found at ``u_blend.g_bank[0].u_bank.u_macro.wdata_in[1]`` after 20 cycles, in 33.5 s, so the multiplier's registers are really compared.

Not proved
----------

- Scan mode. Shifting is covered by the scan shift check.
- Glitches on clocks and resets, and transfers between ``core_clk`` and ``cfg_clk``, at the top. With two clocks the proof does not look for them.
- The inside of the SRAMs, and of the partitions at the top, which are compared only at their pins. The partition's own proof covers its netlist, which is the one that the top's layout places.
- The partition's reference holds one unknown constant. The proof lets it take any value, as synthesis may.
- Timing and the physical-only cells.
- A clean ``make signoff`` has not yet run these steps. The B stepping's proofs now also fail on a point left open, and they were not run again here.
