Menorca-PBE interface
=====================

Menorca-PBE takes dispatch notices from the rasterizer, hands ordinals back to the shader, accepts shaded quads from the shader, blends them into the on-chip 32x32 tile and writes finished tiles to the L2 slice. This note gives what is seen at the ports and registers of ``menorca_pbe``, fully enough to write a testbench from. The block's internal structure is in the plan. It covers the base design and its B stepping. What is not marked for one revision applies to both, and the differences are collected under B stepping.

Conventions
-----------

- The tile has 16x16 quads. Quad ``(qx, qy)`` has quad number ``n = 16*qy + qx``. Pixel ``p`` of a quad is ``2*(y mod 2) + (x mod 2)``, so pixel 0 is the top left one.
- Coverage, live and ordinal fields are indexed by pixel: bit ``p`` (or bits ``2p+1:2p`` for an ordinal) belong to pixel ``p``.
- A lane's field sits in its own slice of a port: lane ``l`` of a ``W``-bit field uses bits ``W*l+W-1 : W*l``.
- A transfer on a valid/ready link happens at a rising edge of the link's clock at which both are high. Every link here has AXI's rules: once valid is high, the payload holds and valid stays high until the transfer.
- Payload outputs (``ord_`` fields, ``l2_awaddr``, ``l2_wdata``, ``l2_wlast``, ``csr_rdata``, ``csr_rresp``, ``csr_bresp``) are undefined while their valid is low. The ready outputs ``disp_ready``, ``ret_ready``, ``csr_awready``, ``csr_wready`` and ``csr_arready`` fall at the edge at which the logic of their clock enters reset. The valid outputs (``ord_valid``, ``l2_awvalid``, ``l2_wvalid``, ``csr_bvalid``, ``csr_rvalid``) and ``l2_bready`` are registers with a synchronous reset and fall at the next edge of their clock. Every valid and ready output is defined from then on.
- RGBA8 words hold red in bits 7:0, green in 15:8, blue in 23:16 and alpha in 31:24. FP16 colors hold red in bits 15:0 up to alpha in 63:48 of a pixel's 64 bits.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==========================================================
Port                Dir   Width   Description
=================== ===== ======= ==========================================================
``core_clk``        in    1       1.111 ns (900 MHz)
``cfg_clk``         in    1       ``core_clk`` divided by two, rising edges aligned
``core_rst_n``      in    1       reset of the ``core_clk`` logic and interfaces, active low
``cfg_rst_n``       in    1       reset of the ``cfg_clk`` logic, active low
``scan_en``         in    1       scan shift enable, low in functional use
``scan_in``         in    75      chain inputs
``scan_out``        out   75      chain outputs
=================== ===== ======= ==========================================================

Chains 0 to 63 belong to the partitions (16 per partition, partition ``p`` owns chains ``16p`` to ``16p+15``), chains 64 to 73 to the top's ``core_clk`` registers and chain 74 to its ``cfg_clk`` registers. In the RTL the chains are not yet stitched, and ``scan_out`` is driven low.

Dispatch notices (``disp_``, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==========================================================
Port                Dir   Width   Description
=================== ===== ======= ==========================================================
``disp_valid``      in    2       notice present on the lane
``disp_ready``      out   1       both lanes may transfer
``disp_end``        in    2       the notice ends a tile
``disp_qx``         in    2x4     quad column
``disp_qy``         in    2x4     quad row
``disp_cover``      in    2x4     covered pixels
``disp_tag``        in    2x16    the shader's tag, or the tile index when ``disp_end`` is high
=================== ===== ======= ==========================================================

Lane ``l`` transfers when ``disp_valid[l]`` and ``disp_ready`` are high. Lane 0 is older than lane 1 of the same edge. Quad positions may come in any order, and notices on one pixel are applied in the order in which they are taken. A tile ends with exactly one notice that has ``disp_end`` high. Tiles are numbered by the order of their ends from reset, and tile ``k`` uses tile buffer ``k mod 2``. The index carried by the end notice is used only for the tile's L2 address.

A notice with no covered pixel is legal. It gets ordinals like any other and its shaded return writes nothing.

Ordinals (``ord_``, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==========================================================
Port                Dir   Width   Description
=================== ===== ======= ==========================================================
``ord_valid``       out   2       ordinals present on the lane, for one cycle
``ord_tag``         out   2x16    the notice's tag
``ord_buf``         out   2       ticket: tile buffer
``ord_ordinal``     out   2x8     ticket: the dispatch count of each pixel before this notice
``ord_credit``      out   2       ticket: the notice holds a park credit
=================== ===== ======= ==========================================================

The link has no ready, so the shader must take ordinals on both lanes in every cycle. Every quad notice gets exactly one ordinal transfer. Tile ends get none. Ordinals of notices that go to one partition (``p = (qx + 2*qy) mod 4``) leave in dispatch order. Between partitions the order is free. The ordinal of an uncovered pixel is 0. ``ord_tag`` is the notice's ``disp_tag``, unchanged. The block never reads a quad notice's tag, so any value is legal, repeated ones included. The shader carries the three ticket fields back unchanged with the quad.

Shaded returns (``ret_``, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==========================================================
Port                Dir   Width   Description
=================== ===== ======= ==========================================================
``ret_valid``       in    2       quad present on the lane
``ret_ready``       out   2       the lane may transfer
``ret_qx``          in    2x4     quad column
``ret_qy``          in    2x4     quad row
``ret_buf``         in    2       ticket: tile buffer
``ret_ordinal``     in    2x8     ticket: ordinals
``ret_credit``      in    2       ticket: credit
``ret_cover``       in    2x4     covered pixels, as dispatched
``ret_live``        in    2x4     pixels that the shader did not discard
``ret_face``        in    2       1 for a back-facing primitive
``ret_draw``        in    2x6     draw index, selects the render state
``ret_depth``       in    2x96    D24 depth of each pixel, pixel 0 in the low bits
``ret_color``       in    2x256   RGBA FP16 color of each pixel, pixel 0 in the low bits
=================== ===== ======= ==========================================================

Each quad that received ordinals must be returned exactly once, in any order and on either lane, with the position, ticket and coverage of its notice. Lanes are independent. A returned quad whose ticket was not issued, or that returns twice, is outside this specification.

AXI4 write master to the L2 (``l2_``, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==========================================================
Port                Dir   Width   Description
=================== ===== ======= ==========================================================
``l2_awvalid``      out   1
``l2_awready``      in    1
``l2_awaddr``       out   32      byte address of the burst
``l2_awlen``        out   8       always 15 (16 beats)
``l2_wvalid``       out   1
``l2_wready``       in    1
``l2_wdata``        out   256     two quads, the even one in bits 127:0
``l2_wlast``        out   1       last beat of a burst
``l2_bvalid``       in    1
``l2_bready``       out   1
``l2_bresp``        in    2       OKAY (0) or an error (2, 3)
=================== ===== ======= ==========================================================

The port has one ID. AWSIZE, AWBURST and WSTRB are not present, so the AXI4 defaults apply (32-byte beats, incrementing bursts, all bytes written). A tile is 4,096 bytes of RGBA8 color at ``FB_BASE + index * 4096``, where ``FB_BASE`` and the tile index are the values described under tile sequencing. Quad ``n`` is at byte ``16n`` of the tile and pixel ``p`` at byte ``16n + 4p``. A tile is written as eight bursts of 16 beats in address order, and tiles are written in the order of their ends. The address of a burst is never issued after its first data beat. Depth and stencil are never written to the L2. ``l2_bready`` is high whenever the master is out of reset. A tile is done when its eighth response has arrived. A response other than OKAY sets ``STATUS.L2_ERROR`` and the tile still completes.

AXI4-Lite register slave (``csr_``, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ======= ==========================================================
Port                Dir   Width   Description
=================== ===== ======= ==========================================================
``csr_awvalid``     in    1
``csr_awready``     out   1
``csr_awaddr``      in    12      byte address, bits 1:0 ignored
``csr_wvalid``      in    1
``csr_wready``      out   1
``csr_wdata``       in    32
``csr_wstrb``       in    4       byte enables
``csr_bvalid``      out   1
``csr_bready``      in    1
``csr_bresp``       out   2       always OKAY
``csr_arvalid``     in    1
``csr_arready``     out   1
``csr_araddr``      in    12
``csr_rvalid``      out   1
``csr_rready``      in    1
``csr_rdata``       out   32
``csr_rresp``       out   2       always OKAY
=================== ===== ======= ==========================================================

The slave handles one write and one read at a time. It takes the address and the data of a write in either order, performs the write once it holds both, and then raises ``csr_bvalid``. It takes no further write address or data until that response has been accepted. When a write and a read are performed in the same ``cfg_clk`` cycle the write takes effect first, so the read returns the new value. Reads of unmapped addresses return 0 and writes to them are ignored, both with OKAY.

Registers
---------

All registers are 32 bits wide. Fields not listed read as 0 and ignore writes. Writes honour ``csr_wstrb``.

====================== ============================ ====== ==============================================================================
Offset                 Name                         Access Description
====================== ============================ ====== ==============================================================================
``0x000``              ``ID``                       RO     0x50424501
``0x004``              ``STATUS``                   mixed  see below
``0x008``              ``TILES_DONE``               RO     bits 15:0 count completed tiles since ``core_rst_n``, wrapping
``0x010``              ``FB_BASE``                  RW     bits 31:12 of the frame buffer base, bits 11:0 read 0
``0x014``              ``CLEAR_COLOR``              RW     RGBA8 clear color
``0x018``              ``CLEAR_DEPTH_STENCIL``      RW     bits 23:0 clear depth, bits 31:24 clear stencil
``0x020``              ``RS_WRITE``                 WO     bits 5:0 draw index, reads 0; a write with ``csr_wstrb[0]`` low starts nothing
``0x040`` to ``0x05C`` ``RS_DATA0`` to ``RS_DATA7`` RW     the 256-bit render state being gathered, bits 31:0 in ``RS_DATA0``
====================== ============================ ====== ==============================================================================

``STATUS``:

===== ================== ====== ======== ==========================================================
Bits  Field              Access Revision Description
===== ================== ====== ======== ==========================================================
3:0   ``PARK_FULL``      RO     both     live: partition ``p``'s park has every entry in use
8     ``L2_ERROR``       W1C    both     sticky: an L2 write response other than OKAY has arrived
9     ``PARK_FULL_SEEN`` W1C    B        sticky: some partition's park has had every entry in use
16    ``RS_BUSY``        RO     both     a render state write is in progress
===== ================== ====== ======== ==========================================================

``FB_BASE``, ``CLEAR_COLOR``, ``CLEAR_DEPTH_STENCIL`` and ``RS_DATA0`` to ``RS_DATA7`` reset to 0 with ``cfg_rst_n``. ``L2_ERROR`` and ``TILES_DONE`` live in ``core_clk`` and reset with ``core_rst_n``. A write of 1 to ``L2_ERROR`` counts at the ``core_clk`` edge at which ``csr_bvalid`` rises for that write. An error response transferred at that edge or later leaves the bit set, and one transferred at an earlier edge is cleared by the write. In the base, bit 9 reads 0 and ignores writes, and ``PARK_FULL_SEEN`` is specified under B stepping.

Render state
~~~~~~~~~~~~

A write to ``RS_WRITE`` copies ``RS_DATA0`` to ``RS_DATA7`` into the render state of the given draw index, in both copies. Its write response is returned only once both copies hold the new state, so software that waits for the response may rewrite ``RS_DATA``. A quad takes the state of its draw index once, when it leaves its lane's pin register. Returns transferred at the pins before the ``RS_WRITE`` data transfer use the old state, returns transferred after its write response use the new state, and for returns in between the order is free (each uses either the whole old or the whole new state). Quads already inside the block are never affected. The top writes the copies in a cycle in which no lane reads them, which costs each lane at least one cycle without a transfer. The copies keep their contents through either reset, and their contents after power-up are undefined.

Render state word (bit positions in the 256-bit word):

============ ========================= ======================================================
Bits         Field                     Encoding
============ ========================= ======================================================
0            depth test enable         disabled: the test passes and depth is not written
1            depth write enable
4:2          depth function            0 never, 1 less, 2 equal, 3 less or equal, 4 greater, 5 not equal, 6 greater or equal, 7 always
5            stencil enable            disabled: the test passes and stencil is not written
6            blend enable              disabled: the color is the source
11:8         color write mask          bit 0 red to bit 3 alpha
19:16        color source factor       see blend factors
23:20        color destination factor
26:24        color operation           0 add, 1 subtract, 2 reverse subtract, 3 min, 4 max, others add
35:32        alpha source factor
39:36        alpha destination factor
42:40        alpha operation
95:64        blend constant            RGBA8
98:96        front stencil function    as the depth function
101:99       front stencil fail op     0 keep, 1 zero, 2 replace, 3 increment and clamp, 4 decrement and clamp, 5 invert, 6 increment and wrap, 7 decrement and wrap
104:102      front depth fail op
107:105      front pass op
119:112      front reference
135:128      front read mask
143:136      front write mask
171:160      back function and ops     as bits 107:96
183:176      back reference
199:192      back read mask
207:200      back write mask
============ ========================= ======================================================

Other bits are stored and ignored. A quad uses the front stencil state when ``ret_face`` is 0 and the back state when it is 1.

Pixel operations
----------------

The block computes, for each covered and live pixel of a quad, in the order of its ordinals, the following. The destination is the pixel's color, depth and stencil in the tile buffer, or the clear values if the pixel has not been written since its buffer's last tile started.

Conversion. Each FP16 channel becomes ``u = floor(min(max(f, 0), 1) * 255 + 0.5)``. NaN gives 0, negative values and negative zero give 0, and positive infinity gives 255.

Stencil test. With reference ``r``, read mask ``m`` and stored stencil ``s``, the test is ``(r & m) FUNC (s & m)``. The depth test is ``incoming FUNC stored`` on unsigned 24-bit values. The operation applied to the stencil is the fail op when the stencil test fails, the depth fail op when it passes and the depth test fails, and the pass op when both pass. The new stencil is ``(s & ~w) | (op(s) & w)`` for write mask ``w``, where replace gives ``r``.

Color. The pixel passes when both tests pass. A passing pixel's new color is the blend result, with channels outside the color write mask keeping the destination. A failing pixel keeps its color. Depth is written when the pixel passes and both depth enables are set.

Blending, per channel, in UNORM8. ``mul(a, b)`` is ``a*b/255`` rounded to the nearest integer, computed exactly as ``t = a*b + 128`` and ``(t + (t >> 8)) >> 8``. With source ``s``, destination ``d`` and factors ``F_s`` and ``F_d``, add gives ``min(255, mul(s, F_s) + mul(d, F_d))``, subtract ``max(0, mul(s, F_s) - mul(d, F_d))``, reverse subtract the other way round, and min and max take ``min(s, d)`` and ``max(s, d)`` without factors. The red, green and blue channels use the color factors and operation and the alpha channel the alpha ones.

Blend factors (``c`` is the channel, ``a`` alpha, ``k`` the blend constant; for the alpha channel a color factor uses the alpha component):

== ================================ ====================
0  zero                             0
1  one                              255
2  source color                     ``s.c``
3  one minus source color           ``255 - s.c``
4  destination color                ``d.c``
5  one minus destination color      ``255 - d.c``
6  source alpha                     ``s.a``
7  one minus source alpha           ``255 - s.a``
8  destination alpha                ``d.a``
9  one minus destination alpha      ``255 - d.a``
10 constant color                   ``k.c``
11 one minus constant color         ``255 - k.c``
12 constant alpha                   ``k.a``
13 one minus constant alpha         ``255 - k.a``
14 source alpha saturate            ``min(s.a, 255 - d.a)``, and 255 for alpha
15 treated as zero                  0
== ================================ ====================

A covered pixel that is not live (killed) is not written. Uncovered pixels are not touched.

Ordering
--------

For each pixel of each tile buffer, quads are applied in the order of their notices. Quads that share no pixel may be applied in any order. A quad's ordinal for a pixel counts the notices that covered that pixel in this buffer before it, modulo 4, and at most three quads per pixel and buffer are between dispatch and write at any time, so a notice that would make a fourth waits at the head of its partition's queue.

A notice is dependent when one of its covered pixels has a quad between dispatch and write. A dependent notice takes one of the partition's ``PARK_DEPTH - 2`` park credits and its ticket has ``credit`` set. The credit returns when that quad is written. An independent notice takes none. A dependent notice that finds no credit waits at the head of its partition's queue.

Tile sequencing
---------------

Tile ``k`` fills buffer ``k mod 2``. A notice of a new tile passes the tile gate only once every partition has drained that buffer's previous tile. Until then the new tile's notices wait at the gate, and ``disp_ready`` falls once the three pair places hold them, so up to three pairs (six notices) are taken at the pins first. They pass the gate when their buffer is free, with the values taken at the pins. The clear values and ``FB_BASE`` are latched for a buffer in ``core_clk`` when the first notice of its tile is taken from the pins. CSR writes to them, and a lone ``cfg_rst_n``, therefore affect only tiles that start later. The tile index arrives with the tile's end notice, and the index and the latched ``FB_BASE`` travel with the tile into staging and are kept until its eighth write response, so a later tile in the same buffer cannot change them.

A partition drains its quarter of a buffer after the tile's end notice has reached it and every quad of that tile in the partition that has a covered pixel has been written. A quad with no covered pixel does not hold the drain, so its return may come after its tile has been written to the L2. After the drain, every pixel of that buffer reads as the clear values of the next tile started in it, until the pixel is written. After ``core_rst_n`` every pixel of both buffers reads as the clear values.

Throughput and latency
----------------------

The block accepts two notices and two returns per clock. Each partition blends one quad every two cycles, so the block blends eight pixels per clock when returns spread evenly over the partitions. A shaded return accepted at the pins reaches the tile banks at most 14 ``core_clk`` cycles later when nothing else competes for the partition. In the base, a partition's drain of a finished tile takes only slots in which no quad of that partition is ready to blend, so unbroken blending can hold it off. The B stepping bounds this wait (see B stepping).

Resets
------

Both resets may assert and release at any time. Each is taken into its own clock domain through a two-stage synchronizer, for assertion and release alike, so the logic enters and leaves reset on clock edges. The ``cfg_clk`` logic does so at the second ``cfg_clk`` edge after the pin changes, and the ``core_clk`` logic at the fifth ``core_clk`` edge, because the register slave must close its readies before the core logic enters reset. A pin change close to an edge can move this by one edge. The ready outputs of a domain (``disp_ready`` and ``ret_ready`` for ``core_clk``, ``csr_awready``, ``csr_wready`` and ``csr_arready`` for ``cfg_clk``) fall at the edge at which that domain's logic enters reset, so no port accepts a transfer while the logic behind it is in reset, and no path runs from a reset pin to an output. While the logic of either domain is in reset the AXI4-Lite port accepts nothing, because it reaches registers in both domains.

The ready outputs rise one edge after the logic leaves reset, at the sixth ``core_clk`` edge and the third ``cfg_clk`` edge after the pin rises (one edge later for a pin change close to an edge), so the first transfer comes at the edge after that. After ``core_rst_n`` the AXI4-Lite readies rise at the first ``cfg_clk`` edge after the ``core_clk`` logic leaves reset, the sixth or seventh ``core_clk`` edge. ``l2_bready`` rises with ``disp_ready``.

================ ===================== =======================================================
Reset            Minimum length        Effect alone
================ ===================== =======================================================
``core_rst_n``   16 ``core_clk``       Empties every queue, park and pipeline, clears the counts, credits, cleared flags (every pixel reads as clear values), staging and the AXI4 master, and resets ``L2_ERROR``, ``TILES_DONE`` and, in the B stepping, ``PARK_FULL_SEEN``. Registers in ``cfg_clk`` keep their values. The tile buffers' contents are kept but read as the clear values until written. The render state copies are kept and used.
``cfg_rst_n``    8 ``cfg_clk``         Resets the register slave and the registers in ``cfg_clk`` (``FB_BASE``, clear values, ``RS_DATA``). ``L2_ERROR`` and ``PARK_FULL_SEEN`` keep their values. Traffic on the ``core_clk`` links goes on, and tiles already started keep their latched values. A render state write in progress is either completed or not started.
================ ===================== =======================================================

``core_rst_n`` is the reset of the whole ``core_clk`` interface. The rasterizer's dispatch and ordinal links, the shader's return link and the L2 slice's write port must be reset with it, as AXI4 requires of both ends of a link, so a burst half sent or a response outstanding at reset is abandoned by both ends. The clocks must run during both resets.

B stepping
----------

The B stepping is a metal-only respin of the base with two changes. Everything else, the ``ID`` value included, is the same in both revisions.

================================= ============================== ==============================================
Behaviour                         Base                           B stepping
================================= ============================== ==============================================
Drain against blending            a drain slot only when no      the drain also gets the slot after four
                                  quad of the partition is ready refusals running
``STATUS`` bit 9                  reads 0, writes ignored        ``PARK_FULL_SEEN``, sticky, write one to clear
================================= ============================== ==============================================

Drain turn
~~~~~~~~~~

Each partition reads its banks in two-cycle slots, and each slot goes to one blend issue or to the drain, which reads two quads of the finished tile. A drain requests at a slot boundary once the top's staging slot for its buffer is free and while at least two of its four drain places in the top are free, since each slot sends two quads. A refusal is a slot boundary at which the partition's drain requests and a blend issue takes the slot. After four refusals running, the next slot goes to the drain, even when a quad is ready, provided the drain still requests. A drain grant, a slot boundary at which the drain does not request and a ``core_rst_n`` reset all restart the count from zero.

While a drain is pending and quads are ready at every boundary, a partition therefore blends in four slots of five and drains in the fifth. Where a boundary finds fewer than two places free, the drain does not request there and the count restarts, so the partition blends in five slots of six. The rate of 7.8 pixels per clock or more for the sustained workload is measured over a window with no drain pending and holds in both revisions. The order of drained quads, the L2 writes and the pixel results are the same as in the base. Only the timing of drains against blending changes.

``PARK_FULL_SEEN``
~~~~~~~~~~~~~~~~~~

``STATUS.PARK_FULL_SEEN`` (bit 9) is set at the end of every ``core_clk`` cycle in which any partition's park has every entry in use, which is any cycle in which ``STATUS.PARK_FULL`` is not 0. It stays set until software clears it.

- A write to ``STATUS`` with ``csr_wstrb[1]`` high and data bit 9 set clears it. The clear takes effect at the first ``core_clk`` edge after the ``cfg_clk`` edge that performs the write, so a read performed after the write returns the cleared value, in line with the rule that a write takes effect ahead of a read in the same cycle.
- A write of 1 to bit 8 clears only ``L2_ERROR``, and a write of 1 to bit 9 clears only ``PARK_FULL_SEEN``. A write with data 0x300 and ``csr_wstrb[1]`` high clears both. A write with ``csr_wstrb[1]`` low clears neither.
- When a park is full in the same ``core_clk`` cycle as the clear, the bit stays set, so no event is lost, and the next read returns 1. While any park stays full the bit cannot be cleared.
- The bit follows ``PARK_FULL`` by one ``core_clk`` cycle, so one read can show a ``PARK_FULL`` bit set while ``PARK_FULL_SEEN`` is still 0. A read performed at a later ``cfg_clk`` edge shows it set.
- The bit lives in ``core_clk`` and resets to 0 with ``core_rst_n``. ``cfg_rst_n`` alone keeps it. A clearing write that a ``cfg_clk`` reset cancels before it is performed clears nothing.

Derivative with register-file park stores
-----------------------------------------

The derivative ``menorca_pbe_rf`` has the B stepping's function, registers and ports, with the same cycles at every port, so everything above that is marked for the B stepping holds for it. Only the memory that parks shaded colors inside each partition changes: four 64x64 register files with one read and one write port, one for each pixel of a quad, in place of one single-port 64x256 SRAM. The files keep the single port's rules (one access an edge, a read ahead of a write, read data held from one read to the next), so the return-to-write bound of 14 cycles and the blend rate are unchanged. The plan gives the rules that a real file in this place must keep.

Software cannot tell the derivative from the B stepping, since the ``ID`` value and every register are the same.
