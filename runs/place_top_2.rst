place_top_2: lane registers held under their partition (rejected)
=================================================================

A lane's 16 data bits, marker and forwarded clock have to leave within the same window, so bits placed
far off widen the spread whatever the clock tree does. In place_top_1 some bits of ``port1_lane1`` stood
51 um from their pins, in the channel beside the partition.

This run put each port's lane registers and clock forwarding (``u_lane_out<n>``) into an inclusive region
over the rows under its partition, between the core's south edge and the partition (about 2 um high).
All 72 cells of each port went in, but the rows there have few horizontal tracks beside the partition's
blockage, so the wire estimate took long detours and the placer pushed the port buffers and inverters
behind the registers out of the strip::

    port3_lane0_data   slack -202.4 ps   distance 24.9 um   wire length 261.9 um

========================  ================  ================
slow corner, placed       place_top_1       place_top_2
========================  ================  ================
func WNS / TNS (ps)       -105.1 / -17328   -202.4 / -26022
worst lane wire (um)      68                262
cells                     59,597            59,709
========================  ================  ================

The region was taken out again. The spread of the lane bits is to be settled with the clock tree, where
the lane window can be judged; a lift of the partitions above 3 um, or pins spread along the partition,
would give the lane stage room. The picture is ``build/flow/runs/place_top_2/place_top_2.png``.
