route_top_1: the top's first clock tree and routes
==================================================

The top was taken through the clock tree, global and detailed routing with the floorplan of the
placed runs (crossbar band 6 um, stream band 9 um, die 325.73 x 172.80 um).

The tree builder hung the divider's register on a leaf, 257 ps from the pin, so ``cfg_clk`` reached
its flops at 468 ps, over its 420 ps budget, and about 210 ps after ``core_clk`` reached the core flops
(hold -159 ps from ``core_clk`` into ``cfg_clk`` flops). The register is now clocked from the root
buffer (design review, row D11).

The first global route found 2,589 memory pins without access: the macros had been placed at exact
coordinates, off the routing tracks. Placed with their pins on the tracks, the route ran, but it
overflowed heavily and took 10 min 24 s::

    Overflow of the first routes: 134729 tracks on 37258 gcell edges, 25762 edges short of tracks.
    ...
    Overflow: 9306 tracks on 8345 gcell edges, 47 edges short of tracks.

Binned over the die, 8,121 of the overflowing tracks were horizontal and 1,182 vertical, in the band
between the partitions and the memory clusters (y = 60 to 80 um) and across the centre (x = 100 to
240 um). The partitions block M1 to M6, so the top has no horizontal layer over them, and the crossbar
from the four bank groups to the four ports runs in that 6 um band. Detailed routing converged in
21 min 26 s to 22 violations.

The lane data paths carried hold buffers from placement, where they had been repaired against lane
clocks without insertion, on some bits only; one lane's data spread over 14 ps. The lane paths are now
rebuilt after the tree (design review, row D13). Run route_top_2 widens the bands.
