scan_port_1: the partition's scan chains stitched by location
==============================================================

The partition's 4,744 scan flops are now stitched into four chains once global placement has spread them.
Chains 0 to 2 split the ``core_clk`` flops into three stripes of equal count across the partition, in the
order of their pins on the north edge, and chain 3 takes the 77 ``port_clk`` flops to its pins on the south
edge. Each chain runs in from its ``scan_in`` through one half of its stripe, band by band, and back out
through the other half to its ``scan_out``, which loses its tie cell. The 34 flops of the synchronizers and
reset synchronizers have asynchronous resets and stay plain, and no scan flop takes its D from another
clock's flop. Resizing, setup repair and detailed placement run on the stitched netlist.

========  ==========  ======  ==========================  ===================
chain     clock       flops   wire at global placement    polarity at output
========  ==========  ======  ==========================  ===================
0         core_clk    1,556   about 1,700 um              as shifted in
1         core_clk    1,556   about 1,950 um              as shifted in
2         core_clk    1,555   about 1,770 um              inverted
3         port_clk    77      about 320 um                inverted
========  ==========  ======  ==========================  ===================

The floorplan check traces every chain from its ``scan_in`` through buffers and inverters and passed::

    scan: chain 0 on core_clk holds 1556 flops
    scan: chain 1 on core_clk holds 1556 flops
    scan: chain 2 on core_clk holds 1555 flops
    scan: chain 3 on port_clk holds 77 flops
    bds_port: floorplan and scan targets met

It failed, as it must, on ``tests/cases/scan_chain_broken.def``, a small partition whose chain 1 is cut
after its first flop::

    [WARNING FLW-0920] scan chain 1 breaks after 1 flops, at core_q[2]
    [WARNING FLW-0920] 1 scan flops are on no chain

and still on ``tests/cases/floorplan_faults.def``, with its ten findings. Copies of the small
partition with a ``core_clk`` flop on chain 3, with a flop named as a reset synchronizer on chain 0, and with
a chain flop fed from the other clock's flop were each failed with their own finding. Those copies were not
kept.

The shift simulation flushed every chain of the placed netlist with zeros, then shifted in 0011 repeated
with a run of five ones, and compared ``scan_out`` at each of 1,596 shifts against the bit that entered as
many shifts before as the chain is long, inverted for chains of odd length. It passed with no mismatch and
took under two seconds. On a copy of the netlist with the SI pin of ``u_drain.commit_words[4]`` left open,
chain 2 gave x at all 1,596 shifts and the target failed::

    chain 2: 1555 flops, inverting, 1596 mismatches in 1596 shifts
    SHIFT FAIL: 1596 mismatches

The equivalence check with ``scan_en`` held at 0 proved the stitched netlist equal to the RTL. The repair
already builds a tree on ``scan_en``: five levels of buffers and inverter pairs, at most 48 loads a net, to
4,744 scan flops and 48 clock gates, so no tree of its own was added.

=========================  ================  ================
bds_port, placed           unstitched        stitched
=========================  ================  ================
func WNS / TNS (ps)        +113.7 / 0        +107.5 / 0
shift WNS / TNS (ps)       +498.5 / 0        +499.2 / 0
hold WNS, fast (ps)        -0.4              -12.6
cells                      13,114            12,958
cell area (um2)            2,649             2,636
utilization                64.5%             64.2%
=========================  ================  ================

The new hold misses are the paths from ``scan_in[1]``, ``scan_in[2]`` and ``scan_in[3]`` straight into the
first flop of their chains (-7.1, -12.6 and -6.7 ps), with ideal clocks and no minimum input delay. They are
left to hold repair after the clock tree. The shift mode's worst path is still the FIFO word into
``u_lane.lane_word``. The top, rebuilt on the new abstract, placed at -64.8 ps (func) with 56,761 cells,
against -66.2 ps and 56,813 before. Its chains are not stitched yet.

The early sign-off run (lock, placement, exceptions, constrained, sdc) passed on the DEF of each placed
level, in 4.5 minutes for the partition and 7.5 for the top. The later sign-off checks, crossings among them,
were not run.

``make ci-flow`` took 3 min 7 s from an empty build folder in a clone with these changes and an empty
``HOME``, against 2 min 59 s for a clone without them, run minutes apart at four threads.
