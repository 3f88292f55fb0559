First placement of both levels
==============================

Both levels ran from synthesis through detailed placement: floorplan, power grid, scan flop swap, timing-driven global placement, scan stitching by location, repair and legalization. Timing is at the slow corner with placement parasitics and ideal clocks, with the 5% derates and 35 ps of setup uncertainty of the SDC. The partition took 23 s and the top 40 s on eight threads.

========================== ========= ========= ========= =========== ======== ==========
Run                        Level     WNS (ps)  TNS (ns)  Hold (ps)   SLVT     Util.
========================== ========= ========= ========= =========== ======== ==========
Global placement           part      -35       -0.19     -7          2.7%     52.8%
Detailed placement         part      0         0         -10         3.3%     53.0%
Global placement           top       -742      -234.7    -6          9.1%
Detailed placement         top       -388      -4.54     -6          4.0%
Detailed placement, M6/M7  top       -330      -0.91     -6          3.7%
========================== ========= ========= ========= =========== ======== ==========

The partition meets its setup target after repair. The top missed it for three reasons.

- Scan chains of the top started in the staging column and ended at the west edge, where the scan ports are. A chain now runs out and back across the edge of its ports, which removed those paths from the worst list.
- Partition scan ports reach the west edge over up to 450 um. At 590 ps of port delay in functional mode, ``u_part3`` to ``scan_out[50]`` missed by 155 ps with the average wire of the kit. The top's long nets are planned on M6 and M7, so the top now estimates signal wires on those layers, and these paths meet with 72 ps to spare. The router must keep such nets on M6 and M7 for this to hold.
- ``cfg_rst_n`` to ``csr_awready``, ``csr_wready`` and ``csr_arready`` misses by 330 to 400 ps. The ready outputs fall with the reset pin through gates, and the SDC bounds reset paths to 1,176 ps while the outputs carry 1.3 ns of output delay. That is a fault of the constraints, not of the layout::

    Startpoint: cfg_rst_n (input port)
    Endpoint: csr_wready (output port clocked by cfg_clk)
                                -400.9   slack (VIOLATED)

The flow checks at the top also fail on two unconstrained endpoints, ``u_cfg_reset_sync.stage1`` and ``u_core_reset_sync.stage1``, whose data input has no constraint. Hold is not repaired before the clock tree, so the hold figures are for the record only. Overflow and DRC are not measured until routing.

An early sign-off run on each placed DEF passed every item that it judges: taps (46,321 partition cells and 34,974 top cells, channel rows included), SDC, constrained endpoints and exceptions. At the top it could not yet read the partition's timing view, which the flow now writes under the name that the sign-off configuration reads (``pbe_part_slow.lib``), so paths through the partitions were not judged there.
