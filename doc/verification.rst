Verification
============

The top-level testbench ``menorca_pbe_tb`` (``tb/menorca_pbe_tb.sv``) drives ``menorca_pbe`` at its ports only, so the four partitions are tested where they stand. It is written from the interface note, the externally visible rules of the plan and the shared layouts in ``pbe_pkg``. It never looks inside ``dut``. Expected results come from the reference model in ``model/pbe_ref.sv``.

Bench structure
---------------

Every neighbour of the block is a model in ``tb/pbe_tb_pkg.sv``:

- The rasterizer sends notices from a script in raster order, two per clock, with random gaps, single notices on either lane and tile ends.
- The shader takes the ordinals of both lanes in every cycle, holds each quad for a random latency and returns it on whichever lane is free, in any order, with the ticket unchanged. Colors are random FP16 values that include NaN, both infinities, negative values, negative zero, values of 1 and above and denormals. Depths can be drawn from a few values so that equal depths occur. Live masks, faces and draw indices are random.
- The L2 slave applies random back-pressure on AW and W, returns responses after a random delay, can stall completely and can return SLVERR or DECERR.
- The AXI4-Lite master issues reads and writes in order on their own channels, with the address and the data of a write in either order or together, and can show the next request before the previous response is accepted.

The rasterizer, shader and L2 models are reset with ``core_rst_n`` and the AXI4-Lite master with ``cfg_rst_n``. Their valid and ready outputs drop as soon as their reset pin asserts.

The bench samples the design's outputs at the falling edge of ``core_clk``, where they hold the values of the next rising edge, and drives its own pins at the falling edge as well. ``cfg_clk`` toggles on every rising edge of ``core_clk``, so their rising edges are aligned. The clock period comes from ``+period_ns``.

We found that Verilator 5.046 at its default optimization read the models' fields ahead of the call that updates them when both were in one process, which put every pin one cycle behind the model. The bench therefore waits 5% of a period between the model step and the pin update. The fault was seen with ``-O3`` and not with ``-O0``.

Scoreboard
----------

The scoreboard records every notice at its transfer and checks everything that the pins can show:

- **Ordinals.** Each quad notice gets exactly one ordinal transfer, with its own tag, the buffer of its tile (tile ``k`` uses buffer ``k mod 2``, counted from the core reset) and, for each covered pixel, the count of earlier notices on that pixel and buffer modulo 4. Uncovered pixels carry 0. Ordinals of one partition must leave in dispatch order. When both lanes carry ordinals in one cycle, lane 0 is taken as the older.
- **Credit bit.** The bit must be set when a covered pixel has an earlier notice of the same tile whose quad the shader has not yet returned, since that quad cannot have been written. It must be clear when no earlier notice of the tile covers any of its pixels. Between these cases either value is accepted, because the pins do not show when a quad is written.
- **Three in flight.** When a notice's ordinals appear, the notice three places earlier on each of its pixels must already have been returned.
- **Credits.** Per partition, credit tickets whose quads cannot have been written never exceed ``PARK_DEPTH - 2``. A quad cannot have been written while it, or one of the two notices before it on one of its pixels, is still in the shader.
- **Tile contents.** When the first burst of a tile arrives, every quad of the tile must have been returned. The model then applies the quads to the clear values of the tile, per pixel in notice order, and every byte of all eight bursts must match. A return whose render state may be old or new gives its quad position a small set of possible contents, each built with one state for all four pixels, and the four L2 words of the quad must together match one of them.
- **Addresses.** Bursts arrive in tile-end order at ``FB_BASE + index * 4096 + 512 * burst``, with the ``FB_BASE`` and clear values that held when the tile's first notice was transferred.
- **AXI4 write port.** ``l2_awvalid`` and ``l2_wvalid`` are held until ready with a stable payload, ``l2_awlen`` is 15, ``l2_wlast`` is high on the 16th beat only, the address of a burst is shown no later than its first data beat, and ``l2_bready`` is high while the master is out of reset.
- **Registers.** Every read is compared with the register model. Fields that live in ``core_clk`` are checked against what the pins allow (see below). The slave must answer OKAY, hold ``csr_bvalid`` and ``csr_rvalid`` until accepted, answer a write only once it holds both its address and its data, take no write address or data before the previous response is accepted, and take no read address while read data waits.
- **Resets.** See below.

Render state timing
~~~~~~~~~~~~~~~~~~~

A return transferred between the data transfer of an ``RS_WRITE`` and its write response, both cycles included, may use the old or the new state of its draw. A return transferred in the same cycle as the response may use either as well. After a ``cfg_rst_n`` that cut a render state write whose data had been transferred, or a ``core_rst_n`` during one, the draw keeps both states as candidates until it is written again.

Register fields in ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note gives no latency from an L2 response to ``STATUS`` and ``TILES_DONE``, so the bench allows 8 ``core_clk`` cycles:

- ``TILES_DONE`` must lie between the tiles done 8 cycles before the read address was taken and those done when the data was returned.
- ``L2_ERROR`` must be set when an error response arrived more than 8 cycles before the read and no write of 1 to the bit could have been performed after it. It must be clear when no error response arrived since the core reset, or when a clearing write started more than 8 cycles after the last error response and ended before the read.
- Where one error response meets one clearing write, ``L2_ERROR`` read afterwards must be set exactly when the response was transferred at or after the edge at which the write's ``csr_bvalid`` rose. The bench sees ``csr_bvalid`` at ``cfg_clk`` edges, so it dates the rise two ``core_clk`` edges before the edge at which it first sees it high.
- ``PARK_FULL[p]`` must be clear while fewer than ``PARK_DEPTH`` quads of partition ``p`` could be parked (returned quads whose tile has not yet reached the L2). It is never required to be set.
- ``RS_BUSY`` must be clear when no render state write was in progress within 8 cycles of the read.
- Reads that meet a ``core_rst_n`` skip the checks of ``TILES_DONE`` and ``L2_ERROR``.

Reset timing
~~~~~~~~~~~~

The interface note, section Resets, says that the ``cfg_clk`` logic enters and leaves reset at the second ``cfg_clk`` edge after its pin changes and the ``core_clk`` logic at the fifth ``core_clk`` edge, either of which a pin change close to an edge can move by one. The ready outputs fall at the edge at which the logic enters reset, the valid outputs and ``l2_bready`` one edge later, and the ready outputs rise one edge after the logic leaves reset. The bench changes the reset pins a quarter period after a rising edge and allows the extra edge. Counting the first edge at which the pin is low as edge 1, it checks:

- ``disp_ready`` and ``ret_ready`` are low from edge 7 with ``core_rst_n`` low, and at the first four edges after it rises.
- ``ord_valid``, ``l2_awvalid`` and ``l2_wvalid`` are low from edge 8 with ``core_rst_n`` low.
- ``l2_bready`` is high from the eighth edge after ``core_rst_n`` rises.
- ``csr_awready``, ``csr_wready`` and ``csr_arready`` are low from the fourth ``cfg_clk`` edge with ``cfg_rst_n`` low and at the first two after it rises, and from the seventh ``core_clk`` edge with ``core_rst_n`` low until the fourth after it rises.
- No valid or ready output is unknown from the edges at which its domain's logic is in reset.

Every run starts with both resets low from time 0 for exactly their minimum lengths (16 ``core_clk`` and 8 ``cfg_clk`` edges), so the gate-level runs from random and all-ones states cover both resets together from a random start state.

Runs
----

Each run is one entry of plusargs. The run stops with ``BENCH FAIL`` at its watchdog.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Run
     - What it does and checks
     - Rule or review finding
   * - ``+test=workload +seed=1``
     - Tile 0 has eight full layers (2,048 quads). The shader returns them in order after 110 cycles, so returns spread evenly over the partitions. Two render state writes land in the measured window. Tiles 1 to 6 follow back to back, each drain waiting behind the next tile's blending. Prints ``FIGURE pixels_per_clock`` (covered pixels of returns accepted per cycle between the 400th and the 1,748th return of tile 0, with no drain pending), ``FIGURE cycles_per_tile`` (from tile 1 to tile 6 done) and ``FIGURE drain_wait_cycles`` (from tile 0's last return to its first L2 beat). Gives the activity for power.
     - throughput, findings 2, 6 and 11
   * - ``+test=overlap +seed=2``
     - Hot regions of 4 to 16 quads get up to 450 notices each, so pixels reach three quads in flight and most notices depend on quads held in the shader. Latency is 0 to 40 cycles with a quarter from 100 to 170, returns are out of order with 30% lane gaps, and pairs often go to one partition. Random render states, killed pixels and empty coverage.
     - Ordering, findings 2 and 14
   * - ``+test=pixel_ops +seed=3``
     - Five tiles of random quads with random coverage. Each tile uses eight draws whose states walk through every blend factor (color and alpha, source and destination), every operation, every depth and stencil function and every stencil operation, front and back, with write masks, while the other eight draws are rewritten for the next tile. 15% killed pixels, 30% special FP16 values, depths from four values. Tiles 1 and 3 clear the stencil to 255, so that increment and clamp meets its limit.
     - Pixel operations
   * - ``+test=csr +seed=4``
     - Every register after reset, every write strobe in all three address and data orders, address bits 1:0 set, writes to read-only and unmapped addresses, a write and a read in flight together at eight offsets (once a read returns the new value, a later one must too), and requests shown before the previous response with random ``csr_bready`` and ``csr_rready``.
     - Registers
   * - ``+test=drain +seed=5``
     - L2 back-pressure with a tile that has no quad, then 50% error responses left standing across a clean tile, then errors with clearing writes at random offsets (a clearing write meeting a new error). ``FB_BASE`` and clear values then change while a tile waits on a stalled L2 and the next tiles end while the other buffer drains, once right after a tile's first notice has been taken. Last, a tile's first notice waits in partition 0's queue behind twelve notices on one quad, held at three in flight by a 150-cycle shader, while ``FB_BASE`` and ``CLEAR_COLOR`` are rewritten. Each tile must keep the values that held when its first notice was taken from the pins. Then, with the L2 holding its responses, one error response is sent at each ``core_clk`` edge from 9 before to 9 after the edge at which a clearing write's ``csr_bvalid`` rises, on both ``cfg_clk`` phases, and ``STATUS`` is read after each. The run fails if an offset in that range is not met.
     - ``L2_ERROR``, ``TILES_DONE``, findings 11 and 15
   * - ``+test=resets +seed=6``
     - Six rounds of traffic with a reset at a random point: ``core_rst_n`` alone, ``cfg_rst_n`` alone and both, each at its minimum length. A register read and a register write are waiting, the rasterizer shows a notice from the first cycle, and the first quad after the reset returns with no latency, so the first dispatch, return and register access come in the first cycle that the ready outputs allow. Then a lone ``cfg_rst_n`` twice while a started tile fills, once with its first notice in the pair that ends the previous tile. Started tiles must keep their latched values.
     - Resets, finding 17
   * - ``+test=rs_reset +seed=7``
     - A render state write with each reset (core, cfg, both) landing 0 to 11 ``core_clk`` cycles after the ``RS_WRITE`` request is shown, 36 cases in all, then a write to ``RS_WRITE`` without its low byte, which starts nothing, then a tile that uses every draw so that each must act as its old or its new state.
     - Resets in each cycle of a transfer between clocks, finding 17
   * - ``+test=clear +seed=8``
     - Two full tiles fill both buffers. Four more tiles then cover single pixels, two disjoint quads back to back on one quad, and full quads with 30% killed pixels, with depth, stencil and blend states that read the destination. Untouched pixels must read the new tile's clear values.
     - Finding 1
   * - ``+test=blocked +seed=9``
     - All notices go to partition 0 in same-partition pairs. The first layer is held 300 cycles in the shader, so the second layer runs the partition out of credits, followed by 48 notices on quads (0,0), (4,0), (8,0) and (12,0). Then dependent quads return ahead of the quads they wait on in partition 1. Last, in each partition in turn, five quads are held in the shader while 30 quads that depend on them take every credit and park, and 24 independent quads under draw 1 then return at once on lane 0, lane 1 or both, which fills the park and backs up the lanes used. Draw 1 is rewritten while the lanes still hold quads returned before the write, which must use the old state. Every notice must get its ordinals in order, which an overflowing queue would break. Prints the most notices held without ordinals.
     - Findings 4 and 16, ``PARK_FULL``
   * - ``+test=l2_reset +seed=10``
     - ``core_rst_n`` after 0 to 15 beats of the second burst of a tile, and twice with write responses outstanding, then a tile that must be written whole. The L2 model restarts with the reset.
     - Finding 5
   * - ``+test=ordering +seed=11``
     - The five counterexamples of the ordering model note, on quads of partition 0 with the shader keeping every quad until the case releases it. ``credit_ticket_mix``: 31 pairs of notices on one pixel, the first returned and given 24 cycles to be written before the second returns, then 30 dependent pairs whose first quads are held, which must all get ordinals. ``count_limit_wrap``: the fourth notice on a pixel must get no ordinals for 80 cycles while three quads are held, and must get them once the first returns. ``park_read_write_collision``: 30 dependents returned behind five held quads fill the park to its last free places, and an independent quad returns 0 to 5 cycles after another. ``park_fill_held_predecessor``: four more dependents then wait without credits. ``release_arrival_same_cycle``: a quad returns 0 to 20 cycles after its predecessor on one pixel, with the lane otherwise idle. Each case ends its tile, whose contents are checked.
     - Ordering model note, section Counterexamples
   * - ``+test=age_pairs +seed=12``
     - Each of the 870 ordered pairs of park entries 0 to 29 is made the two oldest ready entries at one grant, in all four partitions at once. Entries 0 to 29 are kept full of quads that wait on held quads, in groups of up to four on one quad position, one pixel each. Each of 176 rounds returns the held quads of a chain of entries taken in age order, so that each group wakes at one release and leaves oldest first, and then refills the freed entries in index order, which makes them the youngest. The rounds are planned greedily at the start of the run, and the run fails if the plan leaves a pair open.
     - Age matrix, plan section Park and wakeup

All five counterexamples of the ordering model note are cases of ``ordering``. In ``park_fill_held_predecessor`` the wait at the queue head is checked through the credit rules, since a further dependent notice that got ordinals while its predecessors are held would either exceed the credit-ticket bound or carry a clear credit bit.

In ``age_pairs`` entries are taken lowest free first, as the partition note gives. At most 30 quads wait in a park, one for each credit, so entries 30 and 31 are taken only while every lower entry is in use, by a quad that is ready on arrival and issues at the next slot boundary. A pair with either entry forms only at a slot phase that the pins do not show, and the run leaves them out. Within a round only the chain's entries can become ready, and the chain is in age order, so each pair of neighbours in a group is the two oldest ready entries when the older one is selected, whatever the timing. The refills find exactly the freed entries, because waiting quads hold all 30 credits and the refills get their ordinals only once every quad of the round has been written. The interface note leaves the order free between quads that share no pixel, so the pins cannot show which of the two issued first. Two quads issued together would be written as one merged quad and lose a credit, and the run then fails on refill ordinals that never come or on the tile's contents. We checked the plan once with a monitor bound to each park's select, which is not part of the bench and is not kept: all 870 pairs met at a grant in every partition. Of six earlier runs measured the same way, ``blocked`` reached the most, 104 pairs in partition 0.

The twelve runs take 6.1 seconds of Verilator run time together on the RTL, 0.15 to 0.83 seconds each, as the sign-off command builds them (the top's run of commit b479358 below). ``age_pairs`` takes 0.83 seconds of it, and the clearing sweep adds about 0.1 seconds to ``drain``. The four-state simulator ran them with the same verdicts and no failed assertion before the park-full case and the whole-quad check were added, and has not run them since.

Checks seen to fail
-------------------

Each check was seen to fail once, on a behavioural stand-in of the block with one injected fault, or on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Fault
     - Run
     - First report
   * - ordinal of pixel 0 off by one
     - ``overlap``
     - ordinals ... expected ...
   * - credit bit always clear
     - ``overlap``
     - credit clear, but an earlier quad ... is still in the shader
   * - credit bit always set
     - ``overlap``
     - credit set, but no earlier quad of the tile covers its pixels
   * - three-in-flight limit ignored
     - ``overlap``
     - passed its queue with three earlier quads ...
   * - quads written without waiting for their ordinals
     - ``overlap``
     - passed its queue with three earlier quads ...
   * - one bit of a source color flipped
     - ``pixel_ops``
     - L2 has ..., expected ...
   * - cleared flags not set by the drain
     - ``clear``
     - L2 has ..., expected ...
   * - burst address 4 KB too high
     - ``drain``
     - L2 burst 0 of tile 0 ... expected ...
   * - ``l2_wlast`` on beat 15
     - ``drain``
     - l2_wlast is 1 on beat 15 of a burst
   * - ``l2_wdata`` changed while waiting for ready
     - ``drain``
     - l2_wdata or l2_wlast changed while waiting
   * - first beat ahead of its address
     - ``drain``
     - first beat of burst 0 transferred before its address was issued
   * - ``FB_BASE`` bits 11:0 stored
     - ``csr``
     - CSR read of 010 returned ..., expected ...
   * - ``L2_ERROR`` cleared by an OKAY response
     - ``drain``
     - STATUS.L2_ERROR clear after an error response ...
   * - ``TILES_DONE`` not counted
     - ``drain``
     - TILES_DONE reads 0, expected 1 to 1
   * - write answered before its data
     - ``csr``
     - csr_bvalid with no write holding both address and data
   * - more credit tickets than credits
     - ``ordering``
     - partition 0 has given 31 credit tickets ...
   * - ``l2_bready`` low out of reset
     - every run
     - port-only stub of the top
   * - ready outputs high in reset
     - every run
     - the RTL before the interface note moved the core reset to the fifth edge
   * - base latched after the first notice
     - ``drain``
     - the RTL before the top took the values with each dispatch pair at the pins
   * - pixels 0 and 1 of a quad with the old state, 2 and 3 with the new
     - scoreboard alone, fed one quad
     - tile 0 index 5 quad (0,0) pixel 2: L2 has ..., expected ... or the same pixel of another whole-quad candidate
   * - clear of ``L2_ERROR`` one ``core_clk`` cycle late (sign-off mutant)
     - ``drain``
     - STATUS.L2_ERROR reads 0 after an error response 0 core_clk edges after or at the edge ...
   * - two park entries issued at once (sign-off mutant of one age matrix bit)
     - ``age_pairs``
     - age order, refill: no ordinals 400 cycles after the notice

Questions and assumptions
-------------------------

- The note says when ``FB_BASE`` and the clear values are latched, but the cycle between the notice's transfer and the latch is not given. The bench starts no tile from the start of a write to these registers until 8 cycles after its response, writes none of them while a tile's first notice waits at the pins, and starts no tile within 60 cycles of a ``cfg_rst_n``. Which cycle latches is therefore not tested.
- A ``core_rst_n`` during a render state write is not covered by the note. The bench expects the write response to arrive and accepts the old or the new state afterwards.
- The interface note first said only that an error response in the same cycle as a clearing write leaves ``L2_ERROR`` set, which the pins cannot date. It now ties the write to the edge at which its ``csr_bvalid`` rises, which the top note's clear strobe and the register slave give, and ``drain`` checks that edge exactly.
- One read at a time is taken to mean that no read address is accepted while read data waits to be accepted.

Coverage and mutants
--------------------

Both are measured by the sign-off command on the RTL with all twelve runs of the present bench: the top's figures by one run of lock, design, bench, coverage and mutants (the CI step with coverage), and the partition's by one run of design, bench, coverage and mutants, both at two jobs on commit b479358. The partition is tested where it stands, and its figures count its four instances as one module.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Lines
     - Branches
     - Mutants caught, all (bar 26 of 30)
     - Mutants caught, control (bar 14 of 20)
   * - ``menorca_pbe``
     - 100% (992 of 992)
     - 100% (383 of 383)
     - 28 (27 before)
     - 18 (17 before)
   * - ``pbe_part``
     - 100% (519 of 519)
     - 100% (231 of 231)
     - 28 (27 before)
     - 20 (20 before)

The draw is the same as before, since the RTL has not changed. Three survivors of the earlier runs are now caught:

- ``menorca_pbe``: ``status_clear_seen`` inverted in the clear strobe of ``L2_ERROR``, which moves the clear one ``core_clk`` cycle later. The clearing sweep of ``drain`` catches it at offset 0, the only edge at which the outcome changes (``STATUS.L2_ERROR reads 0 after an error response 0 core_clk edges after or at the edge at which the clearing write's csr_bvalid rose, expected 1``).
- ``age_matrix``: bit 19 of ``older[j]`` stuck at 1 where entry 19's select reads it, which issues entry 19 together with an older ready entry. ``age_pairs`` catches it (``age order, refill: no ordinals 400 cycles after the notice``), because the merged issue loses a credit.
- ``part_park``: the whole wakeup condition of one entry and pixel of partition 3 stuck at 1, which sets that satisfied bit on any release. It had survived since the first draw at the top, where it and ``release_hit`` of entry 11 stuck at 1 led to the park-full case of ``blocked``, which caught only the latter. ``age_pairs`` keeps every entry of every partition waiting on one pixel while other quads of the partition are released, and catches it at the first refill (``age order, refill: no ordinals 400 cycles after the notice``).

The remaining survivors stay. The first four rows are the top's and the last two the partition's. None of them changes anything that the interface note lets the pins show:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run fails
   * - ``stage_buffer``: ``upper_first[0]`` stuck at 0, and ``head_valid[1]`` stuck at 1 in its update
     - Both change only which of two partitions writes its drained quad into a staging memory first. Every quad has its own staging address, and the tile goes to the L2 once all 256 are staged, so no port sees the order.
   * - ``ordinal_merge``: ``first_part[0]`` inverted
     - It changes which partition's ordinals leave first, and the interface note leaves the order between partitions free.
   * - ``return_steer``: the lane mark of a render state write counts down without pops
     - The early write reaches only quads that entered the lane after the ``RS_WRITE`` data transfer, for which either state is allowed. The request takes several cycles to reach the core logic, and the lanes pop too quickly for an older quad to be left. The park-full case backs up lane 0 alone, lane 1 alone and both under draw 1 while draw 1 is rewritten, without a failure.
   * - ``clock_gate`` of dispatch count word 50: clock inverted at the cell
     - The word takes its new count half a cycle early. Every reader registers it at the next rising edge, and the notice that follows on the same word takes the written count by its bypass anyway.
   * - ``part_blend_pipe``: test registers loaded in every cycle, not only after an issue
     - They are read only in the two cycles after an issue, in which the issued entry and its fields cannot change, so the extra loads take the same values.

CI runs the mutants of the top since the bench passes on the RTL. Its sign-off step runs lock, design, bench, coverage and mutants at three jobs, and nearly all of its time is spent in the mutant check. The whole of ``make ci`` passed in a clean clone with an empty home folder in 1,129 s at commit d9dc372 and in 1,497 s at commit 43ff7e7 (1,129 s of it in the sign-off step), and the CI run at commit 8329dae passed in 1,533 s, so CI runs near its aim of 20 minutes or above it.

No line or branch of either level is uncovered. The last one reached was the clamp of increment and clamp at a stencil of 255, which ``pixel_ops`` now meets by clearing the stencil to 255.

Misses
------

- The return-to-write bound of 14 cycles is measured by the latency script, not by the bench.
- The acceptance bench holds ``scan_en`` low. Shifts run in the scan shift bench alone, on the RTL (see Scan shift bench).
- ``PARK_FULL`` is never required to be set. The park is full only briefly, because the credits keep two entries free or held by ready quads, and a ready entry issues at the next slot boundary. The interface note gives no latency for the live bit, so a read need not see it. The park-full case fills the park in every partition, and ``PARK_FULL`` must still read clear whenever fewer than ``PARK_DEPTH`` quads of the partition can be parked.
- The partition's input register never holds its quad. A park write waits at most two cycles (the full cycle and the port read after an issue), and a place freed by a write reaches the top and brings the next quad four cycles later, so three quads never wait in the partition at once. In the park-full case both skid places fill, and the input register then moves its quad on.
- The exact latencies of ``STATUS`` and ``TILES_DONE`` are not checked, since the interface note gives none. The bench allows 8 cycles.
- The B stepping's arbiter rule and sticky park-full bit are tested by the B stepping's bench, described below.
- ``age_pairs`` leaves out pairs that include park entry 30 or 31, for the reason given under Runs.
- The ordering model's ``release_arrival_same_cycle`` expects the quad to be written within the latency bound, which the pins do not show. The run checks that it is written and in order.

B stepping
----------

The B stepping's bench is the base bench with one patch, ``eco/tb_b.patch``, which make applies to a copy under ``build/b/tb/`` (``make b-tb``, ``mk/eco_tb.mk``). The patch must apply to ``tb/`` with no offset and no fuzz, or the copy is not made. The base bench and its runs are unchanged.

The patched bench reads the revision from ``+REVISION`` through the reference model, as the plan's section Reference model gives, and changes the base bench in these ways:

- ``STATUS`` may read 1 only in the bits that the model defines for the revision, so bit 9 is allowed under ``B`` and must read 0 under ``base``.
- Every read of ``STATUS`` checks ``PARK_FULL_SEEN`` against what the pins allow. It must read 0 when no park could have been full (fewer than ``PARK_DEPTH`` returned quads of each partition whose tile has not reached the L2) since the core reset, or since a clearing write performed at or before the read's edge and more than 8 cycles after the last cycle in which a park could have been full. It must read 1 when an earlier read showed a ``PARK_FULL`` bit set and no clearing write was performed after that read. A clearing write that a ``cfg_rst_n`` may have cut after it was performed counts as a possible clear.
- A failed run ends with ``$fatal`` after its ``BENCH FAIL`` line, so the simulator's exit status is nonzero.
- Two new runs print a ``CASE`` line with ``PASS`` or ``FAIL`` for each case.

We found that Verilator 5.046 read ``+REVISION`` as absent when the model's ``revision()`` was called inside the argument list of a constructor, so the scoreboard reads the revision first and then builds the model's ``PARK_FULL_SEEN`` object.

New runs
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does and checks
   * - ``+test=drain_turn +seed=13``
     - Tile 0 is one quad of partition 0, held in the shader. In tile 1, five quads are held and the 30 quads that depend on them park, which holds partition 0's park nearly full. Then 224 independent single-pixel quads of tile 1 are returned at once on both lanes, so a blend is ready at every slot boundary and the partition takes a quad at the pins only when one issues. After 40 of them, tile 0's quad is returned at the head of the stream, and tile 0's drain then competes with the blends. A slot that goes to the drain shows as a 4-cycle gap between quads taken. The bench gives the model's ``bank_slots`` a ready blend at every boundary and a drain of 32 reads, and the drain slots seen must fall after exactly the quads that the model gives, with the first one fixing the offset. It prints the drain wait from the first request in slots and cycles, the model's wait under both rules, and the cycles from tile 0's quad to its first L2 beat.
   * - ``+test=park_seen +seed=14``
     - A park is filled by the stimulus of ``drain_turn`` at a smaller size: a one-quad tile drains against 48 independent quads behind 30 parked dependents, so every drain slot leaves a quad in the park while the lanes bring more. Cases: the bit is 0 after power-up, and each partition alone sets it, with no other partition's ``PARK_FULL`` read set. It stays set once that park has emptied. It is kept by a write of 0 to bit 9, by a write of 1 with ``csr_wstrb[1]`` low, by a write of 1 to ``L2_ERROR`` alone and by a write of 1 to every other bit, and is cleared by a write of 1 and by 0x300. Then, in one case per partition, a clearing write with a ``STATUS`` read beside it is swept over nine offsets, two ``core_clk`` cycles apart (14 to 30), from a short fill of that partition's park alone, at both phases of the bank slots against ``cfg_clk``. A ``core_rst_n`` alone sets the phase before each half: phase 0 as after power-up, phase 1 one ``core_clk`` cycle later. The clear acts at the ``core_clk`` edge after a ``cfg_clk`` edge, and the read beside it is performed at the next ``cfg_clk`` edge, where its ``PARK_FULL`` bits show the cycle that ends there. So the reads of phase 0 sample every other edge of the fill and those of phase 1 the edges between, provided phase 1 moves the end of the fill one cycle later, which the run checks from the fill's last return at every offset. Both phases must last show ``PARK_FULL`` at the same offset, which places the last full edge at the edge that phase 0 samples there. A set at the clear's edge wins, so the bit must read 1 after the clears up to that offset at phase 0 and up to the next one at phase 1, whose clear meets the last full edge, and 0 at every later offset. A read beside a clear that shows ``PARK_FULL`` must also be followed by a read with the bit set. Last, the bit is cleared by ``core_rst_n`` alone, kept through ``cfg_rst_n`` alone, and kept when ``cfg_rst_n`` cuts a clearing write whose address was taken and whose data was not.

Results
~~~~~~~

We ran the patched bench in the four-state simulator at three threads, at commit a9fccb6. ``make b-bench`` runs the two new runs and every run of the sign-off bench settings on the patched RTL with ``+REVISION=B``, and ``make b-bench-on-base`` runs the new runs on the base RTL with ``+REVISION=B``, where each must fail on its own check.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Run
     - RTL
     - Result
     - Notes
   * - ``drain_turn``
     - B
     - pass
     - 32 drain slots, after every fourth quad of the stream (the first after quad 19). The drain took 160 slots (320 cycles) from its first request, as the model gives. The base rule would hold it for 199 slots (398 cycles) with the 167 quads behind it. Tile 0 reached the L2 386 cycles after its quad was taken.
   * - ``drain_turn``
     - base
     - fail
     - No drain slot in the stream, where the B rule expects 32. With ``+REVISION=base`` the run passes and tile 0 reached the L2 694 cycles after its quad was taken.
   * - ``park_seen``
     - B
     - pass
     - All 14 cases pass. In every partition both phases last show ``PARK_FULL`` beside the clear at offset 22, and the bit reads 1 after the clears up to offset 22 at phase 0 and up to offset 24 at phase 1 (``111110000`` and ``111111000`` over offsets 14 to 30).
   * - ``park_seen``
     - base
     - fail
     - 13 of 14 cases fail, since bit 9 never sets. Only the case after power-up passes.
   * - the 12 base runs, seeds 1 to 12
     - B
     - pass
     - ``blocked`` now passes, since bit 9 is allowed under ``B`` and reads 1 only after its parks fill.

The 14 runs on the patched RTL took 24 seconds of wall time together. ``park_seen`` now runs 77,906 cycles, against 46,626 with the sweep of partition 0 alone (commit eb6dc3d). In the sign-off command's Verilator build, ``signoff run signoff/menorca_pbe_b.toml --only bench,coverage -j 4`` at commit a9fccb6 passed all twelve runs of the B stepping's bench with the same sweep outcomes, and coverage stayed at 100% of lines (1,005) and branches (390). ``park_seen`` took 5.8 seconds of Verilator wall time there and the other eleven runs 0.1 to 0.9 seconds each, 11.2 seconds together. Run alone, the Verilator build of ``park_seen`` took 5.6 seconds at commit a9fccb6 and 4.5 seconds at commit eb6dc3d. CI runs ``make ci-b-bench``, which builds the patched RTL and bench and runs ``drain_turn``, ``park_seen``, ``csr``, ``blocked`` and ``resets`` on the patched RTL, without coverage or mutants. It took 8 seconds in a clean clone at commit d9dc372, and 10 seconds at commit a9fccb6 with the patched copies already made.

Hand-made mutants
~~~~~~~~~~~~~~~~~

``make b-bench-mutants`` applies each patch in ``tests/cases/park_seen_mutants/`` to a copy of the patched RTL and runs ``park_seen`` on it. Every patch must apply with no offset and no fuzz and must change the RTL, and every run must end in ``BENCH FAIL`` with the sweep case that the folder's ``expected`` list names among its failed cases. A run that passes, or fails without that case (a build error or a crash), fails the target. The clear mutants change ``park_clear_request`` or ``park_clear_strobe``. The partition mutants change the path of one partition's ``park_full`` where the top combines the four, because the four partitions' bits come from identical logic.

.. list-table::
   :header-rows: 1
   :widths: 24 38 19 19

   * - Mutant
     - Change
     - Bench of commit eb6dc3d
     - Bench of commit a242523
   * - ``clear_late_one``
     - the strobe registered once more, so the clear acts one cycle late
     - fails
     - fails, phase 1 of every partition
   * - ``clear_early_one``
     - the request taken from the write's last cycle before it is performed, and the strobe from the second cycle of the request, so the clear acts one cycle early
     - fails
     - fails, phase 0 of every partition
   * - ``clear_early_two``
     - the request as in ``clear_early_one``, with the strobe in its first cycle, so the clear acts two cycles early
     - passes
     - fails, both phases of every partition
   * - ``clear_early_three``
     - the request taken from the cycles in which the address and data are taken, and the strobe from its second cycle, so the clear acts three cycles early
     - fails
     - fails, both phases of every partition
   * - ``partition_1_set_lost``
     - partition 1's park-full set lost to a clear in the same cycle
     - passes
     - fails, phase 1 of partition 1 only
   * - ``partition_2_set_late``
     - partition 2's ``park_full`` registered once before it sets the bit
     - passes
     - fails, phase 0 of partition 2 only
   * - ``partition_3_set_two_late``
     - partition 3's ``park_full`` registered twice before it sets the bit
     - passes
     - fails, both phases of partition 3 only

Every failure is the outcome check of the sweep. A typical report is ``partition 0, phase 0: PARK_FULL_SEEN after the clear reads 111111000 by offset, expected 111110000 from the last full edge at offset 22``. ``make b-bench-mutants`` at commit a9fccb6 caught all seven in 34 seconds. The earlier column comes from the same target with ``B_TB_PATCH`` set to the testbench patch of commit eb6dc3d. That bench failed three mutants in its sweep of partition 0, whose case has another name, and passed four, so the target reported ``0 caught, 7 missed``. No mutant was run for a clear two or more cycles late or four or more cycles early. Such a clear fails the same check at phase 0, where the bit must read 1 at the last full edge's offset and 0 at the next.

We ran the target once by hand on three bad inputs, which are not kept. Each failed it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Report
   * - a mutant that changes nothing (``park_full_any`` written as the OR of the four bits)
     - ``MISSED equivalent_or, 4 s: park_seen passes``, then ``0 caught, 1 missed``
   * - the same patch with its hunk two lines off
     - ``Hunk #1 succeeded at 372 (offset 2 lines).``, then ``does not apply exactly to the B RTL``
   * - the same patch with its semicolon dropped, so the RTL does not build
     - ``MISSED broken_build, 1 s: no failed check in seen_clear_sweep_partition_0``

The target is not run by CI or by ``make signoff``.

Sign-off mutants
~~~~~~~~~~~~~~~~

``signoff run signoff/menorca_pbe_b.toml --only mutants -j 4`` at commit a9fccb6 took 892 seconds and caught 28 of 30 mutants of the B top and 18 of 20 in control logic, as with the bench of commit 2d55453 (27 of 30 in release 1.0). The late-clear mutant (``park_clear_request`` inverted where ``park_clear_seen`` takes it) is caught by ``park_seen``. The four survivors are those of the base top listed under Coverage and mutants: ``upper_first[0]`` and ``head_valid[1]`` of ``stage_buffer``, the countdown of ``return_steer``'s lane mark and ``first_part[0]`` of ``ordinal_merge``.

What is not covered:

- The pins do not show the cycle in which a park is full. The sweep finds the last full edge from the live ``PARK_FULL`` reads of both phases, which rests on phase 1 moving the end of the fill exactly one cycle later. The run checks this from the fill's last return, not cycle by cycle, and the start of the fill does differ between the phases: in the ``park_seen`` run of commit eb6dc3d (``make ci-b-bench B_CI_RUNS=park_seen:14``), which swept offsets 0 to 38, the read beside the clear at offset 2 of phase 1 showed the bit set with ``PARK_FULL`` clear, so phase 1's park was full at that clear, where phase 0 showed no full park.
- Each park is filled alone, at one fill size and one seed, and every clear meets the end of a fill, where the park empties. A clear that meets a park as it becomes full, two parks full at once, and sets from two partitions in one cycle are not swept.
- The offsets run from 14 to 30 around the last full edge at offset 22, which is the same in every partition. A change that moves the fill's timing makes the run fail on its coverage of the last full edge, and the window must then be moved.
- ``drain_turn`` cannot see the drain's first request, so the first drain slot fixes the offset, and only the spacing of the later 31 slots shows the fifth-slot rule. A boundary at which the drain stops requesting is not tested.
- A park is filled only through the drain turn, so ``park_seen`` relies on the B stepping's arbiter to fill it.
- In release 1.0 the sign-off mutant check of ``menorca_pbe_b`` left one survivor that the base does not have (27 of 30 caught): ``park_clear_request`` inverted where ``park_clear_seen`` takes it, which clears ``PARK_FULL_SEEN`` one ``core_clk`` cycle late. The outcome differs only when a park is full in the cycle of the clear and not in the next, where that bench's sweep placed no clear. The sweep at both phases was added for it at commit 2d55453, and a run of bench, coverage, mutants and the gate-level check of ``menorca_pbe_b`` at that commit caught it (28 of 30, 18 of 20, every other check of the run passed). A first version read the partitions' ``park_full`` ports inside ``dut`` and was taken back, because the sign-off's mutant and gate-level builds of the top have no partition hierarchy and the bench did not build there.
- The B stepping's sign-off bench holds the two new runs in place of ``rs_reset`` and ``l2_reset``, within the twelve runs that the sign-off command takes. Those two base runs still pass on the patched RTL under ``make b-bench``. With this set, coverage of the patched RTL is 100% of lines and branches at both levels (``--only design,bench,coverage`` runs at commit d9dc372).
- The bench of commit a242523 has been run on the RTL only. The sign-off's ``gatesim`` check needs the routed ECO layouts, which were not built for these runs, and ``pbe_part_b``, whose bench is the same, was not run again.
- The gate-level runs of the patched bench are those of the sign-off command's ``gatesim`` check, which runs the twelve runs of the B stepping's bench on the synthesized patched RTL and on the netlist of the routed ECO layout of each B configuration, from four initial states. It passed at both levels in release 1.0 (runs/release_1_0.rst) and, with the sweep over every partition, in release 1.1 (runs/release_1_1.rst) and in release 2.0 (runs/release_2_0.rst). The ECO netlists are not simulated otherwise.

Derivative in two rows
----------------------

The derivative ``menorca_pbe_2x2`` has the B stepping's function, so its sign-off configuration (``signoff/menorca_pbe_2x2.toml`` with ``designs/menorca_pbe_2x2.json``) takes the B stepping's bench and its twelve runs on the patched RTL, and the gate-level runs on the derivative's own synthesized and routed netlists. It has no bench of its own. ``make signoff`` runs it as its fifth configuration, after the B top, and ``make equiv-routed`` proves its routed netlist against the patched RTL.

CI runs ``make ci-early-menorca_pbe_2x2``, an early sign-off run on a synthesized netlist of the patched RTL with the partition as a black box. The step took 102 s with the B partition's views present (lock, sdc, constrained and exceptions passed), which adds about 7% to the 1,433 s that CI's steps took in the last timed run, so CI stays above its aim of 20 minutes.

On the derivative's first routed layout, one whole sign-off run at four jobs was killed after 9.5 minutes, most likely for memory while another sign-off ran on the machine. Up to then lock, size, structure, design, equiv, crossings, rtl, grid, coverage, bench and placement had passed, with frozen, rebuilt and antenna not applicable. Gatesim, mutants, timing, the decks and levels were not reached, and the ``levels`` check will need a whole passing run of ``pbe_part_b`` on the same GDS.


Derivative with register-file park stores
-----------------------------------------

The derivative with register-file park stores has the B stepping's function, so its sign-off configurations (``signoff/pbe_part_rf.toml`` and ``signoff/menorca_pbe_rf.toml``, with ``designs/pbe_part_rf.json`` and ``designs/menorca_pbe_rf.json``) take the B stepping's bench and its twelve runs, unchanged, on the derivative's RTL in ``build/rf/rtl`` and on its own synthesized and routed netlists. The bench has no reference into the park store, so it needs no change for the four files. ``make rf-bench`` runs six of its runs (``workload``, ``overlap``, ``ordering``, ``age_pairs``, ``drain_turn`` and ``park_seen``) in the four-state simulator on the derivative's RTL with the files' model, and all six pass, with 7.88 pixels per clock on the sustained workload. ``make signoff`` runs both configurations after the other five, and ``make equiv-routed`` proves both routed netlists against the derivative's RTL.

The return-to-write check reads the park port's strobes at the wrapper (``read``, ``write_only``), which both the SRAM and the files' wrapper hold, so it runs unchanged on the base, the B stepping and the derivative. On the derivative's RTL the worst bank write is at edge 13 over 80 cases. A shaded arrival meets a busy park port only in one phase of the two-cycle slots, because quads issue only at slot ends, and every lane and partition meets it there.

CI runs ``make ci-early-pbe_part_rf`` and ``make ci-early-menorca_pbe_rf``, early sign-off runs on netlists synthesized from the derivative's RTL, the top's with the partition as a black box and the derivative partition's views where all three exist. Together with their two syntheses they add about 160 seconds to CI.

Scan shift bench
----------------

In shift the registers behind the open clock gates load at every edge while the ungated valid bits run on, so no invariant of the function holds until a reset, and the RTL's assertions are held off over that time (integration note, Scan). ``tests/menorca_pbe_scan_tb.sv`` tests this at the top's ports with the acceptance bench's models, which it imports. It is not one of the sign-off bench's twelve runs. ``make scan-bench`` runs it at seed 33 on the base RTL, and with ``+REVISION=B`` and the B stepping's bench package on the B stepping's and the register-file derivative's RTL. CI and the whole sign-off run it.

- After power-up the bench writes ``FB_BASE``, the clear values and the render states of two or three random draws, and reads some registers back.
- Three tiles of random quads are queued before each of the 40 shifts, and at least one of them must be written and checked first. The shift starts 0 to 119 cycles later, at the first cycle where notices wait for their ordinals, the shader holds quads and a quad returned in the last four cycles has not reached the L2, so it is parked or in the blend pipeline.
- ``scan_en`` rises at 2% to 98% of a ``core_clk`` period. From the next edge ``cfg_clk`` follows ``core_clk`` and ``scan_in`` is random at every cycle, while the reset pins and the other inputs keep their values. A shift lasts 64 cycles, and the last one 900, which loads every chain of the netlist.
- ``scan_en`` falls within a cycle, ``cfg_clk`` is divided again, and zero to three edges later both resets are applied for 16 ``core_clk`` edges.
- From the rise of ``scan_en`` until both reset pins are low the models neither step nor judge the pins. From then on the reset timing above is checked. The registers and render states are written again before traffic resumes, since a shift can write the SRAMs of a netlist. Every other check applies to the traffic, and the run ends with two more tiles checked byte for byte.

============================== ====== ====== ============= ===========
RTL at commit 126f4bf          Cycles Tiles  Bytes checked Time
============================== ====== ====== ============= ===========
base                           49,074 42     193,024       11 s
B stepping                     47,892 42     190,464       11 s
register-file derivative       47,892 42     190,464       8 s
============================== ====== ====== ============= ===========

Each run ended with exit status 0 and BENCH PASS in the four-state simulator. Verilator, which the sign-off command uses for benches, also builds the bench, and ran the base run to BENCH PASS in the same 49,074 cycles. On the RTL of commit 85e76b3, whose assertions stayed on in shift, the same base run fails in five of the forty shifts, with ``flight_underflow_0``, ``flight_underflow_1`` or ``credit_overflow`` of a partition's ``part_notice`` in each, and ``credit_range`` and ``part_blend_pipe``'s ``drain_of_busy_buffer`` after two of them. ``make scan-bench-bad`` runs the bench on a copy of the base RTL in which ``tests/cases/scan_check_hold_inert`` ties ``checks_off`` low, and passes only when the run fails with one of the notice checks that ``expected`` names. It fails in the same five shifts. With that copy, seeds 31 to 38 fired in one to five of the forty shifts each, some of them also with ``l2_writer``'s ``response_written`` and ``stage_buffer``'s ``release_full``.

Note that the simulator runs on after a failed assertion and exits with status 1 at the end, so the last line of a failing run can still read BENCH PASS. The targets judge the exit status as well.

Not covered:

- shifts while the block is idle, during a reset or at power-up;
- a shift followed by one reset only, after which the other domain's assertions stay off until its own reset;
- the bench on a netlist, where every scan flop and SRAM holds scan data after a shift.
