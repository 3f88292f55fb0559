Top level to global route
=========================

The top ran from synthesis through spare cells, the clock tree and global routing, with the partition's routed views. Global routing did not converge, so detailed routing was not started.

Clock tree
----------

The first tree clocked the ``cfg_clk`` registers at 156 ps and the top's ``core_clk`` registers at up to 499 ps, because the ``core_clk`` tree waits for the partitions' own insertion delay. Paths between the two clocks are timed as synchronous, so hold repair put 5,453 cells on them::

  [INFO CTS-0901]  Latency 157.8 - 499.2 ps, skew 341.4 ps, largest slew at a register 45.6 ps, wire 25319 um
  [INFO CTS-0901]  Latency 155.7 - 158.0 ps, skew 2.3 ps, largest slew at a register 31.1 ps, wire 1023 um
  [INFO RSZ-0032] Inserted 5453 hold buffers.

The flow now puts buffers in series at the root of ``cfg_clk`` until both clocks' registers arrive together::

  clock cfg_clk: 15 step buffers, mean arrival 484.4 against 480.1 of core_clk
  [INFO RSZ-0032] Inserted 2522 hold buffers.

The partition pins are driven at 146 to 180 ps, and the partition's own registers follow about 306 ps later, against 480 ps at the top's registers: about 10 ps apart by the placement estimate (see the clocking note).

Global route
------------

==================================== ============= ============= ==========================
Run                                  Overflow      Above 100%    Tightest place
==================================== ============= ============= ==========================
Strip 55.08 um (the plan)            60,502        5.9% of die   (304, 56), 290%
Strip 70.2 um (trial, not kept)      31,074        4.4% of die   (266, 67), 143%
==================================== ============= ============= ==========================

Lines from the first run::

  M6             2227500        632867           28.41%             5 /  0 / 34185
  Total          9233005       2308825           25.01%            15 / 13 / 60502
  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 290% near (304.4, 55.9) um.

The tightest place lies at the foot of ``u_part2``, over the east render state copy. The copies take 46.8 um of the 55 um strip and block M1 to M4, and ``u_part2``'s shaded quad pins (about 480 of them) stand right above the east copy. The wires from the steering registers, which cannot stand under those pins, converge through the 4 um of rows left above the copy and on M5 to M7, where the long nets across the middle of the die also run. A taller strip halved the overflow and moved the worst place to the partition's corner, but did not remove it.

The top also has 37,541 cells after the tree, against a limit of 24,000. Synthesis gave 20,346. Repair added about 4,600 buffers on the long nets, the spare cells 1,356, and hold repair 2,522.

What follows
------------

- The render state copies should leave the space under the partitions' shaded quad pins. The copies' read data go to the steering registers beside every partition anyway, so the copies can sit under the channels or the drain pins.
- The partitions' own pin order puts all 480 shaded quad pins at the west end of each partition. Spreading them over the width would spread the wires.
- The top's cell count must be restated in the plan, or the long nets repeated with larger buffers.
- Detailed routing, the top's views and its sign-off were not run.
