Derivative in two rows, routed
==============================

Runs r1 and r2 took the derivative from synthesis to the routed database (``make menorca_pbe_2x2-route``) and through the whole sign-off of ``menorca_pbe_2x2``. Each flow run took about two minutes from the floorplan to the routed database at eight threads, and detailed routing left no violation.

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

Worst paths and their clock skew
--------------------------------

Read in the layout tool's timer on r2's routed database with sign-off's parasitics at the slow corner. Launch and capture are the clock arrivals at the two registers or pins, and skew is capture less launch. A partition's arrival is at its clock pin; its view adds its own tree of 252 to 342 ps inside.

================================================================ ========= ========= ========= ========
Path                                                             Slack     Launch    Capture   Skew
================================================================ ========= ========= ========= ========
``scan_in[24]`` to ``u_part1`` (sign-off's worst setup)          +61.0 ps  port      200 ps
``u_steer.quad_face[2]`` to ``u_part2/quad_control[38]``         +71.4 ps  540.2 ps  200.5 ps  at pin
``u_steer.quad_lane[3]`` to ``u_part3/quad_control[35]``         +121.0 ps 540.3 ps  195.1 ps  at pin
copy 1 to ``u_part2/quad_control``                               +255.1 ps 420.8 ps  200.5 ps  at pin
``ret_valid[1]`` to ``u_steer.rs_mark[3]``                       +86.7 ps  port      474.6 ps
``g_lane[0].u_lane.read_pointer[1]`` to ``u_steer.rs_mark[3]``   +170.4 ps 538.5 ps  474.6 ps  -63.9 ps
================================================================ ========= ========= ========= ========

In release 2.0 the last path was the top's worst, at +11.2 ps, losing about 66 ps to skew. In the derivative ``u_steer.rs_mark[3]`` is still clocked about 64 ps ahead of the lanes, but the steering logic and the lanes stand together in the strip, and the path has 170 ps to spare. The control word into ``u_part2`` is the longest link, as the floorplan's review found, with its decoder beside the staging buffers.
