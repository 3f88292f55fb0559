Menorca-PBE clocking
====================

Each level has one tree for ``core_clk``, and the top has a second for ``cfg_clk``. Both are built after detailed placement from buffers of one kind, ``BUFx12`` in LVT with a ``BUFx24`` root, and are estimated on M5 wires, which have about a third of the resistance that the kit's average clock wire assumes. The tree builder is held to 30 ps of skew at the registers (``-max_skew``), since left to itself it spends skew on timing and the port-skew rule would then fail.

Partition
---------

``core_clk`` enters at the middle of the south edge and reaches 13,808 sinks: every register, the clock gates of the park entries and the spare flops.

We take the SRAMs off the tree before it is built. The tree builder would otherwise put the five macros on a branch of their own, clocked well ahead of the registers around them. After the tree each macro gets a ``BUFx12`` of its own, driven from the same net as the leaf buffer of its nearest register. It is thus clocked one buffer stage after the upper level, as those registers are, and adds no load to their leaf net.

The scan chains are stitched by location before the tree. Each chain is then reordered so that it visits its flops leaf net by leaf net, in the order in which the leaves first appear along it. Only the steps between leaves carry clock skew, which cut the hold buffers after the tree by about 40% (9,134 to 5,367, before the delay cells below).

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

Hold is repaired at the fast corner with a margin of 6 ps. Flat timing of both levels reads hold inside the partition 4 to 6 ps worse than the partition alone, because the top's parasitics and the partition's own latency then meet on one path. The repair uses the kit's ``HB`` delay cells, which the platform's list of barred cells would else exclude, and which need half the cells that buffers do.

Most hold cells sit on two kinds of path:

- Inputs, whose minimum delay is 0 from the mean clock arrival. With about 280 ps of latency and 5% derates each way, every input bit needs about 60 ps of delay at its register.
- SRAM inputs, which need 50 ps of hold time at every corner.

The latency falls by about a quarter from the placement estimate once the wires are extracted, which moves the skew that hold repair was based on. Hold is therefore repaired once more after detailed routing, on extracted wires, and only the nets that changed are routed again.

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

``cfg_clk`` arrives on its own port, aligned with ``core_clk`` at the pins, and is timed as a divided clock of it. Its tree of about 450 sinks is short (about 160 ps), while the ``core_clk`` tree waits for the partitions. The flow therefore puts ``BUFx12`` cells in series at the root of ``cfg_clk`` until the mean arrival of its registers is within half a buffer's delay of the ``core_clk`` registers. Ten were needed on the present floorplan (464 ps against 457 ps at placement), and the mean arrival of the ``cfg_clk`` port registers is 450 ps once routed.

Hold is repaired three times at the top: after the tree (2,234 cells, most on the shader and dispatch inputs, whose minimum delay is 0 from the mean clock arrival), on global routes to just under 0 (1,837 cells), and on extracted wires after detailed routing with the margin of 2 ps (923 cells). Sign-off reads the worst hold slack as +10 ps at the fast corner. The cell counts of the three repairs are those of the first routed top (runs/top_route.rst).

Scan shift
----------

The same trees serve shift mode, where both clocks run at 10 ns from one tester source. ``scan_en`` is a plain signal with its own buffer tree, which repair builds under case analysis (``repair_design -case_ports``).
