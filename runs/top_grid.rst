Top power grid and spare area
=============================

The top's first whole sign-off run failed static IR drop on both rails, and the own spare check found too few spare cells on the routed top. We now run M7 every 2.7 um at 0.288 um instead of every 10.8 um at 0.544 um, and the top sizes its spares for the cells that are added after them.

IR drop
-------

The sign-off run read::

  fail drop/VDD: 1.5283 % (at most 1), 10.7 mV at u_part3 (451.728, 153.501)
  fail drop/VSS: 1.5267 % (at most 1), 10.7 mV at u_part3 (451.536, 153.488)

Each partition counts with the 39.9 mW of its own run, 57 mA at 0.7 V. The analysis draws that current from the partition's 22 M5 straps at the row through its middle, and the M7 straps are the sources. Its current report shows the path. Each M5 strap hands 2.2 to 2.4 mA up to the M6 strap of that row, which carries it to the nearest M7 strap, 2.5 and 2.9 um away in ``u_part3`` and up to 4.6 um in the others. The 0.288 um M6 run, about 9 squares at 2.3 mA, is most of the 10.7 mV. The M5 to M6 and M6 to M7 vias make the rest.

We compared grids with the open tool's IR analysis on the routed top, with the kit's layer and via resistances, the same sources and 39.93 mW on each partition. On the old grid it gave exactly the sign-off figure (1.53%, 0.689309 V at ``u_part3``).

==================================================== =========== =======================================
Top grid (M6 and M7 straps, width and pitch in um)   VDD drop    Notes
==================================================== =========== =======================================
M6 0.288 / 10.8, M7 0.544 / 10.8 (old)               1.53%
M6 0.288 / 10.8, M7 0.544 / 5.4                      0.95%
M6 0.416 / 10.8, M7 0.544 / 5.4                      1.18%
M6 0.544 / 10.8, M7 0.544 / 5.4                      0.80%       global route overflow 7,871 tracks
M6 0.288 / 10.8, M7 0.288 / 2.7                      0.59%       kept
==================================================== =========== =======================================

A wider M6 strap helps less than its width suggests, because its via arrays onto the partition's 0.12 um M5 straps move off the row where the current enters. It also takes M6 tracks from the strip, where M6 is the busiest layer, and the 0.544 um strap raised the overflow after repair from 5,084 to 7,871 tracks. M7 carries 11% of the demand, so more M7 straps cost little. At 2.7 um every M5 strap of a partition has an M7 strap within 1.35 um on either side. M6 and the partition's grid are unchanged.

Spare area
----------

The top had no allowance for the cells that repair, hold fixing and port buffers add after the spares are placed, and the routed top read 2.66% against 3%. Cell area grows by about 16% from the spare step to the routed top (4,849 to 5,645 um2). A growth of 0.20 gave 3.17%, but the own spread check then found one tile of 46.6 um under ``u_part3`` without a cluster, and so did 0.22 to 0.30. With 0.18 the spares take 175.9 um2 and every tile has a cluster::

  PASS spare_area_menorca_pbe: 1356 spare cells of 175.9 um2, 3.12% of 5644.8 um2 of other cells, against 3.0% (final.def)
  PASS spare_spread_menorca_pbe: 84 clusters over 46656 um2 of free core, pitch 23.6 um, 0 of 12 tiles of 47.1 um without a cluster (final.def)

The margin over 3% is small, and the hold cells still vary from run to run.

Routing
-------

The top was rebuilt from the power grid stage on the same floorplan. Global routing stayed within free tracks, with no edge short of tracks::

  [INFO GRT-9010] 4084 gcell edges exceed the adjusted capacity by 4232 tracks; all have free tracks.
  [INFO GRT-9010] 5700 gcell edges exceed the adjusted capacity by 5979 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (147.1, 5.7) (149.3, 8.0) um: 116% of what detailed routing can fill; 0.9% of the die is above 100%.

The first route used fewer tracks of the reserve than before, and the route after repair about 900 more. M7 lost 21% of its resource to the straps, and its overflow stayed at 36 tracks. Detailed routing ended with no marker.

Results
-------

======================================== ==================== ====================
Figure                                   Before               After
======================================== ==================== ====================
IR drop, VDD / VSS (sign-off)            1.53% / 1.53%        0.59% / 0.60%
M7 straps                                0.544 um every 10.8  0.288 um every 2.7
Spare area, routed (own check)           2.66%                3.12%
Spare clusters (own check)               71                   84
Global route overflow, first / final     4,775 / 5,084        4,232 / 5,979
Router markers                           0                    0
Setup slack, func, SS / TT / FF          +56 / +175 / +237 ps +29 / +162 / +220 ps
Hold slack, func, FF                     +6.5 ps              +6.8 ps
Wire length                              1.09 m               1.13 m (M7 101 mm)
Vias                                     533,697              565,793
Cells                                    33,132               34,368
======================================== ==================== ====================

``signoff run signoff/menorca_pbe.toml --only ir,power,grid,routing,slack,electrical,clocks`` passed every item of the seven checks. The partition's own run is needed for its power in ir, so ir and power were run again with that run's report in place::

  PASS  ir           2 of 2 items passed, 641 s
          note: static, with ideal supplies: VDD over its 627 pin shapes on M7; VSS over its 627 pin shapes on M7
  Worstcase IR drop: 4.13e-03 V   (VDD, 0.59 %)
  Worstcase IR drop: 4.20e-03 V   (VSS, 0.60 %)

The first run, without that report, took the partitions at 0 mW, and its passing ir item says nothing. Power was 194.2 mW in both runs that counted the partitions.

What failed or went unchecked
-----------------------------

- The grid with 0.20 for the spare growth was routed but not signed off, because of the spread check.
- DRC, LVS and the checks other than ir, power, grid, routing, slack, electrical and clocks were not run on this layout.
- The partition was not rebuilt. Its own drop stays 0.35%, so the two levels add to about 0.95%.
- The spare area and spread come from the own check, not from sign-off.
