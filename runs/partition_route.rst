Partition through routing
=========================

The partition ran at ``PARK_DEPTH`` 32 from synthesis to a filled, routed database, its GDS and its three timing views, and was then judged by ``signoff run --only slack,electrical,clocks,placement,routing``.

Synthesis effort
----------------

At depth 32 the high effort of synthesis gave fewer cells and a smaller miss than the medium effort, in 21 s, so the flow now uses it. The log lines are among the tools' log excerpts.

====== ======= ========= ========== ==============
Effort Cells   Registers Area (um2) Estimated miss
====== ======= ========= ========== ==============
medium 39,171  13,575    9,281.7    33 ps
high   37,842  13,575    9,197.7    27 ps
====== ======= ========= ========== ==============

Both misses are synthesis estimates. Repair after placement closed the clock (WNS 0 at detailed placement).

Hold after the tree
-------------------

The first tree left 4,116 hold misses, and hold repair stopped at its buffer limit with 9,134 buffers and -66 ps left. Three causes were found in the paths and fixed in turn:

- Chains stitched by location cross leaf nets at every few flops, and a scan input has only the clock-to-output of its neighbour as delay. Reordering each chain by leaf net after the tree brought the buffers to 5,367.
- The kit's ``HB`` delay cells were barred with the rest of the ``xp`` cells. Freed for hold repair, they brought the count to 2,652.
- Stages after the tree read the SDC without marking the tree as built, so port delays counted from the bare clock and every input missed hold by over 200 ps. Global route then added 6,531 hold buffers. With the tree marked as built, it adds none.

Once extracted, the tree's latency fell from about 290 to 215 ps and hold missed by 27 ps on 10 endpoints. Hold is now repaired once more on extracted wires after detailed routing (1,100 cells, most of them for the 6 ps margin), and the touched nets are routed again.

Routing
-------

The first detailed route stopped at once, because the macros' pins lay off the M4 tracks::

  [ERROR DRT-0073] No access point for u_blend.g_bank\[0\].u_bank.u_macro/rdata_out[0] (fakeregfile_128x64). 1045 pins have none

The floorplan now places macros with the macro placer, which moves them onto the tracks. Global routing had 45 tracks of overflow beside the foot of the park macro's pin edge. A soft blockage along each SRAM's pin edge brought it to 23 tracks over the adjusted capacity, all with free tracks left (``GRT-9010``), and detailed routing then completed.

Detailed routing leaves about 1,070 markers. Sign-off's own check counts 1,076, of which 1,064 lie at the west edge of the four tile banks and 12 elsewhere::

  Violations left: 397 Metal Spacing on M4, 295 Short on M4, 205 Lef58EolKeepOut on M4, 57 Lef58SpacingEndOfLine on M4,
    56 Corner Spacing on M4, 44 Cut Spacing on V4, 8 Lef58EolKeepOut on M5, 4 Lef58SpacingEndOfLine on M5.
    26 at ( 108.00 142.56 ) - ( 108.11 143.86 ): more nets than tracks

The kit's ``fakeregfile_128x64`` abstract has its 210 signal pins as 24 nm squares on the west edge, every third M4 track, with its M4 supply rails starting 24 nm inside the edge. 52 of its pins lie on the same track as a rail, and the M4 end-of-line rule asks 40 nm between line ends. No wire reaches those pins within the rules, and the router's detours into its neighbours' tracks give the rest. The same edge of ``fakeram7_64x256`` leaves 72 nm, and its pins route clean. This is a fault of the macro's abstract, which the flow cannot mend, so it is recorded as the partition's routing miss.

Results
-------

==================================== =============== ===============
Figure                               Placement       After routing
==================================== =============== ===============
Setup WNS, slow (SS)                 0 (estimate)    +37 ps
Setup WNS, fast (FF)                                 +256 ps
Hold WNS, slow                       -10 ps          +33 ps
Hold WNS, fast                                       +9 ps
TNS, setup and hold                  0               0
Cells                                42,618          50,222
Utilization (cells, taps, macros)    54.2%           57.8%
SLVT share of cells                  2.7%            2.4%
Spare cells, area                    1,852, 240 um2
                                     (3.08% of
                                     cell area)
Global route overflow                                23 (adjusted capacity)
Routing markers (sign-off)                           1,076
==================================== =============== ===============

Slack is sign-off's, on its own extraction, in the functional mode; shift mode has the same hold and over 5.6 ns of setup slack. Paths through the SRAMs rest on their typical views and are estimates. Hold cells (about 6,300 ``HB`` cells and buffers) are 12% of the cells: every input needs about 60 ps at its register, because its minimum delay is 0 from the mean clock arrival, and the SRAM inputs need 50 ps of hold time.

Sign-off items
--------------

- slack, electrical and placement pass. Their rows in the pending list can go.
- routing fails on the bank-edge markers above, and on 12 markers elsewhere (M2, M3, one clock net), which a second detailed route may clear.
- clocks passes. The first run had failed the clock slew limit at typical on 181 register pins (112 ps, at most 60), all on leaf nets that also carried an SRAM's clock pins. Each SRAM now has its own clock buffer, and the worst clock slew is 26 ps.
- electrical passes. The first run had failed slew on 50 ``scan_en`` pins (378 ps, at most 320), since repair on global routes left that net under case analysis alone, and six ports that met logic with no buffer between.

Chain fix after the run
-----------------------

The scan check on the routed netlist then found 3,471 scan flops on no chain. The reorder after the tree followed a chain only through buffers, and six chains were cut where placement repair had put an inverter pair on them. The reorder now follows buffers, inverters and delay cells, and joins each scan input to its new neighbour directly. All 13,808 flops are chained again, and the scan shift check passes on the routed netlist. The rebuilt database has 49,039 cells (57.4%, 1.9% SLVT), meets setup and hold at both corners on the flow's own extraction, and leaves 1,102 router markers at the same bank edge. Sign-off was not run again on it.

Not run here: equivalence of the routed netlist, drc and lvs of the GDS, power and IR drop, and flat timing with the top.
