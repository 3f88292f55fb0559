Ordering model
==============

We checked the per-pixel ordering rules of a partition in two Murphi models before the park and wakeup RTL was written. The message model covers dispatch, ordinals, credits, out-of-order returns, the park, merged writes and the tile buffers, with every step atomic. The cycle model covers the park, wakeup, select and blend pipeline of one partition edge by edge, with the tables the plan gives them. Both are in ``model/murphi`` and run with ``make model``, which fails when a property fails or a checker runs past five minutes.

Message model
-------------

``ordering.m`` holds two pixels of one quad in two tile buffers, with a two-bit dispatch count and retire count per pixel and buffer. A rasterizer sends quad notices covering one or both pixels, and tile ends, through one queue head that blocks the notices behind it. A notice leaves the head only when its buffer is free or filling, no covered pixel has three quads in flight, and a dependent notice finds a credit. The ticket carries the buffer bit, the ordinals of the covered pixels and the credit bit. The shader returns quads in any order and can hold any of them back indefinitely. A return enters the park when an entry is free, any ready quad issues, and its merged write releases its pixels, returns a credit when the ticket's bit is set and decrements the buffer's count of quads in flight. A closing buffer starts its drain when that count is zero.

A return or release for a buffer that is free or draining is an error, and so is a merged write whose retire count differs from its ordinal.

We run it at two sizes, because at ``PARK_DEPTH`` 4 the two credits allow at most three quads per pixel, so the three-quad wait is never taken:

========================= ============ ====== ======= ========== =========
Run                       PARK_DEPTH   Quads  Credits States     Time
========================= ============ ====== ======= ========== =========
``ordering``              4            5      2       1,978,240  195 s
``ordering_count_limit``  5            4      3       1,332,480  88 s
========================= ============ ====== ======= ========== =========

"Quads" is the number of quads between dispatch and merged write, which stands for the shader's capacity. Five quads against four entries let the park fill. Times are with two threads and include the liveness pass.

To keep the counts from multiplying the states, a merged write shifts the counts and ordinals of each released pixel so that its retire count reads zero. Every rule reads the counts only as differences modulo four, so the shifted state behaves the same way as the original. The ordering check does not rest on the counts (see below), so a wrap error would still be caught.

The model leaves out the quad position (one quad), live masks (every covered pixel is written), notices with no covered pixel, the ordinal link's places, the age order of the park (any ready quad may issue, which is more general) and the drain's own steps.

Cycle model
-----------

``wakeup.m`` holds one quad of two pixels in one buffer. Pixel 0 stands for banks 0 and 1 and pixel 1 for banks 2 and 3. Every rule firing is one ``core_clk`` cycle and updates all registers at its closing edge. The tables are:

- park entries with valid, ordinals, coverage, credit bit and one satisfied bit per pixel, with ready as valid and every bit satisfied
- the age matrix, in which a new entry's column takes the valid bits of the others
- the retire counts, the dispatch counts and the credit counter
- the partition input register, the park macro's contents and its read data
- the blend pipeline as a fixed delay from the issue edge ``s``: park and bank 0/1 read at ``s+1``, bank 2/3 read at ``s+2``, color of pixels 0 and 1 used at ``s+2`` and of pixels 2 and 3 at ``s+3``, bank write at ``s+6`` and the release broadcast in the cycle after
- the slot phase, with the grant in the cycle before each boundary

The arbiter may give a slot with a ready entry to the drain, which covers both the base rule and the B stepping's refusals. The park port takes a read ahead of a write, so an arrival waits one cycle after an issue. An arrival is compared with the retire counts after any release in the same cycle. Notices are generated in the same cycle under the credit and three-quad rules, and the shader returns any quad it holds.

========== ======= ======= ===== ======== =====
Run        Entries Credits Quads States   Time
========== ======= ======= ===== ======== =====
``wakeup`` 4       2       5     465,162  72 s
========== ======= ======= ===== ======== =====

It leaves out the second buffer, the drain, cleared flags, live masks, the notice and ordinal places, the top's credit links (one input register that is ready whenever it is empty or being written) and the latency bound.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Property
     - Message
     - Cycle
     - How it is checked
   * - Quads on one pixel write in ordinal order
     - yes
     - yes
     - message: a record of dispatch order, independent of the counts, at each merged write; cycle: a write count per pixel, read by each quad
   * - At most three quads per pixel in flight
     - yes
     - yes
     - invariant on the counts against the quads in flight
   * - Credits never exceed ``PARK_DEPTH - 2`` or go below zero
     - yes
     - yes
     - invariant, and every taken credit is held by one quad in flight
   * - The park never overflows
     - yes
     - yes
     - invariant, and no write into a valid entry
   * - Every quad in flight can still be written
     - yes
     - yes
     - liveness: from every state a state with no quad in flight is reachable
   * - A notice never waits forever at the queue head
     - yes
     -
     - liveness
   * - A buffer drains only with no quad of it in flight
     - yes
     -
     - invariant
   * - The oldest ready entry issues, only when ready, and once
     -
     - yes
     - assertions at issue, and the age matrix orders every pair of valid entries
   * - A woken quad reads its predecessor's write
     -
     - yes
     - write count per pixel at each bank read
   * - No lost wakeup
     -
     - yes
     - the satisfied bits equal the retire compare in every state
   * - At most one quad per pixel between issue and release
     -
     - yes
     - invariant
   * - The issued quad gets its own color from the park
     -
     - yes
     - park contents and read data at each use

Rumur's liveness property means that from every reachable state a state with the property is reachable. Together with the check for states without a successor, it is our deadlock check. It does not prove that an unfair arbiter or shader eventually acts.

All three runs pass. No counterexample was found in the rules as the plan states them.

Counterexamples
---------------

Each variant below was run once to see that a property fails. Only the first is kept in ``make model``, where its failure is expected.

Credit bit left out of the ticket
  Without the bit, the merged write has to infer whether the quad took a credit. The best rule available (return a credit when the quad waited in the park) leaks credits, found in 4,357 states:

  1. Notice A covers pixel 1, independent, ordinal 0, no credit.
  2. Notice B covers pixel 1, dependent on A, ordinal 1, takes a credit.
  3. A is returned and written. B is returned afterwards, finds pixel 1 released and is ready on arrival.
  4. B's merged write returns no credit.

  B now looks exactly like an independent quad with the same ticket (buffer 0, ordinal 1 on pixel 1), such as one sent after A's write with B never dispatched, so no rule without the bit can tell them apart. After ``PARK_DEPTH - 2`` such pairs no credit is left, and the next dependent notice waits forever.

  Testbench case ``credit_ticket_mix``: repeat ``PARK_DEPTH - 1`` times on fresh quads of one partition: notice A covering pixel 1, notice B covering pixel 1 of the same quad; return A, wait for A's color write, then return B. Check that ``ord_credit`` is 0 for A and 1 for B. Then send ``PARK_DEPTH - 2`` dependent notices to that partition with their predecessors held in the shader, and check that all of them receive ordinals without ``disp_ready`` staying low.

No credits at all
  With dependent notices taking no credit, a park of three entries fills with quads waiting on a predecessor that the shader still holds, which then has no entry (message model: a state with no successor; cycle model: the liveness property fails with the same pattern).

  Testbench case ``park_fill_held_predecessor``: send one notice covering a pixel, then ``PARK_DEPTH + 2`` notices that each cover the same pixel or a pixel of the quad behind it, in one partition. The shader holds the first quad back and returns all the others at full rate. Expected: the notice after ``PARK_DEPTH - 2`` dependent ones waits at its queue head, every returned quad gets an entry, and after the first quad is returned all of them are written in ordinal order.

Arrival compare without the release bypass
  If a new entry's satisfied bits use the retire counts registered before a release in the same cycle, the entry misses that release and never becomes ready (the satisfied-bit invariant fails in the cycle after).

  Testbench case ``release_arrival_same_cycle``: quad A on a pixel, quad B on the same pixel held in the shader; return B so that its park write falls on each cycle from three before to three after A's release cycle, one run per offset, with the lane otherwise idle. Expected: B is written in every run, within the latency bound counted from its return or from A's release, whichever is later.

Park write on the read edge
  If an arrival may write the park at the edge that reads an issued entry's color, the single port is asked for two accesses, and with the issued entry just freed the arrival can take that entry.

  Testbench case ``park_read_write_collision``: fill the park to one free entry, issue a ready quad at a slot boundary and return a quad so that it reaches the partition input register in the issue cycle. Expected: the arrival is written one cycle later, both quads write their own colors, and the color of each written pixel matches the reference model.

Fourth quad on a pixel
  Without the three-quad wait, a fourth quad on one pixel makes the dispatch count equal the retire count, so the count invariant fails at the fourth dispatch.

  Testbench case ``count_limit_wrap``: four notices covering pixel 0 of one quad, with the shader holding the first three. Expected: the fourth waits at its queue head until the first is written, then the four are written in notice order.

Rules for the RTL
-----------------

These are decisions the models needed that the plan does not state. The RTL must follow them, and the interface and plan take them over.

- The ticket carries the credit bit, and a merged write returns a credit exactly when that bit is set. No other state may be used to infer it.
- A park write allocates only an entry whose valid bit was clear at the start of the cycle. The entry being issued in the same cycle is not free until after its park read.
- A new entry takes its satisfied bits from the compare with the retire counts after a same-cycle release. That release is not broadcast to the entry being written, so the compare is its only path.
- A satisfied bit is only set while its entry is valid. Ready is the AND of valid and the satisfied bits, without a further register.
- The park macro's read data must stay unchanged from the read at ``s+1`` until the color of pixels 2 and 3 is taken at ``s+3``, through a park write at ``s+2``. The behavioural model holds its read data through a write. If a macro does not, the color is registered at ``s+2``.
- When the arbiter gives a slot with a ready entry to the drain, nothing in the park changes, and the oldest ready entry at the next grant issues.
- The notice stage may read the retire counts as registered, without a release of the same cycle. A notice then counts as dependent, takes a credit and gives it back at its own merged write. It arrives ready, which the credit scheme allows.
- The rows and columns of a freed entry in the age matrix are either cleared or masked by the valid bits. The select stage never reads an invalid entry's age bits.
- A tile end for a free buffer (a tile with no quads) takes the buffer through closing and draining like any other. A tile end whose buffer is closing or draining waits at its queue head.
- An uncovered pixel's ordinal (0) is never compared. Its satisfied bit is set at the park write.
