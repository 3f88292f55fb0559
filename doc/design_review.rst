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

Derivative with register-file park stores
-----------------------------------------

The derivative's plan section and its floorplan derivation were reviewed by one reviewer who had no part in them and got the specification, the plan, the floorplan and interface notes, the kit's views of the three macros involved, the wrapper's patch and the limits. The reviewer worked each case by hand from the RTL, the views and the reports of the first layouts, and ran no tool. No serious fault was found. The plan's own review findings of the specification (R1 to R3) are answered after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The park read path was the first routed partition's worst setup path, +37.2 ps from the file of pixel 3 to the pipeline's source register, with the file's clock to output at 239.8 ps (218 ps and the 10% derate). A file 27% slower than its typical view breaks it, and the kit's cells slow by 42 to 60% from typical to slow. At placement it was the 50th of the 200 worst ends (+74.0 ps), not outside them as the plan said.
     - major
     - We clocked the files 100 and 150 ps ahead of the mean register instead of 60 ps. The read path rose to +112 ps, but the files' clock buffers, climbing to the root, loaded the tree's upper levels and raised the partition's mean register latency by 41 and 57 ps, which made every partition output later and failed the top's chain ends from ``u_part3`` by 23 ps in the flow. The lead stays 60 ps. In the kept layout the read path has +95.2 ps in the flow (+95 ps to +170 ps over the four files), so a file whose clock to output at the slow corner stays within about 330 ps meets it. The plan gives that budget and the correction of the placement figure.
     - ``runs/derivative_rf.rst`` (p1 to p6, the read path by file) and sign-off setup of ``pbe_part_rf``
   * - F2
     - The 10% derate on the files is a cell-delay derate, so it scales the clock to output but not the 50 ps setup and hold at their inputs.
     - minor
     - The plan states that the margins are used as the view gives them, as for the SRAMs of the base. The SDC is shared with the released base, whose layouts must not move. The worst hold end at the files' inputs has +39.8 ps in the kept layout.
     - sign-off hold of ``pbe_part_rf`` and the read path table in ``runs/derivative_rf.rst``
   * - F3
     - The derivative's section gave edge 14 as the worst return-to-write edge. The plan's table and a walk of the arbiter give 13: a park read at edge 4 moves the write to edge 5, the issue to edge 7 and the bank write to edge 13.
     - minor
     - The section says edge 13 at worst against the bound of 14, and the check keeps 14.
     - own latency check on the derivative's RTL: edge 13 of 14 over 80 cases, with the busy port met in the phase in which it occurs
   * - F4
     - The requirements price macros at 1.2 mW for a 128x64 file and 2.5 mW for a larger macro, and give no figure for a 64x64 file, while the integration note credited the 1.2 mW to the specification.
     - minor
     - The plan states that the limits take 1.2 mW, the figure of the smallest macro named, and that the kit's views give the file the bank's energy an access and its leakage. The integration note says the same. Priced at 2.5 mW the partition's macro load would be 14.8 mW, and scaled from the partition's 0.65% drop the verdict would not change.
     - ``ir`` of ``pbe_part_rf`` and the own IR sum of both levels
   * - F5
     - CI had no early run of the derivative, the floorplan check had no target for it, and the IR sum, the views' corner check and the run record were missing.
     - major
     - CI runs ``ci-early-pbe_part_rf`` and ``ci-early-menorca_pbe_rf`` on synthesized netlists. ``check-floorplan-pbe_part_rf`` holds the files to MY on the west edge and the banks to R0 on the east edge, with a bad case that turns and moves two files. The own checks run on both levels, with their bad cases, and ``runs/derivative_rf.rst`` records the runs.
     - CI's steps and ``make own`` with the derivative's keys
   * - F6
     - Two joints of the file column were 0.992 um, because the placer moves each file onto an M4 track after the script has stepped the column by the halo.
     - minor
     - Each file now starts half an M4 track above the placed top of the one below and its halo, so the placer's move keeps the whole halo. The joints are 1.040 um.
     - ``check-floorplan-pbe_part_rf`` and the floorplan log of the kept layout
   * - F7
     - The top's limit of 132,400 um2 holds for a partition at its own limit only when the partition's core is at least 1.5 high to 1 wide. A partition of 19,700 um2 at 1.495 would give a top of 132,407 um2.
     - minor
     - The floorplan script rounds the height up after the width, so its partitions are never flatter than 1.5. The floorplan note states the assumption.
     - ``goals`` of both whole sign-offs and the floorplan check
   * - F8
     - The plan gave a timing reason for having no scan inside the file, where the reason is that scan treats the files as black boxes, as it did the SRAM.
     - minor
     - The plan says so, and that the specification asks for no memory test.
     - own scan shift check of ``pbe_part_rf``
   * - F9
     - The wrapper began with a list of its rules, which the plan already gives.
     - minor
     - The wrapper begins with one sentence and keeps one comment at the read-wins term.
     - reading of ``rf/park_ram_rtl.patch``

Findings of the specification's review of the derivative:

- R1 (the two die limits). The floorplan note derives both outlines: a partition die of 113.89 x 169.83 um (19,341 um2 against 19,700) and a top die of 551.18 x 236.79 um (130,513 um2 against 132,400). Covered by ``goals`` in the whole sign-off runs of ``pbe_part_rf`` and ``menorca_pbe_rf`` (``runs/derivative_rf.rst``).
- R2 (the bound stated as 13 edges). The bound stays 14 edges with the one-cycle wait for the park port. Covered by the own latency check on the derivative's RTL, which measured edge 13 at worst over 80 cases and holds the limit at 14.
- R3 (the column's height with its halos). The floorplan note derives the column from the script's halo: 112 um of files, 115.1 um with the three joints and 117.1 um with the halos at both ends, ending 18.3 um below the core's top above the 33.24 um band. Covered by ``check-floorplan-pbe_part_rf`` (keep-outs and orientations) and the placed layout picture.
