Menorca-PBE floorplan
=====================

The floorplan follows the data flow. Shaded returns and dispatch notices enter on the south edge of the top, are registered in a strip under a row of four partitions, and are steered north into the partition that owns the quad. Inside a partition the quad travels north and east, from the south edge through the park macro on the west to the tile banks on the east. Drained quads leave each partition at the south end of its bank stack, run east through the strip to the staging column and leave for the L2 at the east end of the south edge.

The floorplan scripts find every macro and pin by query: macros by master name, ports by name pattern and the pin maps. Sizes below are those of the synthesis at ``PARK_DEPTH`` 32. They move with the synthesized area, since the scripts derive the outline on every run.

.. image:: images/pbe_part_placed.png
   :width: 30%

.. image:: images/menorca_pbe_placed.png
   :width: 65%

Partition
---------

Outline
~~~~~~~

The core area is taken from the synthesized netlist, with every plain flop counted at the size of its scan twin, spares at 3% of cell area and the taps by rows:

.. math::

   A_{core} = (A_{cells} \cdot 1.03 + A_{taps} + A_{macros}) / 0.53

=========================== ============
Item                        Area (um2)
=========================== ============
Cells, with scan flops      7,577
Spares (3%)                 227
Taps                        81
Five macros                 2,680
Core at 53%                 19,953
=========================== ============

A 1 by 1.5 rectangle of that area is 115.3 um wide and 173.1 um high, snapped to the site (0.054 um) and the row (0.27 um). The die adds 1.08 um (four rows) on each side for the pins, which gives a die of 117.5 x 175.2 um.

Macros
~~~~~~

======================= ============ ======= ================================================
Macro                   Count        Orient  Place
======================= ============ ======= ================================================
``fakeregfile_128x64``  4            R0      stacked on the east edge from the top down
``fakeram7_64x256``     1            MY      on the west edge, level with the stack's bottom
======================= ============ ======= ================================================

Every macro has its signal pins on the west edge on M4. The banks in R0 face them west into the datapath, and the park macro in MY faces them east. The four banks (33.6 um each) fill 134.4 um of the 173.1 um core, which leaves a band of about 39 um along the south edge under both macros. That band holds the boundary registers, the notice stage and, under the bank stack, the drain. Park entries and select sit north of the band between the macros, with the blend datapath beside the banks. Macros sit flush with the core edge, so no short row is left beside them, and rows keep a 1 um halo from every macro. No macro is turned by a quarter.

The macro placer moves each macro by less than one M4 pitch (0.048 um) so that its pins lie on the M4 tracks, since the router reaches no pin that lies off them. The stack therefore starts one pitch below the top of the core. Along the pin edge of every SRAM a soft placement blockage 2 um wide keeps the placer's logic away from the wires into the pins. Without it global routing overflowed beside the foot of the park macro's pin edge.

The tile banks' pins are 24 nm squares, and their M4 supply rails start 24 nm inside the pin edge, often on the same track. A via on such a pin needs a minimum-area patch on M4, and the router laid these patches eastward into the rails and the macro's obstruction. The floorplan therefore puts a V4 obstruction over the outer 0.1 um of each bank, up to its M4 obstruction, and the router enters every bank pin on M4 from the west. This took the routed partition from about 1,100 router markers at the bank edge to none. The park macro's pins are 36 nm long with 60 nm to its rails, and route clean without it.

Pins
~~~~

All 842 signal ports are on the south edge on M5, at least two tracks (0.096 um) apart. Tracks under the partition's M5 straps, and one track on either side of each, are left free, since a wire from a pin there could not run straight north. This leaves 1,108 slots over the 115.3 um of core width.

The shaded quad (479 pins) takes every second or third slot over the whole edge, so that the top's wires from its steering registers arrive evenly under the partition instead of converging at one end. Its color comes first from the west end, which is nearest the park macro, then depth, the control word and the ticket fields. The other links take the free slots between the quad pins, each group in its own stretch of the edge:

==================================================================== ========= ===============================================
Ports                                                                Stretch   Reason
==================================================================== ========= ===============================================
``note_*``, ``ord_*``, ``park_full``                                 0.08-0.40 notice stage and count tables, beside the park
``scan_in``, ``core_clk``, ``part_rst_n``, ``scan_en``, ``scan_out`` 0.43-0.57 clock at the middle, chains start and end there
``clear_value``, ``stage_free``, ``drain_*``, ``buf_drained``        0.57-1.00 blend test stage and drain beside the banks
==================================================================== ========= ===============================================

The stretches are fractions of the core width from the west. The east end is nearest the tile banks, and the drain leaves there towards the staging column east of the row. The script stops if a group does not fit its stretch or a port belongs to no group.

Power grid
~~~~~~~~~~

The partition routes and supplies on M1 to M5.

- M1 and M2 rails (0.018 um) follow the rows.
- M5 straps of 0.12 um in VDD and VSS pairs (0.072 um apart) repeat every 5.4 um over the whole core, macros included, and are the partition's supply pins.
- Over each macro the M5 straps pick up the macro's M4 supply rails.

Spare cells
~~~~~~~~~~~

Spare cells are placed by script after global placement. They are sized at 3% of the cell area there plus 10% for the cells that repair, hold fixing and port buffers add later (265 um2), which left 3.14% of the routed cell area. Because that share rests on an estimate of growth, the detailed routing stage makes it up once more after its hold repair on extracted wires, which is the last step that adds cells: ``NAND2``, ``NOR2`` and ``INV`` gates join the grid clusters in turn, tied to each cluster's low net, until the spares reach 3.2% of the other cells. The 0.2 points cover the rounding of the last gate, so a rebuild cannot fall below 3% through a change in repair. They stand in clusters on an even grid over the free core (127 clusters at a pitch of about 11.6 um), with extra clusters beside each of the four banks, 4 um west of the stack, and one large cluster at the centre of ``bank_arbiter``. Detailed placement legalizes them with the rest.

=============== ===================================================================================
Cluster         Cells
=============== ===================================================================================
small           2 ``NAND2``, 2 ``NOR2``, ``AOI21``, ``OAI21``, 2 ``XOR2``, ``AO22``, 2 ``INV``, 2 ``BUF``, 2 scan flops
large           4 ``NAND2``, 4 ``NOR2``, 2 ``AOI21``, 2 ``OAI21``, 3 ``XOR2``, 2 ``AO22``, 3 ``INV``, 2 ``BUF``, 5 scan flops
=============== ===================================================================================

The kit has no 2:1 mux, so an ``AO22`` with one of the cluster's inverters on its select stands for it. Every cluster has its own ``TIELO`` cell, which ties all of its inputs low. Gates and tie cells are kept under dont_touch. The spare flops are left free, so that the tree builder can clock them from ``core_clk``, and are stitched into the chains like any other flop.

Instances are named ``spare_<cluster>_<cell>_<n>`` (for example ``spare_arbiter_xor2x1_1`` or ``spare_grid42_sdfhx1_0``), so that a metal-only change finds them by name and place. The grid clusters are ``spare_grid<n>``, those beside the banks ``spare_bank<n>``, and the large one ``spare_arbiter`` in the partition and ``spare_csr`` at the top.

Top
---

Outline
~~~~~~~

The top's outline follows from the partition row, the strip under it and the staging column, not from a utilization.

================================ ============ ============================================
Item                             Size (um)    Reason
================================ ============ ============================================
West channel                     10           AXI4-Lite and scan pin registers, CSR block
Partition row                    499.8        four partitions of 117.45 um and three channels of 10 um
Staging column                   53.4         two 16.72 um buffers, each with a 10 um pin channel
Core width                       563.3
Strip under the row              64.8         render state copies (46.8 um), their 1 um halo and 17 um of rows above them
Core height                      240.0        strip and partition height (175.23 um)
================================ ============ ============================================

The partitions ``u_part0`` to ``u_part3`` stand in one row from west to east in R0, flush with the top of the core, with 10 um channels between them. The channels stay below the 12 um limit.

The two render state copies stand on the south edge of the strip, each centred under a channel: copy 0 in MY under the channel between ``u_part0`` and ``u_part1``, copy 1 in R0 under the channel between ``u_part2`` and ``u_part3``. Both face their pins towards the middle of the die. The shaded quad pins cover each partition's whole south edge, so a copy under a partition's foot would have taken the rows for the steering registers of the pins above it. Under the outer channels the copies also stand clear of the middle of the die, where about 2,000 nets cross the strip, and each copy's read data reach the farthest partition over about 350 um within the control word's budget. Back to back at the middle, the copies overflowed global routing by 56,233 tracks (runs/top_route.rst).

The two staging buffers stand side by side in R0 in the column east of ``u_part3``, level with the partition row. Each has a 10 um channel on its west side, where its pins are, so the column is 2 x (10 + 16.72) = 53.44 um wide. The AXI4 write master sits under them in the strip, above the ``l2_`` pins.

Strip
~~~~~

The copies and their halo take the lower 48 um of the strip. The rows above them hold the steering registers, decoders and repeaters for the part of the partition row over each copy, about 33 um of width. These cells fill under a third of those rows (about 100 um2 in each 20 um of width), so the rows are sized by wires, not by cells. Over a copy only M5 to M7 are free, and the nets that cross the copy's cut run on M6 over it, on M2, M4 and M6 in the rows above it, and on M6 over the southern part of the partition row.

We routed strips of 59.4, 64.8 and 70.2 um globally. All three ended within the free tracks, with 2,100 to 3,200 tracks taken from the router's reserve, which is within the spread of repeated runs. At 59.4 um the tightest place, at copy 1's pin edge, reached 121% of what detailed routing fills, against 108 to 111% at 64.8 um. We keep 64.8 um (240 rows).

The top's own cells (about 6,100 um2 with the taps) fill about 13% of the core that the partitions and the SRAMs leave.

Pins
~~~~

================================== ======= =====================================================
Ports                              Edge    Order
================================== ======= =====================================================
``disp_``, ``ord_``, ``ret_``      south   the shader core's pin map, from the west edge to the staging column
``core_clk``, ``cfg_clk``, resets  south   at the middle of the edge
``l2_``                            south   the L2 slice's pin map, under the staging column
``scan_``, then ``csr_``           west    by name, from the south end
================================== ======= =====================================================

The shader core orders its pins by bit, with both lanes of each bit side by side (``ret_color[0]``, ``ret_color[256]``, ``ret_color[1]`` and so on), so each lane spans the whole south edge under all four partitions. The maps are ``flow/pinmap/shader_core.map`` and ``flow/pinmap/l2_slice.map``, one port bit per line in order from west to east. No shader pin stands under a copy or within 3 um of it (the halo and the 2 um pin channel), because the copy blocks the rows where the pin's register would stand. Each stretch of the edge between the copies and the clock pins takes its share of the map in proportion to its length. The floorplan stops if a map names a port that does not exist or misses one of its interface.

The scan ports sit at the south end of the west edge, beside the strip. In the functional mode they are held to 590 ps, and a chain input of ``u_part3`` crosses about 500 um of the die to its first flop. North of the AXI4-Lite ports, that path missed by 165 ps at global routing.

Tracks at the cuts
~~~~~~~~~~~~~~~~~~

The top's long nets cross the cuts between partitions east to west on M2, M4 and M6 in the strip and on M6 over the partition row, which uses nothing above M5. M7 carries the north-south legs. The router may put a long net on any layer from M2 to M7: held to M6 and M7, the repeaters and registers in the strip brought a via stack and two line ends to M6 at every few tens of um, and detailed routing left 16,229 shorts on M6 there.

=================================== ========== ========================= ================
Cut                                 Nets       Strip tracks (M2, M4, M6) M6 over the row
=================================== ========== ========================= ================
Copy 0, east of ``u_part0``         1,700      1,730                     2,570
Middle channel                      2,010      3,980                     2,570
Copy 1, east of ``u_part2``         1,360      1,730                     2,570
West of the staging column          440        3,980                     2,570
=================================== ========== ========================= ================

Nets are those whose pins lie on both sides of the cut on the placed layout. Tracks count every track of the layer less those under the straps (one VDD and VSS pair on M6 every 10.8 um takes about 11 tracks). At a copy's cut the strip offers M6 over the copy (686) and the three layers in the 17 um of rows above it. Global routing keeps a quarter of each layer in reserve.

Cells
~~~~~

The top's cell count grows at each step of the flow. Figures are those of the first routed top (runs/top_route.rst). Release 1.0 had 20,855 cells after synthesis and 37,018 placed. Release 1.1 repairs nothing on global routes and delays each input once at its port, and its account by class is in ``runs/cells_1_1_menorca_pbe.txt`` (runs/cell_recovery.rst).

===================================== ========= ==============================================
Step                                  Cells     Added
===================================== ========= ==============================================
Synthesis                             20,922    8,734 registers among them
Global placement                      24,578    repeaters from timing-driven placement
Detailed placement                    26,114    1,148 spare cells, repair and port buffers
Clock tree                            28,957    clock buffers, 2,234 hold cells and 32 port buffers
Global routing                        32,205    1,689 slew repeaters and 1,837 hold cells
Detailed routing                      33,132    923 hold cells on extracted wires
===================================== ========= ==============================================

=================================================== =========
Kind, routed                                        Cells
=================================================== =========
Logic from synthesis                                11,901
Registers, clock gates and spare flops              8,936
Repeaters for setup                                 3,793
Hold cells                                          4,716
Repeaters for slew                                  2,110
Spare gates and ties                                1,003
Clock buffers                                       588
Port buffers                                        83
=================================================== =========

Synthesis gives 20,922 cells on that layout, within the limits' ceiling of 24,000 synthesized cells, where the plan estimated 12,000: each return lane holds three places of 388 bits, each partition has 388 bits of steering registers, and each partition's drain link buffer holds four places of 136 bits. The repeaters carry the lane heads to all four partitions and the drained quads to the staging column, over up to 500 um. Most hold cells sit on the return and dispatch inputs, whose minimum delay of 0 from the mean clock arrival asks about 60 ps at every input register. Turning off the crosstalk cures saved about 12,000 buffers after global routing, repairing hold on global routes to just under 0 another 4,000 to 6,000, and keeping the smallest buffers and inverters out of repair about 2,000. In release 1.0, hold cells varied by about 1,000 from run to run, because the repair on global routes kept some slack in hand for the wires to come.

Power grid
~~~~~~~~~~

The top routes on M1 to M7.

- M1 and M2 rails follow the rows, and M5 straps (as in the partition) cover the strip, the channels and the column.
- M6 straps of 0.288 um as a VDD and VSS pair every 10.8 um, and M7 straps of 0.288 um as a pair every 2.7 um, run over the whole die. The supply pins are the M7 straps.
- The M6 straps join each partition's M5 straps where they cross, and the top's M5 straps pick up the M4 rails of its four SRAMs.
- Vias between M6 and M7 use a cut pitch of 0.08 um.

Each partition draws 57 mA (39.9 mW at 0.7 V), which the IR drop analysis takes from its M5 straps at the row through its middle. From there the current rises to the M6 strap of that row and runs along it to the nearest M7 strap, so the length of that run sets most of the drop. With M7 every 10.8 um it was up to 4.6 um, and the drop was 1.53% against the top's 1.0%, worst in ``u_part3``. With M7 every 2.7 um no run is longer than 1.35 um, and an M7 strap lies on either side. M6 keeps its width and pitch because the strip's routing depends on M6 (runs/top_grid.rst).

Clock
-----

``core_clk`` and ``cfg_clk`` enter at the middle of the south edge, between the two halves of the shader pins. From there the clock reaches the four partitions' clock pins and the staging column over similar distances. The trees, their buffers and their figures are described in the clocking note.

The top's spare cells are laid out in the same way, on a grid over the strip, the channels and the column, with the large cluster at the centre of the CSR block. They are sized at 3% of the top's own cell area at placement plus 18% for the cells added later (about 16% on the routed top), and made up to 3.2% of the final cell area after the last hold repair, as in the partition.

Scan
----

Plain flops become scan flops after the floorplan and are stitched by location after global placement, 16 chains per partition and eleven at the top (ten in ``core_clk`` and one in ``cfg_clk``), each of at most 1,000 flops. After the clock tree each chain is reordered by leaf clock net, as the clocking note describes. A chain runs out along one strip of the die and back along the next, so that it starts and ends by its ports. Reset synchronizer stages stay plain flops and belong to no chain.

Derivative in two rows
----------------------

The derivative ``menorca_pbe_2x2`` places the same four partitions in two rows of two for a squarer slot. The top module, its ports, clocks, modes and SDCs are the top's, with the B stepping's patched RTL. The partitions are the routed B partition, read through its views. The scripts are the top's, and ``flow/menorca_pbe_2x2.cfg.tcl`` changes only the arrangement: rows and columns of partitions, the sites of the render state copies, the strip height, the clock entry, the west pins and the channel blockages.

Outline
~~~~~~~

================================ =============== ============================================
Item                             Size (um)       Reason
================================ =============== ============================================
West channel                     10              the chains of the north row leave along it
Two columns of partitions        244.8           two partitions of 117.40 um and a 10 um channel
Staging column                   53.44           two 16.72 um buffers, each with a 10 um pin channel
Core width                       308.23
Strip under the south row        54.0            200 rows of pin registers, queues and steering
Two rows of partitions           358.83          two partitions of 175.23 um and an 8.37 um channel
Core height                      412.83
Die                              310.39 x 414.99 128,810 um2, 1.34 to 1
================================ =============== ============================================

The limits allow 137,000 um2 and a ratio of 1.5. ``u_part0`` and ``u_part1`` stand in the south row from west to east, ``u_part2`` and ``u_part3`` above them, all in R0, so that every partition's pins face south. The channel between the columns is 10 um and the channel between the rows 8.37 um (31 rows), both below the 12 um limit. The rows' channel is set by the power grid (see below).

Render state copies
~~~~~~~~~~~~~~~~~~~

About 1,870 nets cross the middle of the die on the placed layout, so no copy stands under the middle channel. We placed the top with the copies at both ends of the strip (copy 0 flush with its west end in MY, copy 1 against the staging column in R0) and with both copies stacked in the column above the staging buffers, pins facing west, and routed each globally before the clock tree:

=============================================== ========== ===================================== ============
Copies                                          Overflow   Tightest place                        Worst end
=============================================== ========== ===================================== ============
At both ends of the strip, strip 64.8 um        611        middle channel at (138, 68), 133%     +149 ps
In the staging column, strip 64.8 um            31         foot of ``u_part1`` at (156, 66)      +75 ps
=============================================== ========== ===================================== ============

The worst end is the least setup slack at placement with ideal clocks. With the copies in the strip, their 256-bit read words and the lanes' heads met in the middle channel on their way to the north row. In the column the copies leave the strip whole to the pin registers and steering. The decoders stand beside the staging buffers, so the copies' read words (2 x 256 nets) and their write bus (265 nets from the strip) run in the column's pin channels, and only the decoded control words cross the strip and the south row. The copies stand in the column, 2 um above the staging buffers and 2 um apart. No copy stands under the ``l2_`` pins, which take the column's whole width.

Strip and channels
~~~~~~~~~~~~~~~~~~

Without copies the strip holds only rows of logic, so its height follows from the wires. At 48.6 um, with the channels free to the placer, the placer pulled the north row's dispatch queues, the dispatch logic and the tile sequencer up into the channel between the rows and into the column, and the path from the dispatch registers into the queue of ``u_part2`` missed by 289 ps at placement. The queue's own feedback then ran 200 um over the south row. Soft placement blockages over both channels, over the west channel above the strip and over the column above the staging buffers keep the placer's logic in the strip and beside the staging buffers. Repair buffers, clock buffers and hold cells still stand there, since detailed placement may use a soft blockage. The top's registers then lie within the strip and the lower column, which also keeps their clock arrivals close.

=============================================== ========== ===================================== ============
Strip                                           Overflow   Tightest place                        Worst end
=============================================== ========== ===================================== ============
48.6 um, channels free                          66         foot of ``u_part1``, 200%             -289 ps
48.6 um, channels under soft blockages          151        foot of ``u_part1`` at (157, 56)      +114 ps
54.0 um, channels under soft blockages          30         column at (266, 142), 133%            +115 ps
59.4 um, channels under soft blockages          115        foot of ``u_part1`` at (153, 61)      +106 ps
64.8 um, channels under soft blockages          125        column at (266, 153), 133%            +81 ps
=============================================== ========== ===================================== ============

We keep the strip at 54.0 um, which has the least overflow and the best worst end of the four heights. The overflow at 48.6 um gathered at the foot of ``u_part1``, where the strip's wires to the south row's pins meet the legs to the north row.

Pins
~~~~

The south edge is 308 um, against 563 um in the base, for the same 1,198 ports.

================================== ===================== ===========================================================
Ports                              Stretch (um)          Order
================================== ===================== ===========================================================
``disp_``, ``ord_``, ``ret_``      1.2 to 239.6          the shader core's map, 889 pins, 0.24 um apart on average
``core_clk``, ``cfg_clk``, resets  130.5 to 136.4        under the middle channel, in a gap of the shader pins
``l2_``                            256.0 to 299.7        the L2 slice's map under the staging column, 305 pins
``scan_`` of the south row and top 1.2 to 21.9 (west)    by name, beside the strip
``csr_``                           22.1 to 47.3 (west)   by name, beside the strip
``scan_`` of the north row         230.4 to 236.4 (west) by name, level with the channel between the rows
================================== ===================== ===========================================================

The AXI4-Lite and the south row's scan ports stand beside the strip, so that their registers stay in it. The 64 scan ports of ``u_part2`` and ``u_part3`` stand level with the channel between the rows, and their chain ends run about 240 um west along that channel instead of over the south row.

Tracks over the south row
~~~~~~~~~~~~~~~~~~~~~~~~~

Over a partition the top routes only on M6, which runs east and west, and M7, which runs north and south. The partition's abstract blocks M1 to M5. Every wire from the strip to a north partition's pin therefore crosses the south partition under it on M7, unrepeated. M7 has a track every 0.064 um, and each VDD and VSS pair of the top's M7 straps (every 2.7 um) takes 12 of the 42 tracks, which leaves 11.2 tracks an um. Global routing keeps a quarter in reserve, so 8.4 tracks an um are usable, 985 over a partition's width.

Of a north partition's 842 signal pins, 673 meet logic in the strip, 137 (the drain, ``buf_drained`` and ``stage_free``) meet the staging logic east of the rows, and 32 are scan ports. Only the first group loads M7 over the south row. The drain runs east along the channel between the rows to the column, and the scan ports west along the same channel. The copies' buses stay in the column (see above), so no other net of the top needs M7 over the south row.

======================= ========== ========== ============= ==========================
Stretch of the edge     To strip   Usable M7  Load          Others
======================= ========== ========== ============= ==========================
0 to 10 um              37         84         44%
10 to 20 um             56         84         67%
20 to 30 um             57         84         68%
30 to 40 um             58         84         69%
40 to 50 um             55         84         65%
50 to 60 um             42         84         50%           18 scan, 2 drain
60 to 70 um             61         84         73%           14 scan
70 to 80 um             94         84         112%
80 to 90 um             96         84         114%
90 to 100 um            45         84         54%           52 drain
100 to 110 um           42         84         50%           52 drain
110 to 117.4 um         30         62         48%           31 drain
Whole edge              673        985        68%           137 drain, 32 scan
======================= ========== ========== ============= ==========================

Stretches are measured from the partition's west edge and are the same for ``u_part2`` and ``u_part3``. Between 70 and 90 um the pins of the control word and the ticket fields come together, and their wires take M6 over the south row to the free tracks on either side. The routed layouts show no overflow there.

Tracks at the cuts
~~~~~~~~~~~~~~~~~~

============================== ======= ============================== ==========
Cut                            Nets    Strip tracks, usable           Load
============================== ======= ============================== ==========
Middle channel, x = 133.5 um   1,891   2,400 (M2, M4, M6 in 54.0 um)   79%
West of the staging column     1,257   2,400                          52%
============================== ======= ============================== ==========

Nets are those whose pins lie on both sides of the cut on the placed layout. The strip offers M2, M4 and M6 over its 54.0 um, less the M2 rails and the M6 straps, and global routing keeps a quarter of each in reserve. We count no M6 over the south row for these nets, because a net of the strip reaches it only on M7 over a partition. The channels add M2 to M7 of their own where a net turns north.

Links to the north row
~~~~~~~~~~~~~~~~~~~~~~

No repeater can stand over a partition, so each link to a north partition has one leg of about 185 um on M7 over the south row, driven from the strip or from the channel between the rows. Its budget is set by the partition's views, which ask for the inputs within the limits' budgets at the partition's pins.

====================================== ========== ======================================================
Link                                   Budget     Path at the derivative
====================================== ========== ======================================================
Control word to ``u_part2``            750 ps     steering register or copy, decoder beside the staging buffers, 190 um west and 185 um up
Control word to ``u_part3``            750 ps     the same, 60 um west and 185 um up
Shaded quad and notices                600 ps     steering register in the strip, 185 um up
Drain from ``u_part2``                 700 ps     along the channel between the rows to the column
Scan chain ends of the north row       590 ps     about 240 um west along the channel between the rows
====================================== ========== ======================================================

The control word to ``u_part2`` is the longest link, since its decoder stands beside the staging buffers at the east end of the strip.

The figures at placement and at sign-off stand in the run records of the derivative.

Clock
~~~~~

``core_clk`` enters under the middle channel. The partitions' clock pins stand at the middle of their south edges, 116 and 121 um from the clock pin in the south row and 300 and 305 um in the north row, against 110 to 276 um in the base. The tree must reach the north row's clock pins early by the partition's own insertion delay, as in the base, and its branches to them run up the middle channel and along the channel between the rows. The top's registers all stand in the strip and beside the staging buffers, in an area of about 310 by 150 um. The clocking note gives the trees' figures.

Power grid
~~~~~~~~~~

The grid is the base's: M5 straps over the strip, channels and column, M6 pairs every 10.8 um and M7 pairs every 2.7 um over the whole die, with the M7 straps as the supply pins. The sign-off's IR drop analysis takes each partition's power from the partition's own sign-off report and feeds it at one point on the row through the partition's middle, from where it rises to the nearest M6 pair. In the base that row lies 0.2 um from a pair. In the derivative's r2 layout, with 10 um between the rows, the north row's middle lay 1.85 um from the nearest pair, and the north partitions read 2.36% of drop on VDD and 2.69% on VSS against 1.0%, where the south row read under 0.6%. The rows now stand 183.6 um apart, exactly 17 pitches of M6, so both rows' middles lie where the base's does. That sets the channel between the rows to 8.37 um (runs/derivative_route.rst).

Spare cells
~~~~~~~~~~~

The top's spares are placed as in the base, on an even grid over the whole free core, so that they are spread over the top's region. With the soft blockages, detailed placement still takes cells there. A small cluster also stands on the pin side of each render state copy and each staging buffer. Spare flops are clocked by the tree and stitched into the chains wherever they stand.

Derivative with register-file park stores
-----------------------------------------

The derivative's partition (``pbe_part_rf``) holds four ``fakeregfile_64x64`` files in place of the park SRAM, and its top (``menorca_pbe_rf``) has the base's arrangement around four copies of it. The scripts are those of the base. ``flow/pbe_part_rf.cfg.tcl`` and ``flow/menorca_pbe_rf.cfg.tcl`` change only the pin stretches, the files' pin access, the spare clusters beside the files and the top's M6 offset. The floorplan script takes the bank stack and the park store by query, as the macros under ``u_blend`` and under ``u_park``, so the base's and the derivative's partitions share it.

Partition outline
~~~~~~~~~~~~~~~~~

=========================== ============
Item                        Area (um2)
=========================== ============
Cells, with scan flops      7,555
Spares (3%)                 227
Taps                        77
Eight macros                2,060
Core at 53%                 18,715
=========================== ============

A 1 by 1.5 rectangle of that area, snapped to the site and the row, is 111.73 um wide and 167.67 um high, so the die is 113.89 x 169.83 um, 19,341 um2, within the specification's 19,700 um2. The cell area moves with every synthesis, and a partition at the limit would be 114.95 x 171.38 um.

Partition macros
~~~~~~~~~~~~~~~~

======================= ====== ======= ================================================
Macro                   Count  Orient  Place
======================= ====== ======= ================================================
``fakeregfile_128x64``  4      R0      stacked on the east edge from the top down
``fakeregfile_64x64``   4      MY      one column on the west edge, from the stack's bottom up
======================= ====== ======= ================================================

The bank stack fills 134.4 um of the 167.67 um core, one M4 pitch below its top, so its bottom lies at 34.32 um and the band under the banks is 33.24 um high, against about 39 um in the base. The files stand flush with the west edge from 34.32 um upwards, pixel 0 lowest, each at least one halo (1 um) above the one below. The placer moves every macro onto an M4 track, so each file is asked for half a track above the placed top of the one below and its halo, and the joints come out at 1.04 um. The files stand at 34.32, 63.36, 92.40 and 121.44 um: 112 um of files, 115.1 um with the three joints and 117.1 um with the halos at both ends, so the column's halo ends at 150.44 um, 18.3 um below the core's top.

The park's read data go to the source register of the blend pipeline (``u_blend.u_pipe.tested_source``) for every pixel, and the pipeline starts in the rows between the band and the middle of the column. The files of pixels 0 and 1 therefore stand lowest. Pixels 2 and 3 pass through the same multiplexer one cycle later, so their paths are timed like those of pixels 0 and 1, and the file of pixel 3, at the top of the column, gave the partition's worst setup path in the first routed layout (+37.2 ps in the flow). In the kept layout the four read paths have +95 to +170 ps.

The files' pins are 24 nm squares like the banks', so the floorplan puts the same V4 obstruction over the outer 0.1 um of each file's pin edge, and the router enters them on M4 from the east. Every file keeps the 2 um soft blockage along its pin edge. A small spare cluster stands 4 um beyond the halo on the pin side of each of the eight macros: west of each bank and east of each file.

Partition pins
~~~~~~~~~~~~~~

The narrower core and the denser M5 straps (below) leave 986 slots, against 1,108 in the base, and 234 free slots east of 0.54 of the width for the 269 pins of the clear values, the stage frees, the drain and the buffer pulses. The stretches therefore move west: the notices, ordinals and park-full pin take 0.04 to 0.32, the scan pins, the clock and the reset 0.34 to 0.45, and the clear values and the drain 0.45 to 1.00. The shaded quad is spread over the whole edge as in the base.

Partition power grid
~~~~~~~~~~~~~~~~~~~~

The derivative partition's M5 straps repeat every 2.7 um instead of 5.4 um, with the base's width and spacing. The files' clocks make the partition draw 62 mW on the sustained workload against the B partition's 43 mW, and the top's IR drop analysis takes each partition's current up every M5 strap that crosses the row through its middle. With the base's pitch the top read 0.98% on both nets (limit 1.0%), and with half the pitch 0.44% and 0.43%, since each strap and its vias to M6 carry half the current. The straps take 12% of the M5 tracks, against 6% in the base.

Top outline
~~~~~~~~~~~

================================ ============ ============================================
Item                             Size (um)    Reason
================================ ============ ============================================
West channel                     10.01        AXI4-Lite and scan pin registers, CSR block
Partition row                    485.55       four partitions of 113.89 um and three channels of 10 um
Staging column                   53.46        two 16.72 um buffers, each with a 10 um pin channel
Core width                       549.02
Strip under the row              64.8         the base's strip
Core height                      234.63       strip and partition height (169.83 um)
Die                              551.18 x     130,513 um2
                                 236.79
================================ ============ ============================================

The specification's 132,400 um2 follows from a partition at its own limit: 114.95 x 171.38 um gives a top die of about 555.4 x 238.3 um, 132,382 um2 with the derivative's channels. This holds for a partition at least 1.5 times as high as it is wide. The floorplan script rounds the partition's height up after its width, so its partitions are never flatter than that.

Top power grid
~~~~~~~~~~~~~~

The top's straps are the base's but for the offset of M6. The IR drop analysis feeds each partition at the row through its middle and takes the current up to the nearest M6 pair. In the base that row (153.50 um) lies 0.2 um from a pair, and in the derivative in two rows the channel between the rows was set to keep the north row there too. The derivative's partitions are 5.4 um shorter, so their middle (150.80 um) lies 2.7 um lower and would lie 2.8 um from a pair at the base's offset. The analysis joins each strap of the pair at the strap's lower edge. ``strap_over_partition_middle`` in the derivative's settings makes the power grid script read the placed partitions' middles and set the M6 offset so that the row through the lowest partitions' middle lies halfway between the lower edges of a pair's two straps (offset 9.124 um), and it reports the distance of every row's middle from that point. A pair centred on the middle (offset 8.98 um) left the VSS strap's lower edge 0.33 um from the row and read 1.67% on VSS against 0.98% on VDD.
