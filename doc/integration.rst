Integration notes
=================

Menorca-PBE sits between the rasterizer and the shader core on one side and the L2 slice on the other, all in the shader core's ``core_clk`` domain, with its registers on the ``cfg_clk`` configuration bus. Chip integration places one hard block, ``menorca_pbe``, which holds the four ``pbe_part`` partitions, in either of two revisions: the base and its metal-only B stepping. These notes list what the chip must provide and what it receives. Ports and registers are specified in the interface note.

Outline and pins
----------------

The block is 565.4 x 242.2 um. It routes and supplies on M1 to M7, and its abstract covers those layers whole, so chip wiring may cross it only on M8 and above. Every signal pin is on the south or the west edge, 0.288 um deep. A partition is 117.5 x 175.2 um, uses M1 to M5, and has all its signal pins on its south edge on M5.

=============================================================== ====== ===== ============== ==============================
Ports                                                           Edge   Layer Span (um)      Order
=============================================================== ====== ===== ============== ==============================
``disp_`` (61 pins)                                             south  M5    1.3 to 27.2    shader core's pin map
``ord_`` (54 pins)                                              south  M5    27.6 to 50.5   shader core's pin map
``ret_`` (774 pins)                                             south  M5    51.0 to 501.2  shader core's pin map
``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``        south  M5    279.7 to 285.6 as listed, from the west
``l2_`` (305 pins)                                              south  M5    511.0 to 554.7 L2 slice's pin map
``scan_in``, ``scan_out``, then ``scan_en`` (151 pins)          west   M4    1.5 to 138.3   by name, from the south
``csr_`` (106 pins)                                             west   M4    139.2 to 235.0 by name, from the south
=============================================================== ====== ===== ============== ==============================

Spans on the south edge are measured from the west edge, and spans on the west edge from the south edge. They are taken from the abstract of the routed top.

The south pins follow two maps, each a list of port bits from west to east, one bit per line:

- ``flow/pinmap/shader_core.map`` orders the 889 pins of the rasterizer's and the shader's links, dispatch first, then ordinals, then shaded returns. Within each field the bits of the two lanes alternate (``ret_color[0]``, ``ret_color[256]``, ``ret_color[1]`` and so on), so each lane spans the whole edge under all four partitions.
- ``flow/pinmap/l2_slice.map`` orders the 305 pins of the AXI4 write port, address channel, then write data, then response. They stand under the staging column at the east end of the south edge.

The shader pins leave the stretches under the two render state copies free (103.2 to 153.4 um and 360.8 to 408.3 um), as well as the clock and reset pins at the middle, and each remaining stretch takes its share of the map in proportion to its length. The floorplan stops when a map names a port that does not exist or misses one of its interface, so a change of the neighbours' pin order is a change of the map and a new floorplan. The floorplan note (Pins) gives the reasons for the sides and the partitions' own pin stretches.

Clocks
------

``core_clk`` runs at 900 MHz (1.111 ns). ``cfg_clk`` is ``core_clk`` divided by two in the shader core, delivered on its own pin with its rising edges aligned to those of ``core_clk``. The constraints declare it as a generated clock of ``core_clk``, so every path between the domains is timed as synchronous, one ``core_clk`` period wide, and no data passes a synchronizer. There are no asynchronous clocks.

The chip must therefore:

- derive ``cfg_clk`` from ``core_clk`` and keep the skew between the two pins well inside the clock uncertainty (35 ps setup, 8 ps hold), which is all that the timing holds in hand for it
- clock the AXI4-Lite master with the same ``cfg_clk`` and every other neighbour with ``core_clk``
- keep both clocks running during either reset
- in scan shift, drive both clock pins from one 100 MHz source, with ``cfg_clk`` not divided (see Scan)

Inside the block the ``cfg_clk`` tree is padded to match the ``core_clk`` tree, so both clocks reach their registers about 450 ps after the pins at the slow corner. The Liberty views give each clock's tree delay (``min_clock_tree_path`` and ``max_clock_tree_path``), so that the chip's tree builder can drive the clock pins early by that delay, as our top does for the partitions. The clocking note gives the trees.

Resets
------

Both resets are active low and may assert and release at any time. Each enters a two-stage synchronizer in its own domain, so the pins need no timing against the clocks. Inside the block the path from each reset pin to its synchronizer is bounded to one ``core_clk`` period, and no path runs from a reset pin to an output.

================ ============ ======================================================= ============================================
Reset            Domain       Effect alone                                            Must be reset with it
================ ============ ======================================================= ============================================
``core_rst_n``   ``core_clk`` empties every queue, park, pipeline and the staging,    the rasterizer's dispatch and ordinal links,
                              abandons the AXI4 write port's bursts and responses,    the shader's return link, the L2 slice's
                              keeps the ``cfg_clk`` registers                         AXI4 write port
``cfg_rst_n``    ``cfg_clk``  resets the register slave and the ``cfg_clk``           the AXI4-Lite master
                              registers, while traffic on the ``core_clk`` links
                              goes on
================ ============ ======================================================= ============================================

Each link must be reset at both ends together, as AXI4 requires, because a transfer in progress at the reset is abandoned by the block. The ready outputs of a domain fall at the edge at which its logic enters reset, and while either domain is in reset the AXI4-Lite port accepts nothing. The minimum length of each reset, the edges at which the logic enters and leaves reset, and the full effect of each reset alone are given in the interface note (Resets).

Port timing
-----------

Budgets count from the mean clock arrival at our port registers. An input budget is the time after the clock edge, as seen at that mean, by which the chip must present the data at our pin. An output budget is the time that the chip has from our pin to its capturing register, counted back from the next edge at the same mean. Every minimum delay is 0 from the mean. The timing takes a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

==================================== ============ ================= ========== ==========
Ports                                Clock        Edge              ``func``   ``shift``
==================================== ============ ================= ========== ==========
``disp_``                            ``core_clk`` south             470 ps     4.0 ns
``ord_``, ``ret_``                   ``core_clk`` south             530 ps     4.0 ns
``l2_``                              ``core_clk`` south, east end   590 ps     4.0 ns
``csr_``                             ``cfg_clk``  west              1.3 ns     4.0 ns
``scan_en``, chains 0 to 73          ``core_clk`` west              590 ps     4.0 ns
chain 74                             ``cfg_clk``  west              590 ps     4.0 ns
==================================== ============ ================= ========== ==========

Each budget applies in both directions. Every input goes into a register by its pin and every output comes from a register, the ready outputs through one gate with their domain's reset, so no path runs from an input to an output. The reset pins have no budget. The constraints note gives the exceptions and their reasons (Exceptions).

Supply and IR drop
------------------

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M7 straps, which run north and south over the whole height of the die as ``VDD`` and ``VSS`` pairs, 0.288 um wide and 0.096 um apart, every 2.7 um. Below them, M6 straps (pairs of the same width every 10.8 um) join the partitions' M5 straps where they cross, and the top's M5 straps pick up the M4 rails of its SRAMs. A partition's supply pins are its M5 straps, 0.12 um wide in pairs every 5.4 um.

The top's IR drop analysis takes an ideal supply at every M7 strap, and a partition's at every M5 strap. The chip's grid must therefore reach every M7 strap of the block from M8, and the chip's own drop down to M7 is not part of the figures below. The specification's limit of 2.5% per rail is shared between the levels, because their drops add:

=============== ===================== ===================================== =====================
Level           Share of the limit    Supplied at                           Worst rail, base
=============== ===================== ===================================== =====================
``pbe_part``    1.5%                  its M5 straps                         0.32%
``menorca_pbe`` 1.0%                  its M7 straps                         0.60%
both            2.5%                                                        0.92%
=============== ===================== ===================================== =====================

The figures are those of release 1.0 (runs/release_1_0.rst). The B stepping's top reads 0.61%, and its partition the base's 0.32%. The analysis counts 1.2 mW for each 128x64 SRAM and 2.5 mW for each larger one, as the specification gives. With the partitions' own activity the block draws 194 mW in the sustained workload. Power and drop count the SRAMs by their typical views alone, so both are estimates.

Scan
----

Every flop but the reset synchronizers' stages is a mux-D scan flop, spare flops included. Chains never mix clocks and hold at most 1,000 flops each.

============ ============ ================================================== ====================
Chains       Clock        Flops                                              Length, routed
============ ============ ================================================== ====================
0 to 63      ``core_clk`` partition ``p``, chains ``16p`` to ``16p+15``       842 to 866
64 to 73     ``core_clk`` top                                                843 to 846
74           ``cfg_clk``  top                                                444
============ ============ ================================================== ====================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The partitions' chains pass from the top's pins to the partition and back through buffers only, with no register at the top.

``scan_en`` high selects shift. Every scan flop then takes its scan input and every clock gate is held open, since ``scan_en`` drives their test enable. ``scan_en`` is a plain input with its own buffer tree and no synchronizer. In shift both clock pins carry one 100 MHz clock from the tester, so the ``cfg_clk`` chain shifts in step with the others. The longest chain takes 866 shift cycles to load. The constraints have the functional and shift modes only, so a capture cycle with ``scan_en`` low is covered by the functional timing.

A shift can leave any value in the registers and the SRAMs, the render state copies included, so both resets and a new setup of the registers and render states must follow it. In RTL simulation the block's assertions are held off from the rise of ``scan_en`` until the next reset of their clock domain reaches its logic (``check_hold``), so a chip-level simulation can pass through a shift.

Hand-off views
--------------

``make handoff`` writes each level's views to ``build/handoff/pbe_part`` and ``build/handoff/menorca_pbe``, named after the level, and those of the B stepping to ``build/handoff/pbe_part_b`` and ``build/handoff/menorca_pbe_b``.

============ =================================================== =====================================================================
View         Files (top)                                         Contents
============ =================================================== =====================================================================
GDS          ``menorca_pbe.gds``                                 routed layout with the kit's cell layouts, the top's with the partitions' layout inside
LEF          ``menorca_pbe.lef``                                 abstract with the outline, the pins and obstructions over every layer used
Liberty      ``menorca_pbe_slow.lib``, ``_typical``, ``_fast``    timing model of the routed layout with its parasitics, in the functional mode
Netlist      ``menorca_pbe.v``                                   routed netlist without taps and fillers, the top's with each partition as a ``pbe_part`` instance
SPEF         ``menorca_pbe.spef``                                parasitics from the kit's extraction rules, one file for every corner
SDC          ``menorca_pbe_func_slow.sdc`` and five more         one for each mode (``func``, ``shift``) and corner
============ =================================================== =====================================================================

The corners are those of the kit's cell libraries: slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C). A level's netlist is timed with its SPEF, the SDC of the mode and corner, and the kit's Liberty at that corner, together with the partition's Liberty view of the same corner for the top. Each SDC stands alone. Its clocks are propagated, and each port delay is a number, the budget moved by the mean clock arrival at that corner, which the file states. The files are written from the routed database, so a new layout or an ECO comes with new ones. ``make handoff-sdc-check`` reads every copy in a fresh session, and the constraints note (Hand-off) describes how they are written.

The kit gives the three SRAMs (``fakeram7_64x256``, ``fakeregfile_128x64`` and ``fakeram_256x128``) a typical Liberty model and no layout. The slow and fast corners use that model with a 10% derate, so every path through an SRAM at those corners is an estimate, as are power and IR drop. The SRAMs stand in the GDS as their LEF abstracts, so the chip must merge in memory layouts with the same outlines and pins.

B stepping
----------

The B stepping carries two changes that were held from the base:

- Drain turn. Each partition's bank arbiter still lets blending win the bank slots over the drain of a finished tile, but after four refusals running the drain takes the next slot. While a drain is pending a partition then blends in four slots of five. The blend rate without a drain pending, the L2 writes and the pixel results are those of the base. The interface note (Drain turn) gives the rule.
- Park-full bit. Bit 9 of ``STATUS`` becomes ``PARK_FULL_SEEN``, a sticky bit set in any ``core_clk`` cycle in which a partition's park is full and cleared by a write of one. ``core_rst_n`` resets it and ``cfg_rst_n`` alone keeps it. In the base the bit reads 0 and ignores writes. The interface note (``PARK_FULL_SEEN``) gives the rule.

Each change is a script on the routed base database that rewires spare cells which the base already holds. The B stepping changes only metal and via layers from M1 up. It moves no pin, keeps the outline and changes no cell, since no instance is added, moved or resized, so every layer below M1 is the same as in the base. The chip's floorplan, supply and routing therefore serve both revisions.

The B stepping's views have the file and cell names of the base's and are handed off in folders of their own, ``build/handoff/pbe_part_b`` and ``build/handoff/menorca_pbe_b``. The B top holds the B partition in its GDS and reads the B partition's views. A chip reads the folders of one revision, never both.

Derivative in two rows
----------------------

The derivative ``menorca_pbe_2x2`` has the B stepping's function and the top's module, ports, modes and constraints, in a squarer outline with the four B partitions in two rows of two. Its views are in ``build/handoff/menorca_pbe_2x2``, named after the configuration (``menorca_pbe_2x2.gds``, ``menorca_pbe_2x2.lef``, ``menorca_pbe_2x2_slow.lib`` and so on, and ``menorca_pbe_2x2_func_slow.sdc`` and five more), with the same contents as the top's. The LEF macro, the Liberty cell and the netlist's module are still ``menorca_pbe``, and the Liberty libraries are ``menorca_pbe_2x2_slow`` and so on. The GDS holds the B partition's layout, and the partition's own views are those of ``build/handoff/pbe_part_b``. A chip reads the derivative's folder or a revision of the top, never both.

The interface note gives both revisions the same registers, the ``ID`` value (0x50424501) included, apart from ``STATUS`` bit 9. That bit reads 0 in the base, and also in the B stepping until some park has filled, and software cannot set it. So software cannot tell the revisions apart from the block, and a driver that must know the revision has to learn it elsewhere on the chip.

Derivative with register-file park stores
-----------------------------------------

The derivative ``menorca_pbe_rf`` has the B stepping's function and the top's module, ports, modes and constraints, with the base's arrangement in a narrower outline around four copies of its own partition ``pbe_part_rf``, in which four register files hold the parked colors. Its views are in ``build/handoff/menorca_pbe_rf`` and the partition's in ``build/handoff/pbe_part_rf``, named after the configurations like those of the derivative in two rows. The LEF macros, Liberty cells and netlist modules are still ``menorca_pbe`` and ``pbe_part``. The partition's macro power for static IR drop rises from 7.3 to 9.6 mW, since the specification's limits take 1.2 mW for each file. A chip reads the derivative's folders or those of one revision of the base, never both.
