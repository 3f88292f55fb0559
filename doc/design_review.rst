Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Each reviewer worked concrete cases through the plan and reported only faults that could be shown with a failing case. A second round of cases was worked later against the plan and the requirements. The table keeps each finding once, with the fix that the plan took and the test or run that must cover it. Test names refer to the testbench runs listed in the verification note, and run names to the records in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - One cleared flag per quad: after a drain, a quad that covers only pixel 0 clears the quad's flag, and pixels 1 to 3 show the old tile's color and depth to later tests and to the drain. Killed pixels do the same.
     - serious
     - One cleared flag per pixel and buffer (512 per partition). The drain sets the flags of every pixel it reads and a pixel's write clears its own flag.
     - testbench run ``clear``
   * - 2
     - Credits held by every quad from dispatch to write limit the quads in the shader to the park depth, so a 100-cycle shader gives 4.3 to 8 pixels per clock over 32 to 64 entries.
     - serious
     - Only dependent notices take one of ``PARK_DEPTH - 2`` credits. Independent quads are ready on arrival, so at least two entries are always free or ready.
     - Murphi message model (``ordering``), testbench runs ``workload`` (110-cycle shader, 7.88 pixels per clock) and ``overlap``
   * - 3
     - Two registers at one edge on the return path and a park port that writes on even cycles only put an odd-phase arrival at edge 15.
     - serious
     - One register at the partition boundary, steering beside the partition at edge 2, and a park port shared with reads first. The worst case in the plan's table is edge 13.
     - own latency check, arrivals in both phases at every partition (edge 13 at worst)
   * - 4
     - A registered ``disp_ready`` with a pin register in front of the queues lets four notices land in a full queue when one partition is blocked and pairs go to it.
     - serious
     - ``disp_ready`` falls while any queue has fewer free places than the notices that can still arrive, and the return lanes get matching skid room.
     - testbench run ``blocked``, and an overflow assertion on every queue
   * - 5
     - A lone ``core_rst_n`` in the middle of a burst drops WVALID and loses the response count, so the L2 completes the old burst with the next tile's beats.
     - serious
     - ``core_rst_n`` resets the whole ``core_clk`` interface, neighbours included, as AXI4 requires of both ends of a link. The interface and integration notes say so.
     - testbench run ``l2_reset``, under the bench's AXI4 protocol checks
   * - 6
     - At full rate both one-port render state copies are read every cycle, so a CSR write either waits for shading to stop or corrupts a lane's read.
     - serious
     - The CSR block gathers the 256 bits, the top stops both lanes for one cycle and writes both copies then.
     - testbench runs ``workload`` (two writes in the measured window) and ``pixel_ops``; the write latency is in the top's note
   * - 7
     - Three register ranks of 385 bits per lane, their repeaters and the steering muxes nearly fill the top's cell estimate.
     - serious
     - One rank removed (finding 3). The top's estimate is restated from the first synthesis count.
     - runs/first_synthesis.rst (top restated at about 21,000 cells)
   * - 8
     - About 1,290 long nets cross the cut between ``u_part2`` and ``u_part3`` against 859 M6 tracks in a 55 um strip.
     - serious
     - The long nets run on M6 over the southern part of the partition row and on M7, with repeaters in the strip and the channels. The floorplan note counts tracks at each cut.
     - global route of the top without overflow (runs/top_global_route.rst), the routed top without router markers (runs/top_route.rst) and its SIGNOFF PASS (runs/clean_rebuild.rst)
   * - 9
     - The 46.8 um render state copies set the strip's height, so the top's region cannot reach 53% utilization.
     - serious
     - The top's outline follows from the partition row, the channels and the macro heights. 53% applies to the partitions.
     - floorplan check, which reports both figures
   * - 10
     - A park entry is about 233 bits, so 40 entries come to about 14,700 flops and 64 to about 21,500, not 13,000.
     - serious
     - Flops are derived from the entry width, and the outline is set after ``PARK_DEPTH`` is chosen at the first synthesis.
     - runs/first_synthesis.rst
   * - 11
     - Under full-rate blending the drain waits for a slot without a blend issue, so a finished tile can wait until the next one ends.
     - serious
     - Not taken. Blend reads winning over the drain is the base rule, and the B stepping bounds exactly this wait. The throughput figure is the blend rate over a steady window with no drain pending, and the bench prints the cycles per tile with drains.
     - testbench runs ``workload`` (the drain waits 550 cycles behind blending) and ``drain``
   * - 12
     - Macro pins on a short edge cannot face east or west without a quarter turn.
     - none
     - No change. Every macro has its signal pins on its long west edge, so R0 and MY face them west and east.
     - floorplan check (macro orientation)
   * - 13
     - Pin registers clocked late would miss hold at the fast corner against a zero minimum input delay.
     - none
     - No change. Port delays count from the mean clock arrival at the port registers and the port-skew rule keeps those registers together. Boundary skew between the top and the partitions is held to 30 ps.
     - flat timing at the fast corner

Minor findings of the first round were taken into the plan as they stood: the reason for the three-in-flight limit, the quad position in the return, lane 0 first for a pair to one partition, a 4 KB aligned ``FB_BASE``, clear values and ``FB_BASE`` latched per tile buffer, one port per staging buffer, sticky bits in ``core_clk``, ready outputs forced low at reset, scan ports straight to their chains, 590 ps for unnamed ports, spare clusters with four flops and two XOR2 gates, the staging column's width, and the select stage's not-granted path.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 14
     - The ticket does not say whether a quad holds a credit. A dependent quad that arrives ready after its predecessor's write and an independent quad carry the same ticket, so the write cannot tell which returns a credit, and credits leak or multiply.
     - serious
     - The ticket carries a credit bit on the ``ord_`` and ``ret_`` links and in the park entry. Only a write whose quad has the bit set returns a credit.
     - Murphi message model and its variant without the bit, which finds the leak; testbench runs ``ordering`` (``credit_ticket_mix``) and ``overlap``, which check the credit bit of every ticket
   * - 15
     - ``FB_BASE`` and the clear values are latched per buffer, so a new tile in buffer 0 can overwrite them while the buffer's previous tile still drains or waits in staging for a stalled L2, and its last bursts go to the new frame.
     - serious
     - A tile starts in a buffer only once all four partitions have drained it. The tile's ``FB_BASE`` and index travel with it into its staging slot and stay until its eighth response.
     - testbench runs ``drain`` and ``resets``, which found the values latched at the queue head instead of the pins, now fixed
   * - 16
     - The ``disp_ready`` threshold counted pairs, but one pair can put two notices into one queue, so same-partition pairs overflow a queue with two free places.
     - serious
     - The threshold counts notices, two for every pair that can still arrive.
     - testbench run ``blocked`` (48 notices on quads (0,0), (4,0), (8,0) and (12,0) in same-partition pairs), and an overflow assertion on every queue
   * - 17
     - An asynchronously asserted reset reaches synchronous-reset flops without setup time, so a render state crossing into the running ``core_clk`` domain is written partly cleared, and a ``csr_`` ready forced low by ``core_rst_n`` near a ``cfg_clk`` edge can be seen high by the master and low by the slave.
     - serious
     - Each reset is synchronized for assertion as well as release in its own domain, so all logic enters reset on a clock edge, and the ready outputs follow the synchronized reset, with no path from a reset pin to an output. The ``csr_`` readies are held low by the core reset state sampled in ``cfg_clk``, and the core logic enters reset three edges after its synchronizer, so the readies close first.
     - testbench runs ``rs_reset`` (each reset 0 to 11 cycles into a render state write) and ``resets``
   * - 18
     - The top's static IR drop check has no load for the four partitions, so the top can pass with most of its current missing.
     - serious
     - The top's ``ir`` check takes each partition's power from the partition's own sign-off report as its load (runs/top_grid.rst), and the drops of the two levels sum to 0.92% (runs/clean_rebuild.rst).
     - top-level sign-off run, ir check

Derivative in two rows
----------------------

The plan's section on the derivative had its own review before any layout (D1 and D2). Its floorplan plan was then reviewed again by one reviewer who had no part in it and got the specification and the plan (19 to 22).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A render state copy centred under the south row's only channel stands on the die's middle cut, where about 2,000 nets cross. About 700 of them would climb over the south row and need M7 beside the north row's 842 wires, about 1,550 tracks against 1,090 usable.
     - serious
     - The middle cut stays free. Global routing of the placed top chose between copies at both ends of the strip (611 tracks of overflow, 407 of them in the middle channel) and both copies stacked in the staging column (31). The copies stand in the column, and the strip is 54.0 um.
     - runs/derivative_global_route.rst (x1, x2), the strip heights in the floorplan note, and the control word's worst path at placement and at sign-off (runs/derivative_route.rst)
   * - D2
     - The plan counted M7 over the south row at 60%. With the top's straps, M7 has 1,270 to 1,450 tracks over a partition, 950 to 1,090 after the router's reserve, and the pin order puts 475 pins in the east 49.6 um of the edge.
     - serious
     - The north row's drain (137 nets) runs east along the channel between the rows and its 32 scan ports west along it. The floorplan note counts M7 per 10 um stretch: 673 nets against 985 usable tracks (68%), 114% at most in one stretch, where the wires take M6 sideways.
     - runs/derivative_global_route.rst (overflow over ``u_part0`` and ``u_part1`` in x8) and the routed layout's DRC at sign-off
   * - 19
     - No spare cluster stands beside the top's SRAMs, which the limits ask for, and most of the top's free area lies under the new soft blockages, up to 360 um from any top logic.
     - major
     - A small cluster stands on the pin side of each copy and each staging buffer. The even grid stays over the whole free core, because the spares must be spread over the top's region, and detailed placement may use the blockages.
     - own checks of the derivative (spare area, flops and spread) and the floorplan's spare report (spare_copy0, spare_copy1, spare_staging0, spare_staging1)
   * - 20
     - The tracks at the middle cut credited 1,910 M6 tracks over the south row, which a net of the strip reaches only on M7 over a partition. The copies' buses (2 x 256 read words and 265 write nets) were also not counted.
     - major
     - The cut table counts the strip's own tracks only (1,868 nets against 2,400 usable, 78%). The decoders stand beside the staging buffers, so the copies' buses run in the column's pin channels and never cross the south row.
     - the placed layout's net ends of the copies (median at 260, 68 um) and the global route of x8 and of the routed runs
   * - 21
     - The plan followed the control word to ``u_part3``, but with the copies and decoders at the east end the longest link is to ``u_part2``, about 620 ps of 750 by estimate.
     - minor
     - The link table follows ``u_part2`` and ``u_part3``. With the parasitics of the derivative's whole sign-off, the control word into ``u_part2`` keeps +85.2 ps from the steering registers and +253.4 ps from the copies.
     - runs/derivative_route.rst (r3)
   * - 22
     - The strip height was not derived again with the soft blockages, and 48.6 um had the most overflow of the measured points.
     - minor
     - Strips of 48.6, 54.0, 59.4 and 64.8 um were placed and routed globally with the blockages. 54.0 um had 30 tracks of overflow and +115 ps at placement, and is kept.
     - the strip table in the floorplan note
