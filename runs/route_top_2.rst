route_top_2: wider crossbar and stream bands
============================================

The crossbar band between the partitions and the memory clusters grew from 6 to 16 um and the stream
band from 9 to 19 um, which makes the die 325.51 x 192.78 um (1.69 times as wide as tall). Nothing else
of the placement changed.

===============================  ===================  ===================
global route of the top          route_top_1          route_top_2
===============================  ===================  ===================
overflow of the first routes     134,729 tracks       65,041 tracks
overflow at the end              9,306 tracks         442 tracks
global routing time              10 min 24 s          10 s
detailed routing time            21 min 26 s          1 min 15 s
violations left                  22                   12
===============================  ===================  ===================

The flow's repair after global routing was tried once on this floorplan. Its buffers went into the
channel between partitions 1 and 2, which the router then reported as the limit (2,550 nets across
1,906 tracks), and the incremental route failed with GRT-0232. That repair is left out at the top
(``SKIP_INCREMENTAL_REPAIR``); timing is repaired after the tree.

Twelve router violations are left after eight rounds (DRT-9910), short and spacing markers on M2 to
M4 in the centre of the die. They are not repaired in this pass.
