Integration notes
=================

Menorca-PBE sits between the rasterizer and the shader core on one side and the L2 slice on the other, all in the shader core's ``core_clk`` domain, with its registers on the ``cfg_clk`` configuration bus. These notes list what chip integration must provide and what it receives. Ports and registers are specified in the interface note.

Clocks
------

- ``core_clk`` runs at 850 MHz (1.176 ns). It enters at the middle of the south edge.
- ``cfg_clk`` is ``core_clk`` divided by two in the shader core, delivered with its rising edges aligned to those of ``core_clk``. Paths between the two domains are timed as synchronous, one ``core_clk`` period wide, so the divider's output skew to ``core_clk`` at our pins must stay inside the clock uncertainty. There are no asynchronous clocks and no synchronizers on data.
- Both clocks must run during either reset.

Resets
------

- ``core_rst_n`` is the reset of the whole ``core_clk`` interface. The rasterizer's dispatch and ordinal links, the shader's return link and the L2 slice's AXI4 write port must be reset with it, as AXI4 requires of both ends of a link. A burst in progress or a response outstanding at the reset is abandoned by both ends.
- ``cfg_rst_n`` resets the register slave and the ``cfg_clk`` registers. The AXI4-Lite master on ``cfg_clk`` must be reset with it. While either reset is active the register slave accepts nothing.
- Each reset's minimum length is given in the interface note.

Port timing
-----------

Delays count from the mean clock arrival at our port registers. Every functional port is registered next to its pin, with no combinational path from an input to an output apart from the reset pins, which force the ready outputs low.

============== ============== ============ =========================================
Interface      Clock          Edge         Budget each way
============== ============== ============ =========================================
``disp_``      ``core_clk``   south        470 ps
``ord_``       ``core_clk``   south        530 ps
``ret_``       ``core_clk``   south        530 ps
``l2_``        ``core_clk``   south, east  590 ps
``csr_``       ``cfg_clk``    west         1.3 ns
``scan_``      both           west         4.0 ns in shift mode
============== ============== ============ =========================================

Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF load.

Constraints
-----------

Each level is handed off with one SDC for each mode (``func``, ``shift``) and corner (``slow``, ``typical``, ``fast``), named like ``menorca_pbe_func_slow.sdc`` after the Liberty view of the same corner. It is read with the routed netlist, the SPEF and the kit's Liberty at that corner, and needs no other file.

- The clocks are propagated, and port delays are numbers against the ideal clock edge.
- Each delay is the budget above moved by the mean clock arrival at our registers at that corner, which the file states. An input delay adds the mean and an output delay takes it off, so the budgets count from the mean as specified.
- The reset pins have no input delay. Each is bounded to one ``core_clk`` period by ``set_max_delay -ignore_clock_latency`` and has no hold check.
- The files are written from the routed database, so a new layout or an ECO comes with new ones.

Pins
----

The south pins follow the shader core's and the L2 slice's pin maps, which are kept in the flow's pin map files. The shader core orders its pins by bit with both lanes of each bit side by side, so each lane spans the whole south edge under all four partitions. The ``l2_`` pins sit at the east end of the south edge under the staging column. The AXI4-Lite and scan pins are on the west edge.

Test
----

Every flop but the reset synchronizers is a mux-D scan flop. Chains are split by clock and hold at most 1,000 flops each. ``scan_en`` high selects shift, in which both clocks run at 10 ns. The chain numbering is in the interface note.
