Menorca-PBE plan
================

Menorca-PBE is the tile pixel backend of one shader core. It owns the on-chip 32x32 tile, orders and blends shaded quads into it, and drains finished tiles to the L2. It is built in ASAP7 at 900 MHz (``core_clk``, 1.111 ns) as four identical hardened partitions, ``pbe_part`` instances ``u_part0`` to ``u_part3`` from west to east, under the top level ``menorca_pbe``. The ports and registers are specified in the interface note. This note is the specification of the structure, with its floorplan and clocking. It covers the base design and its B stepping, a metal-only respin that changes the bank arbiter and adds a status bit (see B stepping). What is not marked for one revision applies to both.

Each partition owns the quads with ``(qx + 2*qy) mod 4`` equal to its number. Its local quad index is ``{qy, qx[3:2]}`` (6 bits), and a pixel's word in the tile banks is at ``{buffer, local quad}``. Every 2x2 group of quads and every run of four quads along a row covers all four partitions.

Partition
---------

Ports
~~~~~

Every input is registered at the partition's boundary and every output is driven by a register. The top sees the three incoming links as credit links: the top holds a counter of free places that starts at the given number after reset, sends only while it is above zero, and the partition pulses the matching ``*_free`` output for one cycle each time a place is freed. The ordinal and drain links run the same way in the other direction.

=================== ===== ============== ==========================================================
Port                Dir   Width          Description
=================== ===== ============== ==========================================================
``core_clk``        in    1
``part_rst_n``      in    1              synchronous reset from the top's synchronizer, active low
``note_valid``      in    1              a notice, ``NOTE_PLACES`` (4) places
``note_end``        in    1              tile end
``note_buf``        in    1              tile buffer of the notice's tile
``note_quad``       in    6              local quad index
``note_cover``      in    4
``note_tag``        in    16
``note_free``       out   1              one notice place freed
``ord_valid``       out   1              ordinals of one notice, ``ORD_PLACES`` (4) places in the top
``ord_tag``         out   16
``ord_buf``         out   1
``ord_ordinal``     out   8
``ord_credit``      out   1
``ord_free``        in    1              one ordinal place freed in the top
``quad_valid``      in    1              a shaded quad, ``QUAD_PLACES`` (3) places
``quad_quad``       in    6              local quad index
``quad_buf``        in    1
``quad_ordinal``    in    8
``quad_credit``     in    1
``quad_cover``      in    4
``quad_live``       in    4
``quad_depth``      in    96
``quad_color``      in    256
``quad_control``    in    101            decoded control word (``control_t``)
``quad_free``       out   1              one quad place freed
``clear_value``     in    128            per buffer ``{stencil, depth, color}``, buffer 1 in bits 127:64
``stage_free``      in    2              the staging slot of the buffer can take its drain
``drain_valid``     out   1              one drained quad, ``DRAIN_PLACES`` (4) places in the top
``drain_buf``       out   1
``drain_quad``      out   6              local quad index
``drain_data``      out   128            RGBA8 of pixels 0 to 3, pixel 0 in bits 31:0
``drain_free``      in    1              one drain place freed in the top
``buf_drained``     out   2              pulse: the partition's quarter of the buffer is drained
``park_full``       out   1              every park entry is in use
``scan_en``         in    1
``scan_in``         in    16
``scan_out``        out   16
=================== ===== ============== ==========================================================

Notice stage
~~~~~~~~~~~~

The notice stage takes the oldest notice from its places, one per cycle at most. It reads the dispatch and retire counts of the quad's four pixels in its buffer from flip-flop tables (2 bits per pixel and buffer, 512 pixels each). A covered pixel with a dispatch count unequal to its retire count has a quad in flight, which makes the notice dependent. The notice waits when a covered pixel has three in flight (``dispatch - retire = 3`` modulo 4), when it is dependent and no park credit is left, or when no ordinal place is free in the top. Otherwise it sends the dispatch counts of the covered pixels as ordinals (0 for uncovered pixels), sets the ticket's credit bit and takes a credit if it is dependent, increments the covered pixels' dispatch counts and, when a pixel is covered, the buffer's count of quads in flight. The counts read by the next notice include this update. A quad with no covered pixel is left out of that count, since it writes nothing and the three-in-flight rule does not bound it, so it never holds its tile's drain and its return may come after the tile has been written to the L2.

A tile end sends no ordinals. It marks its buffer closing. Once a closing buffer has no covered quad in flight in the partition, the drain takes it.

The credit counter starts at ``PARK_DEPTH - 2``. A release whose ticket has the credit bit returns one credit.

Park and wakeup
~~~~~~~~~~~~~~~

A returned quad enters the partition input register and is written into a free park entry: color into the park macro (``fakeram7_64x256``, one port, entry index as address) and the rest into the entry's flip-flops (buffer, quad, ordinals, credit bit, coverage, live mask, depth and control word). Entries are written through clock gates. The park port serves at most one access per edge, and a read takes it ahead of a write. The datapath reads the colors of pixels 2 and 3 from the macro's output one cycle after those of pixels 0 and 1, which relies on the read data holding until the next read, through a write. Our model of the macro behaves so, and the kit gives no model of its own for this macro, so a real macro in its place must keep this behaviour, or the datapath must register those colors. Reads occur only on the edge after an issue, so a write waits at most one cycle.

Each entry holds a satisfied bit per pixel: an uncovered pixel is satisfied, and a covered one when its retire count equals its ordinal. At the park write the bits are computed from the retire counts after any release in the same cycle. A release in cycle N updates the retire counts and the satisfied bits of every valid entry of the same buffer and quad at the end of cycle N, so the entry's ready bit (valid and all four satisfied) is set in cycle N+1. Only the pixels of the release change, and a satisfied bit never clears while its entry is valid.

An age matrix orders the entries: at allocation an entry's row takes the valid bits of all other entries. In a cycle in which the bank arbiter grants a slot to blending, the oldest ready entry is issued at the next edge: its flip-flop fields are copied into the issue register, its valid bit clears, and the park macro reads its color at the edge after. So a release in cycle N can issue a woken quad at the end of cycle N+1 at the earliest. ``park_full`` is high while every entry is valid. The partition frees a quad place when a quad moves from the input places into the park.

Bank arbiter
~~~~~~~~~~~~

The arbiter is its own module (``bank_arbiter``), kept as a hierarchy through synthesis and layout. It keeps the slot phase, a register that toggles every cycle. In the cycle before each slot boundary it grants the slot to blending when any entry is ready, else to the drain when the drain asks. Its grant to the select stage is the single net ``blend_grant``. A quad that becomes ready inside a slot waits for the next boundary.

This is the base rule. The B stepping limits how long the drain can be refused (see Drain turn).

Blend pipeline
~~~~~~~~~~~~~~

Bank ``b`` (``fakeregfile_128x64``, one read and one write port) holds pixel ``b`` of every quad. Cycle numbers below count from the issue edge ``s``.

========= ===================================================================================
Edge      Step
========= ===================================================================================
s         issue register loaded
s+1       park read and bank 0 and 1 read; cleared flags of the quad registered
s+2       banks 2 and 3 read; pixels 0 and 1 tested (depth, stencil) and converted to UNORM8
s+3       pixels 0 and 1 blended (products); pixels 2 and 3 tested and converted
s+4       pixels 0 and 1 combined (operation, mask, stencil); pixels 2 and 3 blended
s+5       pixels 2 and 3 combined; merged quad registered for the write
s+6       bank write of every covered live pixel; release registered
========= ===================================================================================

A read of a pixel whose cleared flag is set returns the buffer's clear values instead of the bank word. The write clears the flags of the written pixels. The release (buffer, quad, coverage including killed pixels, credit bit) is broadcast in the cycle after the bank write, so a woken quad always reads the new data. The release of a quad with a covered pixel decrements the buffer's count of quads in flight, and the pipeline's busy bits, which keep the drain off a buffer, likewise count only such quads.

Drain
~~~~~

When a closing buffer has no covered quad in flight and the top shows its staging slot free, the drain asks the arbiter for slots while at least two drain places are free in the top. A drain slot reads one whole quad from all four banks in each of its two cycles, in local quad order. Pixels whose cleared flag is set read as the clear values, and every read pixel's flag is set. After the 64th quad the partition pulses ``buf_drained`` for the buffer and the buffer is free again.

Return-to-write bound
---------------------

A shaded return accepted at the pins at edge 1 reaches the banks at edge 13 at worst, against the limit of 14. The two cases differ in whether the park port is free at edge 4.

==== ======================================= =======================================
Edge Park port free at edge 4                Park port read at edge 4
==== ======================================= =======================================
1    top pin register                        top pin register
2    steering register, render state read    steering register, render state read
3    partition input register                partition input register
4    park write, entry ready                 (port read)
5    slot decision                           park write, entry ready
6    issue (slot boundary at 5 or 6)         slot decision
7    park and bank 0/1 read                  issue
8    ..                                      park and bank 0/1 read
12   bank write at worst                     ..
13                                           bank write
==== ======================================= =======================================

When the port is read at edge 4, read edges are even, so slot boundaries are odd and the earliest issue after a write at edge 5 is edge 7. When the port is free at edge 4, the issue comes at edge 5 or 6. The latency script measures both cases at the farthest partition.

Top level
---------

The top registers every interface at its pins. Dispatch pairs pass a three-place skid and a tile gate, then enter a queue of four notices per partition. ``disp_ready`` is registered, so it stays high only while at most two of the three places are held, which counts every notice that can still arrive, two for a pair that goes to one partition. Ordinals come back into four buffers and are merged onto the two ``ord_`` lanes, with each partition's ordinals kept in order. Each return lane has a pin register and two skid places. A lane's head leaves for the steering register beside its partition when the partition has a quad credit, and the render state copy of that lane is read at the same edge and decoded into the partition's control word in the next cycle. Drained quads fill two staging memories, even quads in one and odd quads in the other, and the AXI4 master writes a tile once all its quads are staged. The register slave runs in ``cfg_clk``. The top note gives the structure module by module, the derivation of every skid depth, the render state write sequence and the reset lengths.

A tile's ``FB_BASE`` and clear values are taken with its first notice at the pins and travel with it to the tile gate, where they are latched for its buffer once all four partitions have drained that buffer's previous tile. The tile's ``FB_BASE`` and index then travel into its staging slot and stay there until its eighth write response.

Sizes
-----

The first full-size synthesis counted about 670 cells per park entry, 260 of them flops, and about 19,800 cells for the rest of a partition (runs/first_synthesis.rst). At 32 entries a partition synthesizes to about 38,000 cells (38,018 in the signed-off build), at 40 to about 43,000 and at 64 to about 62,500, above the limit of 54,000. We set ``PARK_DEPTH`` to 32, the depth nearest the estimate of 27,000 cells, and the sustained workload still blends 7.88 pixels per clock with a 110-cycle shader. The top synthesizes to about 21,000 cells, of which about 8,700 are flops, against the estimate of 12,000. Clock trees, scan, spares, hold repair and repeaters on the long nets add about 28% to the partition and more at the top, as the run records show.

Floorplan and clocking
----------------------

The floorplan note derives the outlines. A partition's core is the synthesized cell area with scan flops, 3% of spares, the taps and its five macros at 53% utilization, in a 1 by 1.5 rectangle (about 115 x 173 um at 32 entries). The park macro stands on the west edge in MY and the four banks on the east edge in R0, and every port is on the south edge. The four partitions stand in a row with 10 um channels above a strip that holds the pin registers, queues, steering registers and render state copies. The staging memories and the AXI4 master stand in a column east of ``u_part3``. The clocking note gives the trees. ``core_clk`` enters at the middle of the south edge, and each partition's clock pin is driven early by the partition's own insertion delay, so that registers on both sides of every boundary are clocked within 30 ps.

RTL freeze
----------

The RTL's function is frozen at commit 671e1ad, which took a tile's ``FB_BASE`` and clear values at the pins after the testbench's ``drain`` run failed on the earlier latch point. Later RTL changes must cite the report, review finding or failing test that asks for them. Only the assertions have changed since, at commit 2e15bd5, which holds them off over a scan shift (``runs/release_2_1_1.rst``), and synthesis gives the same netlists from it. The outlines follow from the frozen RTL:

- Partition: core 115.3 x 173.1 um (die 117.5 x 175.2 um), from its synthesized area with scan flops, 3% of spares, taps and its five macros at 53% utilization in a 1 by 1.5 rectangle.
- Top: core 563.3 x 240.0 um, from the row of four partitions with 10 um channels, a 10 um west channel, the 53.4 um staging column, and a 64.8 um strip that holds the 46.8 um render state copies with 17 um of rows above them.

B stepping
----------

The B stepping is a metal-only respin of the routed base databases. It carries two changes that were held from the base: a limit on how long each partition's bank arbiter refuses the drain, and a sticky park-full bit in the top's ``STATUS`` register. Each change is built from spare cells that the base already holds, within the specification's 30 spare gates per change, and no instance is added, moved or resized. Each is a script on the routed base database, proved equivalent to the patched RTL and signed off like the base.

The base RTL, bench and scripts stay as they are, so that make still rebuilds the base. The B stepping's RTL changes are two patches against the base RTL in ``eco/``, one per change:

======================================= ===================================================================
Patch                                   Files changed
======================================= ===================================================================
``eco/pbe_part_b_rtl.patch``            ``rtl/part/bank_arbiter.sv``
``eco/menorca_pbe_b_rtl.patch``         ``rtl/common/pbe_pkg.sv``, ``rtl/top/csr_block.sv``, ``rtl/top/menorca_pbe.sv``
======================================= ===================================================================

Make applies both to a copy of ``rtl/`` under ``$(B)/b/rtl/`` (``mk/eco_rtl.mk``), and the file lists ``RTL_pbe_part_b`` and ``RTL_menorca_pbe_b`` name that copy for synthesis, simulation and the equivalence proof of the B stepping. The patched RTL is written as the spare cells build it, and its register names are the names that the ECO gives to the spare flops.

The spare flops are ``SDFHx1`` scan flops in ``core_clk`` with a ``QN`` output only and no reset pin. A register of the B stepping therefore has its synchronous reset as gates on its ``D`` input and is read through ``QN``, with an inverter where the true value is needed. ``D`` always takes the register's true next value, so the flops hold the same polarity as the RTL's registers. The inverted resets come from the ``QN`` outputs of the base reset registers (``rst_n`` in the partition, ``core_logic_rst_n`` at the top), which costs no spare inverter. No input of a base cell is reconnected. A net whose function changes is driven from spares, and its base driver's output is left open.

Drain turn
~~~~~~~~~~

In the B stepping the arbiter counts the drain's refusals in a three-bit register ``refusal_count`` and gives the drain its turn after four:

- A refusal is a slot boundary at which the drain requests and a blend issue takes the slot. Each refusal adds one to the count.
- The slot after the fourth refusal running goes to the drain, even when an entry is ready. The ready entry waits for the next boundary through the select stage's not-granted path, like a quad that becomes ready inside a slot.
- Every other slot boundary sets the count to zero: a drain grant (its turn, or a slot with no blend issue while the drain requests), and a boundary at which the drain does not request, whether a blend issue takes the slot or the slot stays idle. If the drain stops requesting after its fourth refusal, the count also returns to zero, and blending keeps the slot.
- Between slot boundaries the count holds. A partition reset sets it to zero at every edge at which the reset is asserted.

Refusals therefore count only at consecutive slot boundaries. The count never passes four, because at four the drain takes the slot or the count restarts, so bit 2 alone marks the fourth refusal. The grants are:

- ``blend_grant = slot_end & ready_any & ~drain_turn``
- ``drain_grant = slot_end & drain_request & (~ready_any | drain_turn)``

where ``drain_turn = refusal_count[2] & drain_request``. While the drain requests at every boundary and an entry is ready at every boundary, the slots run blend, blend, blend, blend, drain. Blending then gets four slots of five, and a drain that keeps requesting is never held off for more than four slots (eight cycles). A boundary at which fewer than two drain places are free in the top has no request and restarts the count (see Drain), and five blend slots then pass before the next drain slot. Over a window with no drain pending the arbiter acts as in the base, so the sustained blend rate stays at 7.8 pixels per clock or more. The return-to-write bound holds without contention, and a drain turn delays a ready quad by one slot.

The patch maps to these spare cells. ``slot_end``, ``ready_any``, ``drain_request``, ``rst_n`` and their inverted forms are nets of the base.

===================================================================== =================
Function                                                              Cells
===================================================================== =================
``refusal_count``                                                     3 SDFHx1
increment from ``QN``: bit 1 ``c1 ^ c0``, bit 2 ``c1 & c0``           1 XOR2, 1 NOR2
refusal with reset, ``rst_n & blend_grant & drain_request``           1 NAND2, 1 NOR2
hold between boundaries, ``~(rst_n & ~slot_end)``                     1 NAND2
next value per bit, from ``QN``, hold, refusal and increment          3 NAND2, 3 OAI21
``refusal_count[2]`` from ``QN``                                      1 INV
``blend_grant``, AOI21 of bit 2, ``drain_request`` and a NAND2        1 AOI21, 1 NAND2
``drain_grant``, AOI21 of ``ready_any``, bit 2's ``QN`` and a NAND2   1 AOI21, 1 NAND2
total                                                                 16 gates, 3 flops
===================================================================== =================

Each bit's next value is an OAI21 of its ``QN``, the hold term and a NAND2 of the refusal and the bit's increment, which gives the hold, the increment and the clear without an inverter on ``QN``. The two grants replace the base AND gates, whose outputs are left open. ``ready_any`` then passes a NAND2 and an AOI21 to ``blend_grant``, which has 16 loads in the routed base, so the ECO may add a spare BUFx2 on it, which the count leaves out. The large spare cluster beside the arbiter holds enough flops, XOR2, NOR2, INV and AOI21 cells but only four NAND2 and two OAI21, so the other three NAND2 and one OAI21 come from the nearest small clusters.

Park-full sticky bit
~~~~~~~~~~~~~~~~~~~~

``STATUS.PARK_FULL_SEEN`` (bit 9, register ``park_full_seen``) is set at the end of every ``core_clk`` cycle in which any partition's ``park_full`` is high (``park_full_any``), and is cleared by a write of one to bit 9 with ``csr_wstrb[1]`` high. It lives in ``core_clk`` and resets with the core logic, like ``L2_ERROR``. The interface note gives what software sees. The structure is as follows:

- The base net ``status_clear_strobe`` is the ``core_clk`` pulse of a write of one to bit 8 (``L2_ERROR``). Clearing the new bit with it would make a write to ``L2_ERROR`` clear ``PARK_FULL_SEEN``, so the new bit gets its own strobe.
- The clear request ``park_clear_request`` is decoded in the register slave from the registers that hold a performed write: the write response valid (``csr_bvalid``), the write word address, byte enable 1 and data bit 9. They hold from the edge that performs the write until its response is accepted, at least one ``cfg_clk`` cycle, so the request is stable for two ``core_clk`` cycles or more. A spare flop in ``core_clk`` (``park_clear_seen``) samples it, and the strobe ``park_clear_strobe`` is the request while that flop is still low, as ``status_clear_seen`` does for ``L2_ERROR``. The clear therefore acts at the first ``core_clk`` edge after the edge that performs the write, as the clear of ``L2_ERROR`` does.
- We do not sample the slave's ``write_go`` instead. It can rise at a ``core_clk`` edge inside a ``cfg_clk`` cycle, when ``rs_done`` falls, and a write that a ``cfg_clk`` reset cancels would still clear the bit.
- The next value is ``park_full_any | (park_full_seen & ~park_clear_strobe)``, so a park-full cycle that meets the clear keeps the bit set and no event is lost.
- Both flops reset with ``core_logic_rst_n``. ``cfg_rst_n`` alone clears ``csr_bvalid``, so it cancels a clear request that is still pending but never clears the bit.
- The bit enters bit 9 of the slave's read data register through the read multiplexer, under the base's decoded select of ``STATUS``. That path from ``core_clk`` into ``cfg_clk`` and the request's path into ``park_clear_seen`` are timed as synchronous crossings of one ``core_clk`` period, like ``L2_ERROR`` and ``status_clear_request``.

The routed base has the net ``park_full_any`` by name but no driver. Its OR gate had no load, and the layout removed it with the other unloaded cells, so the ECO builds the OR of the four ``park_full`` nets again. The write word decode of ``STATUS`` is present in the base as two partial decodes that feed the ``L2_ERROR`` clear, and the read select of ``STATUS`` as one inverted select net.

===================================================================== ======================
Function                                                              Cells
===================================================================== ======================
``park_full_seen``, ``park_clear_seen``                               2 SDFHx1
``park_full_any``, OR of the four ``park_full`` nets                  2 NOR2, 1 NAND2
``park_clear_request`` from the write registers and word decodes      2 NAND2, 2 NOR2, 1 INV
``park_clear_seen`` next value, with reset                            1 INV, 1 NOR2
``park_full_seen & ~park_clear_strobe``                               1 AOI21
``park_full_seen`` next value, set and reset                          2 NOR2
read data bit 9, its multiplexer with the new bit                     1 INV, 1 OAI21, 1 AO22
total                                                                 16 gates, 2 flops
===================================================================== ======================

The input of bit 9 of the read data register is driven again from spares. An AO22 takes the place of the base's multiplexer between the held data and the read value, with both polarities of its select taken from base nets, and an OAI21 of inverted inputs ORs the select of ``STATUS`` and the new bit into the read value. The large spare cluster beside the register slave holds enough flops, NAND2, INV, AO22, AOI21 and OAI21 cells but only four NOR2, so three NOR2 come from the nearest small clusters.

Reference model
~~~~~~~~~~~~~~~

The reference model takes the revision from the plusarg ``+REVISION=base`` (the default) or ``+REVISION=B``, and any other value is an error. Under ``B`` it gives the owner of each slot from the refusal count and models ``PARK_FULL_SEEN`` with its clear, and under ``base`` it gives the base rule and no bit 9.

Runs on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~

We ran the eleven runs that the bench had before ``age_pairs`` in the four-state simulator on the patched RTL, and on the base RTL with the revised reference model. On the base RTL all eleven pass. On the patched RTL ten pass, and ``blocked`` fails only on the bench's check that no ``STATUS`` bit outside the base's fields reads 1. That run fills every park, so ``PARK_FULL_SEEN`` is set (``STATUS`` reads 0x200 and 0x10200), as the B stepping intends. The same runs on the patched RTL built with Verilator, which the sign-off command uses for the bench, give the same verdicts and figures. The B stepping's own runs, ``drain_turn`` and ``park_seen``, were added later and are described in the verification note.

Two monitors outside the bench held the patched RTL to the reference model. The owner of every slot of all four partitions matched the model in ``workload``, ``drain``, ``blocked`` and ``resets`` in both revisions, over 8,556 to 22,268 slot boundaries a run. ``PARK_FULL_SEEN`` matched the model in every cycle of ``drain``, ``csr`` and ``resets``, with park-full pulses and clear requests forced into the top, including 65 clears that met a set in the same cycle and 97 writes of one to bit 8 alone while the bit was set.

================================================== ========= =========
``workload`` figure                                 Base      B
================================================== ========= =========
``pixels_per_clock``, no drain pending              7.88      7.88
``cycles_per_tile``                                 454.8     375.8
``drain_wait_cycles``                               550       376
longest refusal run in a partition                  128       4
================================================== ========= =========

Synthesis of the arbiter alone, restricted to the spare cell kinds, gives 19 gates and 4 flops for the B stepping against 7 gates and 1 flop for the base. A fresh build thus needs 12 more gates and 3 more flops, against the 16 gates and 3 flops counted above for a change that keeps the base's gates in place. The tables above are the planned counts. The ECO scripts map the changes by query on the routed base, and use 15 gates and 3 flops in the partition and 17 gates and 2 flops at the top. The top needs one more inverter than planned and reads every ``park_full`` inverted from its repeater beside the register slave, because a spare that loaded those nets at their far end broke their slew limit in the first sign-off run. Both ECO netlists are proved equal to the synthesized patched RTL, which is proved equal to the patched RTL (``runs/b_stepping.rst``).

Derivative with register-file park stores
-----------------------------------------

The derivative is the same block for a lower-cost shader core that must spend less area at the same rate. Each partition's park color store moves from the single-port 64x256 SRAM into four 64x64 register files with one read and one write port (``fakeregfile_64x64``, 8.36 x 28.0 um, pins on the west edge on M4). File ``k`` holds pixel ``k`` of every park entry, that is bits ``64k`` to ``64k+63`` of the 256-bit park word, the pixel's RGBA FP16. A partition then holds eight macros, and its macro area falls from 2,680 to 2,060 um2. Both levels are hardened again as the configurations ``pbe_part_rf`` and ``menorca_pbe_rf``. The modules stay ``pbe_part`` and ``menorca_pbe``, with the same ports, clocks, resets, modes, SDCs and instance names, and the top has 36 macros in all.

Both levels carry the B stepping's function as ordinary logic. Make applies the B stepping's two patches and then the park store's patch (``rf/park_ram_rtl.patch``) to a copy of ``rtl/`` under ``$(B)/rf/rtl/`` (``mk/derivative_rf.mk``), and both levels are synthesized, placed and routed from that copy. The base's RTL files do not change, and the base, the B stepping and the derivative in two rows stay as released.

Park store
~~~~~~~~~~

The park store keeps the module ``park_ram`` and its ports, so ``part_park`` and every cycle at the partition's ports are those of the B stepping. The wrapper keeps the rules of the single port:

- At most one access is made per edge. A read and a write asked at one edge make a read alone, which the caller's read-first rule already expects, because ``part_park`` holds its write until the port is free.
- A read returns the word of the address registered at the edge before.
- The read data hold from one read to the next, through any write. The blend pipeline takes pixels 0 and 1 in the cycle after the read and pixels 2 and 3 one cycle later from the same read data.

All four files share the address, the read enable and the write enable (``write & ~read``), and every write mask bit is high. Both clocks of every file are ``core_clk``. The files load their read registers only on a read, so the read data hold through writes with no register of our own. A read and a write of one address never meet at an edge, so the files' read-during-write behaviour does not matter.

A real file in this place must keep these rules: one read port and one write port on one clock, a read latency of one edge, read data held until the next read, whole-word writes, and a clock to output, setup and hold within the budgets below. It must hold at least ``PARK_DEPTH`` words (32 now, up to 64 in one file). Scan treats the files as black boxes, like the SRAM before them: the logic between the files' pins and the scan flops around them is not tested by scan, and the specification asks for no memory test.

========================== =================== ===================
Figure (typical view)      ``fakeram7_64x256``  ``fakeregfile_64x64``
========================== =================== ===================
Size                       33.25 x 46.8 um      8.36 x 28.0 um
Clock to output            218 ps               218 ps
Setup and hold at inputs   50 ps                50 ps
Macro power in the limits  2.5 mW               1.2 mW
========================== =================== ===================

The requirements price static IR drop at 1.2 mW for each 128x64 register file and 2.5 mW for each larger macro, and give no figure for a smaller file. The specification's limits of the derivative take 1.2 mW for each 64x64 file, the figure of the smallest macro named, and the kit's views give the file the bank's energy an access and its leakage. Priced at 2.5 mW, a partition's macro load would be 14.8 mW instead of 9.6 mW.

The files' views are typical only, like the SRAMs', so their delays take the same 10% derate each way, and every path through them is an estimate. The derate scales the clock to output, not the 50 ps setup and hold, which are used as the view gives them, as for the SRAMs. The read path is unchanged but for its wires. In the trial synthesis it had +76.7 ps and at placement +74.0 ps (the 50th of the 200 worst ends). In the first routed partition it was the worst setup path at +37.2 ps, from the file of pixel 3 to the pipeline's source register, and in the kept layout it has +95 ps to +170 ps over the four files, with the files clocked 60 ps ahead of the mean register like the banks (``runs/derivative_rf.rst``). A real file must therefore keep its clock to output at the slow corner within about 330 ps, against 240 ps as timed from the typical view, and its setup and hold within 50 ps.

Return-to-write bound
~~~~~~~~~~~~~~~~~~~~~

The bound stays at most 14 edges. A shaded arrival that meets an issuing quad's park read at edge 4 writes the park at edge 5, issues at edge 7 and reaches the bank write at edge 13, as in the table above, because a park read still takes the port ahead of a write. The latency check runs on the derivative's RTL with arrivals in both phases and holds it to 14.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The partition's outline follows the base's rule: synthesized cells with scan flops, 3% of spares, taps and the eight macros at 53% utilization in a 1 by 1.5 rectangle. The first synthesis gives a core of 111.73 x 167.67 um and a die of 113.89 x 169.83 um (19,341 um2), within the specification's 19,700 um2. The four banks stay stacked on the east edge in R0. The four files stand in one column on the west edge in MY, pins east, from the bottom of the bank stack upwards, pixel 0 lowest, with at least the 1 um halo at every joint: 112 um of files, about 115 um with the halos between them and 117 um with the halos at both ends. Two columns back to back would turn one column's pins into the other's back, so they are not used. A spare cluster stands on the pin side of each of the eight macros.

The top keeps the base's arrangement: one row of four partitions with 10 um channels over the strip, the render state copies under the outer channels, the staging column, the pin order and the clock entry. Its outline follows from the narrower partitions, a die of 551.18 x 236.79 um (130,513 um2) against the specification's 132,400 um2. The floorplan note derives both outlines and the places.

The IR drop analysis feeds each partition at the row through its middle and takes the current up the partition's M5 straps to the top's nearest M6 strap pair. The top's M6 pairs are therefore set from the placed partitions by query, with the middle row halfway between the lower edges of a pair's straps, where the analysis joins them. At the base's fixed offset that row would lie 2.8 um from a pair. The files' clocks raise a partition's power from 43 to 62 mW, so the derivative partition's M5 straps repeat every 2.7 um, which halves the current in each.

Sign-off
~~~~~~~~

``pbe_part_rf`` and ``menorca_pbe_rf`` run the whole sign-off against their own limits, with the B stepping's bench on the derivative's RTL and netlists, the own checks of a partition and of a top, proofs of both routed netlists against the derivative's RTL, and hand-off views (``make handoff``). ``make signoff`` runs them after the other five configurations, and CI runs their early sign-off on synthesized netlists.
