route_top_4: global routing overflow and the router's markers at the top
=========================================================================

What the top's routes showed
----------------------------

Built again at commit 615109f, the top reproduced route_top_3 exactly: global routing ended with
1,591 tracks of overflow on 1,503 gcell edges, all of them against the adjusted capacity (25% of
every layer held back) and all with free tracks, and detailed routing ended with 12 violations in the
router's own count.

::

  M2  808943  121279  14.99%   2 / 0 / 210
  M4  831824  217103  26.10%   3 / 0 / 563
  M6  700397  249525  35.63%   2 / 0 / 776
  Total       1065525  19.26%   7 / 5 / 1591
  [INFO GRT-9011] Tightest area (156.2, 71.8) (158.5, 74.1) um: 111% of what detailed routing can fill

The congestion report places 1,549 of the 1,591 tracks in the crossbar band (69.4 to 85.4 um) and in
the column beside the descriptor cluster, between x = 100 and 200 um, and all but 37 of the 1,151
edges are horizontal (``runs/images/route_top_4_congestion_before.png``, congested gcells in
magenta). The nets there, traced through buffers to their registers, are the read data of bank
groups 2 and 3 on their way to the crossbar's muxes, the descriptor memories' outputs, the VOQ
table's responses to ports 0 and 1 and the commits coming back, and the crossbar's response
registers of ports 2 and 3. The placer had drawn the logic of groups 2 and 3, the crossbar and the
descriptor store towards the die's centre, and had put 427 cells into the 8 um channel between
partitions 1 and 2, down to the south edge, and 220 into the one between partitions 2 and 3. Those cells reach the rest of the top only up through
the channel's mouth, since the partitions leave no horizontal layer beside them, and the mouth at
(156 to 167, 70) um was the tightest place of the route.

The 12 markers were all M6 spacing between net VDD and ``u_port3``, at x = 241.084 to 241.152 um,
every 5.4 um from y = 6.7 to 66.1 um: the top's M6 straps in the channel between partitions 2 and 3,
cut at the partition's edge, ended 68 nm from its M6 obstruction.

Attempts
--------

Each was judged at global routing (placer's half-perimeter wire length, overflow, routed length),
and the kept one at detailed routing and after the eco.

======================================================  =============  ==========  =============
change from the layout of commit 615109f                 wire length,   overflow,   routed length,
                                                         placer (um)    tracks      um
======================================================  =============  ==========  =============
none (as route_top_3)                                    448,944        1,591       736,463
placement regions: each bank group beside its cluster,   840,070        316,406     2,049,143
each port's response and command registers above its
partition, the descriptor store beside its memories
1,656 registers held in place during global placement:   490,566        3,275       838,345
those that drive a partition input above its pin, each
group's read response registers in its channel
the same, sparser in the channels, density 45%           539,627        3,915       892,422
placement density 45% in place of 65%                    482,099        1,611       752,635
no rows in the channels between partitions               445,004        1,740       714,057
no rows in the channels and density 45% (kept)           475,317        780         733,265
the same, with the partition's north pins in three      495,253        1,398       770,978
stretches (requests, read data in the middle, other
inputs)
no rows in the channels and density 35%                  527,540        1,418       807,132
======================================================  =============  ==========  =============

- The placer treats every region as a fence for all other cells. Only the named registers could be
  put into regions, since the top's netlist is flat and its gates have no module names, so every
  mux between the groups and the crossbar was pushed out of the band and the clusters.
- Registers held above the pins they drive and in the channels made the muxes between them longer:
  the tightest place moved to cluster 1's channel and the overflow doubled.
- Lower density alone moved nothing, since the channel between partitions 1 and 2 still filled. With
  the channels' rows gone, density 45% spreads the band (45 to 55% of its rows from x = 80 to 300 um)
  and halves the overflow. At 35% the wire length grows by 11% and the overflow with it.
- With the partition's read data pins in the middle of its north edge, the requests and commits
  moved to its west end, and the tightest place moved to partition 2's north-west corner.

Kept: ``flow/kamakura_bds/channels.tcl`` removes the rows of the three channels between partitions,
with their 1,482 tap and end cells, before global placement, and the top is placed at a target
density of 45%. ``flow/kamakura_bds/pdn.tcl`` keeps the top's M5 and M6 straps 0.5 um clear of the
partitions.

Result
------

::

  M2  808743  143282  17.72%   2 / 0 / 150
  M4  831824  239086  28.74%   2 / 0 / 405
  M5 1070571  133036  12.43%   0 / 1 /   1
  M6  700229  248246  35.45%   2 / 0 / 224
  Total       1066059  19.28%   6 / 1 / 780
  [INFO GRT-9011] Tightest area (156.2, 77.5) (158.5, 79.8) um: 107% of what detailed routing can fill
  [INFO DRT-0199]   Number of violations = 0.

=========================================  ======================  =========================
                                           before                  after
=========================================  ======================  =========================
global routing overflow                    1,591 tracks            780 tracks
gcell edges over capacity                  1,503                   733
die area above 100%                        1.6%                    0.6%
router's violations, detailed route        12                      0
router's violations, eco routes            12                      0
setup after the eco, SS, lanes left out    +12.5 ps                +34.5 ps
hold after the eco, FF                     +8.4 ps                 +8.3 ps
lane trim, worst lane margin               3.5 ps (4 swaps)        3.6 ps (3 swaps)
=========================================  ======================  =========================

The remaining overflow lies in the crossbar band over partitions 1 and 2 (x = 110 to 220 um), on
the horizontal layers only (``runs/images/route_top_4_congestion_after.png``). Its cause is the
crossbar itself: every port reads every bank group, so 64 bits from each of four groups reach each
of four ports, and the read data of groups 0 and 1 to ports 2 and 3, and of groups 2 and 3 to ports 0
and 1 (512 wires), cross the die's centre, where the band is the only horizontal path below the
memories. It stays listed as a weakness (README) with this figure. The router's own count is now
zero, so no marker needed to be shown false. The partition is unchanged: no overflow and no
violation.

Not checked in these attempts: timing beyond the eco's own report; the sign-off runs of this layout
are signoff_port_7 and signoff_top_5.
