Top level through detailed routing
==================================

The top's global route had overflowed with the render state copies back to back at the middle of a 55 um strip. We moved the copies, turned off the layout tool's crosstalk cures, let the long nets use every layer and stopped padding hold on global routes. We also kept the smallest buffers out of repair. The top now routes with no marker from the router and meets setup and hold on extracted wires, by the flow's own timing. All runs used the partition's routed views with its quad pins spread over the whole south edge.

Render state copies
-------------------

Back to back at the middle, the copies covered 67 um of the strip under ``u_part1`` and ``u_part2``, where about 2,000 nets cross the middle of the die and only M5 to M7 pass over a copy. With the copies on the south edge at the middle the overflow fell to 13,428 tracks, all within free tracks, but stayed over the copies and the rows above them. We then put each copy under a channel (copy 0 in MY east of ``u_part0``, copy 1 in R0 east of ``u_part2``), pins towards the middle. Each copy now sits at a cut of 1,360 to 1,700 nets, the middle of the strip is free rows and the first global route fell to 2,820 tracks::

  [INFO GRT-9010] 2628 gcell edges exceed the adjusted capacity by 2820 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (149.3, 55.9) (151.6, 58.1) um: 107% of what detailed routing can fill; 0.2% of the die is above 100%.

Crosstalk cures
---------------

Repair after global routing then added 13,730 buffers, most for nets over the partitions that the layout tool sharpens against switching neighbours (``RSZ-9972``, 10,885 nets). Sign-off has no crosstalk analysis and no limit asks for it, so the top turns the cures off through the layout tool's hook. The same repair added 1,359 buffers, and overflow after it fell from 4,256 to 2,339 tracks.

Strip height
------------

Strips of 59.4, 64.8 and 70.2 um gave 2,464, 3,207 and 2,131 tracks over the reserve, within the spread of repeated runs. At 59.4 um the tightest place (copy 1's pin edge) reached 121%, against 108% to 111% at 64.8 um, which we kept. Moving the scan pins to the south end of the west edge took the worst path, ``scan_in[58]`` into ``u_part3``, from -165 ps to -71 ps at global routing.

Long nets on M6 and M7
----------------------

The first detailed route stopped with 43,100 markers, 16,229 of them shorts on M6, all in the strip::

  Violations left: 16229 Short on M6, 7582 Lef58EolKeepOut on M6, 6051 Cut Spacing on V6, 2924 Lef58SpacingEndOfLine on M6, ...
    83 at ( 371.59 4.38 ) - ( 372.20 5.76 ): more nets than tracks

Nets over 120 um were held to M6 and M7. After repair they are cut by repeaters and registers every few tens of um, so each piece in the strip brought a via stack and two line ends to M6, which global routing does not count. A cut of M6 capacity in the strip halved the shorts but left 9,520. With M4 to M7 detailed routing reached no marker in three passes. With no range at all it also reached none and ended sooner, so the top now leaves the range open::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-9903] check_drc: 0 violations.

Hold on global routes
---------------------

On global routes 93 ends missed hold by at most 5 ps, and the repair padded the narrow ends as well, with 6,312 cells::

  0 |  0 |    0 | 0 | +0.0% | -4.857 | -25.137 | u_stage.g_buffer\[3\].u_buffer.g_entry\[0\].stored\[54\]$_DFF_P_/D
  final | 601 | 6312 | 0 | +0.6% | 8.878 | 0.000 | u_dispatch.pin_pair\[21\]$_DFF_P_/D

The top now repairs hold there to just under 0, and the repair on extracted wires after detailed routing keeps the margin of 2 ps. It added 1,160 cells.

Larger repeaters
----------------

Repair built the long nets from every size of buffer and inverter, 7,650 repeaters in all. With ``BUFx2``, ``BUFx3``, ``INVx1`` and ``INVx2`` kept out of repair it used 5,875 of the larger ones (in a run otherwise equal to the last of the hold margin). The routed top fell from 34,264 to 32,078 cells for 85 um2 more cell area. Hold cells vary by a few hundred from run to run (3,700 to 4,500 in these runs).

Results
-------

============================== ============== ============== ============== ============== ============== ==============
Figure                         Plan           Copies at      Crosstalk      Long nets      Hold margin    Larger
                                              channels       cures off      open           on routes      repeaters
============================== ============== ============== ============== ============== ============== ==============
Strip (um)                     55.08          70.2           70.2           64.8           64.8           64.8
Tracks over reserve, first     56,233 (fails) 2,820          2,131          4,836          5,103          4,775
Edges short of tracks          6,301          0              0              0              0              0
Tightest place                 265%           107%           108%           108%           109%           113%
Markers after detailed route                                                0              0              0
Setup WNS, slow (ps)           -79            -176           -175           0              +40            +34
Hold WNS, fast (ps)                                                         0              +12            +9
Cells                                         51,336         40,798         35,498         34,264         33,132
============================== ============== ============== ============== ============== ============== ==============

Slack is the flow's, on placement estimates up to global routing and on extracted wires once routed. The first three columns stop at global routing. The plan's column is the earlier record (runs/top_global_route.rst). The last column is the layout handed to sign-off, which also buffers the 32 ports that meet a register or a partition pin directly after hold repair.

Sign-off
--------

``signoff run signoff/menorca_pbe.toml --only slack,electrical,clocks,placement,routing`` passed every item of the five checks on the last layout. Each check still fails one item, because the pending list holds a row for it under which nothing fails any more::

  FAIL  routing      6 of 7 items passed, 1235 s
          fail pending/*: nothing fails under the pending row menorca_pbe:routing: remove the row
  figures: ... cell_area_um2=5761.7 wire_length_um=1.0924e+06 period_ns=1.176 setup_slack_ns=0.0557 hold_slack_ns=0.006545

A run on the layout before the output buffers failed one electrical item, ``port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], ...``, the partitions' scan outputs, which the flow now buffers with the inputs.

======================================== ===============
Figure (sign-off)                        Value
======================================== ===============
Setup slack, func, SS / TT / FF          +56 / +175 / +237 ps
Setup slack, shift, SS                   +1.07 ns
Hold slack, func, FF / SS / TT           +6.5 / +25 / +14 ps
Clock skew, port skew                    28 ps, 14 ps
Clock slew at the registers              30 ps
Router markers                           0
Wire length                              1.09 m (M6 312 mm, M4 254 mm, M2 156 mm)
Vias                                     533,697
Placed cells                             33,132
======================================== ===============

Slack through the SRAMs rests on their typical views and is an estimate. The partitions are timed by their views, not flat.

What failed or went unchecked
-----------------------------

- The run with long nets on M4 to M7 reached no marker, but a later rerouting step of the router ran on one thread for over nine minutes and we stopped it.
- Global routing still uses about 5,000 tracks of its 25% reserve, all within free tracks.
- DRC, LVS, antennas, the power grid, IR drop, flat timing and the other checks of a whole sign-off run were not run on the top.
- The top has 33,132 cells against the limit of 24,000 (see the floorplan note).
