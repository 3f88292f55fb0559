Derivative with register-file park stores
=========================================

The derivative replaces each partition's 64x256 park SRAM with four 64x64 register files behind the same ``park_ram`` ports and hardens both levels again as ``pbe_part_rf`` and ``menorca_pbe_rf``. The runs below took it from the trial synthesis to the signed-off layouts. Every flow run used eight threads. The partition's flow takes about 80 seconds from synthesis to the routed database, the top's about four minutes.

Trial synthesis
---------------

The derivative's partition was synthesized before any layout, from the B stepping's RTL with the park store's patch.

================================== ============== ==============
Figure                             ``pbe_part_b`` ``pbe_part_rf``
================================== ============== ==============
Cells                              37,733         37,712
Registers                          13,578         13,578
Cell area with macros, um2         9,188.7        8,583.7
Clock missed by the estimate       19 ps          26 ps
================================== ============== ==============

The first synthesis gave 38,236 cells. The partition's SDC then derated ``fakeram7_64x256``, which the derivative lacks, and a derate given no cells applies 0.90 and 1.10 to every cell. The SDC now derates each macro kind only where the design holds it (``constraints/pbe_part_func.sdc``), and the count fell to 37,712. The base's layouts do not change with it (see below).

The park read path, read on the floorplan's database with the file's view and the 10% derate, had +76.7 ps at worst (file 1), against about 240 ps of clock to output::

  u_park.u_ram.g_file[1].u_macro/rdata_out[30] (fakeregfile_64x64)  239.8 ps
  file 0  +86.1 ps   file 1  +76.7 ps   file 2  +88.2 ps   file 3  +77.7 ps

The outline follows from the synthesized area: a core of 111.73 x 167.67 um and a die of 113.89 x 169.83 um, 19,341 um2 against the specification's 19,700 (floorplan note).

Partition
---------

p1 placed the partition with the files in one column on the west edge and routed it globally before the tree. Global routing ended with no overflow, the tightest place at (42.2, 127.7) um at 104% of what detailed routing can fill, and 0.1% of the die above 100%. By region (``make pbe_part_rf-route-estimate``)::

  region                   box                                overflow    worst
  park store pin side      9.4 34.3 19.4 149.3                       0       0%
  band under the banks     104.4 1.1 112.8 34.3                      0       0%
  south pins               1.1 1.1 112.8 6.1                         0       0%

The narrower edge first had 257 free slots east of 0.57 for the 269 pins of the clear values and the drain, and the pin script stopped. Their stretch starts at 0.54. The worst 200 ends at placement by class (``make pbe_part_rf-path-classes``)::

  class                    ends   worst_ps
  blend arithmetic          110       54.0
  wakeup and select          68       62.5
  scan ports                 16       82.5
  boundary links              6       91.7

p1 was then routed with no router violation, and its whole sign-off passed 28 checks and failed only ``record``, since the configuration had no recorded row yet: setup +38.1 ps, hold +0.3 ps, IR drop 0.65%, 62.4 mW on the sustained workload. Its worst setup path in the flow was the park read path from the file of pixel 3, +37.2 ps, through an ``INVx1`` that drove 14 loads after the file's output.

Hold correlation
~~~~~~~~~~~~~~~~

On p1's routed database, ``make pbe_part_rf-hold-correlation`` read the clock arrivals and hold slacks once with the flow's parasitics and once with the sign-off run's::

  Clock arrival at the fast corner, sign-off less flow (ps)
  branch                            sinks    mean     min     max
  gated, ICGx1                       9559     0.5    -0.6     2.2
  macro clock pins                     16     1.0     0.6     1.8
  ungated registers                  4438     0.4    -0.2     1.2
  ends within 30 ps in the flow: 11506
    sign-off less flow: mean -0.5, lowest -3.5 at u_park.g_entry\[30\].stored\[148\]$_DFF_P_/SI
  class                           nets   cap flow  cap ratio    res flow  res ratio
  clock nets                      1134       7298      0.928     1884630      1.018
  signal nets under 1 fF         32183      10434      0.855     4488034      1.021

The partition's hold margin is therefore 4 ps, in place of the base's 2 ps.

Clock lead of the files
~~~~~~~~~~~~~~~~~~~~~~~

The design review found the read path's margin too small for a typical-only view (design review, F1). We clocked the files further ahead of the mean register than the banks' 60 ps:

====== ============= ========================= =================== ===================
Run    Files' lead   Mean port register, SS    Read path, worst    Partition worst
====== ============= ========================= =================== ===================
p2     150 ps        341.1 ps                  +112.0 ps (file 3)  +31.3 ps
p3     100 ps        325.6 ps                  not read            +28.6 ps
p4     60 ps         284.4 ps                  +121.2 ps (file 3)  +35.0 ps
====== ============= ========================= =================== ===================

The files' buffers climb to the tree's upper nets and join them from the west edge, and their load made the whole tree later, so every partition output left later. The views of p2 put the chain ends 30 to 45 ps later than the B partition's, and the top built on them (x3 below) missed a chain end from ``u_part3`` to ``scan_out[50]`` by 23 ps in the flow. The lead stays 60 ps. p4 also kept the whole halo between the files (joints of 1.04 um) and the 4 ps hold margin. Repair sized the cells after the files' outputs differently from p1, and the read paths have +121 to +150 ps over the four files.

Hold at the ports
~~~~~~~~~~~~~~~~~

p4's whole sign-off with ``--record`` failed ``slack`` on hold alone, on three or four ends at each corner, all of them the first flop of a chain fed from a ``scan_in`` pin::

  fail hold/func/SS: -0.00583 ns (at least 0), scan_in[12] to u_park.g_entry[11].stored[65]$_DFF_P_/SI; 4 of 28199 endpoints miss
  fail hold/func/FF: -0.004637 ns (at least 0), scan_in[2] to u_notice.place[1][1]$_DFFE_PP_/SI; 3 of 28199 endpoints miss

The sign-off timer takes the port budgets from a register near the mean arrival that it picks at each corner (``u_park.g_entry[22].stored[1]`` at the fast corner, at 161.1 ps), while the flow reads the SDC once, before extraction. The correlation report now compares sign-off's own hold slack by the kind of start::

  corner   start        ends    mean  lowest  at
  FF       port           75    -8.9    -9.8  u_park.g_entry[11].stored[65]$_DFF_P_/SI from scan_in[12]
  FF       register    11267    -0.5    -2.7  u_park.g_entry[3].stored[116]$_DFF_P_/SI from u_notice...
  SS       port           75    -5.0   -12.9  u_park.g_entry[7].stored[58]$_DFF_P_/SI from scan_in[10]

p5 holds the input delay cells to 17 ps (the 4 ps margin and the 12.9 ps measured) and keeps 4 ps for the rest. The tree stage then put delay cells on 584 inputs, against 16 in p4, for 38.1 um2, and the flow's worst setup end fell from +35.0 to +27.8 ps. No end fed from a port is left within 30 ps of hold in the flow. p5's whole sign-off with ``--record`` at commit ecbf123 passed::

  SIGNOFF PASS pbe_part_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=19341 ... power_mw=62.373 period_ns=1.111 setup_slack_ns=0.036331 hold_slack_ns=0.002619

with 0.64% of IR drop. Its figures were recorded, and then replaced by p6's (see the top's IR drop).

=================================== ========= ========= =========== =========
In p6, slow corner                  File 0    File 1    File 2      File 3
=================================== ========= ========= =========== =========
Read path, setup                    +169.7    +95.2     +135.0      +117.1
Paths into the file, setup          +169.0    +208.9    +232.1      +221.6
Paths into the file, hold           +58.1     +43.6     +39.8       +50.1
Clock arrival at ``rclk``           188.0     211.0     213.0       178.7
=================================== ========= ========= =========== =========

Figures are in ps, in the flow with its own parasitics.

Top
---

x1 placed the top around p1's views. Global routing of the placed top left 3,928 tracks of overflow, 3,920 of them in the strip, with the worst place at (145.1, 35.1) um at 150%, and the flow's global routing after the tree 5,333 tracks, against 3,161 in the base's released build at the same stage. Both concentrate at the north-east corner of the west render state copy, as in the base. Detailed routing closed with no violation, as in the base.

x2 set the top's M6 pairs from the placed partitions. The partitions' middle lies at 150.795 um, 2.8 um from a pair at the base's offset::

  partition middle 150.795 um: 0.001 um from a strap pair's centre
  M6 straps: offset 8.980 um from the partitions' middle

x3 took p2's views. The flow read -23.0 ps at the chain end from ``u_part3`` to ``scan_out[50]``, 658 ps at the partition pin and 314 ps across the top. A sign-off run of ``slack`` alone read the layout at +35.3 ps setup and +3.2 ps hold, and the hold correlation on it gave::

  gated, ICGx1                       5772     3.4     1.3     5.8
  ungated registers                  3196     4.0     1.6     8.3
  ends within 30 ps in the flow: 8126
    sign-off less flow: mean -0.6, lowest -6.5 at u_steer.quad_fields\[1404\]$_DFF_P_/SI

The top's hold margin is therefore 7 ps, in place of the base's 6 ps. x4 took p4's views, the 7 ps margin and spare clusters beside the top's four SRAMs, and closed in the flow with no violation. x5 is x4 built again on p5's views, and closed in the flow with no setup or hold violation either.

Top IR drop
~~~~~~~~~~~

x5's whole sign-off with ``--record`` passed every check but ``ir``, so its figures were not kept::

  fail drop/VSS: 1.6733 % (at most 1), 11.7 mV at u_part3 (438.132, 150.788)
  Percentage drop (VDD): 0.98 %

The analysis feeds each partition along the row through its middle, on every one of the partition's M5 straps of the net, and takes the current up each strap to the top's M6 strap of the net, which it joins at the strap's lower edge. With the pair centred on the row, the VSS strap's lower edge lay 0.33 um below the row and the VDD strap's 0.04 um above it, and every strap carried about 4 mA, since the files' clocks make each partition draw 62 mW against the B partition's 43 mW. We made two changes, each judged by a run of ``ir`` alone on the routed top:

============================================================ ========== ========== ==============
Top grid and partition straps                                VDD        VSS        Run
============================================================ ========== ========== ==============
M6 pair centred on the middle row, M5 straps every 5.4 um    0.98%      1.67%      x5, whole run
Middle row halfway between the pair's lower edges            0.98%      0.98%      x5a, ``ir``
As above, and the partition's M5 straps every 2.7 um         0.44%      0.43%      x6, ``ir``
============================================================ ========== ========== ==============

The second run used p6, built in a side folder with the denser straps and the pin stretches moved west for the 52 slots that they take. Its routed partition has +50.9 ps of setup in the flow and no router violation. The runs in the side folder and in the main build gave the same routed DEFs of both levels byte for byte. p6 and x6 are the kept layouts. p6's whole sign-off with ``--record`` at commit 038f977 passed::

  SIGNOFF PASS pbe_part_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=8437.7 ... power_mw=62.454 period_ns=1.111 setup_slack_ns=0.064959 hold_slack_ns=0.003807

with 0.41% of IR drop, and its figures replace p5's in ``runs/signoff.csv``. On p6 the correlation report reads sign-off's hold at most 5.0 ps worse than the flow's on register paths, 1 ps more than the margin, and the whole sign-off passes hold all the same.

Top setup
~~~~~~~~~

x6's whole sign-off with ``--record`` passed every check but ``slack``, so its figures were not kept::

  fail setup/func/SS: -0.017672 ns (at least 0), scan_in[60] to u_part3/scan_in[12]; 9 of 21124 endpoints miss, by 0.05092 ns in all

The chain runs from the top's scan pin on the west edge to ``u_part3``'s scan input, about 400 um, on M6 and M7 through seven repeaters (229 ps). The flow read the same path at +7.0 ps. Sign-off's reference register for the port budgets is clocked 12.6 ps later than the flow's and its extraction makes the link 13.5 ps slower. The partition's view also asks for 101.6 ps of setup at that pin, since p5 and p6 hold their input delay cells to 17 ps. In x5, with p5's middle stretch for the scan pins, the same class passed at +9.8 ps. Three attempts followed, each judged in the flow on the same path:

===================================================================== =================== ============================
Attempt                                                               Flow, worst chain   Outcome
===================================================================== =================== ============================
x6, repair with no setup margin                                       +7.0 ps             sign-off -17.7 ps
x6 with 30 ps of setup margin in the top's repair after routing       +17.8 ps            sign-off -17.3 ps, 12 ends
p7: scan pins and clock at the partition's west end, with the margin  -16.8 ps            partition tree 19 ps later
p8: scan pins at the west end, clock in the middle, with the margin   +10.9 ps            not signed off
===================================================================== =================== ============================

Repair gained 11 ps on a link that is already built of the largest repeaters on the top layers. Moving the scan pins west shortened the link, but the chains' first flops stayed where stitching put them, and with the clock pin at the west end the partition's mean register arrival rose from 287 to 306 ps, which moved the whole top's reference later. The kept layouts are p6 and x6 with the margin, and the miss stands in ``signoff/pending``. The whole run of x6 with the margin read::

  OPEN  slack        35 of 36 items passed, 865 s
        fail setup/func/SS: -0.017305 ns (at least 0), scan_in[60] to u_part3/scan_in[12]; 12 of 21124 endpoints miss

That run started while a whole run of p7 had emptied the partition's sign-off folder and had been stopped, so its ``levels`` check found no run of the partition and its power and IR drop left the partitions out (36.3 mW, 0.44%). x6's earlier whole run, with p6's report in place, passed ``levels``, ``power`` (286.3 mW) and ``ir``. Closing it needs the link's budget to be shared again between the levels, a scan register in the strip for the chains of ``u_part3``, or a partition whose scan inputs need no delay cells, since their hold and this setup pull the same pin in opposite directions.

Power
-----

p1's whole sign-off read 62.4 mW for the partition on the sustained workload, against 42.6 mW for the B partition, of which 49.6 mW against 29.9 mW in the macros. The kit's view of ``fakeregfile_64x64`` charges 1.345 pJ at every rising edge of ``rclk`` and of ``wclk``, enabled or not, and every file's clocks run at every cycle, so the four files' eight clock pins cost about 19 mW more than the SRAM's one. Leakage rises from 0.68 to 1.06 mW. Gating the files' clocks with their enables would bring this down to the access rate. It is not done in this derivative, because the wrapper would need clock gates and the test enable, and the files would leave the flow's SRAM clock handling.

Base unchanged
--------------

The SDC, floorplan, spare, power grid and clock tree scripts changed for the derivative. A build of commit a092f90 in an empty folder, and again of 8396ce4, ran ``make pbe_part-route menorca_pbe-route eco menorca_pbe_2x2-route``. The routed DEFs and netlists of ``pbe_part``, ``menorca_pbe``, ``pbe_part_b``, ``menorca_pbe_b`` and ``menorca_pbe_2x2`` are byte for byte those of release 2.1's build. At 8396ce4 the floorplan and clock tree stages ran again and wrote the same databases, so no later stage ran.

Not checked
-----------

- p3's read path was not read.
- The two runs of ``ir`` alone took each partition's load from the whole sign-off report of p5, not of p6. p6's whole run and x6's recorded run stand for the kept layouts.
- The top's global routing overflow was not brought to zero before detailed routing. It is 1.7 times the base's at the same stage, and detailed routing closes it, as in the base.
