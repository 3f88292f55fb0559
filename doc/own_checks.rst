Own checks
==========

Sign-off judges timing, layout and function at each level, but several of the specification's targets fall outside it: the return-to-write bound, scan shifting, unknown outputs after reset, the SLVT share, spare cells, channel widths, pin order, timing across the hierarchy and the IR drop of both levels together. One more guards the flow itself against timing views whose corners are mixed. We cover these with short scripts in ``checks/own/``, one make target each in ``mk/own.mk``, and the B stepping's spare-gate count and XOR in ``mk/eco.mk`` and ``mk/xor.mk``.

The derivative in two rows, ``menorca_pbe_2x2``, is a configuration of the top, so every check of a top runs on it too, under keys that end in ``_menorca_pbe_2x2``. Its top is the B stepping's patched RTL in ``build/b/rtl`` and its partitions are the B partition, whose netlist, parasitics and sign-off report stand in for the base partition's. The sections below give what differs for it, and its section at the end gives its figures.

``make own`` runs them all and ``make own-bad`` runs every bad case. Each check prints its figures and one ``PASS`` or ``FAIL`` line per item, and its normal run writes that line to ``build/own/results.txt`` under the item's key. A check that cannot run, because a file is missing, a tool stops or no verdict line is printed, records a failure. Each bad case keeps its input under ``tests/cases/own_*`` and passes only when the check fails on it with the expected line.

Simulations run in the simulator named in ``tools/``, in four states with every register starting unknown. Netlists use the kit's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` without their timing. The kit models only RVT cells, so the build makes copies of them under the LVT and SLVT names in ``build/own/cells``. The SRAMs use the project's own models in ``models/``.

Return-to-write latency
-----------------------

``make own-latency`` simulates the top's RTL with ``checks/own/return_latency_tb.sv``. After both resets the harness writes draw 0 (all four color channels written, no test, no blending) through the register port. For each case the core is reset again, so the block is idle, a notice is sent for quad ``(p, 0)`` of partition ``p`` and its ordinals are collected, and the shaded quad is then returned on one lane. The harness probes the tile banks' write pins inside the partition and counts edges as the plan's return-to-write table does: the transfer at the pins is edge 1.

Every lane sends to every partition, the farthest included, at two consecutive cycles, so that the return meets both phases of the partition's slot. In the other cases an earlier quad of the same partition is returned 1 to 4 cycles ahead, which puts that quad's park read at edge 4 of the quad under test for some of them. Each case is classed by whether the park port was read at edge 4. The check fails when any bank write comes after edge 14, when a quad is not written within 60 cycles, or when a lane and partition never met the port free in both slot phases and busy at least once.

The harness turns the design's assertions off until the first reset has reached every register, since every register starts unknown.

The bad case (``tests/cases/own_latency_slow_bank``) replaces the tile bank wrapper with one whose writes reach the macro two edges late, and the check fails at edge 15.

For the derivative, ``make own-latency-menorca_pbe_2x2`` runs the same harness on the patched RTL. Its bad case puts the same slow bank into the patched RTL (``make own-latency-menorca_pbe_2x2-bad``).

Not checked: timing of the return path, and latency under contention.

Scan shift
----------

``make own-scan`` shifts a random pattern through every chain of both levels on the latest stitched netlist, which is the routed ``final.v`` once it is newer than ``6_scan_stitch.v``. The top runs with the partition's netlist inside each ``u_partN``. ``checks/own/scan_shift.py`` follows each chain back from its ``scan_out`` bit through scan flops, buffers, inverters and the partitions, and writes the testbench. Both clocks come from one source, the resets are released and ``scan_en`` is high. Each chain's length is taken from the flow's ``scan_chains.txt``, and every chain must give 64 bits at ``scan_out`` exactly that many edges after they entered at ``scan_in``. Every scan flop of the level must lie on a chain, and each chain must hold as many flops as the list gives. Every flop inverts, because the kit's scan flops have only ``QN``, and so does every inverter found along the chain, so the expected polarity is the parity of both.

The derivative's chains run through the B partition's routed netlist inside each ``u_partN``. The B stepping adds no flop and reconnects no scan input, so the partition's chain list is that of the base, and the check confirms it, since every partition chain must hold exactly the listed count.

The bad case (``tests/cases/own_scan_broken``) copies the partition's netlist with the scan input of the 100th flop of chain 3 taken from the 98th. The chain then fails in simulation, and the skipped flop is on no chain.

Not checked: capture, the scan enable's timing, and chains in any stage after the one simulated.

Four-state reset
----------------

``make own-reset-x`` runs three simulations: the top's RTL, the partition's synthesized netlist, and the top's synthesized netlist with the partition's inside. All inputs are held at 0 with both resets low from the start, ``core_rst_n`` for 16 ``core_clk`` edges and ``cfg_rst_n`` for 8 ``cfg_clk`` edges (the partition's ``part_rst_n`` for 16 edges), the minimum lengths of the interface note. For 64 ``core_clk`` cycles after the release, none of these outputs may be unknown:

=============== ===============================================================================
Level           Outputs
=============== ===============================================================================
``menorca_pbe`` ``disp_ready``, ``ord_valid``, ``ret_ready``, ``l2_awvalid``, ``l2_wvalid``, ``l2_bready``, ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``, ``csr_rvalid``
``pbe_part``    ``note_free``, ``ord_valid``, ``quad_free``, ``drain_valid``, ``buf_drained``, ``park_full``
=============== ===============================================================================

The derivative runs a fourth simulation, ``menorca_pbe_2x2_netlist``, on its routed netlist with the B partition's routed netlist inside, since those are the netlists that it hands off.

The bad case (``tests/cases/own_reset_x_dead_sync``) uses a reset synchronizer whose input is tied off, so that no register is reset, and ten outputs of the top stay unknown. For the derivative, ``tie_netlist.py`` in the same folder feeds both synchronizers' first stages of its routed netlist a constant high, and twelve outputs stay unknown (``make own-reset-x-menorca_pbe_2x2-bad``).

Not checked: outputs while the reset is still low, payload outputs, and the routed netlists of the base.

Physical targets
----------------

``make own-physical`` reads each level's latest DEF (``final.def`` once it is newer than ``7_detail_place.def``) in OpenROAD with the kit's LEFs and runs ``checks/own/physical.tcl``. Fillers and taps are not counted as cells.

=================== =========== ==========================================================================
Item                Level       Rule
=================== =========== ==========================================================================
``slvt_share``      all         SLVT cells (``*_SL``) at most 32% of all cells
``spare_area``      all         cells named ``spare_*`` at least 3% of the area of the other cells
``spare_flops``     all         every spare flop has its clock and scan input driven, not tied
``spare_spread``    all         every tile of two pitches that is at least half free core holds a cluster
``spare_banks``     partition   a spare cluster within 10 um of each tile bank
``spare_srams``     derivative  a spare cluster within 10 um of each of the top's SRAMs
``channels``        tops        partitions in rows and columns, neighbours 0 to 12 um apart, level in a row and in line in a column
``pin_order``       tops        every pin of the shader core's and L2 slice's maps on the south edge, in map order from west to east, and every ``csr_*`` pin on the west edge
``outline``         derivative  the die's longer side at most 1.5 times its shorter side, and its area at most the ``die_area_um2`` goal of its limits file
=================== =========== ==========================================================================

Partitions share a row when their heights overlap and a column when their widths overlap. Every row must hold as many partitions as every other, so the base's one row of four and the derivative's two rows of two are both judged, each channel between neighbours in a row and in a column. The area limit is read from ``signoff/menorca_pbe_2x2.limits.toml``, and a limits file without that goal stops the check. The 1.5:1 ratio is not in the limits file and stands in the script.

A cluster is the set of spares that share their second name field (``spare_grid12_*``), taken at its centre. The pitch is the side of the free core's share of one cluster, counting at least the clusters that a 3% spare area needs at the present cluster size. On an even grid every tile of two pitches holds about four clusters, so an empty tile marks a hole. Tiles whose free core covers less than half a tile, at the core edge and in the 10 um channels between partitions, are not judged.

The bad case (``tests/cases/own_physical_bad``) copies the top's DEF with all but five spare clusters renamed, one spare flop unclocked, two cells in five swapped to SLVT, ``u_part1`` moved 5 um east and the pins of ``disp_valid[0]`` and ``disp_valid[1]`` swapped. Every item of the top fails.

The derivative's bad case (``tests/cases/own_physical_2x2_bad``, ``make own-physical-menorca_pbe_2x2-bad``) copies its DEF with the die stretched north to 1.6 times its width (154,149 um2), ``u_part2`` moved 5 um north, ``csr_awvalid`` moved 50 um off the west edge and every spare cluster with a cell within 30 um of an SRAM renamed. ``spare_srams``, ``channels``, ``pin_order`` and ``outline`` must all fail.

``make check-floorplan-menorca_pbe_2x2`` holds the derivative's placed design to the top's floorplan and scan targets. It is run by hand and not by CI.

Not checked: the spare cell mix of each cluster, the large clusters beside the arbiter and the register block, and the partition's pin order, which no map gives.

Flat timing
-----------

``make own-flat-timing`` runs ``checks/own/flat_timing.tcl`` in the layout tool, one session per mode. It reads both levels' routed netlists (``final.v``), links ``menorca_pbe``, reads the top's ``final.spef`` and the partition's ``final.spef`` under each of ``u_part0`` to ``u_part3`` at the slow and fast corners, and times the top's SDC of the mode with propagated clocks. The tile banks take their 10% derate here, since the top's SDC does not name them. It also prints the worst hold slack through the partitions' input pins and through their output pins at each corner, which is where the partition's minimum input delay stands for the top's registers and repeaters. The check fails when any file is missing, when no hold path crosses the partitions' pins, or when any setup or hold slack, those at the pins included, is negative, and prints the failing paths.

The top's SDC takes its port budgets from the sign-off command's ``at_mean_arrival``, which in a flat session would average over every register, the partitions' included. The top's sign-off reads the partitions as macros, so its mean is that of the top's own registers. Flat timing therefore reads a copy of the mode's SDC, written beside the log, in which ``at_mean_arrival`` is replaced by ``top_mean_arrival`` from ``checks/own/clock_reference.tcl`` and the line that sources the sign-off procedures is left out. Our procedure takes each register that the clock's rising edge reaches upright, macros and cells that drive a clock left out, at the midpoint of its early and late arrival at each corner. It leaves out the registers under ``u_part0`` to ``u_part3``, averages the rest at each corner and picks the register whose largest distance from the mean over the corners is smallest, the first name on a tie. Any other use of the sign-off procedures in the SDC fails the check. Each run prints a ``reference`` line per clock with the chosen register and mean, and those of the same rule over every register, and a ``ports`` line with the worst setup and hold slack from the inputs and to the outputs.

The bad cases (``tests/cases/own_flat_timing``) name a parasitics file that does not exist, time the routed partition alone under a 300 ps clock, which misses setup by 0.73 ns, and read an SDC that takes ``mean_clock_arrival`` as a number.

For the derivative, ``make own-flat-timing-menorca_pbe_2x2`` reads its routed netlist and SPEF with the B partition's under each instance.

.. list-table::
   :header-rows: 1
   :widths: 14 38 24 24

   * - Layout
     - ``core_clk`` reference register
     - Mean over the top's registers, slow / fast
     - Mean over every register (before), slow / fast
   * - ``menorca_pbe``
     - ``g_lane[0].u_lane.g_entry[1].stored[370]``
     - 464.4 / 278.1 ps, 8,463 registers
     - 456.4 / 279.8 ps, 63,803 registers, reference in ``u_part2``
   * - derivative
     - ``g_lane[1].u_lane.g_entry[0].stored[114]``
     - 493.1 / 302.1 ps, 8,467 registers
     - 470.6 / 294.6 ps, 63,807 registers, reference in ``u_part3``

The new means equal the ``core_clk`` means of the hand-off SDCs, which the layout tool takes with the partitions as macros. ``cfg_clk`` reaches no partition, so its reference is the same under both rules (474.3 / 292.4 ps at the base, 504.0 / 305.6 ps at the derivative). The worst slacks of both layouts are on paths inside the design and do not move. The worst port paths in ``func`` move by up to 30 ps:

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Layout
     - Corner
     - Inputs, setup / hold, before and now (ps)
     - Outputs, setup / hold, before and now (ps)
   * - ``menorca_pbe``
     - slow
     - +42.8 / +55.5, +36.0 / +64.8
     - +7.1 / +45.5, +16.5 / +38.8
   * - ``menorca_pbe``
     - fast
     - +197.1 / +23.5, +199.9 / +23.0
     - +155.2 / +6.4, +143.7 / +9.2
   * - derivative
     - slow
     - +96.4 / +49.1, +74.2 / +71.9
     - +31.9 / +56.0, +61.5 / +49.5
   * - derivative
     - fast
     - +277.9 / +18.2, +271.1 / +26.5
     - +235.8 / +13.9, +248.6 / +17.3

Not checked: the typical corner, and clock skew across the boundary as a figure of its own.

IR drop over both levels
------------------------

``make own-ir-drop`` reads ``ir_drop_pct`` from the sign-off reports of both levels (``build/signoff/pbe_part/report.json`` and ``build/signoff/menorca_pbe/report.json``) and adds them per rail. Where a report gives no value per rail, its worst rail stands for both. The sum must be at most 2.5%. A missing report or figure fails.

For the derivative, ``make own-ir-drop-menorca_pbe_2x2`` adds its own report to the B partition's (``build/signoff/pbe_part_b/report.json``), under the key ``ir_drop_sum_menorca_pbe_2x2``.

The bad cases (``tests/cases/own_ir_drop``) are two reports whose ground drops add up to 2.70%, and a missing report.

Not checked: where the two levels' worst points lie, which the sum takes as coinciding.

Timing views by corner
----------------------

Each level's Liberty views are written one corner a session (``flow/abstract.tcl``), since a session with several corners loaded can put the slow corner's figures into the fast view, which would hide hold misses at the level that reads it. ``make own-view-corners`` (``checks/own/view_corners.py``) reads the slow, typical and fast views of ``pbe_part``, ``pbe_part_b``, ``menorca_pbe``, ``menorca_pbe_b`` and ``menorca_pbe_2x2``. For each output pin's arcs of one kind from one related pin (clock to output, input to output, the clock tree's insertion delay) and for the clock's minimum period, it takes the smallest entry of each table, and compares the least and the greatest of these over the pin's arcs. Each must fall strictly from slow to typical to fast, and all three views must hold the same arcs. A file, table or group that cannot be read fails the check.

A one-off session on the base partition's routed database with the slow and the fast corner loaded, writing the fast view with ``write_timing_model -corner fast``, gave a view that equals the one-corner view but for the minimum period, which kept the slow corner's 1,085.9 ps against 647.7 ps. The check fails that view on the two minimum-period arcs. Clock-to-output figures were not mixed in that session.

The bad cases (``make own-view-corners-bad``) give the partition's slow view as its fast one, and all 374 arcs fail, and a fast view cut off after 100,000 bytes, which fails as unreadable.

Not checked: setup and hold constraints of the views, which need not fall with the corner, pin capacitances, and how closely the views agree with flat timing, which no check compares.

Spare gates of the B stepping
-----------------------------

``make eco-gates`` runs ``checks/own/eco_gates.py`` at each level on the B stepping's routed netlist and DEF against the base's. An instance that is added, removed, moved or resized fails, as does any instance outside the spares whose pins were reconnected, unless only its output was left open (a base driver released to a spare). The check counts the spares whose connections changed, which must be at most 30 and more than none, and at the top it also compares the partition abstract's pins with the base's. ``make eco-check`` runs it with the two equivalence proofs of each level.

The bad case (``tests/cases/eco_gates_bad``, ``make eco-gates-bad``) is a made-up change on a small netlist that reconnects a gate which is no spare, uses 31 spares and moves a cell. The check must fail and name all three.

Not checked: the spares' distance from the logic that they join, which the ECO scripts choose by query.

Layers below M1
---------------

``make xor-pbe_part`` and ``make xor-menorca_pbe`` run ``checks/own/xor_base.py`` in KLayout on the base and B stepping GDS of a level, the top with its partitions merged in. Every datatype of each layer below M1 is compared, V0 included, together with the cell boundaries, and the check passes only when every XOR is empty. A missing file, a partition held without its layout or a layer that the script does not classify fails.

The bad case (``tests/cases/xor_moved_cell``, ``make xor-bad``) moves one flop of the blend pipeline by one placement site east, in the partition and inside the top's partition cells, and names a revised file that does not exist. Each XOR must fail with shapes on V0 among others.

Not checked: the metal layers, which the B stepping changes by design.

Routed netlist equivalence
--------------------------

``make equiv-routed`` proves the routed netlist (``final.v``) of each level against the level's RTL, and ``make signoff`` runs it as one of its steps. Each proof is a single step, guided by the stages that synthesis wrote, and is not a chain through an intermediate netlist. The rules are those of the stitched partition's proof in CI:

- ``scan_en`` is held at 0, and ``scan_out`` is taken off the reference and off a copy of the netlist.
- Registers need not pair one to one, so the unconnected spare flops are allowed.
- SRAMs are compared at their pins. At the top, so are the four partitions, which the partition's own proof covers.
- At the top, with ``core_clk`` and ``cfg_clk``, glitches and transfers between the clocks are not judged.

A proof passes only when the equivalence tool says equivalent and its report leaves no compare point open. No answer, a time-out, a crash or a missing report fails. The proof is redone when the content of the finish stage, the RTL, the partition's views or the proof scripts changes. ``make equiv-routed-pbe_part``, ``make equiv-routed-menorca_pbe`` and ``make equiv-routed-menorca_pbe_2x2`` run one level each. The derivative's proof takes its top module, ``menorca_pbe``, against the patched RTL with the stages of its own synthesis.

The bad case (``tests/cases/equiv_routed_bad``, ``make equiv-routed-bad``) writes a copy of the routed partition in which the XOR gate that loads ``u_blend.u_pipe.destination_biased[4]`` is an XNOR. The target passes only when the proof finds the difference. It also proves the base top's routed netlist, which lacks ``PARK_FULL_SEEN``, against the derivative's patched RTL, which must fail in the same way.

On the layouts of release 1.1 the partition's proof decided all 1,509 compare points of the RTL in 11.3 s and the top's all 4,009 in 5.2 s, on four threads (``runs/routed_equivalence.rst``). On those of release 2.0 both decided the same counts of points.

Not checked: scan mode, which the scan shift check covers, and timing.

Cell account
------------

``make cell-account`` runs ``checks/own/cell_account.py`` on each level's routed ``final.def`` and writes ``runs/cells_pbe_part.txt`` and ``runs/cells_menorca_pbe.txt``, each a table of cells, area and shares by class. The script reads the DEF's ``COMPONENTS`` section and takes the masters' sizes from the kit's cell LEFs, the SRAM LEFs and the partition's abstract. ``make cell-account-def DEF=file OUT=file`` accounts any other DEF, such as a copy of an earlier run kept under ``build/``.

Each instance is classed by its leaf name (after the last ``/``, which only the kept arbiter's cells carry) and its master together:

================ ============================================= ============================================= ==========================================
Class            Name                                          Master                                        Made by
================ ============================================= ============================================= ==========================================
logic            ``_N_``                                       any combinational cell                        synthesis
flops            holds ``$_`` (``stored[5]$_DFF_P_``)          ``SDFH*``, ``DFFHQN*``                        synthesis and the scan swap
clock gates      ``*.u_icg``                                   ``ICG*``                                      the RTL's clock gate wrapper
clock tree       ``clkbuf_*``                                  ``BUF*``, ``INV*``, ``CKINVDC*``              the tree builder, with ``clkbuf_macro_N`` for the SRAMs and ``clkbuf_step_cfg_clkN`` for the step buffers
hold             ``holdN``                                     ``HB*``, ``BUF*``                             hold repair
delay cells      ``input_delayN``                              ``HB*``, ``BUF*``                             the flow's input delay cells
rebuffer         ``rebufferN``                                 ``BUF*``, ``INV*``, ``CKINVDC*``, ``HB*``     timing repair
load             ``load_slewN``, ``max_lengthN``               ``BUF*``, ``INV*``, ``CKINVDC*``, ``HB*``     slew and wire length repair
other repair     ``remapN``                                    any combinational cell                        timing repair
port buffers     ``port_bufferN``, ``scan_out_buffer_N``       ``BUF*``                                      the flow's port pass and scan stitching
spares           ``spare_<cluster>_*``                         any cell, flops and ties included             spare clusters and their top-up
ties             ending in ``_N`` or ``_N_``, not ``spare_*``  ``TIEHI*``, ``TIELO*``                        synthesis and tie repair
macros           ``*.u_macro``, ``u_partN``                    SRAMs, ``pbe_part``                           RTL
fillers          ``FILLER_N_N``                                ``FILLER*``                                   filler placement
taps             ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``     ``TAPCELL*``                                  tap insertion
================ ============================================= ============================================= ==========================================

Both patterns must match in full, and every instance must match exactly one rule. An instance that matches none or several, a section whose count differs from the ``COMPONENTS`` line, a missing section, an unplaced instance or a master without a LEF size stops the script with an error and no table. Placed cells are those of the first twelve classes, and macros, fillers and taps are counted apart.

Some rules are wider than their names suggest:

- Repair after the clock tree can give a rebuffer a hold cell's master, since hold cells are allowed from then on. The top holds 18 such rebuffers.
- Tie repair names each copy of a tie after the load it serves, so the 255 ties on the partition's tile bank pins are named ``u_macro_N`` after the banks.
- A delay cell is sized into a buffer where slew repair after detailed routing turned it into one, and a slew repeater can carry a hold cell's master.
- ``remapN`` cells are gates that timing repair rebuilt. They carry logic but are counted apart from synthesis's gates.

Neither layout holds ``split``, ``clone``, ``input``, ``output`` or ``clkload`` instances, so no rule names them. A run that adds such cells stops the account until a rule is added.

The bad cases (``tests/cases/cell_account_bad``, ``make cell-account-bad``) are two small DEFs. One holds an instance under an unknown name (``debug_probe0``) and a hold cell name on a NAND2 master (``hold7``), and the other declares seven components and lists six. The script must fail on each with the expected message.

The account of each release's routed layouts is kept in ``runs/cells_*.txt``, and the README compares the latest two releases by class.

Results
-------

This is the one table of the own checks' figures. It holds those of the latest release run, ``make signoff`` of release 2.0 at commit 4ce667a (``runs/release_2_0.rst``), which runs ``make own``, ``make equiv-routed``, ``make eco-check`` and both XORs. Every bad case failed as expected in the same clone, the XOR's after its case was mended (``runs/release_2_0.rst``). The README and the run records point here for these figures.

=================================== ====== ==========================================================================
Key                                 Result Figure
=================================== ====== ==========================================================================
``return_to_write``                 PASS   bank write at edge 13 at worst over 80 cases
``scan_shift_pbe_part``             PASS   16 chains shift on ``final.v``
``scan_shift_menorca_pbe``          PASS   75 chains shift on both routed netlists
``reset_x_menorca_pbe_rtl``         PASS   no unknown control output
``reset_x_pbe_part_netlist``        PASS   no unknown control output
``reset_x_menorca_pbe_netlist``     PASS   no unknown control output
``slvt_share_pbe_part``             PASS   1,958 of 44,695 cells, 4.4%
``slvt_share_menorca_pbe``          PASS   305 of 28,655 cells, 1.1%
``spare_area_pbe_part``             PASS   3.23%, 262.9 um2 against 8,150.1 um2
``spare_area_menorca_pbe``          PASS   3.39%, 175.9 um2 against 5,192.9 um2
``spare_flops_pbe_part``            PASS   255 flops
``spare_flops_menorca_pbe``         PASS   171 flops
``spare_spread_pbe_part``           PASS   126 clusters, no empty tile of 32
``spare_spread_menorca_pbe``        PASS   84 clusters, no empty tile of 12
``spare_banks_pbe_part``            PASS   each of the 4 banks
``channels_menorca_pbe``            PASS   10.04 um at most
``pin_order_menorca_pbe``           PASS   1,194 pins in order
``flat_timing``                     PASS   setup +3.5 ps, hold +2.2 ps over both modes at slow and fast
``ir_drop_sum``                     PASS   0.95% at worst against 2.5%
``eco_gates_pbe_part``              PASS   19 spares of at most 30, no cell added, removed, moved or resized
``eco_gates_menorca_pbe``           PASS   21 spares of at most 30, no cell added, removed, moved or resized
``xor_base_pbe_part``               PASS   no difference on 16 layers below M1
``xor_base_menorca_pbe``            PASS   no difference on 16 layers below M1, partitions merged
``equiv_routed_pbe_part``           PASS   1,509 compare points, none open
``equiv_routed_menorca_pbe``        PASS   4,009 compare points, none open
=================================== ====== ==========================================================================

The first run of the top's scan shift check failed: timing repair had put clock inverters on 15 of the top's chains, and the check counted only cells named ``INV*`` as inverters. It now counts ``CKINVDC*`` cells too.

Derivative in two rows
----------------------

These figures come from single runs of each target on the derivative's third routed layout (r3, runs/derivative_route.rst), after its whole sign-off with ``--record``, not from ``make signoff``.

=================================================== ====== ==========================================================================
Key                                                 Result Figure
=================================================== ====== ==========================================================================
``return_to_write_menorca_pbe_2x2``                 PASS   bank write at edge 13 at worst over 80 cases, patched RTL
``scan_shift_menorca_pbe_2x2``                      PASS   75 chains shift on both routed netlists
``reset_x_menorca_pbe_2x2_netlist``                 PASS   no unknown control output, routed netlists
``slvt_share_menorca_pbe_2x2``                      PASS   4 of 29,138 cells, 0.0%
``spare_area_menorca_pbe_2x2``                      PASS   3.28%, 178.0 um2 against 5,424.9 um2
``spare_flops_menorca_pbe_2x2``                     PASS   173 flops
``spare_spread_menorca_pbe_2x2``                    PASS   85 clusters, no empty tile of 13
``spare_srams_menorca_pbe_2x2``                     PASS   each of the 4 SRAMs
``channels_menorca_pbe_2x2``                        PASS   2 rows and 2 columns, 10.00 um between the columns, 8.37 um between the rows
``pin_order_menorca_pbe_2x2``                       PASS   1,194 pins in order, 106 west pins
``outline_menorca_pbe_2x2``                         PASS   310.392 x 414.990 um, 1.337:1, 128,810 um2
``flat_timing_menorca_pbe_2x2``                     PASS   setup +25.1 ps, hold +2.2 ps over both modes at slow and fast
``ir_drop_sum_menorca_pbe_2x2``                     PASS   1.01% at worst (VSS 0.33% + 0.68%) against 2.5%
``equiv_routed_menorca_pbe_2x2``                    PASS   4,009 compare points, none open, 4.7 s on eight threads
=================================================== ====== ==========================================================================

The first routed layout failed two of these. Its render state copies, stacked in the staging column, stood 68.7 and 19.9 um from the nearest spare cluster. Its chain 72 was split after ``u_tiles.clear_value[105]``, the chain's 532nd flop, in the placed design (``make check-floorplan-menorca_pbe_2x2``, rule ``chains``), and the clock tree stage, which orders each chain again, followed it only that far, so 316 of the top's 8,905 scan flops lay on no chain in the routed netlist although all 75 chains shifted. The chain was whole in logic. Placement repair had sized the inverter from ``u_tiles.clear_value[105]`` toward ``u_part1`` to a ``CKINVDCx16`` cell and moved the next flop's scan input behind it and a second inverter, while the check and the clock tree stage followed a chain only through cells named ``BUF``, ``INV`` or ``HB``. Both now take any cell with one input and one output as a repeater, and the clock tree stage stops with an error when a chain does not run whole from its scan input to its scan output or a scan flop lies on no chain. Its bad case cuts one chain of the placed partition, and the stage must stop on it (``make scan-order-bad``). The later layouts have a cluster beside every SRAM and whole chains.

The IR drop sum reads the whole sign-off reports of ``pbe_part_b`` and of the derivative. The derivative's second layout read 2.36% and 2.69% there, once the partitions' loads were counted, which the floorplan note explains.

The floorplan check of the placed derivative passes all five rules. Its clock rule takes the derivative's clock site, under the channel between the first two columns, where the base keeps the middle of the south edge, within a twentieth of the die's width either way. Its bad case moves ``core_clk`` 60 um east in a copy of the placed DEF and must fail the pin rule alone (``make check-floorplan-clock-bad``). Both are run by hand, not by ``make signoff`` or CI.

Release 2.1's ``make signoff`` ran every check above on the derivative with the same results (``runs/release_2_1.rst``).

Derivative with register-file park stores
-----------------------------------------

``pbe_part_rf`` and ``menorca_pbe_rf`` are configurations of the partition and of the top, so every check of a partition and of a top runs on them too, under keys that end in ``_pbe_part_rf`` or ``_menorca_pbe_rf``. Their RTL is the derivative's copy in ``build/rf/rtl``, and the top's checks read the derivative's partition (netlist, parasitics and sign-off report) in place of the base partition. What differs from the base:

- The return-to-write check reads the park port's strobes at the wrapper (``read``, ``write_only``, ``write_data``), which the SRAM's wrapper and the files' wrapper both hold, so one bench serves every RTL. Its base and derivative-in-two-rows logs are the same as before.
- The partition's spare check adds ``spare_macros``: a spare cluster within 10 um of each of its eight macros. Its bad case moves the clusters beside two files away.
- The top's outline check reads the area limit from ``signoff/menorca_pbe_rf.limits.toml``. The 1.5 to 1 ratio applies to the derivative in two rows only and comes from the make file (``DIE_ASPECT``).
- The floorplan check holds the files to MY on the west edge and the banks to R0 on the east edge (``make check-floorplan-pbe_part_rf``). Its bad case turns one file and moves another off the edge, and must fail the orientation rule alone (``make check-floorplan-park-bad``).
- Flat timing derates both kinds of register file in the partition, skipping a kind that the design lacks.
- The cell account reads each level's own partition abstract, since both abstracts hold a macro named ``pbe_part``.

Single runs of each target on the kept layouts (p6 and x6 in ``runs/derivative_rf.rst``) gave:

=================================================== ====== ==========================================================================
Key                                                 Result Figure
=================================================== ====== ==========================================================================
``return_to_write_menorca_pbe_rf``                  PASS   bank write at edge 13 at worst over 80 cases, derivative's RTL
``scan_shift_pbe_part_rf``                          PASS   16 chains shift on the routed netlist
``scan_shift_menorca_pbe_rf``                       PASS   75 chains shift on both routed netlists
``reset_x_pbe_part_rf_netlist``                     PASS   no unknown control output, routed netlist
``reset_x_menorca_pbe_rf_netlist``                  PASS   no unknown control output, routed netlists
``slvt_share_pbe_part_rf``                          PASS   1,282 of 45,184 cells, 2.8%
``spare_area_pbe_part_rf``                          PASS   3.22%, 262.9 um2 against 8,174.8 um2
``spare_macros_pbe_part_rf``                        PASS   each of the 8 macros
``slvt_share_menorca_pbe_rf``                       PASS   402 of 29,064 cells, 1.4%
``spare_area_menorca_pbe_rf``                       PASS   3.34%, 175.9 um2 against 5,268.1 um2
``spare_srams_menorca_pbe_rf``                      PASS   each of the 4 SRAMs
``channels_menorca_pbe_rf``                         PASS   one row of four, 10.00 um between neighbours
``pin_order_menorca_pbe_rf``                        PASS   1,194 pins in order, 106 west pins
``outline_menorca_pbe_rf``                          PASS   551.178 x 236.790 um, 130,513 um2 against 132,400
``flat_timing_menorca_pbe_rf``                      PASS   setup +3.6 ps, hold +4.1 ps over both modes at slow and fast
``view_corners_pbe_part_rf``                        PASS   374 arcs in corner order
``view_corners_menorca_pbe_rf``                     PASS   932 arcs in corner order
=================================================== ====== ==========================================================================

Flat timing's thin setup is on the top's input ports, whose budgets it takes from its own reference register (+3.6 ps at the slow corner), as in the base (+3.5 ps). Sign-off reads the scan chain from the west edge into ``u_part3`` at -17.3 ps in the functional mode, which stands in ``signoff/pending`` (``runs/derivative_rf.rst``). The floorplan check of the placed partition passes all six rules (utilization 54.4%, aspect 1.5007, halos, orientations, pins, chains of at most 866 flops), and that of the placed top all five. On the second top layout (x3), whose partition had its files clocked 150 ps ahead, flat timing failed at -2.6 ps on a chain end from ``u_part3`` to ``scan_out[50]``, and before the top's spare clusters stood beside its SRAMs, ``spare_srams`` failed with both staging buffers 13.2 um from a cluster.
