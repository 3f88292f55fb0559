Scan chain 72 of the derivative's first layout
==============================================

The derivative's top stitches its own 8,905 scan flops into ten ``core_clk`` chains (64 to 73) and one ``cfg_clk`` chain (74) by location after global placement and spares (``flow/scan_stitch.tcl``). The clock tree stage (``flow/cts.tcl``) follows each chain in the placed netlist and orders it again leaf net by leaf net. In r1 (commit 08c71f2) chain 72 held 848 flops after stitching and 532 after the clock tree stage, and 316 flops lay on no chain in the routed netlist.

Reproduction
------------

We built r1 again from a worktree of 08c71f2 with an empty build folder (``make menorca_pbe_2x2-place``, then the clock tree stage). The synthesized netlist, the stitched netlist, the placed DEF, the clock tree stage's chain report and its ``scan_chains.txt`` are byte for byte those kept from r1. The stitch was whole, and the clock tree stage cut the chain::

  6_scan_stitch.chains.rpt  chain 72 core_clk   848 flops  first u_ordinal.g_buffer\[2\].u_buffer.g_entry\[0\].stored\[5\]$_DFF_P_ ...
  8_cts.chains.rpt          chain 72 core_clk   532 flops on  72 leaf nets

The floorplan check of main, run on r1's placed DEF::

  FAIL chains: 8909 flops, 4 synchronizer stages, 75 chains of at most 848 flops, 2 faults chain 72 splits or stops after u_tiles.clear_value\[105\]$_DFFE_PP_, 316 flops in no chain: ...

Cause
-----

After stitching, the output of ``u_tiles.clear_value[105]`` (net ``_02056_``) drives the scan input of ``u_tiles.clear_value[114]``, the chain's 533rd flop, directly. The same net feeds two functional inverters toward the partitions' ``clear_value[105]`` pins (``_22941_``, INVx6, toward ``u_part1``, and ``rebuffer1040``, INVx4, toward ``u_part0``). Placement repair in ``flow/detail_place.tcl`` rebuilt this net, and the placed design reads::

  _02056_ -> rebuffer1041 BUFx4f -> net1041 -> _22941_ CKINVDCx16 -> _10889_ -> rebuffer1040 INVx4 -> net1040 -> u_tiles.clear_value[114]/SI

The scan input stayed driven by the same flop through two inverters, so the chain was whole in logic. Both the clock tree stage and the floorplan check followed a chain only through cells named as buffers, inverters or hold cells::

  flow/cts.tcl                 set scan_path_cells {^(BUF|INV|HB)}
  checks/floorplan_check.tcl   return [regexp {^(BUF|INV|HB)} [$master getName]]

Both stopped at the ``CKINVDCx16`` cell. The clock tree stage took the 532 flops that its walk had found as the whole chain (``while {[set flop [next_scan_flop $net]] ne "NULL"}``), ordered them and joined ``scan_out_buffer_72`` to the last of them. It did not check that the walk had reached ``scan_out[72]`` or that every scan flop lay on a chain. The other 316 flops kept their scan inputs, so they hung off ``u_tiles.clear_value[105]`` as a branch that reached no scan output. Repair may size any inverter to a CKINVDC cell, which the kit's timing views give the same function. The cell account already counts CKINVDC cells among the rebuffers, and the scan shift check was taught them after the top's first run, but the clock tree stage and the floorplan check were not. The later layouts place the cells differently, and none of their chains passed a CKINVDC cell before the tree. Stitching, spares, ``scan_max_flops``, net names and dont-touch cells play no part.

Fix
---

- ``flow/cts.tcl`` knows a repeater by its pins: a core cell with one input and one output apart from its supplies. In the kit these are exactly the BUF, INV, CKINVDC and HB cells. The chain is followed through every such cell, and the walk from each flop collects every scan input and scan output that it reaches instead of taking the first.
- The stage stops with an error when a chain reaches anything other than exactly one scan input or its own ``scan_out`` port, meets a flop twice, or when a scan flop lies on no chain. After hold repair and the port buffers every chain is followed again and must hold its flops in the order just written to ``scan_chains.txt``.
- The removal of unloaded repeaters after the reorder uses the same rule.
- ``checks/floorplan_check.tcl`` takes the same rule from the LEF pins.
- A bad case cuts one chain of the placed partition, and the clock tree stage must stop on it (``make scan-order-bad``, ``tests/cases/scan_order_bad``).
- The clocking and own checks notes describe the rule and the cause, and the README no longer lists the split chain as unexplained.

Results
-------

=============================================== ============================ ===================== ==================================
Input to the clock tree stage                   Script                       Chain 72              Outcome
=============================================== ============================ ===================== ==================================
r1 placed                                       08c71f2                      532 flops             passed, 316 flops on no chain
r1 placed                                       new checks, old name rule    stopped at flop 532   error, see below
r1 placed                                       patched                      848 flops, 75 leaves  passed, no flop outside a chain
``pbe_part`` placed, one scan input cut          patched                                            error, see below
=============================================== ============================ ===================== ==================================

With the patch the other ten chains of r1 keep exactly their earlier order. The two failing runs end with::

  Error: cts.tcl, 262 chain 72 splits or stops after flop 532, u_tiles.clear_value\[105\]$_DFFE_PP_: 0 scan inputs or outputs follow
  Error: cts.tcl, 276 chain 8 splits or stops after flop 313, u_park.g_entry\[18\].stored\[136\]$_DFF_P_: 0 scan inputs or outputs follow

The patched floorplan check passes r1's placed design (``PASS chains: 8909 flops, 4 synchronizer stages, 75 chains of at most 848 flops, 0 faults``). It passes the new placed designs of ``pbe_part``, ``menorca_pbe`` and ``menorca_pbe_2x2``, its bad case gives the same verdict lines as before, and ``make check-floorplan-clock-bad`` still fails the pin rule alone.

We applied the patch to a worktree of main at 739aaf4 with an empty build folder and ran ``make pbe_part-route menorca_pbe-route menorca_pbe_2x2-route`` (7.5 minutes). Each product was compared with ``cmp`` and ``sha256sum``:

================================================= ================================= ===========================
Product                                           Against                           Result
================================================= ================================= ===========================
``pbe_part/final.def``                            release 2.1                       byte for byte the same
``menorca_pbe/final.def``                         release 2.1                       byte for byte the same
``menorca_pbe_2x2/final.def``                     release 2.1                       byte for byte the same
``final.v`` and ``scan_chains.txt`` of all three  release 2.1                       byte for byte the same
``pbe_part_b`` LEF, slow and fast views           release 2.1                       byte for byte the same
``pbe_part_rf/final.def``                         739aaf4 without the patch         byte for byte the same
``menorca_pbe_rf/final.def``                      739aaf4 without the patch         byte for byte the same
================================================= ================================= ===========================

Not checked
-----------

- r1 with the patch was not taken past the clock tree stage.
- The flow does not follow the chains after the clock tree stage. Repair after detailed routing can still put cells on scan nets, and only the scan shift simulation of the routed netlist covers that. We did not run it, the proofs, CI or sign-off on the new build.
- ``menorca_pbe_b`` and the ECO were not rebuilt.
- ``make scan-order-bad`` is not part of CI.
