Derivative in two rows, first runs
==================================

The derivative was placed and routed globally before its clock tree, from the B stepping's patched RTL with the B partition's views, at commit 088fdf1 and the settings changes recorded below. Each run is ``make menorca_pbe_2x2-route-estimate menorca_pbe_2x2-path-classes``: a global route of the placed design with overflow by region, and the worst 200 ends by class at placement with ideal clocks. Overflow is the tracks above global routing's adjusted capacity, which keeps a quarter of each layer in reserve.

Render state copies
-------------------

=========== ================================================ ========== ============================== ==========
Run         Floorplan                                        Overflow   Tightest place                 Worst end
=========== ================================================ ========== ============================== ==========
x1          copies at both ends of the strip, strip 64.8 um  611        middle channel (138, 68), 133% +149 ps
x2          copies in the staging column, strip 64.8 um      31         foot of ``u_part1``, 200%       +75 ps
=========== ================================================ ========== ============================== ==========

In x1 the over-full gcells line the middle channel between ``u_part0`` and ``u_part1`` from the strip to about 100 um up the south row, with 407 of the 611 tracks there and 40 at the strip's middle cut. The read words of both copies and the lanes' heads meet there on their way north. In x2 no region exceeds 20 tracks, so the copies stand in the column. From x1::

  [INFO GRT-9011] Tightest area (133.4, 99.2) (135.7, 101.5) um: 107% of what detailed routing can fill; 0.3% of the die is above 100%.

Strip and channels
------------------

=========== ================================================ ========== ============================== ==========
Run         Change                                           Overflow   Tightest place                 Worst end
=========== ================================================ ========== ============================== ==========
x3          strip 48.6 um                                    66         foot of ``u_part1``, 200%       -289 ps
x4          x3 and a fence for the strip's logic, set at     12,331     channel between the rows, 133% -59 ps
            the floorplan
x5          x3 and the fence set at global placement         176,627    everywhere, 9900%              -268 ps
x6          x3 and soft blockages over both channels         55         foot of ``u_part1``, 200%       +97 ps
x7          x6, the west channel and the column above the    61         foot of ``u_part1``, 200%       -84 ps
            staging buffers also under soft blockages, all
            west pins beside the strip
x8          x7 with the north row's scan pins level with     151        foot of ``u_part1`` (157, 56)   +114 ps
            the channel between the rows
=========== ================================================ ========== ============================== ==========

- x3. The worst 200 ends were all in one class, from ``u_dispatch.head_valid[0]`` into the dispatch queue of ``u_part2``. The placer had pulled the north row's queues, the dispatch logic and the tile sequencer into the channel between the rows (median 230 um up), so the queues' write side ran 200 um from the dispatch registers.
- x4. The fence, an inclusive region over the strip with the queues, steering, lanes, dispatch and ordinal logic as its group (5,475 cells at the floorplan), had lost almost all of its members by global placement, which saw 10.8 um2 in it. We did not find which stage dropped them.
- x5. Set just before global placement, the fence held 1,991 um2, but detailed placement kept every other cell out of it, as for an exclusive region, so port buffers and repair buffers piled up at the strip's top edge. We dropped fences.
- x6. Soft blockages keep global placement out of the channels while repair, clock and hold buffers may still stand there. The north queues then moved into the west channel and the dispatch logic into the column above the staging buffers.
- x7. With those blocked too, every queue and the dispatch logic stand in the strip. The north row's chain ends then ran from ``u_part3`` to scan pins beside the strip, about 400 um, and ``scan_out[56]`` missed by 84 ps.
- x8. The scan ports of ``u_part2`` and ``u_part3`` stand on the west edge level with the channel between the rows, and the chain ends run along it. Every class has at least 114 ps at placement.

Worst ends by class in x8::

  class                    ends   worst_ps
  top ports                  20      114.2
  top logic                  44      118.2
  scan ports                 42      137.1
  partition links            19      198.0
  SRAM paths                 77      202.2
  cfg_clk                   200      320.5

Not checked at this stage: hold, which is repaired after the tree, and the drain's route along the channel between the rows, which the routed layout shows.

Strip height under the blockages
--------------------------------

The floorplan's review found that the strip height had not been measured again once the channels were blocked. With the x8 settings, four heights were placed and routed globally:

=========== =========== ========== ============================== ==========
Run         Strip       Overflow   Tightest place                 Worst end
=========== =========== ========== ============================== ==========
x8          48.6 um     151        foot of ``u_part1`` (157, 56)  +114 ps
h54         54.0 um     30         column (266, 142), 133%        +115 ps
h59         59.4 um     115        foot of ``u_part1`` (153, 61)  +106 ps
h65         64.8 um     125        column (266, 153), 133%        +81 ps
=========== =========== ========== ============================== ==========

The spread between neighbouring heights (30 to 125 tracks) is as large as the trend, so we took the height with the least overflow and the best worst end, 54.0 um, which adds 5.4 um to the die against x8.
