Cell recovery for release 1.1
=============================

Release 1.0 placed 231,826 cells over four partitions and the top, of which 172,927 came from synthesis. We counted the routed DEFs of a rebuild at eb6dc3d, whose flow and inputs equal release 1.0's, with the cell account (``make cell-account``, tables ``cells_1_0_pbe_part.txt`` and ``cells_1_0_menorca_pbe.txt``). Hold cells were 4,691 in each partition and 8,224 at the top, and repair buffers 2,789 and 6,000.

We traced each hold cell to the pin that it delays and to what drives that pin (an ad hoc script on the routed database, not kept):

========================================= ======== ======
Hold cells of release 1.0, by path        pbe_part top
========================================= ======== ======
Scan input, from the previous chain flop  2,127    728
Register input, from an input port        1,796    3,482
SRAM input                                561      1,428
Output port                               0        879
Other                                     207      1,707
========================================= ======== ======

The flow's logs then gave the causes:

- Hold repair pads ends that meet the margin narrowly. After detailed routing the partition found no end under its margin and still added 1,168 cells (``RSZ-9495``, 1,641 ends), and the top 1,166.
- Partition inputs had a minimum delay of 0, so an input needed about 30 ps at its registers at the fast corner. The top's registers that drive them leave at least 36 ps after the partition's mean clock arrival.
- Of the 2,589 steps between leaf nets along the partition's chains, 1,825 needed hold cells. Each chain visited its leaves in the order of stitching, so about half of those steps ran to a leaf clocked later.
- Each SRAM was clocked by a buffer beside its nearest register's leaf buffer, and came out about 30 ps after the registers that write it, against 50 ps of hold time.
- The top's inputs fan out to three registers each on average, and hold repair delayed each register alone (3,585 cells on 980 inputs).
- On global routes the top's tree read up to 100 ps later than extracted (610 against 502 ps), unevenly. Setup repair there also mends hold, and added 1,935 hold cells for misses that extraction did not show (``l2_wdata[255]``, for one, ended 56 ps over). Slew repair there buffered 1,670 nets, of which 1,532 met their limits and were only near them (``RSZ-9914``).

Runs
----

Each run is the whole flow of both levels at eight threads, about two to four minutes. Counts are placed cells without fillers and taps.

================================================ ========= ======= =========== ===========================================
Run                                              pbe_part  top     All levels  Result
================================================ ========= ======= =========== ===========================================
Release 1.0 (eb6dc3d rebuild)                    48,702    37,018  231,826
A: first set (chains by arrival alone)           46,912    34,807  222,455     top setup -210 ps, 1,984 chain repeaters
B: chains priced in repeaters and hold cells     44,904                        partition met
C: SRAM lead on the mean, leaves by insertion    44,800    31,349  210,549     setup repair on global routes, 1,935 hold
D: no repair on global routes at the top         44,795    28,046  207,226     own flat timing -11.4 ps hold, slow
E: delay cells kept, freed after slew repair     44,787    27,781  206,929     top sign-off hold -2.1 ps, 2 slews over
F: top input margin 20 ps, slew margin 5%        44,787    28,263  207,411     own flat timing -10.3 ps hold, fast
G: top input margin 35 ps                        44,787    28,256  207,404     flat -6.8 ps; sign-off hold -3.1 ps, 15 slews
H: second delay cell, top hold margin 6 ps       44,787    28,744  207,892     flat met; sign-off hold met, 16 slews over
I: delay cells among their loads                 44,804    28,690  207,906     flat and sign-off timing met
================================================ ========= ======= =========== ===========================================

- A set the fixes below in one run, but ordered each chain's leaves by falling clock arrival alone. Chain hold cells fell to 0, and repair put 1,824 rebuffers and 160 slew buffers on the long chain steps instead. At the top, the scan path from ``scan_in[51]`` to ``u_part3`` missed setup by 210 ps.
- B visits the leaves in the order that costs least, counting a step's length in repeater spans (50 um) and a later clock at its end in hold cells (25 ps at the slow corner, with 10 ps added for the step itself). It also raised the partition's input minimum delay from 30 to 45 ps and lowered its hold margin from 6 to 2 ps, and left hold on the estimated tree to misses over 30 ps, since the estimate read inputs 15 ps worse than extraction did.
- C measures the SRAM lead from the registers' mean arrival and inserts the leaves one by one where they cost least, with the chain's ends fixed at its scan ports. A greedy order had left a far leaf at the end of chain 15 and missed ``scan_out[15]`` by 5 ps.
- D stops all repair on global routes at the top. Slew, setup and hold are repaired on extracted wires after detailed routing.
- In D, setup repair had sized some input delay cells into buffers, and flat timing then missed hold by 11.4 ps at the slow corner. E keeps the delay cells from later repair. It also found slew repair taking ``HB1`` cells as buffers after detailed routing, because the hold cells were freed ahead of it, and now frees them after slew and setup repair.
- The sign-off's timing of E missed hold by 2.1 ps at ``ret_depth[123]`` and slew on two pins by 1%. F keeps 5% of the slew limit in hand at the top, as the partition does, and holds the top's input delay cells to 20 ps of hold.
- Flat timing of F missed by 10.3 ps at ``disp_tag[29]``. Flat timing takes the top's input budgets from a mean over both levels' registers, and its reference register was 30 ps earlier at the fast corner than the top's own. G holds the top's input delay cells to 35 ps. Its ``disp_tag[29]`` still missed by 6.8 ps with the largest delay cell, and the sign-off read a scan step inside the top 3.1 ps short, where the flow had repaired to 2 ps.
- H puts a second delay cell in front of one at the largest size and raises the top's hold margin to 6 ps. Both timings then met hold, but 16 pins over the slew limit remained behind delay cells on long nets, which repair could not touch.
- I places each delay cell among its loads, so that the port's driver takes the long wire, and lets slew repair after detailed routing turn a delay cell into a buffer, with a new delay cell put in front of it.

B stepping on the new base
--------------------------

Both ECO scripts ran unchanged on the new routed base at first. ``make eco-check`` passed with 18 spares in the partition and 19 at the top, both proofs held, and both XORs below M1 were empty. The sign-off's timing of the B top then failed its slew limit on two pins of one net, 0.398 ns against 0.32 at the slow corner::

  fail slew/func/SS: 2 pins over; worst spare_grid52_nand2x1_0/B 0.3982 ns (at most 0.32), _32432_/B1 0.3826 ns (at most 0.32)

The change reads ``park_full`` of ``u_part3`` inverted on ``net2131``, which an ``INVx4`` drives from 150 um east of the register slave, and the tap added 36 um and a pin to a net that the base had left close to its limit. The script now reads each ``park_full`` net whose driver lies over 100 um from the register slave through a spare ``BUFx2`` beside its load nearest the slave. That took the nets of ``u_part2`` and ``u_part3``, and the top's change uses 21 spares. ``make eco-check`` and ``make xor-menorca_pbe`` passed again, and the sign-off's timing of the B top passed.

Power
-----

Sign-off's power on the sustained workload at the typical corner moved from 39.94 to 39.97 mW in the partition. At the top the figure of a whole run adds the partitions' own, which a run of single checks does not: such a run read 33.41 mW for the top alone (34.83 mW for the B top), against about 34.2 mW in release 1.0. The recorded figures of the two top configurations are therefore left at those of release 1.0 (194.0 and 198.8 mW), and the whole runs of release 1.1 compare their own figures with them.

What was not run here: the whole sign-off of each run. Runs E, G, H and I were timed by the sign-off's slack, clocks, electrical, sdc and constrained checks at the top, runs D to I by the own flat timing, and the partition of runs B to I by the same sign-off checks.
