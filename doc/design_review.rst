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
