Partition pins, bank markers and first whole sign-off
=====================================================

The partition at ``PARK_DEPTH`` 32 was rebuilt after each change below and judged by two whole runs of ``signoff run signoff/pbe_part.toml``. The pins were spread first, then V4 was kept off the banks' pin edge, and the first whole run was made on that layout. The scan_en tree, the port buffers and the spare share that it failed were then mended, and the second whole run, with ``--record``, was made on the result.

Pins
----

All 842 signal pins stood on every second M5 track from the west end of the south edge, so the shaded quad (479 pins) filled the west 46 um and the rest stopped at 81 um of the 115 um core. The top's global route piled up under those pins. The pins are now found by name pattern and placed by ``flow/part_pins.tcl``: the quad bus takes every second or third free slot over the whole edge, color first from the park macro's end, and the other links share the slots between, each in its own stretch (doc/floorplan.rst gives the stretches). Tracks under the M5 straps are skipped. The rebuilt partition met setup (+50 ps at SS) and hold (+13 ps at FF) on the flow's extraction, and its abstract and views were written at once.

Markers at the bank edge
------------------------

The routed partition of the last record left 1,102 router markers, and sign-off counted 1,076, nearly all at x = 108.0 to 108.1 um, the west edge of the four ``fakeregfile_128x64`` banks. Every one of them names a signal net of ours, and none is between two shapes of the macro. The rule counts in the sign-off report were::

  rules/Metal_Spacing/M4       399   VDD and _13577_ at 108.047 40.116 um ...
  rules/Short/M4               290   VDD and _13578_ at 108.066 40.224 um ...
  rules/Lef58EolKeepOut/M4     207
  rules/Lef58SpacingEndOfLine/M4 52, rules/Corner_Spacing/M4 51, rules/Lef58CutSpacingTable/V4 59

The wiring of one such net shows the cause. ``_13575_`` goes to ``rdata_out[0]`` of bank 0, a 24 nm pin at x = 108.010 to 108.034 um, on the same track as the macro's VSS rail, which starts at 108.058::

  - _13575_ ( u_blend.g_bank\[0\].u_bank.u_macro rdata_out[0] ) ...
    + ROUTED M4 ( 108022 39804 ) RECT ( 1 -12 51 12 )
    NEW M5 ( 108012 39660 ) ( * 39804 )

The router dropped a V4 via onto the pin from an M5 track 2 nm inside the macro. The via's M4 enclosure alone is too small for the M4 minimum area, so the router added a patch, and it laid the patch east to 108.073, into the rail (a short) and up to 37 nm from the macro's M4 obstruction, which starts at 108.110 (wide-metal spacing). The macro's own shapes make no marker.

We put a V4 obstruction over the outer 0.1 um of each bank, up to its M4 obstruction (``via_free_pin_edges`` in the partition's settings). The router then enters every bank pin on M4 from the west and ends the wire at the pin::

  NEW M4 ( 104769 39804 ) ( 108022 * )

We routed the global route of the pins rebuild again with the obstruction. The router's own check then found no marker, against 1,069 without it, and OpenROAD's check over the bank edge (x above 100 um) found 3, two on M2 and one on M1, none at the banks. On the layout of the last record the same check had found 1,135 there. In the whole run on the rebuilt partition, routing passed with no marker at all, so the question of a stock block with this macro did not arise.

First whole run
---------------

The first whole run (1,117 s) failed three items on the design; every other check failed only on its pending row, with nothing failing under it::

  OPEN  electrical   fail slew/func/SS: 31 pins over; worst rebuffer422/A 0.336 ns (at most 0.32)
                     fail port_buffers: 2 ports meet logic with no buffer or pad between: ord_free, quad_valid
  OPEN  gatesim      fail synth/test=workload,seed=1: fails from seed1, seed2, ones: %Error: dispatch_queue.sv:112:
                     Assertion failed in menorca_pbe_tb.dut.g_queue[0].u_queue.credit_range

- The slew misses were all on the scan_en tree. The SDC holds scan_en at 0, and under that case analysis the layout tool saw no transition on the tree (15 ps at one of its inverters, where it read 352 ps and sign-off 349 ps without the case analysis), so no repair touched it. Slew is now repaired with the case analysis lifted, at placement with 5% of the limit in hand and again on the extracted wires after routing.
- Placement repair folded the inverter behind ``ord_free`` and ``quad_valid`` into the gate that follows, after the port buffers had been placed. The port-buffer pass now runs again after repair.
- The own spare check then read 2.85% of cell area, because repair and hold cells add about 8% of cell area after the spares are placed. A level can now size its spares for that growth (``spare_growth``, 10% in the partition).
- The gate-level bench stops at once in every run that starts from random or all-ones register values, on an assertion of the top's dispatch queue. The queue's reset synchronizer starts high, so the assertion is live before ``core_rst_n`` reaches it. The same run from zeros completes, and the partition's netlist is proved equal to its RTL, so this stays open in the pending list against the top's RTL.

Results
-------

The last whole run, at deef996, took 1,427 s and ended with::

  SIGNOFF FAIL pbe_part (not signed off): 24 passed; failed: coverage, mutants; open: gatesim; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

Coverage (100% of lines and branches) and mutants (90%, every control mutant caught) fail only because their pending rows, which cover the top as well, have nothing failing under them at this level.

==================================== ================== ================== ==================
Figure                               Before (48499ff)   First whole run    Last whole run
==================================== ================== ================== ==================
Setup WNS, SS (sign-off)             +37 ps             +63 ps             +25 ps
Hold WNS, FF (sign-off)              +9 ps              +12 ps             +12 ps
Router markers (sign-off)            1,076              0                  0
Slew over the limit, SS              0                  31 pins            0
Ports meeting logic unbuffered       0                  2                  0
Spare share of cell area (own)       2.81%              2.85%              3.14%
Cells placed                         50,222             48,480             48,568
Utilization                          57.8%              57.2%              57.3%
IR drop, VDD                                            0.31%              0.35%
Power, workload                                         40.0 mW            39.9 mW
==================================== ================== ================== ==================

Slack paths through the SRAMs rest on their typical views and are estimates, and so are the power and IR drop figures, which count the macros by Liberty alone.

Not done
--------

The gate-level bench item stays open as described. Flat timing with the top, and a second draw of the DRC windows (the deck ran on 44 of 216), were not run.
