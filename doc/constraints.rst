Constraints
===========

Menorca-PBE is timed in two modes at each level: functional (``func``) and scan shift (``shift``). Each level has one SDC for each mode in ``constraints/``, in ps and fF, and the same files serve synthesis, layout and sign-off. The top level uses ``core_clk`` and ``cfg_clk``, the partition ``core_clk`` alone.

Clocks
------

=============== ======================================== ============ ============
Clock           Source                                   ``func``     ``shift``
=============== ======================================== ============ ============
``core_clk``    its port                                 1111 ps      10 ns
``cfg_clk``     its port, generated from ``core_clk``    2222 ps (/2) 10 ns (/1)
=============== ======================================== ============ ============

- The shader core divides ``core_clk`` by two and delivers ``cfg_clk`` with rising edges aligned. We declare it as a generated clock on its own port, so every path between the domains is timed as synchronous and one ``core_clk`` period wide. The timer notes that no path leads from ``core_clk`` to the ``cfg_clk`` port. That is expected, since the divider is outside the block, and ``cfg_clk`` then takes its own port as its source.
- In shift the tester drives both clock pins from one source at 10 ns, so ``cfg_clk`` stays in the ``core_clk`` domain, undivided.
- Uncertainty is 35 ps for setup and 8 ps for hold in both modes.
- Cells and nets take a 5% derate early and late. The SRAM macros have typical views only, so their cell delays take 10% (``fakeram7_64x256`` and ``fakeregfile_128x64`` in the partition, ``fakeregfile_64x64`` in place of the first in the derivative with register-file park stores, ``fakeram7_64x256`` and ``fakeram_256x128`` at the top). Every figure through them is an estimate. The partition's SDC derates each of its three macro kinds only where the design holds it, because a derate given an empty list of cells applies to every cell: before this guard, the derivative's trial synthesis read 0.90 and 1.10 on every cell from the 64x256 SRAM's lines and grew by 524 cells.
- Each SDC states each clock's period once and takes the reset bound from it. The shift SDCs keep the functional period for the reset bound, since the resets are timed for functional mode in both.

Modes
-----

- ``func`` holds ``scan_en`` at 0. The kit's mux-D scan flop has setup and hold checks on its scan input that depend on no pin, beside those that apply while the scan enable is high, so every chain step and every link between a chain and the scan ports is still timed in ``func`` at the functional period, against the scan ports' functional budgets (590 ps at the top). These paths carry data only in shift.
- ``shift`` holds ``scan_en`` at 1, so every chain flop takes its scan input.

Top ports
---------

Delays count from the mean clock arrival at the port registers. The SDC takes the reference register from the sign-off command's SDC procedure (``at_mean_arrival``), which gives the bare clock before the tree is built. Every minimum delay is 0. Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.

A level's budgets count from the mean clock arrival at that level's own registers. At the top and in the derivative these are the registers outside the partitions. The partitions' registers belong to hardened blocks, which the top sees only through their views, and their own budgets count from the partition's own mean. Sign-off of a top reads the partitions as macros and takes exactly this mean. Flat timing reads both levels' netlists, so it picks its reference register among the top's own registers by the same rule rather than among all registers (own checks, flat timing). Before release 2.1 flat timing took the mean over every register, the partitions' included, which read up to 30 ps earlier at the fast corner than the top's own and judged the top's inputs against a different edge than sign-off did.

======================================= ============ ============ ============
Ports                                   Clock        ``func``     ``shift``
======================================= ============ ============ ============
``disp_*``                              ``core_clk`` 470 ps       4.0 ns
``ret_*``, ``ord_*``                    ``core_clk`` 530 ps       4.0 ns
``l2_*``                                ``core_clk`` 590 ps       4.0 ns
``csr_*``                               ``cfg_clk``  1300 ps      4.0 ns
``scan_in``, ``scan_out`` chains 0-73   ``core_clk`` 590 ps       4.0 ns
``scan_in``, ``scan_out`` chain 74      ``cfg_clk``  590 ps       4.0 ns
``scan_en``                             ``core_clk`` 590 ps       4.0 ns
======================================= ============ ============ ============

Each budget applies in both directions. The SDC takes the last scan chain as the ``cfg_clk`` one, so it follows the interface's chain count. The reset pins have no input delay, because they are asynchronous (see below).

Partition ports
---------------

The partition's budgets are our own and are not locked. Every partition input goes straight into a boundary register and every output comes straight from one, so each boundary path runs from a register in the top, over the top's wire to the partition pin, to a register inside the partition (or the reverse). Such a path has 1076 ps at the 900 MHz grade once the setup uncertainty is taken off. An input delay is the top's share of it, and an output delay is the top's share on the way out.

We size the shares from these slow-corner figures, read with OpenSTA from the kit's Liberty:

- a scan flop's clock to QN is 119 ps into 10 fF, and its setup time is 58 ps.
- a repeated wire costs about 0.8 ps per um (``BUFx8`` every 100 to 150 um of M4, with the wire's resistance added by hand).
- a ``fakeram7_64x256`` read is 218 ps, or 240 ps with the derate.

Inside the partition a boundary register lies at most about 150 um from its pin, so the partition's own part of any link is at most about 270 ps (a port buffer, the wire, and setup or clock to output).

======================== ===== ======= ===================== ==================
Link                     Dir   Budget  Top's part (estimate) Partition's share
======================== ===== ======= ===================== ==================
from top registers       in    600 ps  360 ps                476 ps
control word             in    750 ps  540 ps                326 ps
to top registers         out   600 ps  300 ps                476 ps
chain ends               out   860 ps  770 ps                216 ps
drained quads            out   700 ps  442 ps                376 ps
======================== ===== ======= ===================== ==================

- Inputs from top registers are ``part_rst_n``, ``note_*``, ``ord_free``, the ``quad_*`` inputs but ``quad_control``, ``clear_value``, ``stage_free``, ``drain_free`` and the scan inputs. The top's part is a clock to QN and up to 300 um of wire.
- The control word is ``quad_control``. The top's part is the derated read (240 ps), about 100 ps of decode and lane mux, and up to 250 um from the render state copies to the farthest partition.
- Outputs to top registers are ``note_free``, ``ord_*``, ``quad_free``, ``buf_drained`` and ``park_full``. The top's part is up to 300 um of wire and a setup time.
- Chain ends are the ``scan_out`` outputs. They run to the top's own ``scan_out`` pins on the west edge without a register, and the top's budget for those pins is 590 ps, so the two budgets must add up within one cycle. The top's part is that 590 ps and the wire from the partition pin to the west edge, up to 450 um from ``u_part3``. On M4 and M5 the last 350 um of that wire took 262 ps in release 1.1, so these links are routed on M6 and M7, where the same wire takes about half, and the top's part is about 770 ps. At 850 MHz the split was 900 ps. Flat timing had found an earlier split, 600 ps like the other outputs, only 2 ps from a miss on ``scan_out[42]``, because it gave each level most of the cycle.
- Drained quads are the ``drain_*`` outputs. The top's part is about 480 um across the partition row to the staging column east of ``u_part3``, and a setup time.

Margins follow from the table:

- The control word arrives late because the top reads the render state at the steering edge and decodes it in the same cycle. Its input registers must sit by their pins, which leaves the partition about 55 ps of margin and the top about 210 ps.
- Drained quads keep about 105 ps in the partition and 260 ps in the top. Chain ends keep about 65 ps in the partition (a clock to ``QN`` and the chain's output buffer) and 90 ps in the top. Every other link keeps about 200 ps on each side.
- Minimum delays are derived below.
- The driver (``BUFx4_ASAP7_75t_R``) and the 5 fF load stand for the top's repeater at each partition pin.
- In shift every port has 4.0 ns each way, as at the top.

Minimum delays
~~~~~~~~~~~~~~

Each partition input is driven by a top register, so its earliest change at the pin is that register's clock to output and the repeaters and wire behind it, counted from the partition's mean clock arrival. The top balances its registers with the partition's, which its tree builder reads from the partition's timing view. We read the earliest arrival at every partition input pin in the routed top of release 1.0 at the fast corner, with the derates, against the early arrival at the partition's clock pin plus the partition's mean register latency at the fast corner (170 ps):

======================================= ============= =====================================
Inputs                                  Earliest      Pins under 40 / 45 / 50 ps (of 2,560)
======================================= ============= =====================================
Functional inputs, ``quad_control`` too 36.4 ps       12 / 74 / 195
Scan inputs                             24.3 ps
======================================= ============= =====================================

A scan flop's clock to QN is 37 to 44 ps at the fast corner with the early derate, and one repeater adds about 10 ps, which gives the 45 ps minimum delay of every functional input. The pins that the top drives faster than that get a hold cell at the top, where its repair sees the partition's hold requirement in the view. One cell there serves a pin once, where the same delay inside the partition is paid in all four copies. The scan inputs come straight from the top's ``scan_in`` pins, whose minimum delay is 0, through a port buffer, so they get 20 ps. ``scan_en`` keeps 0, as it comes from its port and is held constant in both modes.

========================================= =========== ===========
Inputs                                    ``func``    ``shift``
========================================= =========== ===========
Functional inputs, ``part_rst_n`` too     45 ps       45 ps
``scan_in``                               20 ps       20 ps
``scan_en``                               0           0
========================================= =========== ===========

In shift the same top registers drive the functional inputs, so the minimum delays are those of the functional mode. Each output's minimum delay stays 0: the partition's outputs leave registers, whose fastest clock to output at the fast corner (about 37 ps after the mean arrival) is what the top reads in the view, and a larger minimum would only ask the partition for delay that it does not need. The top keeps the specification's minimum of 0 at its own pins.

The budgets stand in ``constraints/pbe_part_func.sdc`` and ``pbe_part_shift.sdc``, in the port entries of ``signoff/pbe_part.toml`` and ``pbe_part_b.toml``, and, as numbers from the mean, in the hand-off SDCs. Flat timing of both levels at the fast corner, in both modes, checks that the top's real drivers meet them (own checks, flat timing).

The partition's timing views must be written from a copy of ``pbe_part_func.sdc`` without the ``set_driving_cell`` line, because the view would otherwise count the driver into every arc.

Exceptions
----------

There are no multicycle paths, no false paths between clocks and no clock groups.

================================================= =========== ================ ===============================================
Exception                                         Level       Mode             Reason
================================================= =========== ================ ===============================================
``create_generated_clock cfg_clk``                top         both             the divider is in the shader core, and the
                                                                               domains are synchronous
``set_case_analysis`` on ``scan_en``              both        both             the mode itself (0 in ``func``, 1 in ``shift``)
``set_timing_derate`` on the SRAM cells           both        both             typical views only
``set_max_delay -ignore_clock_latency 1111``      top         both             the resets change at any time and reach only
from ``core_rst_n`` and ``cfg_rst_n``                                          the first stage of their synchronizers,
                                                                               within one ``core_clk`` period
``set_false_path -hold`` from the same pins       top         both             an asynchronous pin has no hold relation
================================================= =========== ================ ===============================================

The reset bound is the longest that the specification allows. The sign-off configuration lists both resets as crossings: a reset scheme in ``func``, where each enters its two-stage synchronizer, and ``other`` in ``shift``, where every flop behind the synchronizers takes its scan input.

Checks
------

We read the partition's SDCs with OpenSTA on its synthesized netlist, and the top's on a stand-in netlist with the top's ports. ``check_setup`` found no unmatched name, and no missing input delay but on the two reset pins, which have none on purpose. The early sign-off run, which CI repeats, holds each level's constraints to its limits in both modes: the partition's on its placed DEF, and the top's on its synthesized netlist, where the partition's own paths stay out until its timing view exists. Both levels have since been timed with built trees and extracted parasitics in their whole sign-off runs (runs/clean_rebuild.rst).

Hand-off
--------

The SDCs in ``constraints/`` place their port delays through the sign-off command's SDC procedure, which chip integration does not have. The hand-off therefore carries, for each level, mode and view corner, a copy that stands alone (``pbe_part_func_slow.sdc`` beside ``pbe_part_slow.lib``, and so on). The layout tool reads the routed database, its SPEF at the slow, typical and fast corners and the mode's SDC, and measures each clock's mean arrival at the registers at each corner. The copy keeps every other line and comment of the mode's SDC, sets the clocks propagated, and gives each port delay against the clock's ideal edge as the budget plus that mean for an input, or the budget less it for an output.

We write numbers rather than the reference register that the procedure names, and rather than the constraints that the timer can write back out, for three reasons:

- A delay with a reference pin is timed differently by different timers. With the same register as reference, the layout tool read -9.9 ps on the partition's ``scan_out[10]`` and OpenSTA +25.2 ps, because the one takes the register's early arrival and a reconvergence credit for an output and the other its late arrival. A number from the mean reads the same in both (+2.4 and +2.5 ps), and it is what the budgets say.
- The reference register is named in one netlist, with escaped characters, and changes with every rebuild or ECO.
- The timer's own SDC writer expands every port, drops the comments that give the exceptions their reasons, and names the slow corner's library in each driving cell.

The mean moves with the corner (by 110 ps between the slow and the fast corner at the partition), so each corner needs its own file. ``make handoff-sdc-check`` reads every copy in a fresh session with the routed netlist, the SPEF and the corner's Liberty. It fails on a sourced file, a call of the procedure, a warning in the read or an endpoint without a setup check, and it prints the worst setup and hold slack. Its bad cases are in ``tests/cases/handoff_sdc_bad`` (``make handoff-sdc-check-bad``).
