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

Spare cells take 3% of the cell area at global placement (240 um2). They are placed by script after global placement, in clusters on an even grid over the free core (110 clusters at a pitch of about 11.7 um), with extra clusters beside each of the four banks, 4 um west of the stack, and one large cluster at the centre of ``bank_arbiter``. Detailed placement legalizes them with the rest.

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

The top's outline follows from the partition row and the macros, not from a utilization.

================================ ============ ============================================
Item                             Size (um)    Reason
================================ ============ ============================================
West channel                     10           AXI4-Lite and scan pin registers, CSR block
Partition row                    523.8        four partitions of 123.4 um and three channels of 10 um
Staging column                   53.4         two 16.72 um buffers, each with a 10 um pin channel
Core width                       587.3
Strip under the row              55.08        render state copies (46.8 um) and 4.1 um of rows above and below
Core height                      239.2        strip and partition height
================================ ============ ============================================

The partitions ``u_part0`` to ``u_part3`` stand in one row from west to east in R0, flush with the top of the core, with 10 um channels between them. The channels stay below the 12 um limit.

The two render state copies sit back to back at the middle of the strip, the west one in R0 with its pins facing west and the east one in MY with its pins facing east. Each copy thus faces one half of the strip, where the return lanes' pin and steering registers are.

The two staging buffers stand side by side in R0 in the column east of ``u_part3``, level with the partition row. Each has a 10 um channel on its west side, where its pins are, so the column is 2 x (10 + 16.72) = 53.44 um wide. The AXI4 write master sits under them in the strip, above the ``l2_`` pins.

The top region is about 25% utilized once the partitions are counted as blocks, because the strip height is set by the render state copies.

Pins
~~~~

================================== ======= =====================================================
Ports                              Edge    Order
================================== ======= =====================================================
``disp_``, ``ord_``, ``ret_``      south   the shader core's pin map, from the west edge
``core_clk``, ``cfg_clk``, resets  south   at the middle of the edge, splitting the shader pins
``l2_``                            south   the L2 slice's pin map, under the staging column
``csr_``, ``scan_``                west    by name, along the whole edge
================================== ======= =====================================================

The shader core orders its pins by bit, with both lanes of each bit side by side (``ret_color[0]``, ``ret_color[256]``, ``ret_color[1]`` and so on), so each lane spans the whole south edge under all four partitions. The maps are ``flow/pinmap/shader_core.map`` and ``flow/pinmap/l2_slice.map``, one port bit per line in order from west to east. The floorplan stops if a map names a port that does not exist or misses one of its interface.

Tracks at the cuts
~~~~~~~~~~~~~~~~~~

The top's long nets cross the cuts between partitions east to west on M6, which runs along x. M7 runs along y and carries the north-south legs into the partitions and the strip. The partitions use nothing above M5, so both layers are free over the whole row.

================================== ========== =========== ==============
Region at a cut                    Height     M6 tracks   After straps
================================== ========== =========== ==============
Strip                              55.08 um   860         about 800
Partition row                      184.1 um   2,880       about 2,680
================================== ========== =========== ==============

The M6 pitch is 0.064 um. Each 10.8 um of height loses about 12 tracks to a VDD and VSS strap pair, or 7%. The busiest cut, between ``u_part2`` and ``u_part3``, carries about 1,290 long nets. The strip takes about 800 of them, and the other 490 use the southern 35 um of the partition row on M6. Repeaters for these nets stand in the strip and the channels.

Power grid
~~~~~~~~~~

The top routes on M1 to M7.

- M1 and M2 rails follow the rows, and M5 straps (as in the partition) cover the strip, the channels and the column.
- M6 straps of 0.288 um and M7 straps of 0.544 um, each as a VDD and VSS pair every 10.8 um, run over the whole die. The supply pins are the M7 straps.
- The M6 straps join each partition's M5 straps where they cross, and the top's M5 straps pick up the M4 rails of its four SRAMs.
- Vias between M6 and M7 use a cut pitch of 0.08 um.

Clock
-----

``core_clk`` and ``cfg_clk`` enter at the middle of the south edge, under the render state copies and between the two halves of the shader pins. From there the clock reaches the four partitions' clock pins and the staging column over similar distances. The trees, their buffers and their figures are described in the clocking note.

The top's spare cells are laid out in the same way, 3% of its own cell area, on a grid over the strip, the channels and the column, with the large cluster at the centre of the CSR block.

Scan
----

Plain flops become scan flops after the floorplan and are stitched by location after global placement, 16 chains per partition and eleven at the top (ten in ``core_clk`` and one in ``cfg_clk``), each of at most 1,000 flops. After the clock tree each chain is reordered by leaf clock net, as the clocking note describes. A chain runs out along one strip of the die and back along the next, so that it starts and ends by its ports. Reset synchronizer stages stay plain flops and belong to no chain.
