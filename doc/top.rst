Top level
=========

The top level ``menorca_pbe`` holds the pin registers of every interface, the links to the four partitions, the two render state copies, the staging buffers with the AXI4 write master and the AXI4-Lite register slave. Everything but the register slave runs in ``core_clk``. Every link to a partition is a credit link, and every output to a partition comes from a register.

============================ =====================================================================
Module                       Contents
============================ =====================================================================
``dispatch_steer``           dispatch pin register, pair skid, tile gate, push into the queues
``dispatch_queue``           notice queue of one partition and its notice credits
``ordinal_merge``            four ordinal buffers and the merge onto the ``ord_`` lanes
``return_lane``              return pin register and skid of one lane
``return_steer``             grants, steering registers, quad credits, render state write slot
``state_decode``             control word of one partition from the lane's state copy
``tile_sequencer``           tile buffer states, latched clear values and ``FB_BASE``, slot hand-over
``stage_buffer``             drain buffers and the two staging memories
``l2_writer``                AXI4 write master, slot descriptors, ``TILES_DONE`` and ``L2_ERROR``
``csr_block``                AXI4-Lite slave and the ``cfg_clk`` registers
``link_buffer``              receive buffer of a credit link, for ordinals and drained quads
============================ =====================================================================

Wide registers (pair places, lane places, queue and buffer entries) load through the clock gate wrapper, with ``scan_en`` on its test enable.

Dispatch
--------

A pair moves from the pin register to a second place and then to the head, or straight to the head when the head is free or leaving. The head pushes each notice into the queue of its partition, lane 0 first, and a tile end into all four. Lane 1 of a pair never goes ahead of lane 0, but lane 0 may go alone, in which case lane 1 stays at the head.

A notice enters a queue only if the queue has a place for it, counted from the registered number of free places, so two places are needed when both notices of the pair go to one queue. A queue never overflows by construction, and the skid absorbs the wait. The queues hold four notices each and send one notice per cycle to their partition while they hold a credit.

The ready rule follows from the registered ready:

- The ready written at edge ``e`` is seen by the rasterizer in the cycle after ``e``, so a pair may land in the pin register at ``e + 1``.
- The count of held pairs after edge ``e`` is known at ``e``, because it takes the transfer of that edge from the pins.
- In the worst case nothing leaves at ``e + 1``, so the ready may be high after ``e`` only if at most two of the three places are held.

Three places are needed for full rate. With two, the pin register and the head are both full in steady flow and the ready would fall every other cycle.

The tile gate sits at the head. Tile ``k`` uses buffer ``k mod 2``. The first notice of a tile (or its end, for an empty tile) goes only when its buffer is free. A buffer becomes free again when all four partitions have pulsed ``buf_drained`` for it. After reset both buffers are free.

``FB_BASE`` bits 31:12 and both clear values (84 bits) are taken at the pins and latched at the gate:

- Every pair place holds a copy of the three values, which loads with the pair. The pin register therefore takes the values that stand in the cycle in which the pair is transferred, and the copy travels with the pair to the head.
- When a tile's first notice passes the gate, its buffer's values are latched from the head's copy. They cannot be latched earlier, because the buffer's previous tile needs its own values until every partition has drained it.

CSR writes and a lone ``cfg_rst_n`` after the transfer thus leave the tile's values alone. A ``core_rst_n`` clears the places' valid bits, which drops the copies with their pairs.

We size the copies from the tile starts that can be between the pins and the gate. The three places hold six notices, and with empty tiles every one of them starts a tile. Both notices of a pair are transferred at one edge, though, so the two starts of a pair share one set of values, and one copy per place is exactly enough. The copies cannot overflow, because each exists only with its place, and they take 252 flops where a queue of one entry per start would take 504 and its pointers. With them, synthesis gave the top 20,989 cells, 8,734 of them registers, when the copies were added. The signed-off build has 20,855 cells (runs/signoff.csv).

Ordinals
--------

Each partition sends into its own buffer of ``ORD_PLACES`` entries, and each entry leaving returns a place on ``ord_free``. Lane 0 takes the first waiting buffer counted up from a pointer and lane 1 the first counted down, and the pointer moves on every cycle, so a waiting buffer is served within three cycles. A buffer gives at most one entry per cycle, which keeps each partition's ordinals in order.

Returns
-------

Each lane has three places: the pin register and two skid places. The ready rule is the one of the dispatch skid, so the ready stays high while at most two places are held. The third place covers one cycle in which the head cannot leave (both heads to one partition, no quad credit, or the render state write) without a fall of the ready.

A head leaves for the steering register of its partition when the partition has a quad credit. Each partition takes one quad per cycle, and when both heads want the same partition its priority bit decides and then flips. A quad place freed by ``quad_free`` is counted at the next edge before it is used, which keeps the partition's output off the grants.

Each lane reads its own state copy in every cycle in which it has a head, with the head's draw index, so the copy's output holds the state of the quad that left at the last edge. In the next cycle ``state_decode`` picks the copy of the quad's lane and the front or back stencil state by ``ret_face``. The control word goes straight to ``quad_control``, and the partition registers it with the rest of the quad.

==== ============================================================
Edge Step
==== ============================================================
1    pin register
2    steering register, render state read
3    partition input register, with the decoded control word
==== ============================================================

Render state write
------------------

The register slave gathers the 256 bits in ``RS_DATA0`` to ``RS_DATA7``. A write to ``RS_WRITE`` with ``wstrb[0]`` set raises ``rs_request`` and ``STATUS.RS_BUSY``, and the write response waits.

1. The core sees the request and marks, per lane, the quads then held.
2. Each lane moves on past its marked quads, which read the old state.
3. The write slot is then set for one cycle. No head leaves in that cycle, and both copies are written at its end if the request is still up.
4. ``rs_done`` rises. The slave drops the request at its next edge and raises ``csr_bvalid``. The core drops ``rs_done`` when the request has fallen.

Worst case without contention, counted in ``core_clk`` cycles from the edge that completes the AW and W transfers: the slave performs the write two cycles later, the core marks at most three quads per lane at cycle 3, they leave by cycle 6, the slot is set at 7, the copies are written at 8, and ``csr_bvalid`` rises at the ``cfg_clk`` edge at cycle 10. With empty lanes it rises at cycle 6. Each lane loses one cycle. When a partition has no credit the marked quads wait for it, and so does the response.

The write is decided a cycle ahead from core registers, so the request from ``cfg_clk`` reaches only the memory enables. A lone ``cfg_rst_n`` that drops the request before the slot cancels the write.

Staging and the L2
------------------

Drained quads enter a buffer of ``DRAIN_PLACES`` entries per partition. Staging memory 0 takes even quads (partitions 0 and 2) and memory 1 odd quads (partitions 1 and 3), quad ``n`` at word ``{slot, n >> 1}``, where the slot is the tile buffer. Each memory has one port. Writes take every other edge and reads the others, and the two partitions of a memory alternate when both wait.

A finished tile's slot is given to it once its end notice has been taken and the slot is idle. Its base and index are then added into the slot's descriptor, which is kept until the eighth response. ``stage_free[b]`` is high from the hand-over until all four partitions have drained the tile.

The master writes a tile once all 256 quads are staged, in the order of the tile ends. A beat is read from both memories at one address and loaded into the W register. The address register loads the next burst only when it is empty, and a beat is read only after the address of its burst has been loaded, so the address never follows its first beat. The W register also loads only when empty, which gives one beat in two cycles, the rate of the staging port. ``l2_bready`` is high out of reset. The eighth response of a tile frees its slot and counts ``TILES_DONE``, and any response other than OKAY sets ``L2_ERROR``.

Register slave
--------------

The slave in ``cfg_clk`` holds one write and one read at a time. A read waits out a write that is performed in the same cycle, so it returns the written value. ``STATUS.L2_ERROR`` and ``TILES_DONE`` live in ``core_clk`` and are read across, as are the live ``park_full`` bits. A write of 1 to ``STATUS`` bit 8 raises a ``cfg_clk`` request for one ``cfg_clk`` cycle, and the core turns its first cycle into the clear. A new error in the same cycle keeps the bit set.

The RTL keeps two nets by name, with a keep attribute, for a later sticky park-full bit in ``STATUS``:

======================== ============================================================================
Net                      Meaning
======================== ============================================================================
``park_full_any``        OR of the four ``park_full`` outputs, in ``core_clk``
``status_clear_strobe``  one ``core_clk`` cycle after a write of 1 to ``STATUS`` bit 8 with ``wstrb[1]``
======================== ============================================================================

Synthesis keeps both, but only ``status_clear_strobe`` is still driven in the routed base, where it clears ``L2_ERROR``. ``park_full_any`` has no load, so the layout tool removed its OR gate with the other unloaded cells, and the routed base has a net of that name with no driver. The B stepping's ECO therefore builds the OR again from spare gates, as NAND2 gates of the ``park_full`` nets read inverted from their repeaters beside the register slave (three NAND2 and two inverters). It does not clear the new bit with ``status_clear_strobe`` either, because a write to ``L2_ERROR`` would then clear it too, and gives the bit a strobe of its own (see B stepping in the plan).

Resets
------

Each reset pin goes through a two-stage synchronizer in its own domain (``u_core_reset_sync``, ``u_cfg_reset_sync``), for assertion and release alike. In ``cfg_clk`` every other register has a synchronous reset from the synchronizer output. In ``core_clk`` the synchronizer output passes three more registers (``core_logic_rst_n``) before it resets the top's registers, and the partitions take that as ``part_rst_n``. Each ready output is its ready register ANDed with the synchronizer output of its domain, so it falls at the edge at which the logic enters reset, and no path runs from a reset pin to an output. The transfer logic behind the readies uses the same gated signals. The register slave's ready registers also load low while either the ``core_clk`` synchronizer output or ``core_logic_rst_n``, sampled at each ``cfg_clk`` edge, shows the core in reset. The synchronizer output falls three ``core_clk`` edges before the core logic enters reset, and ``core_logic_rst_n`` rises after it, so the slave's readies are low before the core logic enters reset and stay low until it has left. A sample at the next ``cfg_clk`` edge is at most two ``core_clk`` edges late, which is why the delay is three.

The top needs:

- ``core_rst_n``: one edge at the first synchronizer stage, one edge of the synchronized reset for the top's registers, one more for the partitions' boundary register, and a ``cfg_clk`` edge inside the synchronized reset for the slave's readies, about four ``core_clk`` cycles with margin for the asynchronous start.
- ``cfg_rst_n``: one edge at the first stage and one edge of the synchronized reset, two ``cfg_clk`` cycles.

We keep the interface note's 16 ``core_clk`` and 8 ``cfg_clk`` cycles, which cover these with room for the partitions' own clearing. A render state write cut by ``cfg_rst_n`` is either written or not, because the copies are written only while the request is up. Cut by ``core_rst_n``, it is written after the core leaves reset, since the request is still up, and its response follows.

Credit links
------------

================ ============= ========== ============================== ==========================
Link             Direction     Places     Counter                        Place returned by
================ ============= ========== ============================== ==========================
notices          to partition  4          top, per queue                 ``note_free``
shaded quads     to partition  3          top, per partition             ``quad_free``
ordinals         to top        4          partition                      ``ord_free``
drained quads    to top        4          partition                      ``drain_free``
================ ============= ========== ============================== ==========================

Counters start full after reset. Assertions check every queue and buffer for overflow, every credit counter for its range, the AXI4 outputs for valid falling or payload changing before the transfer, and that no burst's first beat leaves before its address.

Constant outputs
----------------

``l2_awlen`` is 15, ``csr_bresp`` and ``csr_rresp`` are OKAY, and ``scan_out[74:64]`` is low until the flow stitches the top's chains.
