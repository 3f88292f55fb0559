Menorca-PBE clocking
====================

Each level has one tree for ``core_clk``, and the top has a second for ``cfg_clk``. Both are built after detailed placement from buffers of one kind, ``BUFx12`` in LVT with a ``BUFx24`` root, and are estimated on M5 wires, which have about a third of the resistance that the kit's average clock wire assumes. The tree builder is held to 30 ps of skew at the registers (``-max_skew``), since left to itself it spends skew on timing and the port-skew rule would then fail.

Partition
---------

``core_clk`` enters at the middle of the south edge and reaches 13,808 sinks: every register, the clock gates of the park entries and the spare flops.

We take the SRAMs off the tree before it is built. The tree builder would otherwise put the five macros on a branch of their own, clocked well ahead of the registers around them. After the tree each macro gets a ``BUFx12`` of its own, first driven from the same net as the leaf buffer of its nearest register. That clocked it about 30 ps after the registers that write it, while it needs 50 ps of hold time, and its read data has the least setup slack around it. The buffer therefore climbs the tree, a level at a time, until the macro is clocked 60 ps before the mean arrival at the registers at the slow corner, and stops below a clock gate or at the root. The paths into the macros keep over 200 ps of setup slack. In the partition the macros climb two to four levels.

The scan chains are stitched by location before the tree. Each chain is then reordered so that it visits its flops leaf net by leaf net, so that only the steps between leaves carry clock skew. Leaves are inserted one by one where they add least to the chain's cost. A step costs its length in repeater spans (50 um) and, where its end is clocked later than its start, that difference in hold cells (25 ps each at the slow corner, with 10 ps added, since a step between leaves with equal arrivals misses too). The chain's ends stay at its scan ports. Before and after the reorder every chain is followed from its scan input to its scan output through buffers and inverters of any name, and the stage stops when a chain splits or stops or a scan flop lies on no chain. In release 1.0 the leaves followed the order of stitching, and 1,825 of the 2,589 steps between leaves needed hold cells. Ordered by falling arrival alone, the chains needed no hold cells, but repair put about 2,000 repeaters on their long steps (runs/cell_recovery.rst).

Once the tree stands, the flow marks it as built and reads the SDC again, so that the port delays count from the mean arrival at the registers, as the sign-off does.

========================================== ========== ========== ==========
Figure (sign-off, extracted)               SS         TT         FF
========================================== ========== ========== ==========
Mean arrival at the registers              281 ps     210 ps     170 ps
Skew                                       25 ps
Port registers, farthest from their mean   9 ps
Clock slew at the registers                           26 ps
========================================== ========== ========== ==========

The port registers stay well inside the port-skew rule of the kit (5% of the period, or 30 ps of the mean).

The figures of both levels come from the sign-off runs of release 1.0 (runs/release_1_0.rst). The hand-off SDCs state their own mean, taken over the registers halfway between each one's early and late arrival (282, 211 and 170 ps in the partition, 452, 342 and 279 ps for ``core_clk`` at the top), so they differ from the sign-off's figures by up to 7 ps.

Hold
~~~~

Hold is repaired at the fast corner with a margin of 2 ps, and ends that meet the margin get no further padding, which the layout tool otherwise adds (tools/README.rst). With padding, release 1.0 spent 1,168 cells of the partition after detailed routing on ends that already met it. The repair uses the kit's ``HB`` delay cells, which the platform's list of barred cells would else exclude, and which need half the cells that buffers do.

The partition's inputs have a minimum delay of 45 ps and its scan inputs 20 ps, derived from the top registers and ports that drive them (doc/constraints.rst). The placement estimate reads the tree about a quarter slower than extraction, and inputs about 15 ps worse, so after the tree only misses beyond 30 ps are repaired. The rest is repaired after detailed routing, on extracted wires, where an input that still misses gets one delay cell at its port, and only the nets that changed are routed again.

Top
---

The top's ``core_clk`` tree drives the four partitions' clock pins and about 8,700 registers of its own. A partition's timing view gives its clock tree delay from its pin to its registers (``min_clock_tree_path`` and ``max_clock_tree_path``), and the tree builder counts it as the insertion delay of that sink. Each partition pin is therefore driven early by that delay, so that the partition's registers and the top's registers on each boundary are clocked together.

========================================== =================
Figure (sign-off, extracted)               Value
========================================== =================
Partition clock tree delay in its view     252 to 342 ps
Arrival at the partition clock pins        129 to 140 ps (flow)
Mean arrival at the top's registers, SS    459 ps
Skew at the top's registers                37 ps
Port registers, farthest from their mean   20 ps
Clock slew at the registers, TT            34 ps
========================================== =================

With the partition's own mean arrival of 281 ps at the slow corner, the registers on the two sides of each boundary are clocked close together. Flat timing across both levels, which reads both netlists with the parasitics of each, gives +20.3 ps of setup and +12.4 ps of hold over both modes at the slow and fast corners.

``cfg_clk`` arrives on its own port, aligned with ``core_clk`` at the pins, and is timed as a divided clock of it. Its tree of about 450 sinks is short (about 160 ps), while the ``core_clk`` tree waits for the partitions. The flow therefore puts ``BUFx12`` cells in series at the root of ``cfg_clk`` until the mean arrival of its registers is within half a buffer's delay of the ``core_clk`` registers. Eleven are needed on the layout of release 1.1 (458 ps against 449 ps at placement), and the mean arrival of the ``cfg_clk`` port registers is 455 ps once routed, against 442 ps for ``core_clk``. On the layout of release 2.0 ten are needed (470.2 ps against 462.2 ps at the tree stage). A chain of buffers is the cheapest delay that a clock root can take: the ``HB`` delay cells would give more delay a cell but cannot drive the tree's first level within the clock slew limit. Paths between the two clocks start on separate ports and share no part of their trees, so they carry the derates on both latencies in full, and hold cells on the render state writes paid for it until the SRAMs were clocked ahead.

At the top every input has a minimum delay of 0 from the mean arrival, while the registers that it feeds are clocked up to 50 ps later with the derates on a 460 ps tree, and each input feeds three registers on average. Each input that misses therefore gets a delay cell at its port, raised one size at a time and doubled at the largest, which serves all of its registers, where hold repair would delay each register on its own. The cells are held to 35 ps of hold rather than the margin, because flat timing of both levels measures the top's inputs from a mean over both levels' registers, whose reference register reads up to 30 ps earlier at the fast corner than the top's own. They are kept from later repair, which would size them into buffers, but slew repair after detailed routing may still turn one on a long net into a buffer, and a new delay cell then goes in front.

Nothing is repaired on global routes at the top. Their estimate put the tree up to 100 ps later than extraction (610 against 502 ps), unevenly, and repair there added 1,935 hold cells and buffered 1,532 nets that only came near their slew limit. Slew, setup and hold are repaired after detailed routing, on extracted wires, with a hold margin of 6 ps and 5% of the slew limit in hand, because sign-off read the top's hold 5 ps worse than the flow did.

Derivative in two rows
----------------------

The derivative's trees are built by the same scripts. ``core_clk`` enters under the middle channel, and its tree reaches the south row's clock pins over about 120 um and the north row's over about 305 um, up the middle channel and along the channel between the rows. The partition's view gives the same tree delay as in the base, so each partition pin is again driven early by it, and the north pins' longer branches come out of the same budget. The top's own registers all stand in the strip and beside the staging buffers, which keeps the steering logic and the lanes on nearby leaves.

========================================== ================= =================
Figure                                     Derivative (r3)   Base, release 2.0
========================================== ================= =================
Arrival at the partition clock pins, SS    168 to 184 ps     129 to 140 ps (flow)
Latency of the tree at the tree stage      192 to 493 ps     188 to 480 ps
Clock wire at the tree stage               23,204 um         27,914 um
``cfg_clk`` step buffers                   12                10
SRAM clock buffers, levels climbed         3 to 5            3
========================================== ================= =================

Arrivals at the partition pins are read with sign-off's parasitics at the slow corner (runs/derivative_route.rst). The ``core_clk`` tree reaches the four partition pins within 16 ps of each other, although the north pins are 184 um farther from the root.

Sign-off extracts the gated branch of the dispatch pin stage 14 ps later at the fast corner than the flow does, and that branch captures the ``cfg_clk`` render state words. The first routed derivative missed hold there by 5.6 ps after repair to the top's 6 ps margin, so the derivative repairs hold to 16 ps after detailed routing. Sign-off then read +4.2 ps on the same class of path in r2 and +10.7 ps as the worst hold end of r3.

Derivative with register-file park stores
-----------------------------------------

The derivative's trees are built by the same scripts and settings as the base's. In the partition the four park files are taken off the tree like the banks, each gets its own buffer, and the buffers climb four or five levels until the files are clocked 60 ps ahead of the mean register at the slow corner. Clocking the files 100 or 150 ps ahead made their read paths easier, but their buffers then joined the tree's upper nets from the west edge, and the extra load raised the mean arrival at the partition's port registers from 284.4 ps to 325.6 and 341.1 ps, which made every partition output later (``runs/derivative_rf.rst``). The top's tree is the base's, with the partitions' clock pins driven early by the derivative partition's own insertion delay.

Each level's hold margin is set from a comparison of the flow's parasitics and clock arrivals with sign-off's on its routed layout (``make <level>-hold-correlation``). Sign-off's extraction sets the cut resistances of every via layer and grounds coupling below 0.1 fF, and it reads 0.84 to 0.96 times the flow's capacitance and 1.01 to 1.02 times its resistance by class of net. Its clock arrivals at the fast corner lie within 2.2 ps of the flow's in the partition and 1.3 to 8.3 ps later at the top, where the latest branches are the clock gates of the dispatch queue and the ordinal buffer that serve ``u_part2``. Over the hold ends within 30 ps in the flow, sign-off read at most 3.5 ps less in the partition and 6.5 ps less at the top. The partition therefore repairs hold to 4 ps and the top to 7 ps after detailed routing, in place of the base's 2 and 6 ps. Ends fed from the partition's ports read up to 12.9 ps worse at sign-off than in the flow, because sign-off's timer takes the port budgets from its own reference register at each corner while the flow reads the SDC once, before extraction, so the partition holds its input delay cells to 17 ps. That raises the setup that the partition's view asks at its scan inputs to about 100 ps, and the top's scan chain from its west edge into ``u_part3`` misses the functional mode's setup check at sign-off (``runs/derivative_rf.rst``).

Scan shift
----------

The same trees serve shift mode, where both clocks run at 10 ns from one tester source. ``scan_en`` is a plain signal with its own buffer tree, which repair builds under case analysis (``repair_design -case_ports``).
