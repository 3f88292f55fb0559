Menorca-PBE plan
================

Menorca-PBE is the tile pixel backend of one shader core. It owns the on-chip 32x32 tile, orders and blends shaded quads into it, and drains finished tiles to the L2. It is built in ASAP7 at 850 MHz (``core_clk``, 1.176 ns) as four identical hardened partitions, ``pbe_part`` instances ``u_part0`` to ``u_part3`` from west to east, under the top level ``menorca_pbe``. The ports and registers are specified in the interface note. This note is the specification of the structure, with its floorplan and clocking.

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

The notice stage takes the oldest notice from its places, one per cycle at most. It reads the dispatch and retire counts of the quad's four pixels in its buffer from flip-flop tables (2 bits per pixel and buffer, 512 pixels each). A covered pixel with a dispatch count unequal to its retire count has a quad in flight, which makes the notice dependent. The notice waits when a covered pixel has three in flight (``dispatch - retire = 3`` modulo 4), when it is dependent and no park credit is left, or when no ordinal place is free in the top. Otherwise it sends the dispatch counts of the covered pixels as ordinals (0 for uncovered pixels), sets the ticket's credit bit and takes a credit if it is dependent, increments the covered pixels' dispatch counts and the buffer's count of quads in flight. The counts read by the next notice include this update.

A tile end sends no ordinals. It marks its buffer closing. Once a closing buffer has no quad in flight in the partition, the drain takes it.

The credit counter starts at ``PARK_DEPTH - 2``. A release whose ticket has the credit bit returns one credit.

Park and wakeup
~~~~~~~~~~~~~~~

A returned quad enters the partition input register and is written into a free park entry: color into the park macro (``fakeram7_64x256``, one port, entry index as address) and the rest into the entry's flip-flops (buffer, quad, ordinals, credit bit, coverage, live mask, depth and control word). Entries are written through clock gates. The park port serves at most one access per edge, and a read takes it ahead of a write. The datapath reads the colors of pixels 2 and 3 from the macro's output one cycle after those of pixels 0 and 1, which relies on the read data holding until the next read, through a write. Our model of the macro behaves so, and the kit gives no model of its own for this macro, so a real macro in its place must keep this behaviour, or the datapath must register those colors. Reads occur only on the edge after an issue, so a write waits at most one cycle.

Each entry holds a satisfied bit per pixel: an uncovered pixel is satisfied, and a covered one when its retire count equals its ordinal. At the park write the bits are computed from the retire counts after any release in the same cycle. A release in cycle N updates the retire counts and the satisfied bits of every valid entry of the same buffer and quad at the end of cycle N, so the entry's ready bit (valid and all four satisfied) is set in cycle N+1. Only the pixels of the release change, and a satisfied bit never clears while its entry is valid.

An age matrix orders the entries: at allocation an entry's row takes the valid bits of all other entries. In a cycle in which the bank arbiter grants a slot to blending, the oldest ready entry is issued at the next edge: its flip-flop fields are copied into the issue register, its valid bit clears, and the park macro reads its color at the edge after. So a release in cycle N can issue a woken quad at the end of cycle N+1 at the earliest. ``park_full`` is high while every entry is valid. The partition frees a quad place when a quad moves from the input places into the park.

Bank arbiter
~~~~~~~~~~~~

The arbiter is its own module (``bank_arbiter``), kept as a hierarchy through synthesis and layout. It keeps the slot phase, a register that toggles every cycle. In the cycle before each slot boundary it grants the slot to blending when any entry is ready, else to the drain when the drain asks. Its grant to the select stage is the single net ``blend_grant``. A quad that becomes ready inside a slot waits for the next boundary.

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

A read of a pixel whose cleared flag is set returns the buffer's clear values instead of the bank word. The write clears the flags of the written pixels. The release (buffer, quad, coverage including killed pixels, credit bit) is broadcast in the cycle after the bank write, so a woken quad always reads the new data. The release decrements the buffer's count of quads in flight.

Drain
~~~~~

When a closing buffer has no quad in flight and the top shows its staging slot free, the drain asks the arbiter for slots while at least two drain places are free in the top. A drain slot reads one whole quad from all four banks in each of its two cycles, in local quad order. Pixels whose cleared flag is set read as the clear values, and every read pixel's flag is set. After the 64th quad the partition pulses ``buf_drained`` for the buffer and the buffer is free again.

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

The first full-size synthesis counted about 670 cells per park entry, 260 of them flops, and about 19,800 cells for the rest of a partition (runs/first_synthesis.rst). At 32 entries a partition synthesizes to 37,842 cells, at 40 to about 43,000 and at 64 to about 62,500, above the limit of 54,000. We set ``PARK_DEPTH`` to 32, the depth nearest the estimate of 27,000 cells, and the sustained workload still blends 7.88 pixels per clock with a 110-cycle shader. The top synthesizes to about 21,000 cells, of which about 8,700 are flops, against the estimate of 12,000. Clock trees, hold repair and repeaters on the long nets add about 30% to the partition and more at the top, as the run records show.

Floorplan and clocking
----------------------

The floorplan note derives the outlines. A partition's core is the synthesized cell area with scan flops, 3% of spares, the taps and its five macros at 53% utilization, in a 1 by 1.5 rectangle (about 115 x 173 um at 32 entries). The park macro stands on the west edge in MY and the four banks on the east edge in R0, and every port is on the south edge. The four partitions stand in a row with 10 um channels above a strip that holds the pin registers, queues, steering registers and render state copies. The staging memories and the AXI4 master stand in a column east of ``u_part3``. The clocking note gives the trees. ``core_clk`` enters at the middle of the south edge, and each partition's clock pin is driven early by the partition's own insertion delay, so that registers on both sides of every boundary are clocked within 30 ps.

RTL freeze
----------

The RTL is frozen at commit 671e1ad, the last RTL change, which took a tile's ``FB_BASE`` and clear values at the pins after the testbench's ``drain`` run failed on the earlier latch point. Later RTL changes must cite the report, review finding or failing test that asks for them. The outlines follow from the frozen RTL:

- Partition: core 115.3 x 173.1 um (die 117.5 x 175.2 um), from its synthesized area with scan flops, 3% of spares, taps and its five macros at 53% utilization in a 1 by 1.5 rectangle.
- Top: core 563.3 x 240.0 um, from the row of four partitions with 10 um channels, a 10 um west channel, the 53.4 um staging column, and a 64.8 um strip that holds the 46.8 um render state copies with 17 um of rows above them.
