Derivative in two rows, routed
==============================

Runs r1 to r3 took the derivative from synthesis to the routed database (``make menorca_pbe_2x2-route``) and through the whole sign-off of ``menorca_pbe_2x2``. Each flow run took about two minutes from the floorplan to the routed database at eight threads, and detailed routing left no violation.

r1: strip of 48.6 um
--------------------

The first routed derivative (commit 08c71f2, strip 48.6 um) passed every check of its whole sign-off that finished, but for hold at the fast corner in both modes::

  FAIL  slack        34 of 36 items passed, 420 s
        fail hold/func/FF: -0.005622 ns (at least 0), u_csr.fb_base[14]$_DFFE_PP_/QN to u_dispatch.pin_pair[76]$_DFF_P_/D; 16 of 21124 endpoints miss, by 0.0539 ns in all

All 16 ends are registers of the dispatch pin stage behind its clock gate, launched from ``cfg_clk`` registers of the CSR block. The flow's own timing of the same database read this path at +8.0 ps. Both read the launch at 277 to 278 ps, but sign-off's extraction put the capture, at the end of the gated branch, 14 ps later (332.4 against 318.4 ps). The flow's hold margin of 6 ps covers the 5 ps that sign-off read the base worse, not this branch. The run was stopped during DRC and the mutants, once r2 was routed.

r2: strip of 54.0 um
--------------------

r2 (commit 7a7600c) takes the floorplan review's fixes, a 54.0 um strip and a spare cluster beside each copy and staging buffer, and holds the derivative's hold repair to 16 ps after detailed routing. Sign-off's slack check on it::

  PASS  slack        36 of 36 items passed, 339 s
  figures: period_ns=1.111 setup_slack_ns=0.060997 hold_slack_ns=0.004167

The worst hold end is again a dispatch pin register behind the gate, from ``u_csr.clear_depth_stencil[8]`` (+4.2 ps at FF). The 16 ps margin added 677 hold cells and 427 input delay cells against the base (runs/cells_menorca_pbe_2x2.txt).

r3: the channel between the rows
--------------------------------

The first whole ``--record`` run of r2 in the main build, with the B partition's whole run beside it, failed one check::

  FAIL  ir           0 of 2 items passed, 835 s
        fail drop/VDD: 2.3636 % (at most 1), 16.5 mV at u_part2 (69.36, 327.931)
        fail drop/VSS: 2.6939 % (at most 1), 18.9 mV at u_part2 (69.168, 327.918)

Both worst nodes are the middles of the north partitions (``u_part3`` read 0.6845 V against 0.6835 V at ``u_part2``), while the south row's stayed above 0.695 V. The analysis feeds each partition's power at one point on the row through its middle, and the current rises from there through the partition's M5 straps to the top's nearest M6 pair. The M6 pairs repeat every 10.8 um from the core's origin. The south row's middle (142.70 um) lies 0.2 um from a pair, as the base's does, but with a 10 um channel the north row's middle (327.93 um) lay 1.85 um from the nearest one. The grid itself was whole: both rows had 352 vias from M5 to M6 under each partition, and 688 to 731 from M6 to M7. The earlier runs that passed ``ir`` at 0.61% had no B partition report beside them, and so no partition load.

r3 (commit 56e03db) sets the channel between the rows to 8.37 um (31 rows), so that the rows stand 183.6 um apart, 17 pitches of M6, and both middles lie 0.2 um from a pair. The die becomes 310.39 x 414.99 um (128,810 um2).

Worst paths and their clock skew
--------------------------------

Read in the layout tool's timer on r3's routed database with the parasitics of its whole sign-off at the slow corner. Launch and capture are the clock arrivals at the two registers or pins, and skew is capture less launch. A partition's arrival is at its clock pin; its view adds its own tree of 252 to 342 ps inside. An SRAM is clocked ahead of its registers on purpose (clocking note).

================================================================== ========= ========= ========= ========
Path                                                               Slack     Launch    Capture   Skew
================================================================== ========= ========= ========= ========
``u_stage.g_buffer[0].u_buffer.count[1]`` to a staging buffer      +54.2 ps  495.9 ps  351.6 ps  -144.3 ps
``u_tiles.index_latched[16]`` to ``u_tiles.tile_address[38]``      +64.1 ps  492.4 ps  430.4 ps  -62.0 ps
``ret_valid[1]`` to ``u_steer.rs_mark[3]``                         +64.7 ps  port      429.9 ps
``u_steer.quad_lane[2]`` to ``u_part2`` (control word)             +85.2 ps  496.9 ps  180.7 ps  at pin
``u_steer.quad_lane[3]`` to ``u_part3`` (control word)             +125.7 ps 498.3 ps  183.5 ps  at pin
copy 0 to ``u_part2`` (control word)                               +253.4 ps 414.7 ps  180.7 ps  at pin
``g_lane[0].u_lane.read_pointer[1]`` to ``u_steer.rs_mark[3]``     +150.9 ps 491.6 ps  429.9 ps  -61.7 ps
================================================================== ========= ========= ========= ========

In release 2.0 the last path was the top's worst, at +11.2 ps, losing about 66 ps to skew. In the derivative ``u_steer.rs_mark[3]`` and the tile sequencer's address registers are still clocked about 62 ps ahead of their launching registers, but the steering logic and the lanes stand together in the strip, and these paths keep 64 to 151 ps. The control word into ``u_part2`` is the longest link to a partition, as the floorplan's review found, with its decoder beside the staging buffers.

Whole sign-off of r3
--------------------

``signoff run signoff/menorca_pbe_2x2.toml -j 8 --record`` in the main build, after the whole run of ``pbe_part_b``, in 2,038 s::

  SIGNOFF PASS menorca_pbe_2x2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... die_area_um2=1.2881e+05 ... cell_area_um2=5602.9 wire_length_um=9.4443e+05 power_mw=206.56 period_ns=1.111 setup_slack_ns=0.064216 hold_slack_ns=0.010675 ...

Its 20 figures stand in runs/signoff.csv. The IR drop is 0.63% on VDD and 0.68% on VSS, and each partition counts with the 42.56 mW of the B partition's own run. The own checks on r3 all pass (doc/own_checks.rst).

Base and B stepping unchanged
-----------------------------

The floorplan, pin and settings changes that the derivative brought were rebuilt for the base and the B stepping from the partition's floorplan on, and compared with release 2.0's build (commit 4ce667a):

================================================ =============================================
Product                                          Against release 2.0
================================================ =============================================
``pbe_part/final.def``                           byte for byte the same
``menorca_pbe/final.def``                        byte for byte the same
``pbe_part_b/final.def``                         byte for byte the same
``menorca_pbe_b/final.def``                      byte for byte the same
``pbe_part_b/pbe_part.lef`` and the three views  byte for byte the same
``pbe_part_b/final.gds``                         the same once the stream's date records are blanked
================================================ =============================================

The derivative reads exactly these B partition views and GDS, by the configuration's ``[[macro]]`` entry and ``LIBS_menorca_pbe_2x2``.

Runs that did not finish
------------------------

- A whole sign-off of r2 with ``--record`` in a second build folder ended SIGNOFF FAIL on ``levels`` alone, because that folder held no sign-off run of ``pbe_part_b``. Its figures were not kept.
- A whole ``--record`` run of r2 in the main build, started two minutes after the whole run of ``pbe_part_b``, ended SIGNOFF FAIL on ``levels`` alone: the B partition's run had not written its report when the derivative's run looked for it. Without it the derivative's power left out the partitions (35.8 mW). ``--only levels`` passed once the B partition's run had ended. Its figures were discarded.
- The next ``--record`` run, at 10 jobs beside CI, was stopped after 4.5 minutes by the kernel's out-of-memory killer, which took a synthesis job of 11 GB. Runs since then go one at a time at 8 jobs.
