Partition design
================

A partition is built as two halves around the tile banks. The ordering half takes notices, returns ordinals, parks shaded quads and issues the oldest ready quad. The datapath half holds the tile banks and the cleared flags, blends issued quads, releases their pixels and drains closed buffers. The bank arbiter between them gives each two-cycle slot of the bank read ports to blending or to the drain.

=================== ====================================================================
Module              Contents
=================== ====================================================================
``pbe_part``        boundary registers, reset register, instances
``part_notice``     notice places, count tables, credits, buffer states, ordinal link
``part_park``       quad places, park entries and macro, wakeup, select, issue register
``bank_arbiter``    slot phase and grants
``part_blend``      tile banks, cleared flags, blend pipeline, release, drain
=================== ====================================================================

Internal interfaces
-------------------

Every signal here is in ``core_clk``. ``rst_n`` is ``part_rst_n`` after its boundary register (active low, synchronous) and goes to every module. ``pbe_part`` registers every input port and hands the registered copy on, so ``part_blend`` sees ``clear_value_q``, ``stage_free_q`` and ``drain_free_q``. The drain link outputs (``drain_valid``, ``drain_buf``, ``drain_quad``, ``drain_data``) are register outputs of ``part_blend`` and go to the ports unchanged. ``scan_en`` is not registered and goes to the test enable of every clock gate.

Issue bundle
~~~~~~~~~~~~

From ``part_park`` to ``part_blend``. At the issue edge ``s``, a slot boundary at which ``blend_grant`` was high, the park registers which entry issued. ``issue_valid`` is high for the one cycle after ``s``. The other fields are read from the issued entry through a multiplexer and are stable from ``s`` until ``s+2``, the first edge at which the entry can be written again. They must be registered by then.

=================== ===== ==============================================================
Signal              Width Description
=================== ===== ==============================================================
``issue_valid``     1     a quad was issued at the last edge
``issue_buf``       1     tile buffer
``issue_quad``      6     local quad index
``issue_ordinal``   8     ticket ordinals, carried to the release
``issue_credit``    1     ticket credit bit
``issue_cover``     4     covered pixels
``issue_live``      4     pixels not discarded by the shader
``issue_depth``     96    D24 depth, pixel 0 in the low bits
``issue_control``   101   control word (``control_t``)
``park_color``      256   park macro read data, valid in the two cycles after ``s+1``
=================== ===== ==============================================================

``park_color`` is the macro's output, not a register. The park reads the issued entry at edge ``s+1`` and at no other time, and the macro holds its output until its next read, which is at ``s+3`` at the earliest. The datapath converts pixels 0 and 1 in the first cycle after ``s+1`` and pixels 2 and 3 in the second.

Release
~~~~~~~

From ``part_blend`` to ``part_notice`` and ``part_park``. The fields are registered at the bank write edge of the quad, so ``release_valid`` is high for the one cycle after that edge. Every issued quad gets exactly one release, in issue order, a quad without covered pixels included.

=================== ===== ==============================================================
Signal              Width Description
=================== ===== ==============================================================
``release_valid``   1     a quad was written at the last edge
``release_buf``     1     the issued ``issue_buf``
``release_quad``    6     the issued ``issue_quad``
``release_cover``   4     the issued ``issue_cover``, killed pixels included
``release_ordinal`` 8     the issued ``issue_ordinal``
``release_credit``  1     the issued ``issue_credit``
=================== ===== ==============================================================

The release carries the ordinals because the retire count of a released pixel becomes its ordinal plus one. Quads of one pixel retire in ordinal order, so the ordering half never has to read the retire table in the release cycle.

Drain handshake
~~~~~~~~~~~~~~~

=================== ===== ============= ================================================
Signal              Width From          Description
=================== ===== ============= ================================================
``drain_pending``   2     part_notice   buffer closed, no quad in flight, not yet drained
``drain_done``      2     part_blend    pulse, register output: the buffer's 64th quad is read
=================== ===== ============= ================================================

``drain_pending[b]`` falls in the same cycle as ``drain_done[b]``, so the drain never sees a stale request. Quads without covered pixels are not counted as in flight (see the notice stage), so one of them can still be between issue and release while its buffer drains. It writes no pixel and releases none. The buffer is free again from the next cycle, and ``pbe_part`` pulses ``buf_drained[b]`` from its port register in that cycle. Tile ends alternate between the buffers (0, 1, 0, ...) from reset, so when both buffers are pending the one that the drain did not take last is the older.

Bank arbiter
~~~~~~~~~~~~

=================== ===== ============= ================================================
Signal              Width From          Description
=================== ===== ============= ================================================
``ready_any``       1     part_park     some park entry is ready
``drain_request``   1     part_blend    the drain wants the next slot
``blend_grant``     1     bank_arbiter  a quad issues at the next edge
``drain_grant``     1     bank_arbiter  the drain takes the slot that starts at the next edge
=================== ===== ============= ================================================

The arbiter keeps the slot phase in a register (``slot_end``), which toggles every cycle and is low in the first cycle after reset. When ``slot_end`` is high the cycle ends at a slot boundary, and the arbiter grants blending if ``ready_any`` is high, else the drain if it asks. Both grants are combinational and at most one is high. A blend grant issues a quad at the boundary edge ``s``, whose reads take the bank read ports at edges ``s+1`` (banks 0 and 1) and ``s+2`` (banks 2 and 3). A drain grant gives the drain the same two edges, at each of which it reads one quad from all four banks. ``drain_request`` must come from registers of ``part_blend`` and not from either grant.

Ordering
--------

Notice stage
~~~~~~~~~~~~

Notices enter four places behind their boundary register and leave them in order into the head register. The head register holds one notice together with the dispatch and retire counts of its quad, read from the count tables as it is loaded. A place is freed (``note_free``) when its notice moves into the head register, so the head register is not one of the ``NOTE_PLACES`` places.

The head leaves in the cycle in which all of these hold:

- its buffer is free or filling;
- for a quad, no covered pixel has three quads in flight (``dispatch - retire = 3`` modulo 4);
- for a quad that is dependent (a covered pixel with ``dispatch != retire``), a park credit is left;
- for a quad, an ordinal place is left in the top.

A quad that leaves sends its ordinals (uncovered pixels as 0), its tag, its buffer and the credit bit, which is set exactly when it is dependent and a credit is taken. Its covered dispatch counts are incremented. A tile end only closes its buffer.

The tables hold 2 bits per pixel for 128 words of ``{buffer, local quad}``. No write needs a read of the word that it writes:

- The head's counts are its own copy. A new head of the same quad takes the counts that the leaving head writes, not the table's old ones.
- A release sets each released pixel's retire count to its ordinal plus one. The head's copy of the retire counts follows every release of its quad while it waits, and counts read in the cycle of a release include it.
- The park reads the retire counts of an arriving quad through a third read port, with a release of the same cycle applied.

A dispatch word is always written whole, so each word has its own clock gate. Retire counts are written per pixel. Reset writes zeros through the normal enables, which keeps a reset gate off every table bit.

The dependence and the three-in-flight test see the head's retire counts as of the end of the previous cycle. A release in the decision cycle can only lower the count of quads in flight, so a notice may at worst wait one cycle longer or take a credit that it would not have needed. It never leaves too early.

=================== ====================== ===================================================
Counter             Range                  Changes
=================== ====================== ===================================================
park credits        0 to ``PARK_DEPTH-2``  \-1 when a dependent quad leaves, +1 for a release with the credit bit
ordinal places      0 to ``ORD_PLACES``    \-1 when a quad leaves, +1 for ``ord_free``
quads in flight     0 to 768 per buffer    +1 when a covered quad leaves, -1 for its release
=================== ====================== ===================================================

Quads with no covered pixel are left out of the count of quads in flight. They write nothing and retire nothing, and with them in the count its range would have no bound, since such a quad is independent and never waits for a credit. The count of covered quads is bounded by 256 pixels of a buffer with three quads each.

A buffer moves through four states:

=========== ==================================================== =====================
State       Left when                                            Next
=========== ==================================================== =====================
free        a quad of the buffer leaves the head                 filling
free        a tile end of the buffer leaves the head             closing
filling     a tile end of the buffer leaves the head             closing
closing     no covered quad of the buffer is in flight           draining
draining    ``drain_done`` of the buffer                         free
=========== ==================================================== =====================

``drain_pending`` is high in the draining state. A notice of either kind waits at the head while its buffer is closing or draining.

Park
~~~~

A shaded quad enters the input register, which is the partition's boundary register for the quad link, and is written into a free park entry from there or from one of two skid places. The input register and the skid places are the ``QUAD_PLACES`` places. The oldest of them is the write candidate. When it cannot be written, the quad in the input register moves into a skid place, or stays if both are full. In that case the top has no place left, so nothing arrives behind it. ``quad_free`` pulses for every park write.

The candidate is written at the next edge when some entry is free and the park port is not read in this cycle. The port is read only in the cycle after an issue, so a write waits one cycle at most. The lowest free entry is taken. Color goes to the park macro at the entry's index and the other fields to the entry's flip-flops through its clock gate:

=========== ====== ==================================
Field       Bits   Written
=========== ====== ==================================
buffer      1      at the park write, clock gated
quad        6
ordinals    8
credit      1
coverage    4
live        4
depth       96
control     101
valid       1      set at the park write, cleared at issue
satisfied   4      at the park write and by releases
=========== ====== ==================================

A satisfied bit is set for an uncovered pixel and for a covered pixel whose retire count equals its ordinal. At the park write the bits come from the retire table with any release of the same cycle applied. A release sets the bit of each released pixel in every entry of the same buffer and quad whose ordinal for that pixel is the released ordinal plus one. A satisfied bit is never cleared while its entry is valid. An entry is ready when it is valid and all four bits are set.

The age matrix keeps one bit per pair of entries. An allocated entry becomes younger than every other, so only the bits of its own pairs change, and no bit needs a reset. The select picks the ready entry with no older ready entry. In a cycle with ``blend_grant`` the park clears the selected entry's valid bit and registers its one-hot select, which addresses the macro read at the next edge and the issue multiplexer. The entry is free from the issue edge on. ``park_full`` is registered from the valid bits, one cycle behind them.

Size
~~~~

The ordering half's flip-flops follow from its storage. With ``D`` entries:

=============================== ================================ ========= =========
Storage                         Derivation                       ``D`` 32  ``D`` 40
=============================== ================================ ========= =========
park entry fields               D x 221, clock gated             7,072     8,840
valid and satisfied bits        D x 5                            160       200
age matrix                      D x (D - 1) / 2                  496       780
issue select                    D                                32        40
quad places                     3 x (221 + 256), clock gated     1,431     1,431
count tables                    2 x 128 words x 8                2,048     2,048
notice places and head          4 x 28 + 45                      157       157
counters, states, ordinal link                                   about 70  about 70
total                                                            11,470    13,570
=============================== ================================ ========= =========

The clock gates number ``D + 132``: one per entry, one per dispatch word, and four for the input register, the skid places and the issue select. The park entry fields dominate, and each entry adds 227 flip-flops and its age bits.

Assertions
~~~~~~~~~~

=========================== ==============================================================
Assertion                   Never happens
=========================== ==============================================================
``place_overflow``          a notice arrives with every place full
``credit_range``            credits above ``PARK_DEPTH-2``
``credit_overflow``         a credit returned with every credit in the pool
``credit_underflow``        a credit taken with none left
``ord_place_range``         ordinal places above ``ORD_PLACES``
``flight_underflow_0``,     a release of a covered quad of a buffer with none in flight
``flight_underflow_1``
``drain_done_state_0``,     ``drain_done`` for a buffer that is not draining
``drain_done_state_1``
``place_overflow`` (park)   a quad arrives while the input register holds one
``skid_range``              more than two quads in the skid places
``write_to_free``           a park write to a valid entry
``select_onehot``           more than one entry selected
``select_when_ready``       a ready entry and no selection, or the reverse
``issue_ready``             an entry selected that is not ready
``grant_ready``             ``blend_grant`` with no ready entry
``arrival_copy``            the arrival path's copy of the skid state differs
=========================== ==============================================================

Datapath
--------

``part_blend`` holds the four tile banks, the cleared flags, the blend pipeline (``part_blend_pipe``) and the drain (``part_drain``). The blend pipeline handles one pixel pair per cycle. Pixels 0 and 1 of a quad go first and pixels 2 and 3 follow one cycle behind, so every stage holds one pair and a quad passes through each stage in two cycles. This matches the issue rate of one quad every two cycles and sizes the arithmetic for two pixels: eight converters, sixteen 8x8 multipliers and eight combine units.

Pipeline registers
~~~~~~~~~~~~~~~~~~

Edges count from the issue edge ``s``. Registers loaded once per quad hold for two cycles, and the pair registers are loaded in every cycle.

====== ====================================================== ===========================================================
Edge   Registers loaded                                       Logic in the cycle before the edge
====== ====================================================== ===========================================================
s+1    test register (depth of four pixels, test state,       bank 0 and 1 read address from the issue bundle
       buffer, written pixels); cleared flags of the quad
s+2    tested pair 0/1 (source in UNORM8, destination word,   clear substitution, depth and stencil test and conversion
       incoming depth, both test results); blend control      of pixels 0 and 1; bank 2 and 3 read address; factor
       with decoded factors                                   decode
s+3    product pair 0/1 (sixteen products ``a*b + 128``, new  factors, products, stencil update and depth choice of
       stencil and depth, pass); tested pair 2/3; combine     pixels 0 and 1; test and conversion of pixels 2 and 3
       control
s+4    merged words of pixels 0 and 1; product pair 2/3       division by 255, operation and mask of pixels 0 and 1;
                                                              products of pixels 2 and 3
s+5    merged words of pixels 2 and 3, write enables, quad    division by 255, operation and mask of pixels 2 and 3
       fields for the write and the release
s+6    bank write; ``release_valid``                          none: the write is presented from the merged registers
====== ====================================================== ===========================================================

The merged quad fields hold until ``s+7``, so they are the release register as well, and the release fields are valid in the cycle after the write edge. Bank data and the cleared flags read at ``s+1`` hold until the next read of bank 0, which is at ``s+3`` at the earliest, so pixels 2 and 3 are tested against banks 2 and 3 and the same flag register one cycle later. The pipeline holds about 1,300 flip-flops and the cleared flags 512.

Arithmetic
~~~~~~~~~~

- Conversion forms ``256m - m + 2^(24 - e)`` from the 11-bit significand ``m`` and the exponent ``e``, which is 255 times the value plus half a unit of the result, and shifts it right by ``25 - e``. Adding the half unit before the shift rounds half up without an increment behind the shifter. Only exponents 6 to 14 need the shift: below 6 (subnormals included) the result is 0, and from 15 up (infinity included) it is 255. Negative values, negative zero and NaN give 0.
- The product stage registers ``t = a*b + 128`` for each of its sixteen products. The combine stage divides by 255 as the high byte of ``t`` plus the carry out of its low byte added to its high byte. This equals ``(t + (t >> 8)) >> 8`` because the high byte is at most 254. Leaving the division to the combine stage keeps two carry chains out of the product stage, whose path runs through the factor mux and the multiplier.
- Factor codes are decoded when the blend control is registered at ``s+2``. A factor is then a one-hot pick of one operand (source, destination, source alpha, destination alpha, constant, constant alpha or saturate) and an inversion, since 255 minus x is the bitwise inverse of x. Zero picks nothing, and one picks nothing and inverts. Source alpha saturate is ``min(s.a, ~d.a)`` for the color channels and 255 for alpha.
- The combine stage forms the 9-bit sum and both differences of the two products and saturates them. Min and max compare source and destination directly. With blending disabled the result is the source. Channels outside the write mask, and every channel of a failing pixel, keep the destination.
- The stencil operation is chosen from both test results in the product stage. Depth is replaced when the pixel passes and both depth enables are set.

The conversion was checked against a real-arithmetic computation over all 65,536 inputs, and the product over all 65,536 operand pairs.

Clear values
~~~~~~~~~~~~

The cleared flags are 128 words of four flip-flops, one word per ``{buffer, local quad}``, and reset sets every flag. They are read with the address of bank 0. A blend issue reads bank 0 in the first cycle of its slot and the drain reads it in both cycles, so one read port serves both. The bank write clears the flags of the pixels that it writes, at the write edge. A drain read sets all four flags of its quad at the read edge.

In the test stage a flagged pixel's bank word is replaced by the buffer's word of ``clear_value_q`` before the tests. Every written pixel stores a whole word, so channels outside the write mask, depth and stencil are taken from the clear values, and no part of the previous tile survives a write.

A second quad at the same position with disjoint pixels can issue while the first one is still in the pipeline. It then reads stale words and flags for the first quad's pixels, but it tests and writes only its own pixels, because each bank holds one pixel of the quad.

Drain schedule
~~~~~~~~~~~~~~

- The drain starts on a pending buffer when it is idle and ``stage_free_q`` of that buffer is high. When both buffers are pending it takes the one that it did not drain last. ``stage_free_q`` is checked at the start only.
- It asks for a slot while at least two drain places are free, counting those already reserved. A grant reserves two places, and each ``drain_free_q`` pulse returns one.
- A slot granted at boundary edge ``g`` reads quad ``2n`` at ``g+1`` and quad ``2n+1`` at ``g+2`` from all four banks, in local quad order, and sets their flags at those edges. Flagged pixels go out as the clear color. ``drain_valid`` follows each read by one cycle.
- After the 32nd grant the drain stops asking. ``drain_done`` is registered at the edge that reads quad 63, so ``buf_drained`` leaves the partition in the same cycle as the last ``drain_valid``. The clear color is still used in the cycle after that edge. The top cannot latch new clear values for the buffer before it has seen ``buf_drained``.
- With no blending and the top freeing a place in every cycle, a drain takes 64 cycles.

Timing
~~~~~~

Synthesized alone at the slow corner, ``part_blend`` takes about 12,900 cells, 1,944 of them flip-flops, and the four banks. By the synthesis estimate it meets 1,176 ps and still meets 900 ps, where its longest paths are the conversion behind the park macro and the product stage. In the synthesis of the whole partition the product stage is the latest path, and it ends within a few tens of picoseconds of the clock, because synthesis spends the slack of shallow logic on area. Paths that start at a macro use its typical view with the 10% derate, so these figures are estimates. The longest paths of the datapath are these:

- park macro or bank read data through the pair select, the clear substitution and the conversion or the depth test, into the tested pair;
- destination alpha through the saturate compare, the factor pick and the multiplier, into the products;
- the products through the division by 255, the sum or difference and the saturation, into the merged words.

Assertions
~~~~~~~~~~

================================= ==============================================================
Assertion                         Never happens
================================= ==============================================================
``issue_spacing``                 two issues less than two cycles apart
``drain_of_busy_buffer``          a drain read of a buffer with a covered quad between issue and release
``write_drain_collision``         a bank write and a drain read of one word in one cycle
``read_port_collision``           blend and drain reads in one cycle
``set_clear_collision``           a flag set by the drain and cleared by a write in one cycle
``grant_without_request``         a drain grant without a request
``places_underflow``              more places reserved than the top holds
================================= ==============================================================
